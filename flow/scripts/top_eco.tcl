# ============================================================================
# top_eco.tcl: matsu_tfu threshold swaps on the routed database
# ============================================================================

set input 9_fix.odb
set tile_tree 1
set clock_tree_built 1
source $::env(SCRIPTS)/top_load.tcl

set_propagated_clock [all_clocks]

# ============================================================================
# Parasitics
# ============================================================================
# Extraction drops the router's patches from the database, so it runs in a
# session of its own and this one reads its SPEF. A swap between LVT and
# SLVT keeps the cell's outline and pins, so the wires and the parasitics
# stay as they are and no routing is needed.

if {$stage eq "eco_extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef eco.spef
    exit
}

foreach corner {ss ff} {
    read_spef -corner $corner eco.spef
}
read_top_sdc
report_stage eco_before

# ============================================================================
# Procedures
# ============================================================================

set swaps {}
proc microns {value} { return [expr {$value / double($::dbu)}] }

# Logic cells of the top on a path, as database instances. The clock
# network, registers, clock gates and the tiles stay as they are.
proc path_cells {path_end} {
    set found {}
    foreach pin [[$path_end path] pins] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "" || $db_pin eq "NULL"} continue
        set net [$db_pin getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
        set inst [$db_pin getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL|TIE)} [$master getName]]} continue
        lappend found $inst
    }
    return [lsort -unique $found]
}

# Swaps a cell to the flavour given; returns 1 if it changed
proc swap {inst from to} {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$from $master]} { return 0 }
    set target [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
    if {$target eq "NULL"} { return 0 }
    # The res_ready spines' buffers are dont_touch so that repair does not
    # rebuffer them; a threshold swap keeps the cell's outline, pins and
    # nets, and at release 1.2's build the far spine buffers stood on the
    # worst setup paths (run top-route-aq, which stopped on ODB-0368).
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $target
    $inst setDoNotTouch $held
    lappend ::swaps [list [$inst getName] $master [$target getName]]
    return 1
}

# Cells on paths within 60 ps of failing setup at SS
proc setup_critical {} {
    set critical [dict create]
    foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 20000 \
                          -endpoint_path_count 1 -slack_max 60] {
        foreach inst [path_cells $path_end] { dict set critical $inst 1 }
    }
    return $critical
}

# ============================================================================
# Setup at SS
# ============================================================================
# Every LVT cell on a path short of the aim becomes SLVT, a round at a time,
# until no path is short or a round changes nothing. The aims leave room
# for a later metal-only change, which can swap no cell (specification,
# section 12).

set setup_aim 5.0
set hold_aim  5.0

for {set round 1} {$round <= 8} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $setup_aim -sort_by_slack]
    if {![llength $ends]} break
    set changed 0
    foreach path_end $ends {
        foreach inst [path_cells $path_end] {
            incr changed [swap $inst L SL]
        }
    }
    puts [format "eco: setup round %d, %d endpoints short of %.1f ps, %d cells to SLVT" $round [llength $ends] $setup_aim $changed]
    if {!$changed} break
}

# ============================================================================
# Hold at FF
# ============================================================================
# SLVT cells on a hold path short of the aim go back to LVT, unless they
# lie on a path within 60 ps of failing setup at SS.

# Each search frees the paths of the one before, so the setup-critical cells
# are collected first.
for {set round 1} {$round <= 4} {incr round} {
    set critical [setup_critical]
    set ends [find_timing_paths -path_delay min -scenes ff -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $hold_aim -sort_by_slack]
    if {![llength $ends]} break
    set changed 0
    foreach path_end $ends {
        foreach inst [path_cells $path_end] {
            if {[dict exists $critical $inst]} continue
            incr changed [swap $inst SL L]
        }
    }
    puts [format "eco: hold round %d, %d endpoints short of %.1f ps, %d cells to LVT" $round [llength $ends] $hold_aim $changed]
    if {!$changed} break
}

# ============================================================================
# Hold and slew buffers
# ============================================================================
# A hold miss that no swap can lengthen, such as a scan link from one flop
# straight into the next, gets a hold buffer beside its endpoint, at SS as
# well as at FF. A pin over the slew limit on the routed wires gets a buffer
# among the failing loads of its net. The fillers come out, the buffers are
# legalized among the cells, the touched nets lose their wires, and the
# global and detailed router route them again among the others.

