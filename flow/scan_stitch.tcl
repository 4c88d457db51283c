set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The stitch aims 5 um under the 30 um hop limit, because repair and
# legalization still move the flops after it, by up to 6.2 um on one hop
# of the release 1.4 netlists. A lower aim left chains with three domain
# changes on the final 1.4 netlist.
set max_hop [expr {25 * $dbu}]
set column_width [expr {2 * $dbu}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# clock domains
# A flop's domain is the clock port that its CLK pin traces back to through
# buffers and clock gates. An inverter on the way would turn the flop into a
# falling-edge one, which the lockup scheme does not cover, so it stops the
# script.
set ::scan_roots [dict create]
foreach name {scan_x scan_y scan_domain} {
  array unset ::$name
}

proc clock_root {net} {
  set visited {}
  set root ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $::scan_roots $name]} {
      set root [dict get $::scan_roots $name]
      break
    }
    lappend visited $name
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set cell [[[$iterm getInst] getMaster] getName]
      if {[regexp {^ICG} $cell]} {
        set next [[[$iterm getInst] findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      } elseif {[regexp {^(INV|CKINV)} $cell]} {
        error "clock net $name is inverted by [[$iterm getInst] getName]"
      }
    }
    set net $next
  }
  foreach name $visited {
    dict set ::scan_roots $name $root
  }
  return $root
}

# scan elements
set elements {}
set domain_count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm QN] eq "NULL"} {
    continue
  }
  if {![regexp {^SDFH} [$master getName]]} {
    error "scan flop [$inst getName] ([$master getName]) is not rising-edge, which the lockup latches assume"
  }
  set id [llength $elements]
  set box [$inst getBBox]
  set ::scan_x($id) [expr {([$box xMin] + [$box xMax]) / 2}]
  set ::scan_y($id) [expr {([$box yMin] + [$box yMax]) / 2}]
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "scan flop [$inst getName] has a clock that reaches no clock port"
  }
  set ::scan_domain($id) $domain
  dict incr domain_count $domain
  lappend elements $inst
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0 || [llength $elements] < $chain_count} {
  error "[llength $elements] scan flops for $chain_count scan_in ports"
}

# chain ends
# scan_out is timed against core_clk, so every chain ends on a core_clk flop
# and its path to the port is no crossing, wherever the layout ends it.
set ::end_domain core_clk
if {![dict exists $domain_count $::end_domain]} {
  error "no scan flop is clocked from $::end_domain, on which every chain must end"
}

proc may_end {id} {
  expr {$::scan_domain($id) eq $::end_domain}
}

proc ends_off_core {piece} {
  expr {![may_end [lindex $piece 0]] && ![may_end [lindex $piece end]]}
}

# The domain with the most flops is laid out as one serpentine. Flops of every
# other domain are grouped into clusters, and each cluster is spliced into it
# whole, so that a chain meets a crossing only where it enters or leaves one.
set main_domain ""
dict for {domain count} $domain_count {
  if {$main_domain eq "" || $count > [dict get $domain_count $main_domain]} {
    set main_domain $domain
  }
}
set main_ids {}
set other_ids [dict create]
for {set id 0} {$id < [llength $elements]} {incr id} {
  if {$::scan_domain($id) eq $main_domain} {
    lappend main_ids $id
  } else {
    dict lappend other_ids $::scan_domain($id) $id
  }
}

proc distance {a b} {
  return [expr {abs($::scan_x($a) - $::scan_x($b)) + abs($::scan_y($a) - $::scan_y($b))}]
}

