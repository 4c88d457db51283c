source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
set spares [dict create]
set touched [dict create]

proc note {text} {
  puts $text
  puts $::report $text
}

proc find_inst {name} {
  if {[dict exists $::spares $name]} {
    return [dict get $::spares $name]
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# The spare closest to the centre of the cells that it joins, among those of
# its master whose outputs drive nothing.
proc pick_spare {master_name near} {
  set x 0
  set y 0
  foreach name $near {
    set box [[find_inst $name] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $near]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $near]}]
  }
  set best NULL
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[lsearch -exact [dict values $::spares] $inst] >= 0} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$best eq "NULL" || $distance < $best_distance
        || ($distance == $best_distance && [$inst getName] < [$best getName])} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no free spare $master_name"
  }
  return [list $best $best_distance]
}

# Dont_touch keeps the spares and their tie nets from repair, and it also
# refuses every connection change, so it is lifted for each edit alone.
proc edit_pin {inst pin net} {
  set iterm [find_pin $inst $pin]
  set old_net [$iterm getNet]
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach item [list $old_net $net] {
    if {$item ne "NULL"} {
      set kept($item) [$item isDoNotTouch]
      $item setDoNotTouch 0
    }
  }
  if {$net eq "NULL"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  foreach item [array names kept] {
    $item setDoNotTouch $kept($item)
  }
  $inst setDoNotTouch $inst_kept
}

# edits
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/grt_setup.tcl
global_route -start_incremental
set patch [open $::env(ECO_PATCH)]
set line_number 0
while {[gets $patch line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[catch {llength $line}]} {
    error "eco: line $line_number is not a list: $line"
  }
  set words $line
  switch -- [lindex $words 0] {
    disconnect {
      lassign $words - inst_name pin net_name
      set inst [find_inst $inst_name]
      set net [[find_pin $inst $pin] getNet]
      if {$net eq "NULL" || [$net getName] ne $net_name} {
        error "eco: line $line_number: $inst_name/$pin is not on $net_name"
      }
      edit_pin $inst $pin NULL
      touch $net
      note "disconnect [$inst getName]/$pin from $net_name"
    }
    connect {
      lassign $words - inst_name pin net_name
      set inst [find_inst $inst_name]
      if {[[find_pin $inst $pin] getNet] ne "NULL"} {
        error "eco: line $line_number: $inst_name/$pin is not free"
      }
      set net [find_net $net_name]
      edit_pin $inst $pin $net
      touch $net
      note "connect [$inst getName]/$pin to $net_name"
    }
    spare {
      lassign $words - name master_name keyword
      if {$keyword ne "near" || [llength $words] < 5} {
        error "eco: line $line_number: spare NAME MASTER near INSTANCE..."
      }
      lassign [pick_spare $master_name [lrange $words 4 end]] inst distance
      dict set spares $name $inst
      set location [$inst getLocation]
      set dbu [$block getDbUnitsPerMicron]
      note [format "spare %s: %s (%s) at %.3f %.3f um, %.2f um from its logic" $name [$inst getName] \
        $master_name [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] \
        [expr {$distance / $dbu}]]
    }
    release {
      set inst [find_inst [lindex $words 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
          if {![string match spare_*_high_* [$net getName]] && ![string match spare_*_low_* [$net getName]]} {
            error "eco: line $line_number: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a tie net"
          }
          edit_pin $inst [[$iterm getMTerm] getName] NULL
          touch $net
          note "release [$inst getName]/[[$iterm getMTerm] getName] from [$net getName]"
        }
      }
    }
    net {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        error "eco: line $line_number: net $name exists"
      }
      odb::dbNet_create $block $name
      note "net $name"
    }
    default {
      error "eco: line $line_number: unknown edit [lindex $words 0]"
    }
  }
}
close $patch

# The old wires of a changed net may still reach a pin that it left, so they
# are taken away and the net is routed anew.
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  note "reroute $name"
}
note "nets rerouted: [dict size $touched]"

# routing
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1

# a fresh count over the whole die
detailed_route -check_only -output_drc $::env(ECO_DRC).check
set check [open $::env(ECO_DRC).check]
set violations [regexp -all -line {^violation type} [read $check]]
close $check
note "violations after routing: $violations"
set faults [check_wiring]
note "wiring faults: $faults"
close $report

if {$violations != 0 || $faults != 0} {
  error "eco: the routed change leaves $violations violations and $faults wiring faults"
}

write_db $::env(ECO_OUTPUT)
