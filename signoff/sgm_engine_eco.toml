include = "signoff/sgm_engine.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/sgm_engine.v"
def = "build/eco/final/sgm_engine.def"
gds = "build/eco/final/sgm_engine.gds"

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

# the ECO changes only the AHB slave's decode and read data, so base cells stay where 1.0 placed them, and the
# clock tree, pins and the supply grid above the signal layers are unchanged
[frozen]
start = "build/flow/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.1 is a functional ECO on the routed 1.0 database before fill"

# 58 cells of decode, read data, ties and spares, and up to 22 repair buffers, as estimated before the first ECO
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# one bit of the release number tied to the wrong value by the ECO script; the copy is laid out again from the
# routed base
[[fault]]
patch = "tests/faults/eco_id_bit_tied_low.patch"
build = "make eco-relayout FLOW_THREADS=4"
needs = ["build/flow/eco.odb", "build/flow/eco.spef"]
fails = "equiv"

[[fault]]
patch = "tests/faults/eco_id_wrong_word.patch"
build = "make eco-source"
fails = "bench"

# the small hand-off views of release 1.1, which make eco-views copies from the ECO's hand-off build
[[rebuilt]]
committed = "views-1.1/sgm_engine.lef"
built = "build/eco/handoff/sgm_engine.lef"

[[rebuilt]]
committed = "views-1.1/sgm_engine_SS.lib"
built = "build/eco/handoff/sgm_engine_SS.lib"

[[rebuilt]]
committed = "views-1.1/sgm_engine_FF.lib"
built = "build/eco/handoff/sgm_engine_FF.lib"

[[rebuilt]]
committed = "views-1.1/sgm_engine_func.sdc"
built = "build/eco/handoff/sgm_engine_func.sdc"

[[rebuilt]]
committed = "views-1.1/sgm_engine_shift.sdc"
built = "build/eco/handoff/sgm_engine_shift.sdc"

[[rebuilt]]
committed = "views-1.1/sgm_engine_pins.csv"
built = "build/eco/handoff/sgm_engine_pins.csv"

[[rebuilt]]
committed = "views-1.1/sgm_engine_scan_chains.csv"
built = "build/eco/handoff/sgm_engine_scan_chains.csv"
