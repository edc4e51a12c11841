include = ["signoff/bvhb.limits.toml", "signoff/bvhb_bumps.toml"]
design = "eco/revc_design.json"

# Folders of revision C, of revision B that it starts from, of the kit update, and of its synthesis
[vars]
revc = "build/revc"
revb = "build/revb"
eco = "build/eco"
synth = "build/bvhb_revc/synth/bvhb.v"

[files]
synth = "$synth"
def = "$revc/bvhb_revc.def"
gds = "$revc/bvhb_revc.gds"

# Kit update: capacitance raised by 10% on M1 to M5
[[corner]]
name = "SS"
role = "slow"
rcx = "$eco/kit/platform/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$eco/kit/platform/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$eco/kit/platform/rcx_patterns.rules"

[platform]
lef = ["$eco/kit/platform/lef/asap7_tech_1x_201209.lef",
       "$eco/kit/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$eco/kit/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$eco/kit/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# Revision B database
[frozen]
start = "$revb/bvhb_revb.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "Revision C changes the function in metal only, so netlist and logic are left out, and equiv proves the layout against the resynthesized revision C RTL. Every instance of revision B, fill included, keeps its master and place, so base_layers is kept, and placement with it. The spare cells that the change uses keep their places and change only their connections, and no flip-flop is added or rewired to a clock, so the clock tree keeps its cells, places and sinks and no name needs an exception. The grid above M7 (V7, M8, V8 and M9) holds only supply straps and vias and is kept as it was. The change routes its nets on M5 and below, so V6 and M7 keep revision B's shapes too, and the masks that it remakes end at M6."

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/bvhb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bvhb_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Unread AHB inputs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave treats SEQ as NONSEQ and BUSY as IDLE, so only HTRANS[1] is read, and every register field that a write sets is one bit wide, so only HWDATA[0] is read"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous to core_clk, synchronized by u_core_reset_sync on both edges"

[[crossing]]
scheme = "synchroniser"
from = ["fab_rst_n"]
modes = ["func"]
reason = "AHB bus reset pin, asynchronous to fab_clk, synchronized by u_fab_reset_sync on both edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable$*", "u_regs.clear_request$*"]
reason = "CONTROL.enable, a static level, and the error clear request, a four-phase level, into u_config_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.clear_acknowledge$*"]
reason = "error clear acknowledge, a four-phase level, into u_clear_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.q$*"]
reason = "synchronized core reset, read as STATUS.core_in_reset through u_core_reset_status_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_handshake.request$*"]
reason = "status snapshot request, a four-phase level, into u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_handshake.acknowledge$*"]
reason = "status snapshot acknowledge, a four-phase level, into u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_status_handshake.hold_data*"]
reason = "the hold register is frozen while the request is seen, and the destination copies it only once the synchronized acknowledge has risen"

# Hand-off views
[[rebuilt]]
committed = "views/revc/bvhb.lef"
built = "build/views/revc/bvhb.lef"

[[rebuilt]]
committed = "views/revc/bvhb_*.lib"
built = "build/views/revc/bvhb_*.lib"

[[rebuilt]]
committed = "views/revc/bvhb_pins.csv"
built = "build/views/revc/bvhb_pins.csv"
