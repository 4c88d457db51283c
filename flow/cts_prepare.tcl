set block [ord::get_db_block]

# clock port nets
set clock_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      dict set clock_nets [[$bterm getNet] getName] [get_name $clock]
    }
  }
}

# macro clock pins off the tree
# The macros must be clocked with the registers around them, or every macro
# input needs hold buffers. Their clock pins are taken off here, so that the
# tree is balanced over the registers alone, and hung on the register tree
# once it is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $clock_nets [$net getName]]} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] \
      [dict get $clock_nets [$net getName]]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins held back from the tree"

# The platform estimates clock wires at 2.7 times M5's resistance, while
# the trees are routed on M4 to M7. Estimate them on M5.
set_wire_rc -clock -layer M5

# tree cells
set_cts_config -buf_list $::env(CTS_BUF_LIST) -root_buf [lindex $::env(CTS_BUF_LIST) end]
