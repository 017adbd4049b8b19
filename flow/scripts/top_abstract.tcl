# ============================================================================
# top_abstract.tcl: macro LEF, or its early and late Liberty
# ============================================================================

# ============================================================================
# LEF
# ============================================================================

# The LEF is written by OpenROAD from the routed database, and the Liberty
# views by sta from the flat netlist, one corner a session.
if {[info exists ::env(TOP_VIEW)] && $::env(TOP_VIEW) eq "lef"} {
    read_db $::env(TOP_ODB)

    # The parent routes nothing over the macro, so every layer that it uses
    # is blocked whole.
    write_abstract_lef -bloat_occupied_layers matsu_tfu.lef

    # The writer blocks the bounding box of the shapes, which starts at the
    # lowest route (y = 0.243 um) and leaves a strip along the south edge
    # open. Every blockage is widened to the die area, since no pin lies on
    # that edge.
    set die [[ord::get_db_block] getDieArea]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        format %g [expr {double($value) / $units}]
    }]
    set stream [open matsu_tfu.lef]
    set lef [read $stream]
    close $stream
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $lef section]} {
        error "no OBS section in matsu_tfu.lef"
    }
    set blockages [string range $lef {*}$section]
    set layers [regexp -all {LAYER \S+ ;} $blockages]
    set rects [regsub -all {RECT\s+\S+ \S+ \S+ \S+ ;} $blockages "RECT  $outline ;" blockages]
    if {$layers == 0 || $rects != $layers} {
        error "expected one blockage a layer in matsu_tfu.lef, found $rects on $layers layers"
    }
    set stream [open matsu_tfu.lef w]
    puts -nonewline $stream [string replace $lef {*}$section $blockages]
    close $stream
    puts "blockages widened to the die area ($outline) on $layers layers"
    exit
}

set corner   $::env(TOP_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
sta::set_thread_count $::env(THREADS)

# The kit's timing groups on output pins
suppress_msg 1212

if {$corner ni {ss tt ff}} {
    error "TOP_CORNER must be ss, tt or ff, not '$corner'"
}

# OpenSTA only warns about a name that matches nothing, in an SDC as in a
# parasitics file, so every warning of these commands is fatal.
proc strictly {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error "[lindex $args 0]: $message"
    }
    set warnings [regexp -all -inline -line {^Warning.*$} $log]
    if {[llength $warnings]} {
        error "[lindex $args 0]: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

# ============================================================================
# Design
# ============================================================================

# The macro is timed flat, with the tile netlist in every lane and each
# tile's own parasitics. On the tile's views, the scan inputs into the tiles
# would carry those views' own error.
set process [string toupper $corner]
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "expected one $group $vt $process library, found '$found'"
        }
        read_liberty $found
    }
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design matsu_tfu

set tiles [get_cells -quiet -filter "ref_name == tfu_lane" *]
if {[llength $tiles] != 16} {
    error "expected 16 tfu_lane instances, found [llength $tiles]"
}

# ============================================================================
# Constraints
# ============================================================================

# The func mode, with the SDC's derates, and no driving cell, which
# write_timing_model would add to every arc. The views use none of the SDC's
# port delays, so the SDC is read as before the tree: its delays then count
# from the clock edge, and can be replaced below (one with a reference pin
# cannot). Each parasitics file is read once, after the SDC, the top's
# first. A net that crosses a tile's edge is one net flat, and OpenSTA's
# SPEF reader keeps one network for it: a read of the top's file replaces
# that network with the top's part alone, and a read of a tile's file by
# instance adds the tile's part to it. Until commit feab0b4 the top's file
# was read again last, which left the tiles' parts out of those nets: the
# tiles' flops were timed up to 6.3 ps early at SS, and the early views'
# earliest rising clock tree path of clk was 3.55 ps (SS) to 4.55 ps off
# flat timing on the first build of commit e9b00d5.
set ::env(SIGNOFF_MODE) func
set ::sdc_driving_cell {}
set ::clock_tree_built 0
strictly read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# scan_en is left free, so that the views carry its setup and hold arcs,
# which the chip times in shift mode. The chip's func mode holds it low.
unset_case_analysis [get_ports scan_en]

