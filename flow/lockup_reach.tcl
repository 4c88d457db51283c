# lockup latches beside their launching flops
# Repair and legalization after the tree once moved a lockup latch 15 um
# away from the flop that launches into it, past the 15 um that the chain
# check allows. A latch more than 6 um away is put back on the flop's place,
# and the legalization that follows finds it a site next to it. The trace
# from the latch's D pin goes back through the hold buffers of the shift
# path.
proc lockups_to_launch {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
      continue
    }
    set launch $inst
    set input D
    while {1} {
      set net [[$launch findITerm $input] getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set launch $driver
      set input A
    }
    if {$driver eq ""} {
      error "lockup latch [$inst getName] has no launching cell"
    }
    set launch_box [$driver getBBox]
    set latch_box [$inst getBBox]
    set distance [expr {(abs([$launch_box xCenter] - [$latch_box xCenter])
                         + abs([$launch_box yCenter] - [$latch_box yCenter])) / double($dbu)}]
    if {$distance > 6.0} {
      $inst setLocation {*}[$driver getLocation]
      $inst setPlacementStatus PLACED
      puts [format "lockup reach: %s moved back %.1f um to %s" [$inst getName] $distance [$driver getName]]
      incr moved
    }
  }
  puts "lockup reach: $moved latches moved"
}
