set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(1.08 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# One group of spares holds its own tie cells, so that every input is tied
# close by. NAND inputs go high and all others low, which leaves every
# output at a defined level.
set group_cells {
  TIEHIx1_ASAP7_75t_R 1
  TIELOx1_ASAP7_75t_R 1
  INVx4_ASAP7_75t_R 2
  NAND2x2_ASAP7_75t_R 2
  NOR2x2_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  BUFx4_ASAP7_75t_R 2
}
set area_share 0.01

set group_area 0
set group_width 0
dict for {name count} $group_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell master $name not found"
  }
  set group_area [expr {$group_area + $count * [$master getWidth] * [$master getHeight]}]
  set group_width [expr {$group_width + $count * [$master getWidth]}]
}

# logic cell area, taps left out
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}

# macros
set blockers {}
set bank_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lappend blockers [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    dict lappend bank_rows [expr {([$box yMin] + [$box yMax]) / 2}] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Banks of one row may stand a few rows apart, so the rows are told apart
# by the half of the core that holds their centre.
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set rows {south {} north {}}
dict for {y boxes} $bank_rows {
  dict lappend rows [expr {$y < $middle_y ? "south" : "north"}] {*}$boxes
}
foreach side {south north} {
  set boxes [lsort -integer -index 0 [dict get $rows $side]]
  if {[llength $boxes] != 4} {
    error "expected four banks in the $side row, found [llength $boxes]"
  }
  set row_bottom($side) [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set row_top($side) [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set column($side) $boxes
}

# The bus stages' regions keep other cells out, so the spares stay clear of them.
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# regions of the floorplan
set west_edge [lindex $column(south) 0 0]
set east_edge [lindex $column(south) 3 2]
set band_south [expr {$row_bottom(south) - $halo}]
set band_north [expr {$row_top(north) + $halo}]
set regions [dict create]
dict set regions north [list [list [$core xMin] $band_north [$core xMax] [$core yMax]]]
dict set regions south [list [list [$core xMin] [$core yMin] [$core xMax] $band_south]]
dict set regions channel [list [list [expr {$west_edge - $halo}] [expr {$row_top(south) + $halo}] \
  [expr {$east_edge + $halo}] [expr {$row_bottom(north) - $halo}]]]
dict set regions west [list [list [$core xMin] $band_south [expr {$west_edge - $halo}] $band_north]]
dict set regions east [list [list [expr {$east_edge + $halo}] $band_south [$core xMax] $band_north]]
foreach side {south north} {
  lassign $column($side) bank_0 bank_1 bank_2 bank_3
  foreach {name west east} [list lane_${side}west $bank_0 $bank_1 middle_$side $bank_1 $bank_2 \
      lane_${side}east $bank_2 $bank_3] {
    dict set regions $name [list [list [expr {[lindex $west 2] + $halo}] $row_bottom($side) \
      [expr {[lindex $east 0] - $halo}] $row_top($side)]]
  }
}

# Macros and their halos, and the bus stages' regions, are cut out of each
# region. Pieces too small to take one group are dropped.
proc cut_box {box blocker} {
  lassign $box x0 y0 x1 y1
  lassign $blocker bx0 by0 bx1 by1
  if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
    return [list $box]
  }
  set pieces {}
  lappend pieces [list $x0 $y0 [expr {min($bx0, $x1)}] $y1]
  lappend pieces [list [expr {max($bx1, $x0)}] $y0 $x1 $y1]
  lappend pieces [list [expr {max($bx0, $x0)}] $y0 [expr {min($bx1, $x1)}] [expr {min($by0, $y1)}]]
  lappend pieces [list [expr {max($bx0, $x0)}] [expr {max($by1, $y0)}] [expr {min($bx1, $x1)}] $y1]
  return [lmap piece $pieces {
    lassign $piece px0 py0 px1 py1
    if {$px1 <= $px0 || $py1 <= $py0} continue
    set piece
  }]
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}

dict for {name boxes} $regions {
  foreach blocker $blockers {
    set boxes [concat {*}[lmap box $boxes {cut_box $box $blocker}]]
  }
  set boxes [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 < $group_width + 2 * $halo || $y1 - $y0 < 2 * $row_height} continue
    set box
  }]
  if {[llength $boxes] == 0} {
    error "no room for spare cells in the $name region"
  }
  dict set regions $name $boxes
  set region_area($name) [::tcl::mathop::+ 0.0 {*}[lmap box $boxes {box_area $box}]]
}

