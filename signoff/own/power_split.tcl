# ============================================================================
# power_split.tcl: the macro's power at one corner, split by unit
# ============================================================================
# A record, not a check: it reads what power_corners reads (netlists,
# parasitics, SDC and the workload's activity), computes the same design
# power, and sums the power of every kit cell into one group.
#
# Tile cells: the clock network (clock gates and every cell whose outputs
# all carry a clock), each unit's flops by the unit's instance name, and
# the lane's own flops (stage valid bits and footprint flags). A logic cell
# goes to the unit whose flops or output pins it feeds, found from tile 0's
# flops in pipeline order, the first unit to reach it taking it. One map
# serves all sixteen tiles, whose netlist is one. Top cells: per region by
# the first part of their name (slices, sampler table, control), the clock
# network, and the rest (port and repair buffers). Spare cells, their tie
# cells and flops form a group of their own at both levels.
#
# Glitches are left out: the activity comes from a zero-delay netlist run.

source [file dirname [info script]]/power_corners.tcl

set scene [sta::cmd_scene]

proc is_clock_cell {cell} {
    return [expr {[string match {ICG*} [get_property $cell ref_name]] || [drives_only_clocks $cell]}]
}

proc is_flop {cell} {
    return [regexp {^(ASYNC_)?S?DF[FHL]} [get_property $cell ref_name]]
}

# ----------------------------------------------------------------------------
# Tile map from tile 0
# ----------------------------------------------------------------------------

set tiles [tile_instances]
set tile0 [lindex $tiles 0]
set prefix "[get_full_name $tile0]/"

# Unit of a flop by its name within the tile: the part before the first
# dot, or 'lane' for the lane's own flops
proc flop_unit {local} {
    set cut [string first "." $local]
    if {$cut < 0} {
        return lane
    }
    return [string range $local 0 [expr {$cut - 1}]]
}

set order {unpack_unit sum_unit blend_unit accumulator_unit round_unit fifo_unit lane}
set unit_of [dict create]
set flops_of [dict create]
foreach unit $order { dict set flops_of $unit {} }
set flops 0
foreach cell [leaf_children $tile0] {
    set local [get_name $cell]
    if {[string match spare_* $local]} {
        dict set unit_of $local spares
    } elseif {[is_clock_cell $cell]} {
        dict set unit_of $local clock
    } elseif {[is_flop $cell]} {
        set unit [flop_unit $local]
        if {$unit ni $order} {
            error "flop $local belongs to no known unit ($unit)"
        }
        dict set unit_of $local "$unit flops"
        dict lappend flops_of $unit $cell
        incr flops
    }
}
if {$flops == 0} {
    error "no flop found in [get_full_name $tile0]"
}

# Logic cells by the flops' data pins and, for the result FIFO, the output
# pins. The enables of the clock gates go to the lane's control.
proc claim {unit pins} {
    if {![llength $pins]} return
    foreach cell [get_fanin -to $pins -flat -only_cells] {
        set local [get_name $cell]
        if {![dict exists $::unit_of $local]} {
            dict set ::unit_of $local "$unit logic"
        }
    }
}

foreach unit $order {
    set pins {}
    foreach cell [dict get $flops_of $unit] {
        foreach pin [pin_list $cell] {
            if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni {CLK}} {
                lappend pins $pin
            }
        }
    }
    claim $unit $pins
    if {$unit eq "fifo_unit"} {
        claim fifo_unit [get_pins -quiet $prefix\res_data*]
    }
}
set gate_pins {}
foreach cell [leaf_children $tile0] {
    if {[string match {ICG*} [get_property $cell ref_name]]} {
        lappend gate_pins [$cell find_pin ENA]
    }
}
claim lane $gate_pins

# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------

proc add {key figures} {
    if {![dict exists $::sums $key]} {
        dict set ::sums $key {0 0 0 0}
    }
    dict set ::sums $key [lmap sum [dict get $::sums $key] part [lrange $figures 0 3] {expr {$sum + $part}}]
}

set sums [dict create]
set unmapped 0
foreach tile $tiles {
    regexp {g_lane\[(\d+)\]} [get_full_name $tile] -> lane
    set channel [expr {$lane % 4}]
    foreach cell [leaf_children $tile] {
        set local [get_name $cell]
        if {[dict exists $unit_of $local]} {
            set group [dict get $unit_of $local]
        } else {
            set group "unreached"
            incr unmapped
        }
        set power [sta::instance_power $cell $scene]
        add "tile $group" $power
        add "channel $channel" $power
        add "tiles" $power
    }
}

foreach cell [leaf_children [sta::top_instance]] {
    set name [get_name $cell]
    set power [sta::instance_power $cell $scene]
    if {[regexp {(^|/)spare_} $name]} {
        set group "spares"
    } elseif {[is_clock_cell $cell]} {
        set group "clock"
    } elseif {[regexp {^g_sample\[\d+\]\.u_slice/} $name]} {
        set group [expr {[is_flop $cell] ? "slices flops" : "slices logic"}]
    } elseif {[string match u_axi_sampler_table/* $name]} {
        set group "sampler table"
    } elseif {[string match u_control/* $name]} {
        set group "control"
    } else {
        set group "other"
    }
    add "top $group" $power
    add "top" $power
}

set design [sta::design_power $scene]
set stream [open $::out/power_split_$::corner.txt w]
puts $stream [format "%-34s %10s %10s %10s %10s %7s" group internal_mw switching_mw leakage_mw total_mw share]
set total [lindex $design 3]
foreach key [lsort [dict keys $sums]] {
    lassign [dict get $sums $key] internal switching leakage sum
    puts $stream [format "%-34s %10.3f %10.3f %10.4f %10.3f %6.1f%%" $key [expr {$internal * 1e3}] \
        [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}] [expr {100.0 * $sum / $total}]]
}
puts $stream [format "%-34s %10.3f %10.3f %10.4f %10.3f" design [expr {[lindex $design 0] * 1e3}] \
    [expr {[lindex $design 1] * 1e3}] [expr {[lindex $design 2] * 1e3}] [expr {$total * 1e3}]]
puts $stream "tile cells reached by no flop or output of tile 0: $unmapped"
close $stream
puts "power split at $::corner written to $::out/power_split_$::corner.txt"
