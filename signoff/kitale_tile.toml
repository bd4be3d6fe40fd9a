# Kitale-ICE tile: sign-off configuration of the hardened tile
include = "signoff/kitale_tile.limits.toml"
design  = "designs/kitale_tile.json"

[files]
synth = "build/kitale_tile/1_synth.v"
odb   = "build/kitale_tile/6_final.odb"
gds   = "build/kitale_tile/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/kitale_tile/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/kitale_tile/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the tile
# ----------------------------------------------------------------------------

[[timing.port]]                    # clock input, from the top's tree
name   = ["core_clock"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]                    # factor store, against the SRAM clocked 70 ps ahead
name      = ["store_*"]
modes     = ["func"]
input_ns  = [0.100, 0.220]
output_ns = [0.0, 0.190]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]                    # links and control: 45% of the period inside each tile
name      = ["*"]
modes     = ["func"]
input_ns  = [0.030, 0.517]
output_ns = [0.0, 0.517]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 6.0

[[timing.port]]                    # every port in scan shift
name       = ["*"]
modes      = ["scan_shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 6.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and the two chains stitched after placement"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile has no reset synchronizer to bypass; the port keeps the test port set of the top"
