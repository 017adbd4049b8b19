# ============================================================================
# tile_abstract.tcl: tile LEF and Liberty at one corner
# ============================================================================

source [file dirname [info script]]/tile_load.tcl

# One corner a session. With several loaded, every view would take the slow
# corner's clock-to-output.
set corner $::env(TILE_CORNER)
read_corners [list $corner]
read_db $::tile_build/final.odb

# The routed tile's own parasitics, read again after the SDC so that its port
# loads are timed. The SDC leaves the drivers out, since write_timing_model
# adds the clock port's driver to every arc. It is read without
# ::clock_tree_built, so that its port delays carry no reference pin, which
# OpenSTA can neither replace nor unset; write_timing_model sets the port
# delays aside anyway. The tree is propagated here, and its insertion goes
# into the arcs. The flow's mode leaves scan_en free, so that the views carry
# its arcs, which the top times in shift mode.
read_spef $::tile_build/final.spef
set ::mode flow
set ::sdc_driving_cell {}
read_tile_sdc
set_propagated_clock [all_clocks]
read_spef $::tile_build/final.spef

set view $::tile_build/tfu_lane_$corner.lib
write_timing_model -library_name tfu_lane_$corner -cell_name tfu_lane $view

# Each input's load at its least and its most (pin_capacitance.tcl)
source [file dirname [info script]]/pin_capacitance.tcl
set pin_caps [input_capacitance_ranges]
if {![dict exists $pin_caps clk]} {
    error "no net on the clock port"
}

# ----------------------------------------------------------------------------
# Derated checks and early clock-to-output
# ----------------------------------------------------------------------------
# write_timing_model sets the derates aside and writes one clock-to-output
# value, the latest. The top derates the view's delay arcs by its own 5%, but
# never its setup and hold checks. So the checks are measured again here with
# the tile's derates on its tree and data paths, and each output gets a
# second clock-to-output arc with the earliest path, both without derates.
# Checks are tables over the clock and data slews at the tile pins, and the
# clock-to-output arcs follow the clock slew, since write_timing_model takes
# both slews as 0.

set clock_slews {0 10 20 40 80}
set data_slews  {0 20 40 80 160 320}

set clock  [get_clocks clk]
set period [get_property $clock period]
set top    [sta::top_instance]

set inputs  {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    switch -- [get_property $port direction] {
        input  { if {$name ne "clk"} { lappend inputs $name } }
        output { lappend outputs $name }
    }
}
set input_ports  [get_ports $inputs]
set output_ports [get_ports $outputs]

# Each input at 0 ps against the ideal edge, so that its slack is the margin
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set_input_delay 0 -clock clk $input_ports
set_output_delay 0 -clock clk $output_ports
set_load 0 $output_ports

# The flow's multicycle on scan_en is the top's to apply, as in the arcs
# that write_timing_model wrote.
set_multicycle_path -setup 1 -from [get_ports scan_en]
set_multicycle_path -hold 0 -from [get_ports scan_en]

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e29}
}

# {pin {setup|hold {rise|fall value}}} of every constrained input
proc check_margins {} {
    set margins {}
    foreach name $::inputs {
        set pin [$::top find_pin $name]
        foreach rf {rise fall} {
            set setup [get_property $pin slack_max_$rf]
            set hold  [get_property $pin slack_min_$rf]
            if {[finite $setup]} {
                dict set margins $name setup $rf [expr {$::period - $setup}]
            }
            if {[finite $hold]} {
                dict set margins $name hold $rf [expr {-$hold}]
            }
        }
    }
    return $margins
}

# {pin {max|min {rise|fall arrival}}} of every clocked output
proc output_arrivals {} {
    set arrivals {}
    foreach name $::outputs {
        set pin [$::top find_pin $name]
        foreach rf {rise fall} {
            foreach side {max min} {
                set arrival [get_property $pin arrival_${side}_$rf]
                if {[finite $arrival]} {
                    dict set arrivals $name $side $rf $arrival
                }
            }
        }
    }
    return $arrivals
}

# Derated checks on the grid of slews
set derated {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    foreach data_slew $data_slews {
        set_input_transition $data_slew $input_ports
        dict set derated $clock_slew $data_slew [check_margins]
    }
}

