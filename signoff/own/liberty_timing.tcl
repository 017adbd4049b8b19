# ============================================================================
# liberty_timing.tcl: the top timed on the tile views
# ============================================================================

source [file dirname [info script]]/own_timing.tcl

read_kit_liberty
read_liberty $::env(OWN_TILE_LIB)
read_verilog $::env(OWN_TOP_NETLIST)
link_design matsu_tfu

# The port delays count from the ideal edge here, so the parasitics are
# read once, after the SDC, whose loads count only then
set tiles [tile_instances]
read_constraints $::env(OWN_TOP_SDC) func [propagated_clocks]
read_parasitics $::env(OWN_TOP_SPEF)

# ----------------------------------------------------------------------------
# Tile pins
# ----------------------------------------------------------------------------

set table [open $::out/liberty_$::corner.pins w]
foreach tile $tiles {
    foreach pin [pin_list $tile] {
        if {[$pin port_name] eq "clk"} continue
        puts $table "[get_full_name $pin] [format_slack [pin_slack $pin max]] [format_slack [pin_slack $pin min]]"
    }
}
close $table

# ----------------------------------------------------------------------------
# Clock arrival at each tile
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
set summary [open $::out/liberty_$::corner.summary w]
foreach tile $tiles {
    set pin [$tile find_pin clk]
    puts $summary [format "clock %s %.2f %.2f" [get_full_name $tile] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $summary
puts "top on the tile views at $::corner written to $::out"