# shares by largest remainder
proc share_out {total weights} {
  set sum [::tcl::mathop::+ 0.0 {*}[dict values $weights]]
  set counts [dict create]
  set remainders {}
  set given 0
  dict for {key weight} $weights {
    set exact [expr {$total * $weight / $sum}]
    dict set counts $key [expr {int($exact)}]
    incr given [expr {int($exact)}]
    lappend remainders [list $key [expr {$exact - int($exact)}]]
  }
  foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $total} {
      break
    }
    dict incr counts [lindex $entry 0]
    incr given
  }
  return $counts
}

# Every region takes one group, and the rest go by free area.
set region_names [dict keys $regions]
set total_groups [expr {max([llength $region_names],
  round($area_share * $cell_area / $group_area))}]
set weights [dict create]
foreach name $region_names {
  dict set weights $name $region_area($name)
}
set group_counts [share_out [expr {$total_groups - [llength $region_names]}] $weights]

proc add_spare {block master_name name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Each group stands in one row, from a point of an even grid over its box.
set summary {}
set spare_insts {}
set spare_nets {}
set spare_count 0
set spare_area 0
foreach name $region_names {
  set region_groups [expr {[dict get $group_counts $name] + 1}]
  set boxes [dict get $regions $name]
  set box_weights [dict create]
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    dict set box_weights $i [box_area [lindex $boxes $i]]
  }
  set index 0
  set group 0
  dict for {i count} [share_out $region_groups $box_weights] {
    if {$count == 0} {
      continue
    }
    lassign [lindex $boxes $i] x0 y0 x1 y1
    set columns [expr {max(1, min($count, round(sqrt($count * double($x1 - $x0) / ($y1 - $y0)))))}]
    set lines [expr {int(ceil(double($count) / $columns))}]
    for {set k 0} {$k < $count} {incr k} {
      set x [expr {$x0 + round(($k % $columns + 0.5) * ($x1 - $x0) / $columns - $group_width / 2)}]
      set x [expr {min(max($x, $x0 + $halo), $x1 - $halo - $group_width)}]
      set y [expr {$y0 + round(($k / $columns + 0.5) * ($y1 - $y0) / $lines)}]
      set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]

      set high [odb::dbNet_create $block spare_${name}_high_$group]
      set low [odb::dbNet_create $block spare_${name}_low_$group]
      lappend spare_nets $high $low
      dict for {master_name count_of} $group_cells {
        for {set c 0} {$c < $count_of} {incr c} {
          set inst [add_spare $block $master_name spare_${name}_$index $x $y]
          lappend spare_insts $inst
          incr index
          set x [expr {$x + [[$inst getMaster] getWidth]}]
          set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect [expr {[string match NAND* $master_name] ? $high : $low}]
            } elseif {[$iterm isOutputSignal] && [string match TIEHI* $master_name]} {
              $iterm connect $high
            } elseif {[$iterm isOutputSignal] && [string match TIELO* $master_name]} {
              $iterm connect $low
            }
          }
        }
      }
      incr group
    }
  }
  incr spare_count $index
  lappend summary [format "%-16s %6d %7d %9.0f" $name $group $index [expr {$region_area($name) / $dbu / $dbu}]]
}

# The spares take the supply rules of the grid. Only then are they and
# their tie nets set dont_touch, because a dont_touch pin can't be connected.
global_connect
foreach object [concat $spare_insts $spare_nets] {
  $object setDoNotTouch 1
}

set spare_um2 [expr {double($spare_area) / $dbu / $dbu}]
set cell_um2 [expr {double($cell_area) / $dbu / $dbu}]
puts "region           groups   cells  free (um2)"
foreach line $summary {
  puts $line
}
puts [format "spare cells: count=%d area_um2=%.2f cell_area_um2=%.1f share_pct=%.2f" \
  $spare_count $spare_um2 $cell_um2 [expr {100 * $spare_um2 / $cell_um2}]]