# Against flat timing of the routed macro, the derated checks still left
# up to 1.3 ps of setup and 4.1 ps of hold optimism at SS, on res_ready,
# from the load of the boundary net, which the view lumps at the pin. Each
# check carries a guard band above that, so that no lane reads better on
# the views than flat.
set guard [dict create setup 2.0 hold 5.0]

# Arcs without derates, and the checks at zero slew that write_timing_model wrote
unset_timing_derate
set_input_transition 0 $input_ports
set nominal {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    dict set nominal $clock_slew [output_arrivals]
}
set_input_transition 0 [get_ports clk]
set written_margins [check_margins]

# ----------------------------------------------------------------------------
# Rewritten view
# ----------------------------------------------------------------------------

proc row {values} {
    return "\"[join [lmap value $values {format %.5f $value}] {, }]\""
}

proc table {indent name template index_1 index_2 rows} {
    set text "$indent$name\($template\) \{\n"
    append text "$indent  index_1(\"[join $index_1 {, }]\");\n"
    append text "$indent  index_2(\"[join $index_2 {, }]\");\n"
    append text "$indent  values([join [lmap values $rows {row $values}] ", \\\n$indent         "]);\n"
    append text "$indent\}\n"
    return $text
}

# The brace that closes the group opened at start
proc group_end {text start} {
    set depth 0
    set length [string length $text]
    for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $index } }
        }
    }
    error "unclosed group at $start of $::view"
}

set stream [open $view]
set lib [read $stream]
close $stream

# Templates of the new tables
set templates "  lu_table_template(check_slews) \{\n"
append templates "    variable_1 : related_pin_transition;\n"
append templates "    variable_2 : constrained_pin_transition;\n"
append templates "    index_1(\"[join $clock_slews {, }]\");\n"
append templates "    index_2(\"[join $data_slews {, }]\");\n"
append templates "  \}\n"
append templates "  lu_table_template(clock_loads) \{\n"
append templates "    variable_1 : input_net_transition;\n"
append templates "    variable_2 : total_output_net_capacitance;\n"
append templates "    index_1(\"[join $clock_slews {, }]\");\n"
append templates "    index_2(\"1.44, 92.16\");\n"
append templates "  \}\n"
set first [string first "  lu_table_template(template_1)" $lib]
if {$first < 0} {
    error "no load template in $view"
}
set lib "[string range $lib 0 $first-1]$templates[string range $lib $first end]"

