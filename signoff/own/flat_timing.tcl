# ============================================================================
# flat_timing.tcl: macro and tiles timed flat at one corner
# ============================================================================

source [file dirname [info script]]/own_timing.tcl

# The slack part times one mode and writes its worst paths. The pins part
# times func mode for the comparison with the tile views. The reference
# part finds the registers at the mean arrival for the slack part.
set part $::env(OWN_PART)
set mode [expr {$part eq "pins" ? "func" : $::env(OWN_MODE)}]
set path_count 10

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

# The registers at the mean arrival, from which the port delays count, need
# the parasitics, and the SDC's loads count only for parasitics read after
# it. A session of its own therefore reads the parasitics first and writes
# those registers out, and the others take them and read each parasitics
# file once, after the SDC.
if {$part eq "reference"} {
    read_flat_parasitics $tiles
    read_constraints $::env(OWN_TOP_SDC) $mode [propagated_clocks]
    puts "flat reference registers of $mode at $::corner written to $::env(OWN_REFERENCE_OUT)"
    exit
}
read_constraints $::env(OWN_TOP_SDC) $mode [propagated_clocks]
read_flat_parasitics $tiles
read_again_probe [lindex $tiles 0]

# ----------------------------------------------------------------------------
# Worst slack and paths
# ----------------------------------------------------------------------------

# The worst path from a port: {slack endpoint}, or {INF -} where none is timed
proc worst_path_from {port side} {
    set worst {INF -}
    foreach end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {[lindex $worst 0] eq "INF" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

if {$part eq "slack"} {
    set summary [open $::out/flat_${::corner}_$mode.summary w]
    puts $summary "setup_slack [format_slack [sta::worst_slack -max]]"
    puts $summary "hold_slack  [format_slack [sta::worst_slack -min]]"
    foreach side {max min} check {setup hold} {
        lassign [worst_path_from scan_en $side] slack endpoint
        puts $summary "scan_en_$check [format_slack $slack] $endpoint"
    }
    close $summary

    set table [open $::out/flat_${::corner}_$mode.paths w]
    write_worst_paths $table max $path_count
    write_worst_paths $table min $path_count
    close $table

    set report [open $::out/flat_${::corner}_$mode.rpt w]
    foreach side {max min} {
        sta::redirect_string_begin
        report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew cap} -digits 2
        puts $report [sta::redirect_string_end]
    }
    close $report
    puts "flat timing of $mode at $::corner written to $::out"
    exit
}

# ----------------------------------------------------------------------------
# Tile pins
# ----------------------------------------------------------------------------
# A tile input is measured at its loads inside the tile, and an output at its
# loads in the top, so that each slack covers the paths through that pin alone.
# The clock pin is left to the latency below, since a flop's clock pin carries
# the slack of the paths that the flop starts.

set summary [open $::out/flat_$::corner.summary w]
set table [open $::out/flat_$::corner.pins w]
array set worst {}
foreach tile $tiles {
    foreach pin [pin_list $tile] {
        if {[$pin port_name] eq "clk"} continue
        set input [expr {[get_property $pin direction] eq "input"}]
        set net [expr {$input ? [[$pin term] net] : [$pin net]}]
        set loads {}
        if {$net ne "NULL"} {
            foreach load [net_pins $net] {
                if {[$load is_leaf] && [$load is_load]} {
                    lappend loads $load
                }
            }
        }
        set line [get_full_name $pin]
        foreach side {max min} {
            set found [worst_pin_slack $loads $side]
            lassign $found slack load
            append line " [format_slack $slack]"
            set key [expr {$input ? "into" : "out_of"}]_$side
            if {$slack ne "INF" && (![info exists worst($key)] || $slack < [lindex $worst($key) 0])} {
                set worst($key) $found
            }
        }
        puts $table $line
    }
}
close $table

# Full paths of the worst crossing each way
set paths [open $::out/flat_$::corner.crossings w]
foreach key {into_max out_of_max into_min out_of_min} {
    if {![info exists worst($key)]} {
        puts $summary "$key INF"
        continue
    }
    lassign $worst($key) slack load
    puts $summary "$key [format %.2f $slack] [get_full_name $load]"
    sta::redirect_string_begin
    report_checks -through $load -path_delay [string range $key end-2 end] \
        -format full_clock_expanded -fields {slew cap input_pins} -digits 1
    puts $paths [sta::redirect_string_end]
}
close $paths

# ----------------------------------------------------------------------------
# Clock latency of each tile
# ----------------------------------------------------------------------------
# Always with the tree propagated, since the tile's views give latency as
# clock paths that only a propagated clock uses.

set_propagated_clock [all_clocks]
foreach tile $tiles {
    set pins [flop_clock_pins $tile]
    if {$pins eq {}} {
        error "no flops in [get_full_name $tile]"
    }
    set early {}
    set late {}
    foreach pin $pins {
        lappend early [get_property $pin arrival_min_rise]
        lappend late  [get_property $pin arrival_max_rise]
    }
    puts $summary [format "latency %s %.2f %.2f %d" [get_full_name $tile] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $pins]]
}
close $summary
puts "flat tile pins at $::corner written to $::out"
