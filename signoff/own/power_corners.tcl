# ============================================================================
# power_corners.tcl: flat macro power at one corner from simulation
# ============================================================================

source [file dirname [info script]]/own_timing.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_kit_liberty
read_verilog $::env(OWN_TILE_NETLIST)
read_verilog $::env(OWN_TOP_NETLIST)
link_design matsu_tfu

set tiles [tile_instances]
proc read_flat_parasitics {tiles} {
    read_parasitics $::env(OWN_TOP_SPEF)
    foreach tile $tiles {
        read_parasitics $::env(OWN_TILE_SPEF) -path [get_full_name $tile]
    }
}

# As in flat timing, the SDC's loads count only once the parasitics are
# read again after it.
read_flat_parasitics $tiles
read_constraints $::env(OWN_TOP_SDC) func 1
read_flat_parasitics $tiles

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

sta::redirect_string_begin
read_saif -scope power_corners_tb/bench/dut $::env(OWN_SAIF)
set log [sta::redirect_string_end]
if {![regexp {Annotated (\d+) pin activities} $log -> count] || $count == 0} {
    error "read_saif annotated no pin: $log"
}

# Cells whose names hold a /, which the SAIF cannot name. Density is given
# per second, so it is set in transitions per second of the user's unit.
set top_cells {}
foreach cell [leaf_children [sta::top_instance]] {
    dict set top_cells [get_name $cell] $cell
}
set seconds $::env(OWN_SAIF_SECONDS)
set unit [sta::time_ui_sta 1.0]
set table [open $::env(OWN_SAIF_TABLE)]
while {[gets $table line] >= 0} {
    lassign $line name port high toggles
    if {![dict exists $top_cells $name]} {
        error "activity of $name, a cell that the top lacks"
    }
    set pin [[dict get $top_cells $name] find_pin $port]
    if {$pin eq "NULL" || [$pin is_hierarchical]} continue
    set_power_activity -pins $pin -density [expr {$toggles / $seconds * $unit}] \
        -duty [expr {$high * 1e-12 / $seconds}]
}
close $table

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

set scene [sta::cmd_scene]
set result [open $::out/power_$::corner.result w]
set design [sta::design_power $scene]
puts $result "design [lrange $design 0 3]"
puts $result "clock [lrange $design 12 15]"

foreach tile $tiles {
    puts $result "tile [get_full_name $tile] [sta::instance_power $tile $scene]"
}

# The top's clock network: every cell whose outputs all carry a clock
proc drives_only_clocks {cell} {
    set drivers 0
    set clocked 0
    foreach pin [pin_list $cell] {
        if {[get_property $pin direction] eq "output" && [$pin net] ne "NULL"} {
            incr drivers
            incr clocked [sta::is_clock $pin]
        }
    }
    return [expr {$drivers && $drivers == $clocked}]
}

set clock {0 0 0 0}
foreach cell [leaf_children [sta::top_instance]] {
    if {[drives_only_clocks $cell]} {
        set clock [lmap sum $clock part [sta::instance_power $cell $scene] {expr {$sum + $part}}]
    }
}
puts $result "top_clock $clock"

# ----------------------------------------------------------------------------
# Annotated pins
# ----------------------------------------------------------------------------
# Pins of kit cells that are connected, as sign-off counts them. A pin is
# annotated when its activity comes from the SAIF or the table above.

proc annotated_pins {instance stream} {
    set pins 0
    set annotated 0
    foreach cell [leaf_children $instance] {
        if {[$cell liberty_cell] eq "NULL"} continue
        foreach pin [pin_list $cell] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            incr pins
            if {[lindex [get_property $pin activity] 2] in {saif user}} {
                incr annotated
            } else {
                puts $stream [get_full_name $pin]
            }
        }
    }
    return [list $annotated $pins]
}

set left [open $::out/unannotated_$::corner.txt w]
puts $result "pins top [annotated_pins [sta::top_instance] $left]"
foreach tile $tiles {
    puts $result "pins [get_full_name $tile] [annotated_pins $tile $left]"
}
close $left
close $result
puts "power at $::corner written to $::out"
