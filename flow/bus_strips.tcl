set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The two bus stages would otherwise drift together, which leaves one of the
# block's edges with a wire across the die. Hold each stage in the outer
# 5.4 um of its strip. The placer keeps other cells out of a region, so the
# region is kept narrow and the rest of the strip stays open to them.
set strip_dbu [expr {round(5.4 * $dbu)}]
foreach {side x0 x1} [list \
    west [$core xMin] [expr {[$core xMin] + $strip_dbu}] \
    east [expr {[$core xMax] - $strip_dbu}] [$core xMax]] {
  set region [odb::dbRegion_create $block fwb_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
  set group [odb::dbGroup_create $region fwb_$side]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "u_fwb_$side\[./\]*" [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no cells of u_fwb_$side to hold in the $side strip"
  }
  puts "bus strip: $count cells of u_fwb_$side held in the $side strip"
}
