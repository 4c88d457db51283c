#!/bin/bash
# mutant_invariant.sh NAME OUT_DIR [SECONDS [PATCH]]
# Proves the invariant of formal/NAME.sv on the unchanged RTL with SymbiYosys,
# or on a copy of the RTL with PATCH applied (a planted fault).
# The checker is bound into arauca_gv; it holds core_rst_n low for the first
# eight core_clk cycles and checks from the tenth, with every other input free
# and registers without a reset starting at any value.
#
# The design is flattened with the kit's clock gate and buffer taken from
# formal/agv_formal_cells.v, and each clock gate becomes the enable of the
# flops behind it. The SRAM macros and the flops of fab_clk and tck are cut
# out: their outputs are free in every cycle, which allows more than the real
# design does, so a proof holds for it too. Asynchronous resets become
# synchronous to core_clk. What is left runs on core_clk alone.
# Exit 0: proved. Exit 1: the property fails (the trace is in OUT_DIR).
# Exit 2: no verdict, or any failure to build or run.
set -uo pipefail
name=$1
out_dir=$2
seconds=${3:-1800}
fault_patch=${4:-}
engine=${MUTANT_ENGINE:-abc pdr}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() { echo "mutant_invariant: $*" >&2; exit 2; }
for tool in yosys sby timeout python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "formal/$name.sv" ] || fail "no checker formal/$name.sv"
for lib in fakeram_256x64 fakeram7_256x32 fakeregfile_64x64; do
  [ -f "$lib_dir/$lib.lib" ] || fail "no Liberty view $lib_dir/$lib.lib"
done
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json unreadable"

rm -rf "$out_dir"
mkdir -p "$out_dir"
out_dir=$(realpath "$out_dir")
rtl_dir=rtl
if [ -n "$fault_patch" ]; then
  [ -f "$fault_patch" ] || fail "no patch $fault_patch"
  fault_patch=$(realpath "$fault_patch")
  cp -r rtl "$out_dir/rtl"
  (cd "$out_dir" && patch -s -p0 < "$fault_patch") || fail "patch $fault_patch does not apply"
  rtl_dir=$out_dir/rtl
  files=$(echo $files | sed "s#rtl/#$rtl_dir/#g")
fi
ffs='t:$dff t:$dffe t:$aldff t:$adff t:$adffe t:$dffsr %u %u %u %u %u'
# MUTANT_CUT_DATA=1 also cuts the data registers, every flop of 16 bits or
# more in the solver, the lanes, the load unit, the sampler and the tracker,
# register-array words included, so that their values are free in every cycle.
data_cut=
if [ "${MUTANT_CUT_DATA:-0}" = 1 ]; then
  data_cut="select -set data_ffs c:*u_solver* c:*g_lane* c:*u_load* c:*u_sampler* c:*u_tracker* %u %u %u %u $ffs %i r:WIDTH>=16 %i
select -assert-min 1 @data_ffs
tee -q -o $out_dir/data_cut.txt select -list @data_ffs
cutpoint @data_ffs"
fi
cat > "$out_dir/design.ys" <<YS
read_liberty -lib $lib_dir/fakeram_256x64.lib
read_liberty -lib $lib_dir/fakeram7_256x32.lib
read_liberty -lib $lib_dir/fakeregfile_64x64.lib
read_verilog formal/agv_formal_cells.v
read_slang --top arauca_gv --single-unit --unroll-limit 100000 -I. $files formal/$name.sv
hierarchy -top arauca_gv
proc
memory
flatten
delete t:\$scopeinfo
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
async2sync
opt_clean
select -set slow_ffs w:fab_clk w:tck %u %co1:+[CLK] $ffs %i
select -set core_ffs w:core_clk %co1:+[CLK] $ffs %i
select -assert-none $ffs @core_ffs @slow_ffs %u %d
select -assert-min 1 t:\$check t:\$assert %u
cutpoint @slow_ffs
cutpoint -blackbox
$data_cut
select -assert-none $ffs w:core_clk %co1:+[CLK] %d
formalff -clk2ff
opt_clean
stat
write_rtlil $out_dir/design.il
YS
yosys -q -l "$out_dir/design.log" "$out_dir/design.ys" > /dev/null 2>&1 \
  || { tail -5 "$out_dir/design.log"; fail "design failed"; }

cat > "$out_dir/$name.sby" <<SBY
[options]
mode prove
depth ${MUTANT_DEPTH:-20}

[engines]
$engine

[script]
read_rtlil design.il
prep -top arauca_gv

[files]
$out_dir/design.il
SBY
cd "$out_dir"
timeout "$seconds" sby -f "$name.sby" > sby.log 2>&1
status=$?
[ $status -eq 124 ] && { echo "mutant_invariant: $name no verdict in $seconds s"; exit 2; }
if grep -q "DONE (PASS" sby.log; then
  echo "mutant_invariant: $name proved"
  exit 0
elif grep -q "DONE (FAIL" sby.log; then
  echo "mutant_invariant: $name fails, see $out_dir/sby.log"
  exit 1
fi
tail -5 sby.log
echo "mutant_invariant: $name undecided, see $out_dir/sby.log"
exit 2
