# ============================================================================
# clock_tree.tcl: clock arrival at every flop of one scope
# ============================================================================

source [file dirname [info script]]/own_timing.tcl

set scope $::env(OWN_SCOPE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_kit_liberty
switch $scope {
    tile {
        read_verilog $::env(OWN_TILE_NETLIST)
        link_design tfu_lane
        set sdc $::env(OWN_TILE_SDC)
    }
    top {
        read_liberty $::env(OWN_TILE_LIB)
        read_verilog $::env(OWN_TOP_NETLIST)
        link_design matsu_tfu
        set sdc $::env(OWN_TOP_SDC)
    }
    flat {
        read_verilog $::env(OWN_TILE_NETLIST)
        read_verilog $::env(OWN_TOP_NETLIST)
        link_design matsu_tfu
        set sdc $::env(OWN_TOP_SDC)
    }
    default {
        error "OWN_SCOPE must be tile, top or flat, not '$scope'"
    }
}

proc read_scope_parasitics {scope} {
    if {$scope eq "tile"} {
        read_parasitics $::env(OWN_TILE_SPEF)
        return
    }
    read_parasitics $::env(OWN_TOP_SPEF)
    if {$scope eq "flat"} {
        foreach tile [tile_instances] {
            read_parasitics $::env(OWN_TILE_SPEF) -path [get_full_name $tile]
        }
    }
}

# The SDC's driving cell is left off, so the clocks enter their pins with an
# ideal transition, as in the macro's views. The chip's own driver is then
# counted once, by the chip.
set ::sdc_driving_cell {}

# The registers at the mean arrival, from which the port delays count, need
# the parasitics, and the SDC's loads count only for parasitics read after
# it. A session of its own therefore reads the parasitics first and writes
# those registers out, and the main session takes them and reads each
# parasitics file once, after the SDC.
if {[info exists ::env(OWN_REFERENCE_OUT)]} {
    read_scope_parasitics $scope
    read_constraints $sdc func 1
    puts "reference registers of scope $scope at $::corner written to $::env(OWN_REFERENCE_OUT)"
    exit
}
read_constraints $sdc func 1
read_scope_parasitics $scope
if {$scope eq "flat"} {
    read_again_probe [lindex [tile_instances] 0]
}

set flops [flop_clock_pins [sta::top_instance]]
if {$scope eq "flat"} {
    foreach tile [tile_instances] {
        lappend flops {*}[flop_clock_pins $tile]
    }
}
if {$flops eq {}} {
    error "no flops in scope $scope"
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------
# Only the flat scope has them all, since a tile's port registers sit behind
# the top's ports. Scan ports have no functional path and the clocks are the
# tree itself, so neither counts.

proc port_pins {direction} {
    set pins {}
    foreach port [get_ports -filter "direction == $direction" *] {
        if {[regexp {^(clk|aclk|scan_en|scan_in|scan_out)(\[|$)} [get_full_name $port]]} continue
        lappend pins [[sta::top_instance] find_pin [get_full_name $port]]
    }
    return $pins
}

proc is_flop {instance} {
    return [regexp {^(SDF|DFF)\w*_ASAP7_75t_\w+$} [get_property $instance ref_name]]
}

# Walks the timing graph from the pins through wires and logic, forward or
# backward, and returns the flops that the walk reaches.
proc walk_to_flops {pins forward} {
    set frontier {}
    foreach pin $pins {
        lappend frontier {*}[$pin vertices]
    }
    array set seen {}
    set flops {}
    while {[llength $frontier]} {
        set following {}
        foreach vertex $frontier {
            set edges [expr {$forward ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge is_disabled_constant]} continue
                set role [$edge role]
                set next [expr {$forward ? [$edge to] : [$edge from]}]
                set instance [[$next pin] instance]
                if {!$forward && $role eq "Reg Clk to Q" && [is_flop $instance]} {
                    lappend flops [get_full_name $instance]
                    continue
                }
                if {$role ni {wire combinational}} continue
                if {$forward && $role eq "wire" && [is_flop $instance]} {
                    lappend flops [get_full_name $instance]
                    continue
                }
                if {![info exists seen($next)]} {
                    set seen($next) 1
                    lappend following $next
                }
            }
            $edges finish
        }
        set frontier $following
    }
    return $flops
}

array set on_port {}
if {$scope eq "flat"} {
    foreach flop [concat [walk_to_flops [port_pins input] 1] [walk_to_flops [port_pins output] 0]] {
        set on_port($flop) 1
    }
}

# ----------------------------------------------------------------------------
# Arrival at each flop and at each tile's clock pin
# ----------------------------------------------------------------------------
# Early and late arrival of each edge, counted from that edge at the pin

set table [open $::out/clock_tree_${scope}_$::corner.flops w]
foreach pin $flops {
    set clocks [get_property $pin clocks]
    set clock [expr {[llength $clocks] == 1 ? [get_full_name [lindex $clocks 0]] : "none"}]
    set instance [get_full_name [$pin instance]]
    set times {}
    foreach edge {rise fall} {
        set start [expr {$clock eq "none" ? 0 : [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
        foreach side {min max} {
            lappend times [expr {[get_property $pin arrival_${side}_$edge] - $start}]
        }
    }
    puts $table [format "%s %s %.2f %.2f %.2f %.2f %d" $instance $clock {*}$times [info exists on_port($instance)]]
}
close $table

if {$scope eq "top"} {
    set table [open $::out/clock_tree_${scope}_$::corner.tiles w]
    foreach tile [tile_instances] {
        set pin [$tile find_pin clk]
        puts $table [format "%s %.2f %.2f" [get_full_name $tile] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    close $table
}
puts "clock arrival of scope $scope at $::corner written to $::out"
