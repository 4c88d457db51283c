# tclsh tools/eqcheck_job.tcl WORK_DIR REFERENCE NETLIST STAGES_DIR|- [scan]
lassign $argv work_dir reference netlist stages scan

# eqcheck refuses inputs in its working folder and paths through links, so the
# inputs are copied one folder below the resolved work folder
set work_dir [file normalize $work_dir]
set input_dir $work_dir/in
file delete -force $input_dir
file mkdir $input_dir
file copy $reference $input_dir/reference.v
file copy $reference.boxes $input_dir/reference.v.boxes

# scan outputs
# the netlist copy loses its scan_out port, which the reference has taken off too
set source [open $netlist]
set text [read $source]
close $source
if {$scan eq "scan"} {
    regsub {\(\s*scan_out\s*,} $text {(} text
    regsub {,\s*scan_out\s*([,)])} $text {\1} text
    regsub {output\s+(\[15:0\]\s+)?scan_out\s*;} $text {wire [15:0] scan_out;} text
}
set copy [open $input_dir/netlist.v w]
puts -nonewline $copy $text
close $copy

set dont_care 0
set findings [open $reference.findings]
foreach line [split [read $findings] \n] {
    if {[lindex [split $line] 0] in {x undriven full_case parallel_case}} {
        set dont_care 1
    }
}
close $findings

set hints {}
if {$stages ne "-"} {
    file copy $stages $input_dir/stages
    set hints {hints: ['in/stages']}
}

source [file dirname [info script]]/synth_setup.tcl
set libraries [concat $cell_libraries $macro_libraries]

# job
# three clocks, so the glitch and crossing guard is off; crossings are judged by signoff instead
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: 'arauca_gv'"
puts $job "verilog_design2_top: 'arauca_gv'"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $job "mode: replace"
puts $job "reset: {core_rst_n: 0, fab_rst_n: 0, trst_n: 0}"
puts $job "reset_cycles: 8"
# reads past the end of an array are x in the reference, and synthesis may give them any value
if {$dont_care} {
    puts $job "golden_x: dont_care"
} else {
    puts $job "golden_x: free"
}
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk', 'fab_clk', 'tck'\]"
puts $job "control_rule: off"
if {$scan eq "scan"} {
    puts $job "constants: {scan_en: 0}"
}
if {$hints ne ""} {
    puts $job $hints
}
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
close $job