# Each search frees the paths of the one before, so pins and slacks are
# kept at once and the setup of each endpoint is read after the search. Endpoints within 3 ps of the hold aim count as
# well, since sign-off extracts the wires again on its own: in run
# top-route-f it read -2.9 ps at SS where this step's extraction had read
# +0.8 ps at FF and no miss at SS. An endpoint that holds but has less
# than 25 ps of setup at SS keeps its margin short of the aim rather than
# lose setup to a buffer.
set hold_margin [expr {$hold_aim + 3.0}]
set candidates {}
foreach scene {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 200 \
                          -endpoint_path_count 1 -slack_max $hold_margin] {
        set iterm [sta::sta_to_db_pin [$path_end pin]]
        if {$iterm eq "" || $iterm eq "NULL"} {
            if {[$path_end slack] < 0.0} {
                error "a hold endpoint is a port, which this step cannot buffer"
            }
            puts "eco: port [get_full_name [$path_end pin]] within the hold margin is left as it is"
            continue
        }
        lappend candidates [list $iterm [$path_end pin] [sta::time_sta_ui [$path_end slack]]]
    }
}
set endpoints {}
foreach candidate $candidates {
    lassign $candidate iterm pin hold
    if {$iterm in $endpoints} continue
    if {$hold >= 0.0} {
        set setup [get_property $pin slack_max]
        if {$setup < 25.0} {
            puts [format "eco: %s left at %.1f ps of hold, with %.1f ps of setup" [$iterm getName] $hold $setup]
            continue
        }
    }
    lappend endpoints $iterm
}

# Slew: report lines 'pin limit slew slack (VIOLATED)', loads grouped by net
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set slew_loads [dict create]
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    if {[$block findBTerm $name] ne "NULL"} {
        error "slew violation at the port $name, which this step does not buffer"
    }
    set iterm [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $name]]]
    if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isInputSignal]} {
        error "slew violation at $name, which is no input pin of a cell"
    }
    set net [$iterm getNet]
    if {![dict exists $slew_loads [$net getName]] || $iterm ni [dict get $slew_loads [$net getName]]} {
        dict lappend slew_loads [$net getName] $iterm
    }
}
puts "eco: [llength $endpoints] hold endpoints and [dict size $slew_loads] nets over the slew limit for buffers"

if {[llength $endpoints] || [dict size $slew_loads]} {
    remove_fillers
    set_global_routing_layer_adjustment M2-M7 0.10
    global_route -start_incremental
    unset_dont_use $hold_cells
    set touched {}
    set count 0
    # The res_ready spine to the tiles and the scan-enable spines are kept
    # as built (top_place.tcl), so their nets are dont_touch, which the
    # buffer's insertion refuses (RSZ-3017 at g_lane[8].u_lane/res_ready,
    # run top-route-aa). Such a net is freed for the insertion alone, and
    # both of its parts are held again.
    proc buffer_loads {cell net loads x y} {
        set held [$net isDoNotTouch]
        if {$held} { $net setDoNotTouch 0 }
        insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [lmap iterm $loads { $iterm getName }] \
            -location [list $x $y] -buffer_name hold_eco_[incr ::count] -net_name hold_eco_net
        set after [[lindex $loads 0] getNet]
        if {$held} {
            $net setDoNotTouch 1
            $after setDoNotTouch 1
            puts "eco: $cell before [llength $loads] loads of the held net [$net getName]"
        }
        lappend ::touched $net $after
    }
    foreach iterm $endpoints {
        set box [$iterm getBBox]
        buffer_loads HB1xp67_ASAP7_75t_L [$iterm getNet] [list $iterm] [microns [$box xMin]] [microns [$box yMin]]
    }
    set_dont_use $hold_cells
    dict for {name loads} $slew_loads {
        set x 0.0
        set y 0.0
        foreach iterm $loads {
            set box [$iterm getBBox]
            set x [expr {$x + [microns [$box xMin]] / [llength $loads]}]
            set y [expr {$y + [microns [$box yMin]] / [llength $loads]}]
        }
        buffer_loads BUFx4_ASAP7_75t_L [$block findNet $name] $loads $x $y
    }

    # Only the new buffers move: every routed cell is locked meanwhile
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_eco_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    join_fences
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    set edge_blockages [tile_edge_blockages]
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    remove_blockages $edge_blockages
    if {![design_is_routed]} {
        error "nets are left unrouted after the hold buffers"
    }
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_legal
    check_supplies
    puts "eco: $count buffers"
}

# ============================================================================
# Results
# ============================================================================

report_stage eco
set stream [open $reports/eco_swaps.txt w]
puts $stream [format "%-60s %-28s %s" instance from to]
foreach swap $swaps {
    puts $stream [format "%-60s %-28s %s" {*}$swap]
}
close $stream
puts "eco: [llength $swaps] swaps in all"

report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} \
    > $reports/eco_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew capacitance fanout} \
    > $reports/eco_hold_ff.txt

write_db 9_eco.odb
