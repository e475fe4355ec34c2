include = "signoff/fulmar_dae.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

# Clock-domain crossings (plan, Clocking; interface specification, Register port)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.cfg_toggle", "u_reg_block.status_echo", "u_reg_core_port.cfg_echo", "u_reg_core_port.status_toggle"]
reason = "handshake toggles between clk_reg and clk_core, each into a two-stage sync_bit"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.meta"]
reason = "asynchronous reset pin into the first stage of its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.meta"]
reason = "asynchronous reset pin into the first stage of its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_byp_n"]
to = ["u_byp_reset.meta"]
reason = "asynchronous reset pin into the first stage of its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reg_core_port.cfg_loaded", "u_core_reset.held", "u_reg_reset.held"]
reason = "each domain's synchronized reset, and the core's configuration-loaded flag that it clears, reach the other domain only through a two-stage sync_bit, whose output resets the register-port link there"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core_port.status_word"]
to = ["u_reg_block.busy", "u_reg_block.error_count", "u_reg_block.index_error", "u_reg_block.mbist_done", "u_reg_block.mbist_fail", "u_reg_block.set_count"]
reason = "STATUS and SET_COUNT words held stable by clk_core from before status_toggle changes until status_echo returns; clk_reg loads them only after its synchronized copy of the toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.cfg_word"]
to = ["u_reg_core_port.cfg_desc"]
reason = "configuration word held stable by clk_reg from before cfg_toggle changes until cfg_echo returns; clk_core loads it only after its synchronized copy of the toggle changes"

# Ports that the register map and the hop word leave unused (interface specification)
[[allow]]
what = "unread_input"
names = ["hop_data[108]", "hop_data[109]", "hop_data[110]", "hop_data[111]"]
reason = "bits 111:108 of the hop word are ignored (interface specification, Hop stream)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field lies above bit 15 (interface specification, Registers)"

[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "these bits read 0 at every address; of bits 31:16 only the ID register's 0x4644 sets bits 18, 22, 25, 26 and 30"
