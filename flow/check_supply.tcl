set block [ord::get_db_block]

# every supply pin on a supply net
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open] > 0} {
  error "[llength $open] supply pins on no net, such as [lindex $open 0]"
}

# every shape of each supply net joined to the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/2_pdn_$net.rpt
}
