# ============================================================================
# matsu_tfu.toml: sign-off configuration of the macro
# ============================================================================

include = "signoff/matsu_tfu.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "aclk"]]

# The build folder; a metal-only change names its own (eco/trial.mk)
[vars]
top = "build/matsu_tfu"

[files]
synth = "build/matsu_tfu/1_synth.v"
odb   = "$top/final.odb"
gds   = "$top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/matsu_tfu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/matsu_tfu.sdc"]

# ----------------------------------------------------------------------------
# Hardened lane tile
# ----------------------------------------------------------------------------

[[macro]]
name = "tfu_lane"
lef  = "build/tfu_lane/tfu_lane.lef"
gds  = "build/tfu_lane/final.gds"
lib  = { slow = "build/tfu_lane/tfu_lane_ss.lib", typical = "build/tfu_lane/tfu_lane_tt.lib", fast = "build/tfu_lane/tfu_lane_ff.lib" }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/matsu_tfu_pins.txt"
built     = "build/views/matsu_tfu_pins.txt"

# The macro's LEF of release 1.1, as flow/scripts/top_abstract.tcl wrote it
# from that release's routed database: outline, pins and their shapes, and
# the obstructions. Later builds must write it byte for byte.
[[rebuilt]]
committed = "views/matsu_tfu.lef"
built     = "build/views/matsu_tfu.lef"

# The spare list of the build with spares ahead of release 1.3, which the
# chip's ECO work starts from. Later builds must write it byte for byte.
[[rebuilt]]
committed = "views/matsu_tfu_spares.txt"
built     = "$top/matsu_tfu_spares.txt"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Configuration slave
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
    "s_axi_rdata[7]", "s_axi_rdata[8]", "s_axi_rdata[9]", "s_axi_rdata[10]", "s_axi_rdata[11]",
    "s_axi_rdata[12]", "s_axi_rdata[13]", "s_axi_rdata[14]", "s_axi_rdata[15]", "s_axi_rdata[16]",
    "s_axi_rdata[17]", "s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]",
    "s_axi_rdata[22]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[26]",
    "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[30]", "s_axi_rdata[31]",
]
reason = "bits 31 to 7 of every sampler entry are reserved and read as 0 (Matsu-TFU interface, section 3)"

[[allow]]
what   = "unread_input"
names  = [
    "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[7]",
    "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]",
    "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]",
    "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]",
    "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
    "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]",
    "s_axi_wstrb[2]", "s_axi_wstrb[3]",
]
reason = "address bits 1 and 0 are ignored, and every field lies in bits 6 to 0 of byte 0, so only wstrb[0] and wdata[6:0] are read (Matsu-TFU interface, section 3)"
