# Sign-off configuration of the fse level
include = "signoff/fse.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/fse_top.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fse_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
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
reason = "asynchronous reset inputs, released through fse_reset_sync in their own domain"

[power]
mode = "func"
