# ============================================================================
# tile_place.tcl: lane tile placement, repair and reports
# ============================================================================

source [file dirname [info script]]/tile_load.tcl
source [file dirname [info script]]/tile_checks.tcl

read_corners {ss ff}
read_db $::tile_build/4_scan.odb
read_tile_sdc
set_kit_rc
set_tile_dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Target density sits ten points above the starting utilization, which
# leaves room for the port, repair and hold buffers.

set core [$block getCoreArea]
set placed_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr placed_area [expr {[$master getWidth] * [$master getHeight]}]
}
set utilization [expr {double($placed_area) / ([$core dx] * [$core dy])}]
set density [expr {min(0.95, $utilization + 0.10)}]
puts [format "utilization %.3f, placement density %.3f" $utilization $density]

global_placement -timing_driven -density $density

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Clusters of the full mix along the core's middle row. The flops take the
# free clock, ahead of every clock gate, and join the chains below.

source [file dirname [info script]]/spares.tcl
set cells {}
foreach inst [$block getInsts] {
    if {[spare_counts $inst]} { lappend cells [spare_point $inst] }
}
set served {}
make_spare_region spare [spare_box $core] $cells $::spare_logic [[$block findBTerm clk] getNet] [[$block findBTerm scan_en] getNet] NULL served

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file dirname [info script]]/scan_stitch.tcl

estimate_parasitics -placement
check_constrained
report_stage gpl
write_db $::tile_build/5_gpl.odb

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# A fanout limit for repair alone, which neither the SDC nor the kit sets.
# A BUFx10 left driving 110 loads (place725, on a tile with spares) read
# 327 ps of slew at FF at sign-off against 320 ps, 315 ps at SS, while the
# global-route estimate with its 25% margin had passed it.
set_max_fanout 64 [current_design]
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement
report_stage design

# ----------------------------------------------------------------------------
# Timing repair, setup at ss and hold at ff
# ----------------------------------------------------------------------------
# The hold margin covers the few ps that a tile loses to flat timing at the top.

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_stage place

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_legal
check_constrained
check_supplies
check_grid

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_cell_kinds $::tile_reports/place_cells.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew capacitance fanout} \
    > $::tile_reports/place_setup_ss.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew capacitance fanout} \
    -from [all_registers -clock_pins] -to [all_registers -data_pins] > $::tile_reports/place_setup_ss_internal.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew capacitance fanout} \
    > $::tile_reports/place_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::tile_reports/place_electrical.txt
report_design_area

set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::tile_reports/tfu_lane_place.png

write_db $::tile_build/6_place.odb
