source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# routed database with its extracted parasitics at both corners
read_db $::env(CLOCK_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CLOCK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# Insertion delay is the clock arrival at a register's clock pin, with the
# SDC's derates: the late arrival at the slow corner and the early arrival
# at the fast corner. Spread is the largest less the smallest, which bounds
# the skew between any two registers of the clock.
proc figures {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  return [list $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-9s %6s  %-31s %-31s" clock sinks \
  "slow: min / mean / max (spread)" "fast: min / mean / max (spread)"]

# registers of each clock, clock gates and macros left out
# A register clocked on the falling edge, or behind an inverter, sees its
# edge half a period late. Every latency here is far below half a period,
# so arrivals are taken modulo half the period.
set block [ord::get_db_block]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set half [expr {[get_property $clock period] / 2.0}]
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [[$block findInst [get_full_name $cell]] getMaster]
    if {[$master getType] eq "BLOCK" || [string match ICG* [$master getName]]} {
      continue
    }
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    if {[string is double -strict $slow] && abs($slow) < 1e6} {
      lappend late [expr {fmod($slow, $half)}]
      lappend early [expr {fmod($fast, $half)}]
    }
  }
  if {[llength $late] > 0} {
    puts $report [format "%-9s %6d  %5.1f / %5.1f / %5.1f (%5.1f)    %5.1f / %5.1f / %5.1f (%5.1f)" \
      $name [llength $late] {*}[figures $late] {*}[figures $early]]
  }
}

# macro clock pins, which the tree builder never saw
puts $report "\nmacro clock pin               slow   fast"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      puts $report [format "%-28s %5.1f  %5.1f" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
}
close $report

set channel [open $::env(CLOCK_REPORT)]
puts [read $channel]
close $channel
