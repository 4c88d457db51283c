set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h [$site getHeight]

set m4_y [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridY]
set track_origin [lindex $m4_y 0]
set track_pitch [expr {[lindex $m4_y 1] - $track_origin}]

set faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    lappend faults "$name is turned ($orient)"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_w != 0 || ([$box yMin] - [$core yMin]) % $row_h != 0} {
    lappend faults "$name is off the placement grid"
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$orient in {MX R180}} {
      set centre [expr {[[$inst getMaster] getHeight] - $centre}]
    }
    if {([$box yMin] + $centre - $track_origin) % $track_pitch != 0} {
      lappend faults "$name has pins off the M4 tracks"
    }
    break
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach fault $faults {
  puts "illegal macro: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] illegal macro placements"
}
puts "macros: [expr {[llength $boxes] / 2}] placed legally"
