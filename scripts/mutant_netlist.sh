#!/bin/bash
# mutant_netlist.sh PATCH OUT_DIR
# Applies a mutant patch to a copy of rtl/ in OUT_DIR and writes the mutated
# design as a flat netlist of Yosys's gate cells (OUT_DIR/candidate.v). Kit
# cells and macros stay as boxes. Constant x bits become 0.
set -euo pipefail
patch_file=$(realpath "$1")
out_dir=$2
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

rm -rf "$out_dir/rtl"
mkdir -p "$out_dir"
cp -r rtl "$out_dir/rtl"
(cd "$out_dir" && patch -s -p0 < "$patch_file")

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
cat > "$out_dir/candidate.ys" <<YS
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty -lib $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty -lib $lib_dir/fakeram_256x64.lib
read_liberty -lib $lib_dir/fakeram7_256x32.lib
read_liberty -lib $lib_dir/fakeregfile_64x64.lib
read_slang --top arauca_gv --single-unit --ignore-assertions --unroll-limit 100000 -I$out_dir/rtl $(echo $files | sed "s#rtl/#$out_dir/rtl/#g")
hierarchy -top arauca_gv
proc
memory
opt_dff -nodffe -nosdff
flatten
opt_clean
techmap
setundef -zero
opt_clean
write_verilog -noattr -noexpr $out_dir/candidate.v
YS
yosys -q -l "$out_dir/candidate.log" "$out_dir/candidate.ys"
