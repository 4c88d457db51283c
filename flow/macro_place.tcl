set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]

set first_row [lindex [$block getRows] 0]

# find the macros
set banks {}
set trackers {}
set scratch {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  switch -glob -- [$master getName] {
    fakeram_256x64 {
      if {![regexp {u_bank_(\d+)[./]u_ram$} $name -> index]} {
        error "bank macro $name does not match u_bank_N/u_ram"
      }
      dict set banks $index $inst
    }
    fakeram7_256x32 {
      if {![regexp {(u_count_log|u_mask_store)[./]u_ram$} $name -> unit]} {
        error "256x32 macro $name is neither u_count_log nor u_mask_store"
      }
      dict set trackers $unit $inst
    }
    fakeregfile_64x64 {
      if {![regexp {u_scratch[./]u_ram$} $name]} {
        error "64x64 macro $name is not u_scratch/u_ram"
      }
      set scratch $inst
    }
    default {
      error "macro $name of [$master getName] has no place in the floorplan"
    }
  }
}
if {[dict size $banks] != 8 || [dict size $trackers] != 2 || $scratch eq ""} {
  error "expected 8 banks, 2 tracker macros and 1 scratch macro"
}

# lane count from the netlist, checked against NUM_LANES where it is given
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {(?:u_lane_|lane\\?\[)(\d+)} [$inst getName] -> lane]} {
    dict set lanes $lane 1
  }
}
set num_lanes [dict size $lanes]
if {[info exists ::env(NUM_LANES)] && $::env(NUM_LANES) != $num_lanes} {
  error "netlist has $num_lanes lanes, NUM_LANES is $::env(NUM_LANES)"
}
if {$num_lanes ni {2 4 8}} {
  error "found $num_lanes lanes, not 2, 4 or 8"
}
puts "macro placement for $num_lanes lanes"

proc master_size {inst dbu} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [master_size [dict get $banks 0] $dbu] bank_w bank_h
lassign [master_size [dict get $trackers u_count_log] $dbu] tracker_w
lassign [master_size $scratch $dbu] scratch_w scratch_h

# floorplan dimensions
set halo 1.08
set strip 16.2
set tracker_channel 17.28
set gap [expr {2 * $tracker_w + 2 * $tracker_channel}]
set lane_w [expr {($core_w - 2 * $strip - 4 * $bank_w - $gap) / 2}]
set north_band [expr {$scratch_h + 2 * $halo}]
set spare_h [expr {$core_h - 2 * $bank_h - $north_band}]
set south_band [expr {0.6 * $spare_h}]
if {$lane_w < 14 || $south_band < 5} {
  error [format "core %.1f x %.1f um is too small: lane slot %.1f um, south band %.1f um" \
    $core_w $core_h $lane_w $south_band]
}

# bank columns, west to east, and rows
set column_x [list $strip \
  [expr {$strip + $bank_w + $lane_w}] \
  [expr {$core_w - $strip - 2 * $bank_w - $lane_w}] \
  [expr {$core_w - $strip - $bank_w}]]
set row_y [list $south_band [expr {$core_h - $north_band - $bank_h}]]

# The macros' signal pins are on M4, so a macro must sit where its pins meet
# M4 tracks as well as on the row grid. Search rows from the wanted place in
# the given direction, and try the macro flipped upside down as well.
proc pin_offset {inst orient} {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [[lindex [$mterm getMPins] 0] getGeometry]
      set centre [expr {([[lindex $box 0] yMin] + [[lindex $box 0] yMax]) / 2}]
      break
    }
  }
  if {$orient in {MX R180}} {
    return [expr {[$master getHeight] - $centre}]
  }
  return $centre
}

proc on_track {inst orient y} {
  lassign $::macro_tracks origin pitch
  return [expr {($y + [pin_offset $inst $orient] - $origin) % $pitch == 0}]
}

proc place_one {inst x y orient direction} {
  lassign $::macro_grid x0 y0 site_w row_h dbu
  set x [expr {$x0 + int(floor($x * $dbu / $site_w)) * $site_w}]
  set y [expr {$y0 + int(floor($y * $dbu / $row_h + 1e-6)) * $row_h}]
  set flipped [dict get {R0 MX MX R0 MY R180 R180 MY} $orient]
  for {set step 0} {$step < 16} {incr step} {
    set row_y [expr {$y + $direction * $step * $row_h}]
    foreach candidate [list $orient $flipped] {
      if {[on_track $inst $candidate $row_y]} {
        place_macro -macro_name [$inst getName] -orientation $candidate -exact \
          -location [list [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "no row near the place of [$inst getName] puts its pins on M4 tracks"
}

set site_dbu [[$first_row getSite] getWidth]
set row_dbu [[$first_row getSite] getHeight]
set ::macro_grid [list [$core xMin] [$core yMin] $site_dbu $row_dbu $dbu]
set m4_y [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridY]
set ::macro_tracks [list [lindex $m4_y 0] [expr {[lindex $m4_y 1] - [lindex $m4_y 0]}]]

# Lane l serves banks l + k * NUM_LANES. Each row takes half the lanes, and
# a lane takes 8 / NUM_LANES of the row's four columns. A bank west of its
# lane is mirrored so that its pin edge faces the lane.
set banks_per_lane [expr {8 / $num_lanes}]
set lanes_per_row [expr {$num_lanes / 2}]
foreach index [dict keys $banks] {
  set lane [expr {$index % $num_lanes}]
  set k [expr {$index / $num_lanes}]
  set row [expr {$lane / $lanes_per_row}]
  set column [expr {($lane % $lanes_per_row) * $banks_per_lane + $k}]
  set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
  place_one [dict get $banks $index] [lindex $column_x $column] [lindex $row_y $row] $orient 1
}

# The tracker macros stand back to back on the south edge, pins facing out,
# with a channel of cells between each and its neighbouring bank. A scan hop
# then never has to cross a bank and a tracker macro at once. Their M4
# obstructions are wide metal, which needs 0.072 um of space, so they stand
# two sites apart.
set tracker_x [expr {$core_w / 2 - $tracker_w}]
place_one [dict get $trackers u_count_log] $tracker_x 0 R0 1
place_one [dict get $trackers u_mask_store] [expr {$tracker_x + $tracker_w + 0.108}] 0 MY 1

# scratch flush with the north edge, central
place_one $scratch [expr {($core_w - $scratch_w) / 2}] [expr {$core_h - $scratch_h}] R0 -1

source $::env(FLOW_DIR)/check_macros.tcl

source $::env(FLOW_DIR)/bus_strips.tcl
