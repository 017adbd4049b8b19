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
    $inst swapMaster $target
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
# Every LVT cell on a failing path becomes SLVT, a round at a time, until no
# path fails or a round changes nothing.

for {set round 1} {$round <= 8} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
    if {![llength $ends]} break
    set changed 0
    foreach path_end $ends {
        foreach inst [path_cells $path_end] {
            incr changed [swap $inst L SL]
        }
    }
    puts [format "eco: setup round %d, %d failing endpoints, %d cells to SLVT" $round [llength $ends] $changed]
    if {!$changed} break
}

# ============================================================================
# Hold at FF
# ============================================================================
# SLVT cells on a failing hold path go back to LVT, unless they lie on a
# path within 60 ps of failing setup at SS.

# Each search frees the paths of the one before, so the setup-critical cells
# are collected first.
for {set round 1} {$round <= 4} {incr round} {
    set critical [setup_critical]
    set ends [find_timing_paths -path_delay min -scenes ff -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
    if {![llength $ends]} break
    set changed 0
    foreach path_end $ends {
        foreach inst [path_cells $path_end] {
            if {[dict exists $critical $inst]} continue
            incr changed [swap $inst SL L]
        }
    }
    puts [format "eco: hold round %d, %d failing endpoints, %d cells to LVT" $round [llength $ends] $changed]
    if {!$changed} break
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
