# Indigirka-AIU sign-off

include = ["signoff/aiu.limits.toml", "signoff/coverage.toml"]
design = "design.json"

# time-outs for 150,000 placed cells
patience = 3

[files]
synth = "build/aiu/synth.v"
odb = "build/aiu/final.odb"
gds = "build/aiu/final.gds"

# functional mode first
[[mode]]
name = "func"
sdc = ["flow/aiu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/aiu_shift.sdc"]

# power and static IR drop at the slow corner, where the specification's targets hold
[power]
corner = "SS"

# SRAM macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into eight chains after floorplan, and the RTL ties scan_out low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own three-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts"

# configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.config_request", "u_registers.status_ack", "u_control.config_ack", "u_control.config_need", "u_control.status_request"]
modes = ["func"]
reason = "four-phase handshake levels, each taken by a two-flop aiu_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_registers.config_data"]
to = ["u_control.shadow"]
modes = ["func"]
reason = "configuration copy, held by the register block while config_request is high and taken into the shadow only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.status_data"]
to = ["u_registers.status_*"]
modes = ["func"]
reason = "status word, held by the core while status_request is high and taken only on the synchronized request"

# fixed and ignored port bits
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_arsize", "axi_arburst", "axi_arid[1]", "axi_arid[2]", "axi_arid[3]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "reads are 16-byte aligned INCR bursts of at most four 16-byte beats with arid 0 or 1 (Indigirka-AIU interface, AXI4 read port)"

[[allow]]
what = "constant_output"
names = ["out_data[175]", "out_data[191]"]
reason = "bit 15 of the pixel column and row is always 0, because a 10-bit tile coordinate gives X and Y below 32768 (Indigirka-AIU interface, Rasterizer input)"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]", "reg_addr[0]", "reg_addr[1]"]
reason = "OKAY and EXOKAY are both a success, and reg_addr[1:0] is ignored (Indigirka-AIU interface, AXI4 read port and Register port)"
