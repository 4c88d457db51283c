set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]

# An outline file fixes every signal pin where a released abstract has it,
# so that a rebuild keeps the pins that the chip's floorplan was made with.
# The die must be that abstract's, and the file must name every signal port
# of the netlist and no other.
proc place_outline_pins {block dbu path} {
  set die [$block getDieArea]
  set stream [open $path r]
  set pins [dict create]
  set size {}
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} {
      continue
    }
    switch -- [lindex $words 0] {
      die {
        if {[llength $words] != 3} {
          error "$path:$number: cannot parse '$line'"
        }
        set size [lrange $words 1 2]
      }
      pin {
        if {[llength $words] != 7} {
          error "$path:$number: cannot parse '$line'"
        }
        dict set pins [lindex $words 1] [lrange $words 2 6]
      }
      default {
        error "$path:$number: cannot parse '$line'"
      }
    }
  }
  close $stream
  if {[llength $size] != 2} {
    error "$path gives no die size"
  }
  lassign $size width height
  if {[$die xMin] != 0 || [$die yMin] != 0
      || [$die xMax] != round($width * $dbu) || [$die yMax] != round($height * $dbu)} {
    error "the die is not the outline's $width x $height um"
  }
  set placed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
      error "port $name has no pin in $path"
    }
    lassign [dict get $pins $name] layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    dict unset pins $name
    incr placed
  }
  if {[dict size $pins]} {
    error "$path has pins that the netlist lacks: [dict keys $pins]"
  }
  puts "outline pins: placed=$placed from $path"
}

if {[info exists ::env(OUTLINE_PINS)] && $::env(OUTLINE_PINS) ne ""} {
  place_outline_pins $block $dbu $::env(OUTLINE_PINS)
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus FIRM
    }
  }
  return
}

# sort the ports by edge
set west {}
set east {}
set south {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -regexp -- $name {
    {^fwb_in_}  { lappend west $name }
    {^fwb_out_} { lappend east $name }
    {^(match_|result_|core_clk$|core_rst_n$)} { lappend south $name }
    default     { lappend north $name }
  }
}

# Bus bits enter and leave at the same height, valid in the middle, so that
# each bit crosses the block in a straight line. Layers alternate between M4
# and M6 to halve the pin pitch on each.
proc bus_order {names prefix} {
  set data {}
  foreach name $names {
    if {[regexp "^${prefix}_data\\\[(\\d+)\\\]$" $name -> bit]} {
      lappend data [list $bit $name]
    }
  }
  set data [lmap pair [lsort -integer -index 0 $data] {lindex $pair 1}]
  set half [expr {[llength $data] / 2}]
  return [concat [lrange $data 0 [expr {$half - 1}]] ${prefix}_valid [lrange $data $half end]]
}
set west_order [bus_order $west fwb_in]
set east_order [bus_order $east fwb_out]
if {[llength $west_order] != [llength $west] || [llength $east_order] != [llength $east]
    || [llength $west] != [llength $east]} {
  error "the bus ports on the west and east edges do not pair up"
}

proc track_grid {block layer} {
  set grid [[$block findTrackGrid [[$block getTech] findLayer $layer]] getGridY]
  return [list [lindex $grid 0] [expr {[lindex $grid 1] - [lindex $grid 0]}]]
}
set tracks [dict create M4 [track_grid $block M4] M6 [track_grid $block M6]]
set widths [dict create M4 0.024 M6 0.032]
set length 0.12

set margin [expr {2 * $dbu}]
set bottom [expr {[$core yMin] + $margin}]
set span [expr {[$core dy] - 2 * $margin}]
set count [llength $west_order]
for {set i 0} {$i < $count} {incr i} {
  set layer [expr {$i % 2 == 0 ? "M4" : "M6"}]
  lassign [dict get $tracks $layer] origin pitch
  set y [expr {$bottom + $span * ($i + 0.5) / $count}]
  set y [expr {double($origin + round(($y - $origin) / $pitch) * $pitch) / $dbu}]
  set size [list $length [dict get $widths $layer]]
  place_pin -pin_name [lindex $west_order $i] -layer $layer -pin_size $size \
    -location [list [expr {$die_x0 + $length / 2}] $y]
  place_pin -pin_name [lindex $east_order $i] -layer $layer -pin_size $size \
    -location [list [expr {$die_x1 - $length / 2}] $y]
}

# keep pins off the spans of macros that sit on the edge
set excludes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set from [expr {double([$box xMin]) / $dbu - 1}]
  set to [expr {double([$box xMax]) / $dbu + 1}]
  if {[$box yMin] == [$core yMin]} {
    lappend excludes -exclude bottom:$from-$to
  }
  if {[$box yMax] == [$core yMax]} {
    lappend excludes -exclude top:$from-$to
  }
}

# south: match stream west of the centre, result stream east of it
set centre [expr {($die_x0 + $die_x1) / 2}]
set match_pins [lsearch -all -inline -regexp $south {^match_}]
set result_pins [lsearch -all -inline -regexp $south {^result_}]
set reset_pins [lsearch -all -inline -regexp $south {^core_}]
set_io_pin_constraint -pin_names $match_pins -region bottom:$die_x0-$centre
set_io_pin_constraint -pin_names $result_pins -region bottom:$centre-$die_x1
set_io_pin_constraint -pin_names $reset_pins -region bottom:*
set_io_pin_constraint -pin_names $north -region top:*

place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:* {*}$excludes

# later pin placement must leave these alone
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
