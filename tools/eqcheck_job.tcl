lassign $argv work_dir golden candidate stages scan

# the golden is either the reference of synthesis, with its .boxes and .findings beside it, or a gate netlist
set reference [file exists $golden.boxes]

# eqcheck refuses inputs in its working folder and paths through links, so the
# inputs are copied one folder below the resolved work folder
set work_dir [file normalize $work_dir]
set input_dir $work_dir/in
file delete -force $input_dir
file mkdir $input_dir

# scan outputs
# the stitched netlist drives scan_out from the chains, so the port leaves both sides
proc copy_netlist {source target scan} {
    set channel [open $source]
    set text [read $channel]
    close $channel
    if {$scan eq "scan"} {
        regsub {\(\s*scan_out\s*,} $text {(} text
        regsub {,\s*scan_out\s*([,)])} $text {\1} text
        regsub {output\s+(\[15:0\]\s+)?scan_out\s*;} $text {wire [15:0] scan_out;} text
    }
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
}

copy_netlist $candidate $input_dir/candidate.v $scan
if {$reference} {
    file copy $golden $input_dir/golden.v
    file copy $golden.boxes $input_dir/golden.v.boxes
    set golden_paths "\['in/golden.v', 'in/golden.v.boxes'\]"
    set candidate_paths "\['in/candidate.v', 'in/golden.v.boxes'\]"
} else {
    copy_netlist $golden $input_dir/golden.v $scan
    set golden_paths "'in/golden.v'"
    set candidate_paths "'in/candidate.v'"
}

# reads past the end of an array are x in the reference, and synthesis may give them any value
set dont_care 0
if {$reference} {
    set findings [open $golden.findings]
    foreach line [split [read $findings] \n] {
        if {[lindex [split $line] 0] in {x undriven full_case parallel_case}} {
            set dont_care 1
        }
    }
    close $findings
}

if {$stages ne "-"} {
    file copy $stages $input_dir/stages
}

source [file dirname [info script]]/synth_setup.tcl
set libraries [concat $cell_libraries $macro_libraries]

# job
# three clocks, so the glitch and crossing guard is off
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - $golden_paths"
puts $job "  - $candidate_paths"
puts $job "verilog_design1_top: 'arauca_gv'"
puts $job "verilog_design2_top: 'arauca_gv'"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $job "mode: replace"
puts $job "reset: {core_rst_n: 0, fab_rst_n: 0, trst_n: 0}"
puts $job "reset_cycles: 8"
puts $job "golden_x: [expr {$dont_care ? {dont_care} : {free}}]"
if {$reference} {
    puts $job "coarse_cells: true"
}
puts $job "clock: \['core_clk', 'fab_clk', 'tck'\]"
puts $job "control_rule: off"
if {$scan eq "scan"} {
    puts $job "constants: {scan_en: 0}"
}
if {$stages ne "-"} {
    puts $job "hints: \['in/stages'\]"
}
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
close $job