# The path advances band by band along one axis and walks each band across
# the other in narrow columns. Bands and columns start from the end nearer to
# the last flop, so a chain crosses a macro along its short side.
proc serpentine {ids band_height column_width from_high across_high along across} {
  upvar #0 $along position
  upvar #0 $across offset
  set sorted [lsort -integer [lmap id $ids {set position($id)}]]
  set low [lindex $sorted 0]
  set band_count [expr {([lindex $sorted end] - $low) / $band_height + 1}]
  set offsets [lsort -integer [lmap id $ids {set offset($id)}]]
  set offset_min [lindex $offsets 0]
  foreach id $ids {
    set band [expr {($position($id) - $low) / $band_height}]
    if {$from_high} {
      set band [expr {$band_count - 1 - $band}]
    }
    set column [expr {($offset($id) - $offset_min) / $column_width}]
    if {![info exists cell($band,$column)]} {
      lappend columns_of($band) $column
    }
    lappend cell($band,$column) $id
  }
  set order {}
  set here_position [expr {$from_high ? [lindex $sorted end] : $low}]
  set here_offset [lindex $offsets [expr {$across_high ? "end" : 0}]]
  for {set band 0} {$band < $band_count} {incr band} {
    if {![info exists columns_of($band)]} {
      continue
    }
    set columns [lsort -integer $columns_of($band)]
    set first_offset [expr {$offset_min + [lindex $columns 0] * $column_width}]
    set last_offset [expr {$offset_min + [lindex $columns end] * $column_width}]
    if {abs($here_offset - $last_offset) < abs($here_offset - $first_offset)} {
      set columns [lreverse $columns]
    }
    foreach column $columns {
      set column_ids [lsort -command [list apply {{array a b} {
        upvar #0 $array value
        expr {$value($a) - $value($b)}
      }} $along] $cell($band,$column)]
      set bottom $position([lindex $column_ids 0])
      set top $position([lindex $column_ids end])
      if {abs($here_position - $top) < abs($here_position - $bottom)} {
        set column_ids [lreverse $column_ids]
      }
      lappend order {*}$column_ids
      set here_position $position([lindex $order end])
      set here_offset $offset([lindex $order end])
    }
  }
  return $order
}

# flops closer than the link distance join one cluster
proc clusters {ids link} {
  foreach id $ids {
    set parent($id) $id
    lappend grid([expr {$::scan_x($id) / $link}],[expr {$::scan_y($id) / $link}]) $id
  }
  foreach id $ids {
    set gx [expr {$::scan_x($id) / $link}]
    set gy [expr {$::scan_y($id) / $link}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$gx + $dx}],[expr {$gy + $dy}]
        if {![info exists grid($key)]} {
          continue
        }
        foreach other $grid($key) {
          if {$other >= $id || [distance $id $other] > $link} {
            continue
          }
          set a $id
          while {$parent($a) ne $a} { set a $parent($a) }
          set b $other
          while {$parent($b) ne $b} { set b $parent($b) }
          set parent($a) $b
        }
      }
    }
  }
  set groups [dict create]
  foreach id $ids {
    set root $id
    while {$parent($root) ne $root} { set root $parent($root) }
    dict lappend groups $root $id
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict values $groups]]
}

# A cluster is walked out along its long axis in one half and back in the
# other, so that it can be spliced into the path at a single point.
proc loop_orders {ids band_height column_width} {
  set xs [lsort -integer [lmap id $ids {set ::scan_x($id)}]]
  set ys [lsort -integer [lmap id $ids {set ::scan_y($id)}]]
  if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
    set along ::scan_x
    set across ::scan_y
  } else {
    set along ::scan_y
    set across ::scan_x
  }
  set by_across [lsort -command [list apply {{array a b} {
    upvar #0 $array value
    expr {$value($a) - $value($b)}
  }} $across] $ids]
  set half [expr {[llength $ids] / 2}]
  set near [lrange $by_across 0 [expr {$half - 1}]]
  set far [lrange $by_across $half end]
  set orders {}
  foreach from_high {0 1} {
    set loop {}
    if {[llength $near] > 0} {
      set loop [serpentine $near $band_height $column_width $from_high 0 $along $across]
    }
    lappend loop {*}[serpentine $far $band_height $column_width [expr {!$from_high}] 1 $along $across]
    lappend orders $loop [lreverse $loop]
  }
  return $orders
}

proc changes {a b} {
  expr {$::scan_domain($a) ne $::scan_domain($b)}
}

