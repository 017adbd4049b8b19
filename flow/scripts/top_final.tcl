# ============================================================================
# top_final.tcl: matsu_tfu final database, netlist, parasitics and reports
# ============================================================================

set input 9_eco.odb
set tile_tree 1
set clock_tree_built 1
source $::env(SCRIPTS)/top_load.tcl

set_propagated_clock [all_clocks]

# ============================================================================
# Final views
# ============================================================================

# The router's patches are gone once parasitics are extracted, so the
# database and the DEF are written first.
write_db final.odb
write_def final.def
write_verilog -remove_cells {FILLER* TAPCELL*} final.v

# ============================================================================
# Parasitics
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef final.spef
foreach corner {ss ff} {
    read_spef -corner $corner final.spef
}
read_top_sdc

# ============================================================================
# Reports
# ============================================================================

report_stage final
report_clocks final
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} \
    > $reports/final_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew capacitance fanout} \
    > $reports/final_hold_ff.txt
report_checks -path_delay max -scenes ss -to [get_ports {scan_out[*]}] -group_path_count 48 \
    -endpoint_path_count 1 -fields {slew capacitance fanout} > $reports/final_scan_out_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area

# Whole macro, routed, without the supply grid
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $reports/matsu_tfu_route.png
