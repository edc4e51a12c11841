include = ["signoff/bvhb_512.limits.toml", "signoff/bvhb_512_bumps.toml"]
design = "d512/design.json"

# Folders of the derivative bvhb_512 and of the updated kit
[vars]
d512 = "build/bvhb_512"
kit = "build/eco/kit/platform"

[files]
synth = "$d512/synth/bvhb.v"
def = "$d512/eco/bvhb_512_eco.def"
gds = "$d512/eco/bvhb_512_eco.gds"

# Updated kit: capacitance raised by 10% on M1 to M5
[[corner]]
name = "SS"
role = "slow"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit/rcx_patterns.rules"

[platform]
lef = ["$kit/lef/asap7_tech_1x_201209.lef",
       "$kit/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$kit/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# Behavioural models from the derivative's bench patch
[[macro]]
name = "fakeram7_64x256"
model = ["build/d512_sources/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/d512_sources/tb/models/fakeram_256x128.sv"]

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
from = ["u_status_handshake.hold_data*", "u_status_handshake.hold_valid*"]
reason = "the hold register and its load flag are frozen while the request is seen, and the destination copies the register, where the flag is set, only once the synchronized acknowledge has risen"


# Hand-off views
[[rebuilt]]
committed = "views/d512/bvhb.lef"
built = "build/views/d512/bvhb.lef"

[[rebuilt]]
committed = "views/d512/bvhb_*.lib"
built = "build/views/d512/bvhb_*.lib"

[[rebuilt]]
committed = "views/d512/bvhb_pins.csv"
built = "build/views/d512/bvhb_pins.csv"
