include = "signoff/sgm_engine_compact.limits.toml"
design = "compact/design.json"
patience = 3

[files]
synth = "build/compact/synth/sgm_engine.v"
def = "build/compact/final/sgm_engine.def"
gds = "build/compact/final/sgm_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgm_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgm_engine.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.380]

[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.25]

[[timing.port]]
name = "px_*"
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# nothing samples the scan ports in functional operation, and a zero budget is refused
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.apply_req", "hresetn"]
to = ["u_config_sync.u_apply_req_sync.capture", "u_config_sync.u_hresetn_sync.capture"]
reason = "the apply request and the fabric reset reach clk as levels through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.apply_ack", "u_config_sync.reload_wanted", "u_config_sync.off_grid", "u_config_sync.stray", "u_config_sync.row_error", "u_config_sync.active"]
to = ["u_ahb_regs.u_ack_sync.capture", "u_ahb_regs.u_reload_sync.capture", "u_ahb_regs.u_status_sync.capture"]
reason = "the handshake acknowledge, the reload level and four independent status levels reach hclk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.applied"]
reason = "held stable by the apply handshake and the reload, and taken only through the copy select and the reload sample, which follow from the apply request and fabric reset synchronizers"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "SEQ and NONSEQ are handled alike, and no register has bits 31 to 27"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "bits 31, 29 and 27 read 0 in every register, ID (0x5347_0101) included, as the register map gives"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tester holds it at 1 in scan test; resets are synchronous and the clock gates open with scan_en, so no logic needs it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after a first placement"

# five of every six of the derivative's M5 strap pairs taken out over the upper-right bay and column D's open
# slot, where the sum, check and upper-right units draw the densest current of the derivative; the sign-off takes no
# fault on goals, so this one is sized to exceed the locked 3% itself (three of every four left 2.54%, run 030)
[[fault]]
name = "upper_right_bay_straps"
build = "python3 tests/faults/centre_bay_straps.py build/compact/final/sgm_engine.def --bay 187.37 238.30 --kept-every 6"
fails = "ir"

# the small hand-off views of the compact derivative, which make compact-views copies from its hand-off build
[[rebuilt]]
committed = "views-compact/sgm_engine.lef"
built = "build/compact/handoff/sgm_engine.lef"

[[rebuilt]]
committed = "views-compact/sgm_engine_SS.lib"
built = "build/compact/handoff/sgm_engine_SS.lib"

[[rebuilt]]
committed = "views-compact/sgm_engine_FF.lib"
built = "build/compact/handoff/sgm_engine_FF.lib"

[[rebuilt]]
committed = "views-compact/sgm_engine_func.sdc"
built = "build/compact/handoff/sgm_engine_func.sdc"

[[rebuilt]]
committed = "views-compact/sgm_engine_shift.sdc"
built = "build/compact/handoff/sgm_engine_shift.sdc"

[[rebuilt]]
committed = "views-compact/sgm_engine_pins.csv"
built = "build/compact/handoff/sgm_engine_pins.csv"

[[rebuilt]]
committed = "views-compact/sgm_engine_scan_chains.csv"
built = "build/compact/handoff/sgm_engine_scan_chains.csv"
