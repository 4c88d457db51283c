include = "signoff/arauca_gv.limits.toml"
design = "design.json"

[files]
synth = "build/synth/arauca_gv.v"
def = "build/flow/final/arauca_gv.def"
gds = "build/flow/final/arauca_gv.gds"

[[mode]]
name = "func"
sdc = ["constraints/arauca_gv.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arauca_gv.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/arauca_gv.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/arauca_gv.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/arauca_gv.sdc"]

# drivers and loads of the block's neighbours, and the shift-mode budgets of the functional ports,
# which the specification leaves open; shift keeps the functional budgets
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["fab_rst_n"]
input_ns = [0.0, 1.375]

[[timing.port]]
name = ["match_*", "result_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["fwb_in_*", "fwb_out_*"]
modes = ["shift"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched on the placed database; the RTL leaves scan_in unread and scan_out low"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_64x64"
# the kit's model has the wrong ports
model = ["tb/models/fakeregfile_64x64.sv"]
