# ============================================================================
# own_timing.tcl: shared loading and measures of the sta checks
# ============================================================================

set ::platform $::env(FLOW_HOME)/platforms/asap7
set ::corner   $::env(OWN_CORNER)
set ::out      $::env(OWN_OUT)
file mkdir $::out
sta::set_thread_count $::env(OWN_THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc read_kit_liberty {} {
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${::corner}_nldm_*.lib*]
            if {[llength $found] != 1} {
                error "expected one $group $vt $::corner library, found '$found'"
            }
            read_liberty $found
        }
    }
}

# A parasitics file that names a net or pin the netlist lacks is the wrong
# file, and OpenSTA only warns about it.
proc read_parasitics {file args} {
    sta::redirect_string_begin
    read_spef {*}$args $file
    set log [sta::redirect_string_end]
    set warnings [regexp -all -inline -line {^Warning.*$} $log]
    if {[llength $warnings]} {
        error "read_spef $args $file: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

# A level's constraints in one mode. Every warning is fatal, above all a
# name that matches nothing. With propagated clocks the port delays count
# from the mean arrival at the registers, as sign-off times them. With
# OWN_PORT_DELAYS set to edge they count from the ideal clock edge instead,
# so that two sessions whose registers differ (flat, or on views) give their
# ports the same budgets.
proc read_constraints {file mode propagated} {
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built $propagated
    set edge 0
    if {[info exists ::env(OWN_PORT_DELAYS)]} {
        switch -- $::env(OWN_PORT_DELAYS) {
            mean    {}
            edge    { set ::clock_tree_built 0; set edge 1 }
            default { error "OWN_PORT_DELAYS must be mean or edge, not '$::env(OWN_PORT_DELAYS)'" }
        }
    }
    # Registers nearest the mean arrival, taken from an earlier session
    if {[info exists ::env(OWN_REFERENCE_IN)]} {
        set ::sdc_reference_pins [dict create]
        set stream [open $::env(OWN_REFERENCE_IN)]
        foreach line [split [string trim [read $stream]] "\n"] {
            if {$line eq ""} continue
            if {[llength $line] != 2} {
                error "$::env(OWN_REFERENCE_IN): unparsed line '$line'"
            }
            dict set ::sdc_reference_pins {*}$line
        }
        close $stream
    }
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set log [sta::redirect_string_end]
    if {$failed} {
        error "SDC: $message"
    }
    set warnings [regexp -all -inline -line {^Warning.*$} $log]
    if {[llength $warnings]} {
        error "SDC: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
    if {$propagated} {
        set_propagated_clock [all_clocks]
    }

    # The mean arrival times the design while the SDC is read. Without that
    # update, the parasitics read again after the SDC gave clock arrivals
    # 18 ps off flat and crashed sta, so the edge convention times it too.
    if {$edge} {
        sta::worst_slack_cmd max
    }

    # Registers that the SDC took at the mean arrival, for a later session
    if {[info exists ::env(OWN_REFERENCE_OUT)]} {
        set stream [open $::env(OWN_REFERENCE_OUT) w]
        foreach key [lsort [array names ::clock_arrival::chosen]] {
            set cut [string first , $key]
            puts $stream [list [string range $key 0 [expr {$cut - 1}]] [string range $key [expr {$cut + 1}] end]]
        }
        close $stream
    }
}

# A tile's parasitics read a second time by instance, which adds its wires
# to the nets again: the failure case of the checks that read them once
proc read_again_probe {tile} {
    if {[info exists ::env(OWN_PROBE)] && $::env(OWN_PROBE) eq "double_read"} {
        puts "probe: [get_full_name $tile] parasitics read a second time"
        read_parasitics $::env(OWN_TILE_SPEF) -path [get_full_name $tile]
    }
}

proc propagated_clocks {} {
    if {$::env(OWN_CLOCKS) ni {ideal propagated}} {
        error "OWN_CLOCKS must be ideal or propagated, not '$::env(OWN_CLOCKS)'"
    }
    return [expr {$::env(OWN_CLOCKS) eq "propagated"}]
}

# ----------------------------------------------------------------------------
# Objects
# ----------------------------------------------------------------------------

proc tile_instances {} {
    set tiles [get_cells -quiet -filter "ref_name == tfu_lane" *]
    if {[llength $tiles] != 16} {
        error "expected 16 tfu_lane instances, found [llength $tiles]"
    }
    return $tiles
}

proc leaf_children {instance} {
    set children {}
    set iterator [$instance child_iterator]
    while {[$iterator has_next]} {
        set child [$iterator next]
        if {[$child is_leaf]} {
            lappend children $child
        }
    }
    $iterator finish
    return $children
}

# Clock pins of the kit's flops below an instance, the top's own or a tile's
proc flop_clock_pins {instance} {
    set pins {}
    foreach child [leaf_children $instance] {
        if {[string match {SDF*_ASAP7_75t_*} [get_property $child ref_name]] ||
            [string match {DFF*_ASAP7_75t_*} [get_property $child ref_name]]} {
            lappend pins [$child find_pin CLK]
        }
    }
    return $pins
}

proc pin_list {instance} {
    set pins {}
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
        lappend pins [$iterator next]
    }
    $iterator finish
    return $pins
}

proc net_pins {net} {
    set pins {}
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
        lappend pins [$iterator next]
    }
    $iterator finish
    return $pins
}

# Slack of a pin in ps, INF where no path is constrained. OpenSTA gives
# that as the string INF or as an infinite number, by object.
proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || [string match -nocase *inf* $slack] || abs($slack) >= 1e29} {
        return INF
    }
    return $slack
}

# The worst slack among pins, and the pin: {INF {}} where none is constrained
proc worst_pin_slack {pins side} {
    set worst {INF {}}
    foreach pin $pins {
        set slack [pin_slack $pin $side]
        if {$slack ne "INF" && ([lindex $worst 0] eq "INF" || $slack < [lindex $worst 0])} {
            set worst [list $slack $pin]
        }
    }
    return $worst
}

# Not by expr, which would turn the string INF into the number Inf
proc format_slack {value} {
    if {$value eq "INF"} {
        return INF
    }
    return [format %.2f $value]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# The last pin that the launch and capture clock paths share, where the
# reconvergence credit is taken; - where they share none (a port, or two
# clocks).
proc common_clock_pin {end} {
    set capture [$end target_clk_path]
    if {$capture eq "NULL"} {
        return -
    }
    set launch [lreverse [[$end path] pins]]
    set common -
    foreach a $launch b [lreverse [$capture pins]] {
        if {$a eq "" || $b eq "" || $a ne $b} break
        set common [get_full_name $a]
    }
    return $common
}

# One line a path: side, rank, slack, start, end, launch and capture clock,
# common clock pin
proc write_worst_paths {stream side count} {
    set rank 0
    foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        if {[incr rank] > $count} break
        set launch  [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        puts $stream [format "%s %d %.2f %s %s %s %s %s" $side $rank [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
            [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
            [common_clock_pin $end]]
    }
}
