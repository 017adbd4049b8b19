# ============================================================================
# liberty_views.tcl: macro ports timed flat or on the macro views
# ============================================================================

source [file dirname [info script]]/own_timing.tcl

set side $::env(OWN_SIDE)
if {$side ni {flat view}} {
    error "OWN_SIDE must be flat or view, not '$side'"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The view side reads the late view for max and the early view for min
# analysis, as a chip timer does.

if {$side eq "flat"} {
    read_kit_liberty
    read_verilog $::env(OWN_TILE_NETLIST)
    read_verilog $::env(OWN_TOP_NETLIST)
    link_design matsu_tfu
} else {
    read_liberty -max $::env(OWN_TOP_LATE_LIB)
    read_liberty -min $::env(OWN_TOP_EARLY_LIB)
    read_verilog $::env(OWN_PARENT_NETLIST)
    link_design matsu_tfu_parent
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Both sides take the same constraints at the macro's pins: clocks that are
# ideal up to the pins and propagated beyond, the SDC's load, uncertainty
# and 5% derates, and scan_en free, as the views are written, so that its
# arcs are compared too. The macro's own SDC cannot serve, since it counts
# the port delays from a register inside the macro. The views hold their
# derates already, so the macro instance takes none.

create_clock -name clk  -period 889  [get_ports clk]
create_clock -name aclk -period 1778 [get_ports aclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
if {$side eq "view"} {
    set macro [get_cells u_macro]
    foreach type {-cell_delay -cell_check} {
        set_timing_derate -early $type 1.0 $macro
        set_timing_derate -late  $type 1.0 $macro
    }
}

# The flat side reads each parasitics file once, after the constraints, so
# that the output loads count, and the top's file first. A net that crosses
# a tile's edge is one net flat, and OpenSTA's SPEF reader keeps one network
# for it: a read of the top's file replaces that network with the top's part
# alone, and a read of a tile's file by instance adds the tile's part to it.
# A read by instance also adds to a tile net's network from an earlier
# read: with every file read before the constraints and again after them,
# the tiles' wires counted twice (res_data[386] 43.5 ps slower at SS, its
# INVx1 driving 9.30 fF where once read gives 5.19 fF). Until this order,
# the side read the top's file again alone after the constraints, which
# left the tiles' parts out of the nets across their edges: the arcs of
# the scan ports, whose paths cross a tile's edge, were then up to 126.8 ps
# faster flat than on the views of commit feab0b4.
if {$side eq "flat"} {
    read_parasitics $::env(OWN_TOP_SPEF)
    foreach tile [tile_instances] {
        read_parasitics $::env(OWN_TILE_SPEF) -path [get_full_name $tile]
    }
}

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------
# Each data port is timed against one clock at a time, with a delay of 0 at
# the pin and the other clocks' paths false, so that a port's arcs to each
# clock are compared on their own, whichever clock the SDC gives the port.
# The slack of each edge at the port then differs between the two sides by
# exactly the difference of that arc.

# OpenSTA gives a port that reaches nothing inside a slack of 0, not INF.
# Such ports (unused address and data bits) are unconstrained flat, as the
# view has them.
proc port_slack {port side edge} {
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
    set slack [get_property $port slack_${side}_$edge]
    if {![string is double -strict $slack] || [string match -nocase *inf* $slack] || abs($slack) >= 1e29} {
        return INF
    }
    return $slack
}

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set clocks  [lmap clock [all_clocks] { get_name $clock }]
set stream  [open $::out/${side}_$::corner.ports w]
foreach clock $clocks {
    set others [lsearch -all -inline -not -exact $clocks $clock]
    set_input_delay  0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    set_false_path -from [get_clocks $others]
    set_false_path -to   [get_clocks $others]
    foreach port [concat $inputs $outputs] {
        foreach edge {rise fall} {
            puts $stream "[get_full_name $port],$clock,$edge [format_slack [port_slack $port max $edge]]\
                [format_slack [port_slack $port min $edge]]"
        }
    }
    unset_path_exceptions -from [get_clocks $others]
    unset_path_exceptions -to   [get_clocks $others]
    unset_input_delay  -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
}
close $stream

# ----------------------------------------------------------------------------
# Clock latency, flat
# ----------------------------------------------------------------------------
# The earliest and latest arrival at the flops of each clock, the tiles'
# flops included, once with the early and once with the late derate. The
# early view gives the first pair as its clock tree paths, the late view the
# second.

if {$side eq "flat"} {
    set pins {}
    foreach instance [concat [list [sta::top_instance]] [tile_instances]] {
        lappend pins {*}[flop_clock_pins $instance]
    }
    array set early {}
    array set late {}
    foreach pin $pins {
        set pin_clocks [get_property $pin clocks]
        if {[llength $pin_clocks] != 1} {
            error "[get_full_name $pin] is clocked by [llength $pin_clocks] clocks"
        }
        set clock [get_name [lindex $pin_clocks 0]]
        lappend early($clock) [get_property $pin arrival_min_rise]
        lappend late($clock) [get_property $pin arrival_max_rise]
    }
    set stream [open $::out/flat_$::corner.latency w]
    foreach clock $clocks {
        if {![info exists early($clock)]} {
            error "no flops on $clock"
        }
        puts $stream [format "%s %.2f %.2f %.2f %.2f %d" $clock \
            [tcl::mathfunc::min {*}$early($clock)] [tcl::mathfunc::max {*}$early($clock)] \
            [tcl::mathfunc::min {*}$late($clock)] [tcl::mathfunc::max {*}$late($clock)] [llength $early($clock)]]
    }
    close $stream
}
puts "$side ports at $::corner written to $::out"
