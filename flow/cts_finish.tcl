set block [ord::get_db_block]

estimate_parasitics -placement

# mean latency of the registers of a clock, macros left out
proc mean_latency {clock} {
  set sum 0.0
  set count 0
  foreach clock_pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $clock_pin arrival_max_rise]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $clock_pin]]]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6
        && [[$inst getMaster] getType] ne "BLOCK"} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# clocks timed together
# In shift the tester drives core_clk and fab_clk from one source. The
# earlier tree gets buffers at its root until its mean latency lies within
# 10 ps of the later one, which spares hold buffers on every path between
# the two in that mode.
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set latencies {}
foreach clock $::env(CTS_BALANCED_CLOCKS) {
  dict set latencies $clock [mean_latency $clock]
}
set latest [tcl::mathfunc::max {*}[dict values $latencies]]
dict for {clock latency} $latencies {
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set port_net [[$block findBTerm $port] getNet]
  for {set count 0} {$latest - $latency > 10 && $count < 8} {incr count} {
    set name "root_delay_${clock}_$count"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set root [[lindex [$port_net getITerms] 0] getInst]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$root getLocation]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set latency [mean_latency $clock]
  }
  puts [format "clock tree: %s at %.0f ps after %d root buffers, latest clock at %.0f ps" \
    $clock $latency $count $latest]
}

set targets {}
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name port clock
  if {![dict exists $targets $port]} {
    dict set targets $port [mean_latency $clock]
  }
}

# ungated nets of each tree
# Walk down from the clock port through buffers only, so that no net behind
# a clock gate is taken, and keep each net's driver place and arrival.
set branches {}
dict for {port target} $targets {
  set pending [list [$block findNet $port]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        dict lappend branches $port [list $net {*}[$inst getLocation] [get_property $pin arrival_max_rise]]
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}

# macro clock buffers
# Each macro gets a buffer of its own on the ungated tree, placed beside the
# driver of a branch, so that the long wire to the macro slows no other
# branch. The branch is picked so that the macro pin meets the registers'
# mean latency. The buffer and its wire are first taken as 40 ps, then as
# measured on the last branch tried, and the best of five branches stays.
# Each 2 um between branch and macro counts as 1 ps, because the estimate
# of a long clock wire came out up to 80 ps later than its routed delay.
set buffers {}
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name port clock
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {[dict exists $buffers $inst_name]} {
    $iterm connect [[[dict get $buffers $inst_name buffer] findITerm Y] getNet]
    continue
  }
  set name "macro_clock_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  dict set buffers $inst_name [dict create buffer $buffer pin $pin_name port $port delay 40.0 \
    tried {} best {} error 1e9]
}

proc hang_buffer {buffer branch} {
  lassign $branch net x y
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

for {set round 0} {$round < 5} {incr round} {
  dict for {inst_name entry} $buffers {
    set box [[[$block findInst $inst_name] findITerm [dict get $entry pin]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set port [dict get $entry port]
    set wanted [expr {[dict get $targets $port] - [dict get $entry delay]}]
    set choice ""
    foreach branch [dict get $branches $port] {
      lassign $branch net branch_x branch_y arrival
      if {![string is double -strict $arrival] || abs($arrival) > 1e6 || $branch in [dict get $entry tried]} {
        continue
      }
      set distance [expr {(abs($branch_x - $x) + abs($branch_y - $y)) / [$block getDbUnitsPerMicron]}]
      set cost [expr {abs($arrival - $wanted) + $distance / 2.0}]
      if {$choice eq "" || $cost < $choice_cost} {
        set choice $branch
        set choice_cost $cost
      }
    }
    if {$choice eq ""} {
      error "no ungated branch of the $port tree for $inst_name"
    }
    hang_buffer [dict get $entry buffer] $choice
    dict set buffers $inst_name branch $choice
    dict set buffers $inst_name tried [concat [dict get $entry tried] [list $choice]]
  }
  estimate_parasitics -placement
  dict for {inst_name entry} $buffers {
    lassign [dict get $entry branch] net branch_x branch_y arrival
    set latency [get_property [get_pins $inst_name/[dict get $entry pin]] arrival_max_rise]
    set error [expr {abs($latency - [dict get $targets [dict get $entry port]])}]
    dict set buffers $inst_name delay [expr {$latency - $arrival}]
    if {$error < [dict get $entry error]} {
      dict set buffers $inst_name best [dict get $entry branch]
      dict set buffers $inst_name error $error
    }
  }
}
dict for {inst_name entry} $buffers {
  hang_buffer [dict get $entry buffer] [dict get $entry best]
}
# input ports left without a buffer
# The flow buffers no input that the constraints hold by case analysis, such
# as trst_n in func. An input that reaches any cell other than a buffer gets
# a buffer beside its pin that takes all of its loads. Later repairs take out
# buffers that gain no time, which once left core_rst_n on an inverter, so
# the new buffers and those that the flow put on the ports are kept by
# dont-touch.
set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_full_name $port]
  }
}
set port_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  set logic 0
  foreach iterm $loads {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      incr logic
    }
  }
  if {$logic == 0} {
    foreach iterm $loads {
      [$iterm getInst] setDoNotTouch 1
    }
    continue
  }
  set name "port_buffer_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block $port_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "port buffer: [$bterm getName] drives [llength $loads] loads through $name"
}

global_connect
detailed_placement
estimate_parasitics -placement
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name port clock
  puts [format "clock tree: %s/%s at %.0f ps, registers at %.0f ps" $inst_name $pin_name \
    [get_property [get_pins $inst_name/$pin_name] arrival_max_rise] [dict get $targets $port]]
}

# constraints again, now with the tree's latencies behind the port budgets
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

report_clock_skew > $::env(REPORTS_DIR)/4_clock_skew.rpt
report_worst_slack -max > $::env(REPORTS_DIR)/4_cts_before_repair.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/4_cts_before_repair.rpt

repair_timing_helper

source $::env(FLOW_DIR)/lockup_reach.tcl
lockups_to_launch
detailed_placement
check_placement -verbose
estimate_parasitics -placement
