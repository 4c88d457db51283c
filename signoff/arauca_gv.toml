include = ["signoff/arauca_gv.limits.toml", "signoff/arauca_gv.power.toml", "signoff/arauca_gv.faults.toml", "signoff/arauca_gv.views.toml"]
design = "design.json"

# a copy of the flow's final layout can be judged with -D final=FOLDER
[vars]
final = "build/flow/final"

[files]
synth = "build/synth/arauca_gv.v"
def = "$final/arauca_gv.def"
gds = "$final/arauca_gv.gds"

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

# neighbours' drivers and loads, and the shift budgets of the functional ports, which the
# specification leaves open and which keep their functional values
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

# the tester's chain budget at scan_out in the modes where the chains carry no data
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "bist", "jtag"]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched on the placed database, while the RTL leaves scan_in unread and scan_out low"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]",
         "ahb_htrans[0]", "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "the slave decodes a word index from haddr[7:2], takes a transfer on htrans[1] and serves only single 32-bit accesses"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between core_clk and fab_clk, clocked by the launching flop's clock"

# crossings

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["core_rst_n", "fab_rst_n"]
reason = "in test mode each reset synchronizer passes its port straight through, so the tester drives every unit reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst.meta", "u_core_rst.sync", "u_core_rst_fab.meta", "u_core_rst_fab.sync"]
reason = "core_rst_n is asserted at any time and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_rst_core.meta", "u_fab_rst_core.sync"]
reason = "the fabric reset reaches the core through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
reason = "outside test mode the bypass multiplexer of each reset synchronizer keeps the raw reset only in its hazard-free consensus term, which cannot move the output while test_mode is 0"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP asynchronously as IEEE 1149.1 requires, and its release moves nothing because the TAP stays in Test-Logic-Reset while tms is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.copy_req", "u_ahb.copy_ack", "u_ahb.access_req", "u_ahb.access_ack", "u_ahb.event_req", "u_ahb.event_ack"]
reason = "four-phase handshakes of the configuration copy, the core-side register access and the core events"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request", "u_ctrl.u_bist_request_sync.q", "u_tap.status_request", "u_ctrl.status_ack"]
reason = "four-phase handshakes of the TAP's BIST start request and of its copy of the BIST state"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.shadow_model_h", "u_ahb.shadow_threshold", "u_ahb.shadow_max_hyp", "u_ahb.shadow_seed", "u_ahb.write", "u_ahb.address", "u_ahb.access_wdata"]
reason = "fabric registers held while the core takes them under the synchronized copy or access request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.event_bits", "u_ahb.access_rdata"]
reason = "core registers held while the fabric takes them under the synchronized event request or access acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.status_held"]
reason = "the BIST state held in the core from the synchronized copy request until the next one, and taken by the TAP through a clock gate enabled by the synchronized acknowledge"

[[macro]]
name = "fakeram_256x64"
# the project's models write whole words and take the faults that the bench plants
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
# the kit's model has the wrong ports
model = ["tb/models/fakeregfile_64x64.sv"]
