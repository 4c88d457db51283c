set block [ord::get_db_block]
set db [ord::get_db]

# The TAP's registers and the reset synchronizers stay non-scan, because
# they need the asynchronous clear that no scan flop has.
set keep_pattern {^(u_tap|u_core_rst|u_fab_rst_core|u_core_rst_fab)[./]}

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en net to drive the scan enables"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  if {[regexp $keep_pattern [$inst getName]]} {
    incr kept
    continue
  }
  set scan_name SDFHx${drive}_ASAP7_75t_$vt
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no scan flop $scan_name for [$inst getName]"
  }

  # The scan flop has two more pins, which the database can't swap in place,
  # so the flop is built anew under the same name.
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  set group [$inst getGroup]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_en

  # SI loops back from QN until the chains are stitched, which needs no tie
  # cells and keeps the net inside the flop's own footprint.
  [$flop findITerm SI] connect $output
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF} $master_name] && ![regexp $keep_pattern [$inst getName]]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain] > 0} {
  error "[llength $plain] registers left without scan, such as [lindex $plain 0]"
}
puts "scan swap: $swapped flops replaced, $kept kept as non-scan"