# Input checks
foreach name $inputs {
    set start [string first "pin(\"$name\") \{" $lib]
    if {$start < 0} {
        error "$name is not in $view"
    }
    set end [group_end $lib $start]
    set block [string range $lib $start $end]
    if {![regexp {^(pin\("[^"]+"\) \{\s+direction : input;\s+capacitance : \S+;\n)} $block -> head]} {
        error "unexpected pin group of $name in $view"
    }
    append head [capacitance_range $pin_caps $name]

    # The margins measured without derates must equal those written, and
    # scan_en must have both checks, which the top times in shift
    set written {}
    foreach {- check rise fall} [regexp -all -inline {timing_type : (setup|hold)_rising;\s+rise_constraint\(scalar\) \{\s+values\("(\S+)"\);\s+\}\s+fall_constraint\(scalar\) \{\s+values\("(\S+)"\);} $block] {
        dict set written $check [list rise $rise fall $fall]
    }
    if {$name eq "scan_en" && [lsort [dict keys $written]] ne {hold setup}} {
        error "scan_en has the checks '[dict keys $written]' in $view, not setup and hold"
    }
    set measured [expr {[dict exists $written_margins $name] ? [dict get $written_margins $name] : {}}]
    if {[lsort [dict keys $written]] ne [lsort [dict keys $measured]]} {
        error "$name: checks [dict keys $written] written, [dict keys $measured] measured"
    }
    dict for {check values} $written {
        foreach rf {rise fall} {
            set difference [expr {[dict get $values $rf] - [dict get $measured $check $rf]}]
            if {abs($difference) > 0.01} {
                error "$name $check $rf: [dict get $values $rf] written, [dict get $measured $check $rf] measured"
            }
        }
    }

    set groups ""
    foreach check [dict keys $written] {
        set extra [dict get $guard $check]
        append groups "      timing() \{\n"
        append groups "        related_pin : \"clk\";\n"
        append groups "        timing_type : ${check}_rising;\n"
        foreach rf {rise fall} {
            set rows [lmap clock_slew $clock_slews {
                lmap data_slew $data_slews {
                    expr {[dict get $derated $clock_slew $data_slew $name $check $rf] + $extra}
                }
            }]
            append groups [table "        " ${rf}_constraint check_slews $clock_slews $data_slews $rows]
        }
        append groups "      \}\n"
    }
    set lib [string replace $lib $start $end "$head$groups    \}"]
}

# Clock-to-output: the latest and the earliest arc. The earliest carries its
# own sdf_cond, since OpenSTA keeps only the last of two equal arcs.
foreach name $outputs {
    set start [string first "pin(\"$name\") \{" $lib]
    if {$start < 0} {
        error "$name is not in $view"
    }
    set end [group_end $lib $start]
    set block [string range $lib $start $end]
    set timing [string first "      timing() \{" $block]
    if {$timing < 0} {
        error "$name has no clock-to-output arc in $view"
    }
    set head [string range $block 0 $timing-1]
    set arc [string range $block $timing [group_end $block $timing]]
    if {![string match "*timing_type : rising_edge;*" $arc]} {
        error "unexpected arc of $name in $view"
    }

    set groups ""
    foreach side {max min} {
        set text "      timing() \{\n        related_pin : \"clk\";\n        timing_type : rising_edge;\n"
        if {$side eq "min"} {
            append text "        sdf_cond : \"early\";\n"
        }
        foreach rf {rise fall} {
            set pattern [string map [list RF $rf] {cell_RF\(\w+\) \{\s+index_1\("([^"]+)"\);\s+values\("([^"]+)"\);}]
            if {![regexp $pattern $arc -> loads values]} {
                error "no cell_$rf table for $name in $view"
            }
            set values [split [string map {" " ""} $values] ,]
            set latest [dict get $nominal 0 $name max $rf]
            set rows [lmap clock_slew $clock_slews {
                set shift [expr {[dict get $nominal $clock_slew $name $side $rf] - $latest}]
                lmap value $values {expr {$value + $shift}}
            }]
            set loads [split [string map {" " ""} $loads] ,]
            append text [table "        " cell_$rf clock_loads $clock_slews $loads $rows]
            set pattern [string map [list RF $rf] {( +RF_transition\(\w+\) \{[^\}]+\}\n)}]
            if {![regexp $pattern $arc -> transition]} {
                error "no ${rf}_transition table for $name in $view"
            }
            append text $transition
        }
        append groups "$text      \}\n"
    }
    set lib [string replace $lib $start $end "$head$groups    \}"]
}

# The clock pin's load range
set start [string first "pin(\"clk\") \{" $lib]
if {$start < 0 || ![regexp -start $start -indices {capacitance : \S+;\n} $lib where]} {
    error "no clock pin capacitance in $view"
}
set after [expr {[lindex $where 1] + 1}]
set lib "[string range $lib 0 $after-1][capacitance_range $pin_caps clk][string range $lib $after end]"

set stream [open $view w]
puts -nonewline $stream $lib
close $stream

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The top crosses the tile on M7 alone, so M1 to M6 are blocked whole.
if {$corner ne "ss"} { exit }
write_abstract_lef -bloat_occupied_layers $::tile_build/tfu_lane.lef

# The blockage stops short of the bottom edge but reaches the top one, where
# the top's own rail runs along the edge and would touch it. The tile's rails
# and cells end a row below its top edge, so the M1 and M2 blockage is cut
# back there by the same margin as at the bottom.
set stream [open $::tile_build/tfu_lane.lef]
set lef [read $stream]
close $stream
set pattern {(LAYER M[12] ;\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)}
set cuts 0
while {[regexp -indices $pattern $lef match]} {
    regexp $pattern [string range $lef {*}$match] -> head x0 y0 x1 y1 tail
    set y1 [format %.3f [expr {$y1 - $y0}]]
    set lef [string replace $lef {*}$match "[string map {LAYER layer} $head]$x0 $y0 $x1 $y1$tail"]
    incr cuts
}
set lef [string map {"layer M1" "LAYER M1" "layer M2" "LAYER M2"} $lef]
if {$cuts != 2} {
    error "expected one M1 and one M2 blockage in the tile LEF, found $cuts"
}
set stream [open $::tile_build/tfu_lane.lef w]
puts -nonewline $stream $lef
close $stream
