# ============================================================================
# tile_grt.tcl: lane tile global route and repair on its parasitics
# ============================================================================

source [file dirname [info script]]/tile_load.tcl
source [file dirname [info script]]/tile_checks.tcl
source [file dirname [info script]]/tile_clock.tcl

read_corners {ss ff}
read_db $::tile_build/7_cts.odb
set ::clock_tree_built 1
read_tile_sdc
set_kit_rc
set_tile_dont_use

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Clock nets stay on M5 and M6 (set_kit_rc). The router stops with an error
# if any overflow is left.

set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_iterations 100 -congestion_report_file $::tile_reports/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_clock_tree grt_raw
report_stage grt_raw

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Slews are repaired 25% below their limits. On this estimate a load of a
# net with 47 loads (place624 in run tile-route-m) had 267 ps at FF, 88 ps
# of wire from its driver, and 320.3 ps at sign-off against the FF
# library's 320 ps; a 10% margin repaired nothing (run tile-route-n).
repair_design -slew_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::tile_reports/grt_congestion_design.rpt

# Extracted setup has come out up to 20 ps below the global-route estimate
# on input paths with high fanout, so setup is repaired with a margin.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 10
repair_design -slew_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::tile_reports/grt_congestion_timing.rpt

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

global_connect
check_legal
check_constrained
check_supplies

# No slew or capacitance violation goes on to detailed routing.
estimate_parasitics -global_routing
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    error "$electrical slew or capacitance violations after repair"
}

report_clock_tree grt
report_stage grt
report_cell_kinds $::tile_reports/grt_cells.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew capacitance fanout} \
    > $::tile_reports/grt_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew capacitance fanout} \
    > $::tile_reports/grt_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::tile_reports/grt_electrical.txt
report_design_area

write_db $::tile_build/8_grt.odb
