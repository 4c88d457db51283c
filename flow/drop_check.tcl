set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Bumps on a 50 um checkerboard, VDD and VSS alternating, with the lattice
# anchored on the first bank so that bumps sit over the banks. Each feeds the
# M9 straps under a 16 um pad.
set anchor [[$block findInst u_bank_0.u_ram] getBBox]
set x0 [expr {double([$anchor xMin] + [$anchor xMax]) / 2 / $dbu}]
set y0 [expr {double([$anchor yMin] + [$anchor yMax]) / 2 / $dbu}]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set supply [expr {[info exists ::env(DROP_SUPPLY)] ? $::env(DROP_SUPPLY) : 0.63}]
set files [dict create VDD [open $::env(REPORTS_DIR)/bumps_VDD.src w] VSS [open $::env(REPORTS_DIR)/bumps_VSS.src w]]
for {set i -4} {$i <= 4} {incr i} {
  for {set j -4} {$j <= 4} {incr j} {
    set x [expr {$x0 + 50 * $i}]
    set y [expr {$y0 + 50 * $j}]
    if {$x < 0 || $y < 0 || $x > $width || $y > $height} {
      continue
    }
    if {($i + $j) % 2 == 0} {
      puts [dict get $files VDD] [format "%.2f,%.2f,16,%.2f" $x $y $supply]
    } else {
      puts [dict get $files VSS] [format "%.2f,%.2f,16,0" $x $y]
    }
  }
}
dict for {net channel} $files {
  close $channel
}

estimate_parasitics -placement
report_power -corner slow > $::env(REPORTS_DIR)/3_drop_power.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $::env(REPORTS_DIR)/bumps_$net.src \
    -voltage_file $::env(REPORTS_DIR)/3_drop_$net.csv
}
