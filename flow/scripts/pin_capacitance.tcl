# ============================================================================
# pin_capacitance.tcl: input pins' load ranges for the Liberty views
# ============================================================================
# write_timing_model gives each input pin its most capacitance alone. On the
# tile's clock pin that is 7.46 fF at SS against 6.32 fF at the least, so a
# top's early clock to the tile came 3.1 ps later on the views than flat
# (the leaf's pad, run top-route-w), and the views read the inputs' setup
# and the outputs' hold up to 4.0 ps better than flat at SS. The views
# therefore give each input, the clocks among them, its load at its least
# and its most, as the block's own net gives it with the pin capacitance
# ranges of the cells that it drives. Sourced by the tile's and the
# macro's view writers.

# Input port name -> {least most} in the library's units, for the scene
# that is loaded
proc input_capacitance_ranges {} {
    set caps [dict create]
    set scene [sta::cmd_scene]
    foreach port [get_ports *] {
        if {[get_property $port direction] ne "input"} continue
        set net [get_nets -quiet [get_full_name $port]]
        if {$net eq ""} continue
        dict set caps [get_full_name $port] [list \
            [sta::format_capacitance [$net capacitance $scene min] 5] \
            [sta::format_capacitance [$net capacitance $scene max] 5]]
    }
    if {![dict size $caps]} {
        error "input_capacitance_ranges: no input port with a net"
    }
    return $caps
}

# Capacitance attributes of an input pin, written after its capacitance;
# empty for a pin without a range
proc capacitance_range {caps name {indent "      "}} {
    if {![dict exists $caps $name]} { return "" }
    lassign [dict get $caps $name] least most
    set text ""
    foreach rf {rise fall} {
        append text "$indent${rf}_capacitance : $most;\n"
        append text "$indent${rf}_capacitance_range ($least, $most);\n"
    }
    return $text
}