# Splice one of the orders into the path where it adds the least wire,
# preferring places whose new hops stay short. With strict set, only such
# places count, and an empty result means there is none. With keep_changes
# set, places that add the fewest domain changes come first, so that a
# stretch of one domain is not put down inside a cluster of another.
proc splice {path orders max_hop strict {keep_changes 0}} {
  set best {}
  set best_cost ""
  set length [llength $path]
  foreach order $orders {
    set first [lindex $order 0]
    set last [lindex $order end]
    set candidates [list [list 0 [distance $last [lindex $path 0]] 0 [changes $last [lindex $path 0]]] \
      [list $length [distance [lindex $path end] $first] 0 [changes [lindex $path end] $first]]]
    for {set i 1} {$i < $length} {incr i} {
      set before [lindex $path $i-1]
      set after [lindex $path $i]
      set in [distance $before $first]
      set out [distance $last $after]
      set added [expr {[changes $before $first] + [changes $last $after] - [changes $before $after]}]
      lappend candidates [list $i [expr {$in + $out - [distance $before $after]}] [expr {max($in, $out)}] $added]
    }
    lset candidates 0 2 [lindex $candidates 0 1]
    lset candidates 1 2 [lindex $candidates 1 1]
    foreach candidate $candidates {
      lassign $candidate position cost worst added
      if {$worst > $max_hop} {
        if {$strict} {
          continue
        }
        set cost [expr {$cost + 1000 * $max_hop}]
      }
      set rank [expr {$keep_changes ? [list $added $cost] : [list $cost]}]
      if {$best_cost eq "" || [ranks_before $rank $best_cost]} {
        set best_cost $rank
        set best [list $position $order]
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best position order
  return [linsert $path $position {*}$order]
}

# A long hop is mended by reversing the stretch between it and a nearby hop,
# where that shortens both new hops and adds no domain change.
proc untangle {path max_hop window} {
  set count [llength $path]
  for {set i 0} {$i < $count - 1} {incr i} {
    set a [lindex $path $i]
    set b [lindex $path $i+1]
    set hop [distance $a $b]
    if {$hop <= $max_hop} {
      continue
    }
    set best -1
    set best_worst $hop
    set crossings [expr {($::scan_domain($a) ne $::scan_domain($b))}]
    set from [expr {max(0, $i - $window)}]
    set to [expr {min($count - 1, $i + $window)}]
    for {set j $from} {$j < $to} {incr j} {
      if {$j == $i} {
        continue
      }
      set c [lindex $path $j]
      set d [lindex $path $j+1]
      set worst [expr {max([distance $a $c], [distance $b $d])}]
      if {$worst >= $best_worst} {
        continue
      }
      set new_crossings [expr {($::scan_domain($a) ne $::scan_domain($c)) + ($::scan_domain($b) ne $::scan_domain($d))}]
      if {$new_crossings > $crossings + ($::scan_domain($c) ne $::scan_domain($d))} {
        continue
      }
      set best $j
      set best_worst $worst
    }
    if {$best > $i} {
      set path [concat [lrange $path 0 $i] [lreverse [lrange $path $i+1 $best]] [lrange $path $best+1 end]]
    } elseif {$best >= 0} {
      set path [concat [lrange $path 0 $best] [lreverse [lrange $path $best+1 $i]] [lrange $path $i+1 end]]
    }
  }
  return $path
}

proc crossings {path} {
  set count 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    if {$::scan_domain([lindex $path $i-1]) ne $::scan_domain([lindex $path $i])} {
      incr count
    }
  }
  return $count
}

# Where a band crosses two macros side by side, it and the next band both hop
# too far. The stretch between the two hops ends at the far side twice, so it
# is cut out, the near side is joined, and the stretch is spliced in where
# another band passes the far side.
proc reroute {path max_hop window} {
  for {set round 0} {$round < 200} {incr round} {
    set long {}
    for {set i 0} {$i < [llength $path] - 1} {incr i} {
      if {[distance [lindex $path $i] [lindex $path $i+1]] > $max_hop} {
        lappend long $i
      }
    }
    set mended 0
    foreach i $long {
      foreach j $long {
        if {$j <= $i || $j - $i > $window} {
          continue
        }
        if {[distance [lindex $path $i] [lindex $path $j+1]] > $max_hop} {
          continue
        }
        set stretch [lrange $path $i+1 $j]
        set rest [concat [lrange $path 0 $i] [lrange $path $j+1 end]]
        set spliced [splice $rest [list $stretch [lreverse $stretch]] $max_hop 1 1]
        if {$spliced ne "" && [crossings $spliced] <= [crossings $path]} {
          set path $spliced
          set mended 1
          break
        }
      }
      if {$mended} {
        break
      }
    }
    if {!$mended} {
      break
    }
  }
  return $path
}

# Candidate paths are ranked by chains that can end on no core_clk flop once
# the path is cut, then by long hops, then by domain changes past two in a
# chain, then by lockup latches, then by wire.
proc path_cost {path max_hop chain_count} {
  set off_core 0
  set long 0
  set excess 0
  set changes 0
  set total 0
  foreach piece [cut $path $chain_count $max_hop] {
    incr off_core [ends_off_core $piece]
    for {set i 1} {$i < [llength $piece]} {incr i} {
      set hop [distance [lindex $piece $i-1] [lindex $piece $i]]
      incr total $hop
      if {$hop > $max_hop} {
        incr long
      }
    }
    set piece_changes [crossings $piece]
    incr changes $piece_changes
    incr excess [expr {max(0, $piece_changes - 2)}]
  }
  return [list $off_core $long $excess $changes $total]
}

proc ranks_before {cost other} {
  foreach a $cost b $other {
    if {$a != $b} {
      return [expr {$a < $b}]
    }
  }
  return 0
}

# A cut may stray a few flops from the even split, well inside the 2%
# balance limit, to fall on a long hop or a domain change. That hop then
# leads to a port instead, and the change needs no lockup latch. A piece
# must have a core_clk flop at one end at least, because the chain will end
# there. The cuts are chosen together by dynamic programming over the path.
proc cut {path chain_count max_hop} {
  set count [llength $path]
  set base [expr {$count / $chain_count}]
  set spread [expr {max(0, int(0.01 * $base) - 1)}]
  set shortest [expr {$base - $spread}]
  set longest [expr {$base + $spread + 1}]

  # running counts of domain changes and long hops
  set changes_to(0) 0
  set long_to(0) 0
  for {set i 1} {$i < $count} {incr i} {
    set a [lindex $path $i-1]
    set b [lindex $path $i]
    set changes_to($i) [expr {$changes_to([expr {$i - 1}]) + ($::scan_domain($a) ne $::scan_domain($b))}]
    set long_to($i) [expr {$long_to([expr {$i - 1}]) + ([distance $a $b] > $max_hop)}]
  }

  set cost(0,0) 0
  for {set k 1} {$k <= $chain_count} {incr k} {
    set left [expr {$chain_count - $k}]
    foreach key [array names cost [expr {$k - 1}],*] {
      set start [lindex [split $key ,] 1]
      for {set size $shortest} {$size <= $longest} {incr size} {
        set end [expr {$start + $size}]
        set rest [expr {$count - $end}]
        if {$rest < $left * $shortest || $rest > $left * $longest} {
          continue
        }
        set changes [expr {$changes_to([expr {$end - 1}]) - $changes_to($start)}]
        set long [expr {$long_to([expr {$end - 1}]) - $long_to($start)}]
        set off_core [expr {![may_end [lindex $path $start]] && ![may_end [lindex $path $end-1]]}]
        set value [expr {$cost($key) + $off_core * 1000000000000 + $long * 1000000000 \
          + max(0, $changes - 2) * 1000000 + $changes * 1000 + abs($size - $base)}]
        if {![info exists cost($k,$end)] || $value < $cost($k,$end)} {
          set cost($k,$end) $value
          set from($k,$end) $start
        }
      }
    }
  }

  set pieces {}
  set end $count
  for {set k $chain_count} {$k > 0} {incr k -1} {
    set start $from($k,$end)
    set pieces [linsert $pieces 0 [lrange $path $start [expr {$end - 1}]]]
    set end $start
  }
  return $pieces
}

# path through every flop
# Every band height, start corner and cluster reach is tried. A wide reach
# joins the pieces of a bus strip and saves lockup latches, but a sprawling
# cluster can leave a long hop inside its loop.
set best_path {}
set best_cost {}
set tried_clusters {}
foreach link_um {12 16 20} {
  set cluster_list {}
  dict for {domain ids} $other_ids {
    lappend cluster_list {*}[clusters $ids [expr {$link_um * $dbu}]]
  }
  if {$cluster_list in $tried_clusters} {
    continue
  }
  lappend tried_clusters $cluster_list
  foreach band_um {6 7 8 9 10 11 12} {
    foreach from_top {1 0} {
      foreach west_first {1 0} {
        set path [serpentine $main_ids [expr {$band_um * $dbu}] $column_width $from_top [expr {!$west_first}] \
          ::scan_y ::scan_x]
        foreach cluster $cluster_list {
          set path [splice $path [loop_orders $cluster [expr {4 * $dbu}] $column_width] $max_hop 0]
        }
        set path [reroute [untangle [untangle $path $max_hop 400] $max_hop 400] $max_hop 3000]
        set cost [path_cost $path $max_hop $chain_count]
        if {$best_cost eq "" || [ranks_before $cost $best_cost]} {
          set best_cost $cost
          set best_path $path
          set best_setting "clusters within $link_um um: [lmap c $cluster_list {llength $c}],\
            bands of $band_um um"
        }
      }
    }
  }
}
puts "scan stitch: $best_setting"

set pieces [cut $best_path $chain_count $max_hop]
set lengths [lsort -integer [lmap piece $pieces {llength $piece}]]

# ports
# Each piece goes to the port pair, and runs in the direction, that needs the
# least wire to the north edge, picked greedily from the cheapest match. A
# piece with one core_clk end runs towards it.
proc port_point {block name} {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc point_distance {point id} {
  lassign $point x y
  return [expr {abs($x - $::scan_x($id)) + abs($y - $::scan_y($id))}]
}
set matches {}
for {set port 0} {$port < $chain_count} {incr port} {
  set in_point [port_point $block "scan_in\[$port\]"]
  set out_point [port_point $block "scan_out\[$port\]"]
  for {set k 0} {$k < $chain_count} {incr k} {
    set piece [lindex $pieces $k]
    set first [lindex $piece 0]
    set last [lindex $piece end]
    set forward [expr {[point_distance $in_point $first] + [point_distance $out_point $last]}]
    set backward [expr {[point_distance $in_point $last] + [point_distance $out_point $first]}]
    if {[may_end $last] || ![may_end $first]} {
      lappend matches [list $forward $k $port 0]
    }
    if {[may_end $first] || ![may_end $last]} {
      lappend matches [list $backward $k $port 1]
    }
  }
}
set chains [dict create]
set used_pieces {}
foreach match [lsort -integer -index 0 $matches] {
  lassign $match cost k port reversed
  if {[dict exists $chains $port] || $k in $used_pieces} {
    continue
  }
  lappend used_pieces $k
  set piece [lindex $pieces $k]
  dict set chains $port [expr {$reversed ? [lreverse $piece] : $piece}]
}

# A synchronizer's first stage may feed only its second stage, so it must
# neither launch a lockup latch nor end a chain. The nearest flop before it
# that may do so is moved in behind it. Every synchronizer sits behind a
# wrapper whose first stage is the register meta, and the chain check uses
# the same name rule.
proc first_stage {inst} {
  regexp {\.meta(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]
}

set moved 0
dict for {port chain} $chains {
  for {set i 0} {$i < [llength $chain]} {incr i} {
    set id [lindex $chain $i]
    set last [expr {$i == [llength $chain] - 1}]
    if {!$last && $::scan_domain([lindex $chain $i+1]) eq $::scan_domain($id)} {
      continue
    }
    if {![first_stage [lindex $elements $id]]} {
      continue
    }
    set partner -1
    set partner_distance 0
    for {set j [expr {$i - 1}]} {$j >= max(0, $i - 50)} {incr j -1} {
      set other [lindex $chain $j]
      if {$::scan_domain($other) ne $::scan_domain($id)} {
        break
      }
      set reach [distance $id $other]
      if {($partner < 0 || $reach < $partner_distance)
          && ![first_stage [lindex $elements $other]]} {
        set partner $j
        set partner_distance $reach
      }
    }
    if {$partner < 0 || $partner_distance > $max_hop / 2} {
      puts "scan stitch: warning, synchronizer stage [[lindex $elements $id] getName] ends chain $port or\
        launches its crossing"
      continue
    }
    set other [lindex $chain $partner]
    set chain [linsert [lreplace $chain $partner $partner] $i $other]
    dict set chains $port $chain
    incr moved
  }
}
puts "scan stitch: $moved flops moved behind synchronizer first stages"

proc place_next_to {inst neighbour} {
  set location [$neighbour getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

# A driver that is left with nothing to drive is removed, and so is any cell
# that fed only that driver, such as the tie cell behind scan_out.
proc remove_driver {block iterm} {
  set inst [$iterm getInst]
  $iterm disconnect
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
      lappend inputs [$other getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach other [$net getITerms] {
        remove_driver $block $other
      }
      odb::dbNet_destroy $net
    }
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# stitching
set lockups 0
set longest 0
set longest_chain 0
set summary {}
for {set port 0} {$port < $chain_count} {incr port} {
  set chain [dict get $chains $port]
  set first [lindex $elements [lindex $chain 0]]
  set last [lindex $elements [lindex $chain end]]
  if {![may_end [lindex $chain end]]} {
    puts "scan stitch: warning, chain $port ends on [$last getName] of $::scan_domain([lindex $chain end])"
  }

  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$port]
  place_next_to $buffer $first
  [$buffer findITerm A] connect [port_net $block "scan_in\[$port\]"]
  set previous [odb::dbNet_create $block scan_in_buffer_${port}_out]
  [$buffer findITerm Y] connect $previous

  set chain_lockups 0
  set chain_longest 0
  set domains [list $::scan_domain([lindex $chain 0])]
  for {set i 0} {$i < [llength $chain]} {incr i} {
    set id [lindex $chain $i]
    set inst [lindex $elements $id]
    if {$i > 0} {
      set before [lindex $chain [expr {$i - 1}]]
      set hop [distance $before $id]
      if {$hop > $chain_longest} {
        set chain_longest $hop
      }
      if {$::scan_domain($before) ne $::scan_domain($id)} {
        # the latch holds the launched bit through the high phase, so the
        # other domain may be clocked up to half a period late
        set launch [lindex $elements $before]
        set latch [odb::dbInst_create $block $lockup_master scan_lockup_${port}_$chain_lockups]
        place_next_to $latch $launch
        [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block scan_lockup_${port}_${chain_lockups}_q]
        [$latch findITerm Q] connect $previous
        incr chain_lockups
        lappend domains $::scan_domain($id)
      }
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out loses its tie cell
  set out_net [port_net $block "scan_out\[$port\]"]
  set shared 0
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      set shared 1
    }
  }
  if {$shared} {
    set bterm [$block findBTerm "scan_out\[$port\]"]
    $bterm disconnect
    set out_net [odb::dbNet_create $block scan_out_buffer_${port}_out]
    $bterm connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    remove_driver $block $iterm
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$port]
  place_next_to $buffer $last
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  incr lockups $chain_lockups
  if {$chain_longest > $longest} {
    set longest $chain_longest
    set longest_chain $port
  }
  lappend summary [format "%5d %7d %8d  %-24s %7.1f" $port [llength $chain] $chain_lockups \
    [join $domains ">"] [expr {double($chain_longest) / $dbu}]]
}

# the new latches and buffers take the supply rules of the grid
global_connect

puts "scan stitch: [llength $elements] scan flops in $chain_count chains of [lindex $lengths 0] to\
  [lindex $lengths end], $lockups lockup latches, longest hop\
  [format %.1f [expr {double($longest) / $dbu}]] um (chain $longest_chain)"
puts "chain  length  lockups  domains                  longest hop (um)"
foreach line $summary {
  puts $line
}
