# ============================================================================
# liberty_views.tcl: macro ports timed flat or on the macro view
# ============================================================================

source [file dirname [info script]]/own_timing.tcl

set side $::env(OWN_SIDE)
if {$side ni {flat view}} {
    error "OWN_SIDE must be flat or view, not '$side'"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$side eq "flat"} {
    read_kit_liberty
    read_verilog $::env(OWN_TILE_NETLIST)
    read_verilog $::env(OWN_TOP_NETLIST)
    link_design matsu_tfu
    read_parasitics $::env(OWN_TOP_SPEF)
    foreach tile [tile_instances] {
        read_parasitics $::env(OWN_TILE_SPEF) -path [get_full_name $tile]
    }
} else {
    read_liberty $::env(OWN_TOP_LIB)
    read_verilog $::env(OWN_PARENT_NETLIST)
    link_design matsu_tfu_parent
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Both sides take the same constraints at the macro's pins: clocks that are
# ideal up to the pins and propagated beyond, port delays of 0 against the
# clock at its pin, and the func mode's scan enable. The slack at each port
# then differs between the two sides by exactly the difference of the arcs.
# The macro's own SDC cannot serve, since it counts the port delays from a
# register inside the macro.

create_clock -name clk  -period 889  [get_ports clk]
create_clock -name aclk -period 1778 [get_ports aclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]

set axi_inputs  [concat [get_ports -filter "direction == input" s_axi_*] [get_ports aresetn]]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set axi_names   [lmap port [concat $axi_inputs $axi_outputs] { get_full_name $port }]
set clk_inputs  {}
set clk_outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in [concat $axi_names {clk aclk scan_en}]} continue
    if {[get_property $port direction] eq "input"} {
        lappend clk_inputs $port
    } else {
        lappend clk_outputs $port
    }
}
set_input_delay  0 -clock clk  $clk_inputs
set_output_delay 0 -clock clk  $clk_outputs
set_input_delay  0 -clock aclk $axi_inputs
set_output_delay 0 -clock aclk $axi_outputs

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------
# The view's arcs are written without derates, so the ports are timed
# without them first. A second table with the SDC's 5% derates on both sides
# shows what the view leaves out.

# OpenSTA gives a port that reaches nothing inside a slack of 0, not INF.
# Such ports (unused address and data bits) are unconstrained flat, as the
# view has them.
proc port_slack {port side} {
    set net [[[sta::get_port_pin $port] term] net]
    set inside 0
    foreach pin [net_pins $net] {
        if {![$pin is_top_level_port]} {
            incr inside
        }
    }
    if {!$inside} {
        return INF
    }
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || [string match -nocase *inf* $slack] || abs($slack) >= 1e29} {
        return INF
    }
    return $slack
}

proc write_ports {file} {
    set stream [open $file w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk aclk}} continue
        puts $stream "$name [format_slack [port_slack $port max]] [format_slack [port_slack $port min]]"
    }
    close $stream
}

set prefix $::out/${side}_$::corner
write_ports $prefix.ports

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
write_ports $prefix.derated.ports
unset_timing_derate

# ----------------------------------------------------------------------------
# Clock latency, flat
# ----------------------------------------------------------------------------
# The earliest and latest arrival at the flops of each clock, the tiles'
# flops included. The view gives the same as its clock tree paths.

if {$side eq "flat"} {
    set pins {}
    foreach instance [concat [list [sta::top_instance]] [tile_instances]] {
        lappend pins {*}[flop_clock_pins $instance]
    }
    array set early {}
    array set late {}
    foreach pin $pins {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            error "[get_full_name $pin] is clocked by [llength $clocks] clocks"
        }
        set clock [get_name [lindex $clocks 0]]
        lappend early($clock) [get_property $pin arrival_min_rise]
        lappend late($clock) [get_property $pin arrival_max_rise]
    }
    set stream [open $prefix.latency w]
    foreach clock {clk aclk} {
        if {![info exists early($clock)]} {
            error "no flops on $clock"
        }
        puts $stream [format "%s %.2f %.2f %d" $clock [tcl::mathfunc::min {*}$early($clock)] \
            [tcl::mathfunc::max {*}$late($clock)] [llength $early($clock)]]
    }
    close $stream
}
puts "$side ports at $::corner written to $::out"
