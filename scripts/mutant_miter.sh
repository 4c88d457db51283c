#!/bin/bash
# mutant_miter.sh PATCH OUT_DIR [SECONDS]
# Sequential equivalence of a mutant with the unchanged RTL, from a start of
# zeros with every input free (resets and scan_en included).
#
# Both designs are flattened, with the kit's clock gate and buffer taken from
# formal/agv_formal_cells.v, and each clock gate becomes the enable of the
# flops behind it. Three things are cut out of each design alike, so that the
# two share what comes out of the cut and the miter compares what goes in:
#   - the SRAM macros: their outputs become shared inputs and their inputs
#     compared outputs, so a macro may return anything, but the same to both
#     designs as long as both drive it alike;
#   - the flops of fab_clk and tck (the AHB slave's bus side, the frame-write
#     bus stages and the TAP): each Q becomes a shared input, free in every
#     cycle, and each D and enable a compared output;
#   - asynchronous resets become synchronous to core_clk (async2sync).
# Undefined constants of the RTL become 0 in both designs alike.
# What is left runs on core_clk alone. The mutants lie in the core_clk domain,
# so a difference shows at a port, at a macro pin or at a cut flop's D.
# The miter is written as AIGER and ABC's dprove decides it (signal
# correspondence, then induction, interpolation and PDR).
# Exit 0: proved equivalent. Exit 1: a difference was found. Exit 2: no
# verdict, or any failure to build or run.
set -uo pipefail
patch_file=$(realpath "$1")
out_dir=$2
seconds=${3:-1800}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
root=$(pwd)

fail() { echo "mutant_miter: $*" >&2; exit 2; }
for tool in yosys yosys-abc patch timeout python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$patch_file" ] || fail "no patch $1"
for lib in fakeram_256x64 fakeram7_256x32 fakeregfile_64x64; do
  [ -f "$lib_dir/$lib.lib" ] || fail "no Liberty view $lib_dir/$lib.lib"
done

rm -rf "$out_dir"
mkdir -p "$out_dir"
out_dir=$(realpath "$out_dir")
cp -r rtl "$out_dir/gold_rtl"
cp -r rtl "$out_dir/gate_rtl"
(cd "$out_dir" && sed 's#^\(---\|+++\) rtl/#\1 gate_rtl/#' "$patch_file" | patch -s -p0) \
  || fail "patch $patch_file does not apply"
if diff -rq "$out_dir/gold_rtl" "$out_dir/gate_rtl" > /dev/null; then
  fail "patch $patch_file changes nothing"
fi
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json unreadable"

ffs='t:$dff t:$dffe t:$aldff t:$adff t:$adffe t:$dffsr %u %u %u %u %u'
# MUTANT_CUT_DATA=1 cuts the data registers too, every flop of 16 bits or
# more in the solver, the lanes, the load unit, the sampler and the tracker,
# register-array words included: both designs then take the same free value from
# each, and the miter compares what each design writes into them.
data_select=
data_set=
if [ "${MUTANT_CUT_DATA:-0}" = 1 ]; then
  data_select="select -set data_ffs c:*u_solver* c:*g_lane* c:*u_load* c:*u_sampler* c:*u_tracker* %u %u %u %u $ffs %i r:WIDTH>=16 %i
select -assert-min 1 @data_ffs"
  data_set="@data_ffs %u"
fi
for name in gold gate; do
  tree=${name}_rtl
  cat > "$out_dir/$name.ys" <<YS
read_liberty -lib $lib_dir/fakeram_256x64.lib
read_liberty -lib $lib_dir/fakeram7_256x32.lib
read_liberty -lib $lib_dir/fakeregfile_64x64.lib
read_verilog $root/formal/agv_formal_cells.v
read_slang --top arauca_gv --single-unit --ignore-assertions --unroll-limit 100000 -I$out_dir/$tree $(echo $files | sed "s#rtl/#$out_dir/$tree/#g")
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
select -assert-none @slow_ffs t:\$dff t:\$dffe %u %d
$data_select
tee -q -o $out_dir/$name.slow.txt select -list @slow_ffs $data_set
tee -q -o $out_dir/$name.core_count.txt select -count @core_ffs
write_rtlil $out_dir/$name.flat.il
YS
  yosys -q -l "$out_dir/$name.log" "$out_dir/$name.ys" > /dev/null 2>&1 \
    || { tail -5 "$out_dir/$name.log"; fail "$name design failed"; }
  python3 scripts/rtlil_cut_ffs.py "$out_dir/$name.flat.il" "$out_dir/$name.slow.txt" "$out_dir/$name.cut.il" \
    > "$out_dir/$name.cut.log" 2>&1 || { cat "$out_dir/$name.cut.log"; fail "$name cut failed"; }
done
for name in gold gate; do sed 's/\$[0-9]*$//' "$out_dir/$name.slow.txt" | sort > "$out_dir/$name.cut_names.txt"; done
cmp -s "$out_dir/gold.cut_names.txt" "$out_dir/gate.cut_names.txt" || fail "the two designs cut different flops"

cat > "$out_dir/miter.ys" <<YS
read_rtlil $out_dir/gold.cut.il
expose -evert arauca_gv/t:fakeram_256x64 arauca_gv/t:fakeram7_256x32 arauca_gv/t:fakeregfile_64x64
rename arauca_gv gold
design -stash gold
read_rtlil $out_dir/gate.cut.il
expose -evert arauca_gv/t:fakeram_256x64 arauca_gv/t:fakeram7_256x32 arauca_gv/t:fakeregfile_64x64
rename arauca_gv gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -ignore_gold_x gold gate miter
hierarchy -top miter
select -assert-none w:in_fab_clk w:in_tck %u %co1:+[CLK] $ffs %i
formalff -clk2ff
setundef -zero
setundef -undriven -anyseq
setundef -init -zero
opt -fast
techmap
setundef -zero
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit -map $out_dir/miter.map $out_dir/miter.aig
YS
yosys -q -l "$out_dir/miter.log" "$out_dir/miter.ys" > /dev/null 2>&1 \
  || { tail -5 "$out_dir/miter.log"; fail "miter build failed"; }
[ -s "$out_dir/miter.aig" ] || fail "no miter written"

export TMPDIR=/tmp
# the property-directed search at the end gets the whole budget; the reduced
# miter that ABC writes when undecided lands in OUT_DIR
(cd "$out_dir" && timeout "$seconds" yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v -T $seconds; write_cex -n cex.txt") \
  > "$out_dir/abc.log" 2>&1
status=$?
[ $status -eq 124 ] && { echo "mutant_miter: $1 no verdict in $seconds s"; exit 2; }
[ $status -ne 0 ] && { tail -5 "$out_dir/abc.log"; fail "ABC exited with $status"; }
if grep -q "Networks are equivalent" "$out_dir/abc.log"; then
  echo "mutant_miter: $1 proved equivalent"
  exit 0
elif grep -q -E "Networks are NOT EQUIVALENT|Output .* was asserted" "$out_dir/abc.log"; then
  echo "mutant_miter: $1 differs, see $out_dir/abc.log"
  exit 1
fi
echo "mutant_miter: $1 undecided, see $out_dir/abc.log"
exit 2
