# Sign-off configuration of the 120 MHz grade
include = "signoff/fse_fast.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/fast"
synth = "build/fast-synth"
kit = "build/eco/kit"

[files]
synth = "$synth/fse_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the updated kit: banned cells removed from the Liberty, wire capacitance raised in the extraction rules
[[corner]]
name = "ss_100C_1v60"
role = "slow"
lib = "$kit/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx = "$kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
lib = "$kit/sky130_fd_sc_hd__tt_025C_1v80.lib"
rcx = "$kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
lib = "$kit/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx = "$kit/rules.openrcx.sky130A.min.calibre"

[[mode]]
name = "func"
sdc = ["constraints/fse_func.sdc"]
vars = { FSE_CLK_PERIOD = "8.33" }

[[mode]]
name = "shift"
sdc = ["constraints/fse_shift.sdc"]
vars = { FSE_CLK_PERIOD = "8.33" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# the command's payload is held still by the four-phase handshake while the core samples it
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cmd_req", "u_ctrl.cmd_ack", "u_ctrl.sts_req", "u_ring.sts_ack"]
reason = "four-phase request and acknowledge levels of the command and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cmd_payload", "u_ctrl.sts_payload"]
reason = "payload registers frozen while the request is high, taken only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_stage", "u_ring_reset_sync.second_stage"]
reason = "each domain sees the other's reset only through a synchronizer, as a synchronous clear"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through fse_reset_sync in their own domain"

# the shift mode bypasses both reset synchronizers, so each reset acts on its flops directly
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the tester controls every flop's reset directly"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view limits its address and mask inputs to 0.04 ns, which no cell of the kit drives at ss; they are held to the 0.75 ns maximum transition of the constraints"

# the grid is fed at the met5 straps' west and east ends, where the block's VDD and VSS pins stand
[power]
mode = "func"
# the workload at the grade's period, ahead of the period that the command appends
workload = "test=workload +period_ns=8.33"
