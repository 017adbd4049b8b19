# ============================================================================
# tfu_lane.toml: sign-off configuration of the lane tile
# ============================================================================

include = "signoff/tfu_lane.limits.toml"
design = "designs/tfu_lane.json"

# The build folder; a metal-only change names its own (eco/trial.mk)
[vars]
tile = "build/tfu_lane"

[files]
synth = "build/tfu_lane/1_synth.v"
odb   = "$tile/final.odb"
gds   = "$tile/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tfu_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tfu_lane.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the tile
# ----------------------------------------------------------------------------
# Derived in the specification, section "Tile port budgets".

[[timing.port]]
name      = "res_ready"
modes     = ["func"]
input_ns  = [0.020, 0.600]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.020, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.020, 0.250]
output_ns = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The spare list of the build with spares ahead of release 1.3, which the
# chip's ECO work starts from. Later builds must write it byte for byte.
[[rebuilt]]
committed = "views/tfu_lane_spares.txt"
built     = "$tile/tfu_lane_spares.txt"
