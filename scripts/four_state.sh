#!/bin/bash
# usage: scripts/four_state.sh OUT_DIR [RTL_DIR | NETLIST]
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
out_dir=$1
source=${2:-$project/rtl}
netlist=
rtl_dir=$project/rtl
if [ -d "$source" ]; then
    rtl_dir=$(cd "$source" && pwd)
elif [ -f "$source" ]; then
    netlist=$(readlink -f "$source")
else
    echo "four_state.sh: $source is neither an RTL folder nor a netlist" >&2
    exit 1
fi
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
stdcell=$platform/verilog/stdcell
mkdir -p "$out_dir"
out_dir=$(cd "$out_dir" && pwd)

{
    if [ -z "$netlist" ]; then
        # clock gates and buffers instantiated in the RTL
        echo "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
        echo "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    else
        echo "$out_dir/cells.v"
    fi
    # the project's RAM models, which include their fault package from the root
    echo "+incdir+$project"
    echo "$project/tb/models/fakeram_256x64.sv"
    echo "$project/tb/models/fakeram7_256x32.sv"
    echo "$project/tb/models/fakeregfile_64x64.sv"
    if [ -z "$netlist" ]; then
        # design.json names the RTL files under rtl/
        python3 -c 'import json, os, sys; print("\n".join(os.path.join(sys.argv[2], os.path.relpath(name, "rtl")) for name in json.load(open(sys.argv[1]))["files"]))' \
            "$project/design.json" "$rtl_dir"
    else
        echo "$netlist"
    fi
} > "$out_dir/design.f"

[ -z "$netlist" ] && exit 0

# the kit models the R flavour only, so L and SL are renamed copies
for flavour in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$stdcell"/asap7sc7p5t_*.v
done > "$out_dir/cells.v"