strictly read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    strictly read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# ============================================================================
# Arcs without derates
# ============================================================================

# write_timing_model sets the derates aside and gives each output only its
# late clock-to-output. Its view serves as the frame (ports, capacitances,
# arcs and load tables) whose values are replaced below.
set frame matsu_tfu_${corner}_frame.lib
write_timing_model -library_name matsu_tfu_$corner -cell_name matsu_tfu $frame

# Each input's load at its least and its most, written after the frame's
# capacitance, which is the most (pin_capacitance.tcl)
source [file dirname [info script]]/pin_capacitance.tcl
set pin_caps [input_capacitance_ranges]
foreach clock {clk aclk} {
    if {![dict exists $pin_caps $clock]} {
        error "no net on the clock port $clock"
    }
}

# ============================================================================
# Port slack with the derates
# ============================================================================

# Every data port is timed against one clock at a time, with a delay of 0 at
# the port and no uncertainty, and the other clocks' paths false. The slack
# then gives each arc: setup is the period less the setup slack, hold the
# negative hold slack, and clock-to-output the period less the setup slack
# (late) or the hold slack (early).
proc port_slack {port side edge} {
    set slack [get_property $port slack_${side}_$edge]
    if {![string is double -strict $slack] || [string match -nocase *inf* $slack] || abs($slack) >= 1e29} {
        return INF
    }
    return $slack
}

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set clocks  [lmap clock [all_clocks] { get_name $clock }]
foreach clock $clocks {
    unset_input_delay  -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

set loads [dict create]
foreach port $outputs {
    dict set loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
}

set slacks [dict create]
foreach clock $clocks {
    set others [lsearch -all -inline -not -exact $clocks $clock]
    set_input_delay  0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    if {[llength $others]} {
        set_false_path -from [get_clocks $others]
        set_false_path -to   [get_clocks $others]
    }
    foreach port [concat $inputs $outputs] {
        foreach edge {rise fall} {
            dict set slacks [get_full_name $port] $clock $edge \
                [list [port_slack $port max $edge] [port_slack $port min $edge]]
        }
    }
    if {[llength $others]} {
        unset_path_exceptions -from [get_clocks $others]
        unset_path_exceptions -to   [get_clocks $others]
    }
    unset_input_delay  -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
}

# ============================================================================
# Clock tree paths with the derates
# ============================================================================

# The earliest and latest arrival at the flops of each clock, the tiles'
# flops included, for both edges: early arrivals for the early view, late
# ones for the late view.
set insertion [dict create]
foreach clock $clocks {
    set object [sta::find_clock $clock]
    set pins [all_registers -clock $clock -clock_pins -edge_triggered]
    if {![llength $pins]} {
        error "no flops on $clock"
    }
    foreach edge {rise fall} {
        set start [sta::time_sta_ui [$object time $edge]]
        foreach view {early late} side {min max} {
            set times [lmap pin $pins { expr {[get_property $pin arrival_${side}_$edge] - $start} }]
            dict set insertion $clock $view $edge [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
    }
    puts [format "%s at %d flops: early %.1f to %.1f ps, late %.1f to %.1f ps" $clock [llength $pins] \
        {*}[dict get $insertion $clock early rise] {*}[dict get $insertion $clock late rise]]
}

# ============================================================================
# Early and late views
# ============================================================================

# Both views hold the same setup and hold values, since each check already
# pairs late data with an early clock or the reverse. They differ in the
# clock-to-output (early or late) and in the clock tree paths. The load
# tables keep the driver's slope from the frame and pass through the value
# measured at the SDC's load.
proc interpolate {index values load} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set stream [open $frame]
set lines [split [read $stream] \n]
close $stream

foreach view {early late} {
    set pin ""
    set related ""
    set type ""
    set group ""
    set index {}
    set counts [dict create]
    set found [dict create]
    set result {}
    foreach line $lines {
        if {[regexp {^(\s*library\s*\(\s*)\S+?(\s*\)\s*\{.*)$} $line -> head tail]} {
            set line "${head}matsu_tfu_${corner}_$view$tail"
        } elseif {[regexp {^(\s*comment\s*:\s*)"";} $line -> head]} {
            set line "$head\"$view view of matsu_tfu at $process, derated, from flow/scripts/top_abstract.tcl\";"
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*bus\s*\(} $line]} {
            # A bus group's own capacitance is no pin's
            set pin ""
        } elseif {[regexp {^(\s*)capacitance\s*:\s*(\S+);} $line -> indent written] && [dict exists $pin_caps $pin]} {
            # The frame's capacitance must be the most of the range
            set most [lindex [dict get $pin_caps $pin] 1]
            if {abs($written - $most) > 1e-3} {
                error "$frame: pin $pin has capacitance $written, its net $most at the most"
            }
            append line \n [string trimright [capacitance_range $pin_caps $pin $indent] \n]
            dict incr counts capacitance_range
        } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"?(\w+)"?\s*;} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
            if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
                error "$frame: pin $pin has a $type arc, which the views do not handle"
            }
        } elseif {[regexp {^\s*(\w+)\s*\(\s*\w*\s*\)\s*\{} $line -> group]} {
            set index {}
        } elseif {[regexp {^\s*index_1\s*\(\s*"([^"]+)"\s*\)} $line -> axis]} {
            set index [split [string map {" " ""} $axis] ,]
        } elseif {[regexp {^(\s*values\s*\(\s*")([^"]+)("\s*\).*)$} $line -> head body tail]} {
            set edge [expr {[string match *rise* $group] ? "rise" : "fall"}]
            set values [split [string map {" " ""} $body] ,]
            set replaced {}
            switch -glob -- $type,$group {
                setup_rising,*_constraint -
                hold_rising,*_constraint {
                    lassign [dict get $slacks $pin $related $edge] late early
                    if {"INF" in [list $late $early]} {
                        error "$pin has a $type arc to $related on $edge, but no such path was timed"
                    }
                    set period [get_property [get_clocks $related] period]
                    set replaced [expr {$type eq "setup_rising" ? $period - $late : -$early}]
                }
                rising_edge,cell_* {
                    lassign [dict get $slacks $pin $related $edge] late early
                    if {"INF" in [list $late $early]} {
                        error "$pin has a clock-to-output arc from $related on $edge, but no such path was timed"
                    }
                    set period [get_property [get_clocks $related] period]
                    set measured [expr {$view eq "late" ? $period - $late : $early}]
                    set reference [interpolate $index $values [dict get $loads $pin]]
                    set replaced [lmap value $values { expr {$measured + $value - $reference} }]
                }
                *_clock_tree_path,cell_* {
                    lassign [dict get $insertion $pin $view $edge] shortest longest
                    set replaced [expr {$type eq "min_clock_tree_path" ? $shortest : $longest}]
                }
            }
            if {[llength $replaced]} {
                set line "$head[join [lmap value $replaced { format %.5f $value }] ,]$tail"
                dict incr counts $type
                dict set found $pin $related $type 1
            }
        }
        lappend result $line
    }

    # Each kind of arc must have been found and rewritten, and scan_en must
    # have its checks on both clocks
    foreach type {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path capacitance_range} {
        if {![dict exists $counts $type]} {
            error "$frame: no $type values replaced"
        }
    }
    foreach clock {clk aclk} {
        foreach type {setup_rising hold_rising} {
            if {![dict exists $found scan_en $clock $type]} {
                error "$frame: scan_en has no $type arc on $clock"
            }
        }
    }
    puts "$view view: [join [lmap {type count} $counts { string cat "$count $type" }] {, }]"

    set stream [open matsu_tfu_${corner}_$view.lib w]
    puts -nonewline $stream [join $result \n]
    close $stream
}
file delete $frame
