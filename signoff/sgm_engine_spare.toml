include = "signoff/sgm_engine.limits.toml"
design = "eco/design.json"
patience = 3

# the one-cluster trial runs with -D layout=spare_trial
[vars]
layout = "spare"

[files]
synth = "build/eco/synth/sgm_engine.v"
def = "build/$layout/final/sgm_engine.def"
gds = "build/$layout/final/sgm_engine.gds"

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

# release 1.2 adds spare cells to the routed 1.1 database before fill: no cell of 1.1 moves or changes, and the
# spare routing, which stays on M1 to M5, leaves every layer from V5 up as it was
[frozen]
start = "build/eco/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_*"]
reason = "release 1.2 places spare clusters, their tie nets and the clock pins of their flops and clock gates on ungated leaves of release 1.1's tree; nothing else changes"

# 59 clusters of 15 cells and a clock gate in every other one, and a clock buffer for each of the 12 clusters more
# than 40 um from their leaf
[[goal]]
figure = "cells_added"
min = 927
max = 927

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# release 1.1's timing and power stand: setup and hold within 2 ps of its sign-off (0.10804 and 0.01002 ns) and
# power within 1% of its 126.82 mW
[[goal]]
figure = "setup_slack_ns"
min = 0.10604
max = 0.11004

[[goal]]
figure = "hold_slack_ns"
min = 0.00802
max = 0.01202

[[goal]]
figure = "power_mw"
min = 125.55
max = 128.09

# the sign-off counts the 118 tie nets and the 12 nets of the clock buffers, new with the spares, among the rerouted
# nets; of release 1.1's nets only the 42 clock leaves that gain spare sinks may change, each keeping its wires and
# gaining a branch
[[goal]]
figure = "nets_rerouted"
max = 172

[[goal]]
figure = "release_1_1_nets_rerouted"
value = "nets_rerouted - 130"
max = 42

# input B of the first NAND of every cluster left open by the spare stage; the copy is laid out again from release
# 1.1's database
[[fault]]
patch = "tests/faults/spare_input_open.patch"
build = "make spare-relayout FLOW_THREADS=4"
needs = ["build/eco/eco.odb", "build/eco/eco.spef"]
fails = "structure"

# the small hand-off views of release 1.2, which make spare-views copies from its hand-off build
[[rebuilt]]
committed = "views-1.2/sgm_engine.lef"
built = "build/$layout/handoff/sgm_engine.lef"

[[rebuilt]]
committed = "views-1.2/sgm_engine_SS.lib"
built = "build/$layout/handoff/sgm_engine_SS.lib"

[[rebuilt]]
committed = "views-1.2/sgm_engine_FF.lib"
built = "build/$layout/handoff/sgm_engine_FF.lib"

[[rebuilt]]
committed = "views-1.2/sgm_engine_func.sdc"
built = "build/$layout/handoff/sgm_engine_func.sdc"

[[rebuilt]]
committed = "views-1.2/sgm_engine_shift.sdc"
built = "build/$layout/handoff/sgm_engine_shift.sdc"

[[rebuilt]]
committed = "views-1.2/sgm_engine_pins.csv"
built = "build/$layout/handoff/sgm_engine_pins.csv"

[[rebuilt]]
committed = "views-1.2/sgm_engine_scan_chains.csv"
built = "build/$layout/handoff/sgm_engine_scan_chains.csv"

[[rebuilt]]
committed = "views-1.2/sgm_engine_spares.csv"
built = "build/$layout/handoff/sgm_engine_spares.csv"
