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
