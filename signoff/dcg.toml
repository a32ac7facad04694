# dcg sign-off configuration
include = ["signoff/dcg.limits.toml", "signoff/dcg.bumps.toml"]
design = "design.json"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/dcg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dcg.shift.sdc"]

[[macro]]
name = "dcg_tile"
lef = "build/tile/views/dcg_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "build/tile/views/dcg_tile_ss.lib", typical = "build/tile/views/dcg_tile_tt.lib", fast = "build/tile/views/dcg_tile_ff.lib" }
report = "build/signoff/dcg_tile/report.json"

# Resets and scan in both modes, and every port in shift
[[timing.port]]
name = ["rst_n", "presetn", "scan_enable", "test_mode"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched on the placed database"

# APB bits that no register has: pprot is ignored, and no register is wider than 20 bits, so byte 3 of a write and
# pwdata[31:20] have no effect (interface, Register map).
[[allow]]
what = "unread_input"
names = ["pprot", "pstrb[3]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]",
         "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "pprot is ignored and no register holds bits 31 to 20 (interface, Register map)"

# Crossings between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.req", "u_clk_end.ack"]
reason = "request and acknowledge toggles of the APB handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.reg_step", "u_regfile.reg_rtz", "u_regfile.reg_mix", "u_regfile.reg_delay", "u_regfile.reg_adapt",
        "u_regfile.req_acc", "u_regfile.req_write", "u_regfile.req_index", "u_regfile.req_data", "u_regfile.req_strb"]
reason = "held by the pclk side from the request toggle until the acknowledge; the clk end takes them at c4, when the synchronized request marks an access"

# The read data and error flag reach prdata and pslverr without a pclk register, and pready, which follows from the
# synchronized acknowledge, flags them valid to the master.
[[crossing]]
scheme = "other"
from = ["u_clk_end.ack_data", "u_clk_end.ack_error"]
to = ["prdata", "pslverr"]
reason = "held by the clk end from c4 until the next access; the master takes them with pready, which the pclk side raises two pclk edges after the acknowledge toggles"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "u_reset.u_pclk_sync.q"]
reason = "rst_n and presetn each pass a two-stage synchronizer; the synchronized presetn passes a second one into clk for the clk-side copies and the clk end, where it reconverges with the request toggle from u_clk_end.u_req_sync; the clk end holds its handshake in reset until that toggle shows the register file's reset value, so neither order of arrival makes a toggle from before the reset a new request (check-reset-order)"

# Scan
[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan inputs, which the func mode holds still with scan_enable at 0 and the shift mode times as data at 10 ns"
