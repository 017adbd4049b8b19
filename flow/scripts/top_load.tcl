# ============================================================================
# top_load.tcl: views, database and constraints of matsu_tfu stages
# ============================================================================

source $::env(SCRIPTS)/tile_checks.tcl

set stage    $::env(STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
set reports  reports
file mkdir $reports
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# ============================================================================
# Views
# ============================================================================

# Copies a tile view for ideal clocks at the top. A view written with the
# tile's clocks propagated counts its own insertion delay into every arc,
# and the copy takes that out again (the mean of the view's shortest and
# longest clock paths, at each corner apart), so that the top times the
# tile's registers at the clock edge, as its tree will balance them. A view
# written with ideal clocks has arcs that need no change. In both, the copy
# sets the clock paths to 0: OpenSTA takes them out of a macro's arcs under
# ideal clocks itself, but at one corner's values only, and such a view's
# clock paths are those of an unbuffered clock net.
proc shift_numbers {text delta} {
    set result ""
    set start 0
    foreach range [regexp -all -inline -indices -- {-?\d+\.?\d*(?:[eE][-+]?\d+)?} $text] {
        lassign $range first last
        append result [string range $text $start [expr {$first - 1}]]
        set value [string range $text $first $last]
        append result [format %.5f [expr {$delta eq "zero" ? 0.0 : $value + $delta}]]
        set start [expr {$last + 1}]
    }
    return [append result [string range $text $start end]]
}

# The tile's insertion delay in a view: the mean of its shortest and
# longest clock paths
proc tile_insertion {view} {
    set stream [open $view]
    set lines [split [read $stream] \n]
    close $stream
    set type ""
    set tree {}
    foreach line $lines {
        regexp {timing_type\s*:\s*(\w+)} $line -> type
        if {[string match *_clock_tree_path $type] && [regexp {values\s*\(\s*"([^"]+)"} $line -> value]} {
            lappend tree $value
        }
    }
    if {![llength $tree]} { return 0.0 }
    return [expr {([tcl::mathfunc::min {*}$tree] + [tcl::mathfunc::max {*}$tree]) / 2.0}]
}

proc ideal_tile_view {source target propagated} {
    set stream [open $source]
    set lines [split [read $stream] \n]
    close $stream

    set insertion [expr {$propagated ? [tile_insertion $source] : 0.0}]
    puts [format "%s: %.1f ps of clock insertion taken out of the arcs" [file tail $source] $insertion]

    set shifted {}
    set type ""
    set group ""
    set delta 0.0
    set inside 0
    foreach line $lines {
        regexp {timing_type\s*:\s*(\w+)} $line -> type
        if {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> group]} {
            set delta 0.0
            if {[regexp {^(setup|recovery)_} $type] && [string match *_constraint $group]} {
                set delta $insertion
            } elseif {[regexp {^(hold|removal)_} $type] && [string match *_constraint $group]} {
                set delta [expr {-$insertion}]
            } elseif {[string match *_edge $type] && $group in {cell_rise cell_fall}} {
                set delta [expr {-$insertion}]
            } elseif {[string match *_clock_tree_path $type]} {
                set delta zero
            }
        }
        if {[regexp -indices {values\s*\(} $line where]} {
            set inside 1
            set cut [expr {[lindex $where 1] + 1}]
            set line "[string range $line 0 [expr {$cut - 1}]][shift_numbers [string range $line $cut end] $delta]"
        } elseif {$inside} {
            set line [shift_numbers $line $delta]
        }
        if {$inside && [string match *)* $line]} { set inside 0 }
        lappend shifted $line
    }
    set stream [open $target w]
    puts -nonewline $stream [join $shifted \n]
    close $stream
}

# Placement times the tiles' registers at their clock pins. From the clock
# tree on, a view written after the tile's own tree is read as it stands:
# its arcs and its clock-tree path then hold the tile's insertion delay.
proc tile_view {corner} {
    if {$::tile_tree && $::env(TILE_CLOCKS) eq "propagated"} {
        return $::env(TILE_VIEWS)/tfu_lane_$corner.lib
    }
    ideal_tile_view $::env(TILE_VIEWS)/tfu_lane_$corner.lib tfu_lane_ideal_$corner.lib \
        [expr {$::env(TILE_CLOCKS) eq "propagated"}]
    return tfu_lane_ideal_$corner.lib
}

# Kit cells in both flavours, and the tile's view, at one corner
proc read_corner {corner} {
    global platform
    set process [string toupper $corner]
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner \
                [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
        }
    }
    read_liberty -corner $corner [tile_view $corner]
}

if {![info exists ::tile_tree]} {
    set ::tile_tree 0
}
define_corners ss ff
read_corner ss
read_corner ff

read_db $input
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Constraints
# ============================================================================

# Every warning while the SDC is read is fatal, above all a name that
# matches nothing, which OpenSTA only warns about.
proc read_top_sdc {} {
    set ::mode flow
    utl::teeStringBegin
    set failed [catch {read_sdc $::env(SDC)} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "SDC: $message"
    }
    set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning).*$} $log]
    if {[llength $warnings]} {
        error "SDC: [llength $warnings] warnings:\n[join $warnings \n]"
    }
}
read_top_sdc

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFLQ*}

# The kit's hold buffers are barred with the other xp cells. Hold repair
# alone takes them: each gives two to three times a BUFx2's delay, so the
# inputs need fewer cells where the west edge is crowded.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {args} {
    unset_dont_use $::hold_cells
    repair_timing -hold {*}$args
    set_dont_use $::hold_cells
}

# ============================================================================
# Procedures
# ============================================================================

# The scan swap makes new flops, which lose their fence. Each one rejoins
# the fence of the unit that its name places it in.
proc unit_of {name} {
    set cut [string first "/" $name]
    return [expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}]
}

proc rejoin_units {} {
    set block [ord::get_db_block]
    set fence_of [dict create]
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            dict set fence_of [unit_of [$inst getName]] $group
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        set unit [unit_of [$inst getName]]
        if {[$inst getGroup] eq "NULL" && [dict exists $fence_of $unit]} {
            [dict get $fence_of $unit] addInst $inst
            incr joined
        }
    }
    puts "rejoin_units: $joined cells rejoined their unit's fence"
}

# Repair and port buffers join no fence. Each one that lands inside a fence
# joins it, so that legalisation does not push it out into the channels. A
# port buffer starts on its pin, outside the core, and counts as where the
# legaliser will bring it, at the nearest point of the core.
proc join_fences {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
        foreach region [$block getRegions] {
            foreach fence [$region getBoundaries] {
                if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
                    [$block findGroup [$region getName]] addInst $inst
                    incr joined
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} break
        }
    }
    puts "join_fences: $joined cells joined their fence"
}


# Blockages over the tracks of the vertical layers M3 and M7 that lie too
# near a tile's side edge for a via, while the detailed router runs; the
# caller removes them before the database is written. The tiles take M1 to
# M6 as obstructions and the top crosses them on M7. A wire on a vertical
# track beside the edge leaves it by a via, whose pad on the horizontal
# layer below or above reaches towards the tile: on the west edge
# (x = 24.192 um), M7's track at 24.208 um lies 16 nm inside the tile and
# its via to M6 puts M6 43 nm into it (the short of op_probes[26] at tile
# 8, runs top-route-m, n and p), and M3's track at 24.165 um lies 27 nm
# outside, where its via to M2 ends 13 nm from the tile's M2, against
# 18 nm of spacing (op_valid[14] and net4554 at tile 13, runs top-route-q
# and r). A track is blocked where a pad of a via on it, on a layer that
# the tiles obstruct, would come within that layer's spacing of the edge:
# within 44 nm on M3 (the M4 pad of VIA34, 20 nm, and 24 nm) and 59 nm on
# M7 (the M6 pad of VIA67, 27 nm, and 32 nm), two tracks a layer at each
# edge.
#
# M5 is left free. Its tracks beside the edge carry the vias of the tiles'
# M6 pins: blocked as well, they left two nets shorted into tile 13 on M6
# (run top-route-s). An M6 blockage 0.1 um either side of the edges did
# not help either: the router, holding a net on M7's track at 24.208 um,
# still dropped to M6 there (run top-route-p). Given to the global router,
# the M7 blockages left 3 of overflow on M4 beside the column (run
# top-grt-q), where the global route without them has none; a gcell at the
# edge keeps six other tracks a layer for the detailed router.
proc via_reach {tech layer} {
    set level [$layer getRoutingLevel]
    set reach 0
    foreach via [$tech getVias] {
        foreach box [$via getBoxes] {
            set pad [$box getTechLayer]
            if {[$pad getType] ne "ROUTING"} continue
            set other [$pad getRoutingLevel]
            # The tiles obstruct M1 to M6 only
            if {abs($other - $level) != 1 || $other > 6} continue
            # Only vias that also have a pad on this layer
            set joins 0
            foreach mine [$via getBoxes] {
                if {[$mine getTechLayer] eq $layer} { set joins 1 }
            }
            if {!$joins} continue
            set half [expr {max(-[$box xMin], [$box xMax])}]
            set reach [expr {max($reach, $half + [$pad getSpacing])}]
        }
    }
    return $reach
}

proc tile_edge_blockages {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set made {}
    foreach name {M3 M7} {
        set layer [$tech findLayer $name]
        set grid  [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
            error "tile_edge_blockages: $name has no track grid"
        }
        set reach [via_reach $tech $layer]
        if {$reach <= 0} {
            error "tile_edge_blockages: no via pads found beside $name"
        }
        set half   [expr {[$layer getWidth] / 2}]
        set tracks [$grid getGridX]
        set count 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            foreach edge [list [$box xMin] [$box xMax]] {
                set near [lmap track $tracks { expr {abs($track - $edge) < $reach ? $track : [continue]} }]
                if {![llength $near]} continue
                lappend made [odb::dbObstruction_create $block $layer \
                    [expr {[tcl::mathfunc::min {*}$near] - $half}] [$box yMin] \
                    [expr {[tcl::mathfunc::max {*}$near] + $half}] [$box yMax]]
                incr count [llength $near]
            }
        }
        puts "tile_edge_blockages: $name, tracks within [expr {$reach / 1000.0}] um of a tile's side edge, $count blocked"
    }
    if {![llength $made]} {
        error "tile_edge_blockages: no tiles found"
    }
    return $made
}

proc remove_blockages {blockages} {
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
}

# The strips, the band and the channels, from the tiles' placement
proc region_of {inst} {
    global column
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y > [dict get $column top]} { return north_band }
    if {$x < [dict get $column west]} { return west_strip }
    if {$x > [dict get $column east]} { return east_strip }
    return channels
}

set column [dict create west 1e12 east -1e12 top -1e12 tile_area 0]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict set column west [expr {min([dict get $column west], [$box xMin])}]
    dict set column east [expr {max([dict get $column east], [$box xMax])}]
    dict set column top  [expr {max([dict get $column top], [$box yMax])}]
    dict set column tile_area [expr {[dict get $column tile_area] + double([$box getDX]) * [$box getDY]}]
}
# Tiles from north to south, lane 0 first
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend tiles [list [[$inst getBBox] yMax] $inst] }
}
set tiles [lmap entry [lsort -integer -decreasing -index 0 $tiles] { lindex $entry 1 }]

set core [$block getCoreArea]
set region_area [dict create \
    west_strip [expr {double([dict get $column west] - [$core xMin]) * ([dict get $column top] - [$core yMin])}] \
    east_strip [expr {double([$core xMax] - [dict get $column east]) * ([dict get $column top] - [$core yMin])}] \
    north_band [expr {double([$core dx]) * ([$core yMax] - [dict get $column top])}] \
    channels   [expr {double([dict get $column east] - [dict get $column west]) * ([dict get $column top] - [$core yMin]) \
                      - [dict get $column tile_area]}]]

# One line for the stage, then cells, flops and area by region
proc report_stage {name} {
    global block dbu reports region_area
    set setup     [sta::worst_slack -scene ss -max]
    set setup_tns [sta::total_negative_slack -scene ss -max]
    set hold      [sta::worst_slack -scene ff -min]
    set hold_tns  [sta::total_negative_slack -scene ff -min]

    set cells [dict create]
    set flops [dict create]
    set area  [dict create]
    set taps  [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set region [region_of $inst]
        set size [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            dict set taps $region [expr {[dict exists $taps $region] ? [dict get $taps $region] + $size : $size}]
            continue
        }
        dict incr cells $region
        if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
            dict incr flops $region
        }
        dict set area $region [expr {[dict exists $area $region] ? [dict get $area $region] + $size : $size}]
    }

    set total_cells 0
    set total_area 0.0
    set lines {}
    foreach region {west_strip north_band channels east_strip} {
        set count [expr {[dict exists $cells $region] ? [dict get $cells $region] : 0}]
        set flop  [expr {[dict exists $flops $region] ? [dict get $flops $region] : 0}]
        set used  [expr {[dict exists $area $region] ? [dict get $area $region] : 0.0}]
        set tap   [expr {[dict exists $taps $region] ? [dict get $taps $region] : 0.0}]
        lappend lines [format "  %-11s cells %6d flops %5d area_um2 %8.1f util_pct %5.1f" $region $count $flop \
            [expr {$used / $dbu / $dbu}] [expr {100.0 * ($used + $tap) / [dict get $region_area $region]}]]
        incr total_cells $count
        set total_area [expr {$total_area + $used}]
    }
    set line [format "%-8s setup_wns %7.1f setup_tns %10.1f hold_wns %7.1f hold_tns %9.1f cells %6d area_um2 %8.1f" \
        $name $setup $setup_tns $hold $hold_tns $total_cells [expr {$total_area / $dbu / $dbu}]]
    set text [join [concat [list $line] $lines] \n]
    puts $text
    set stream [open $reports/stage_$name.txt w]
    puts $stream $text
    close $stream
}

# ============================================================================
# Clock figures
# ============================================================================

# Arrival of the active edge at a clock pin in ps, midway between early
# and late, at one corner
proc arrival {pin corner} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    dict for {clock corners} $found {
        if {[dict exists $corners $corner]} { return [expr {[dict get $corners $corner] * 1e12}] }
    }
    error "no clock arrival at $pin"
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Latency of the tile's own tree at one corner. The copies for ideal clocks
# have none.
proc tile_latency {corner} {
    if {$::tile_tree && $::env(TILE_CLOCKS) eq "propagated"} {
        return [tile_insertion $::env(TILE_VIEWS)/tfu_lane_$corner.lib]
    }
    return 0.0
}

# Insertion and skew of each clock by region, at SS and FF. A tile's
# registers count at its pin's arrival plus the tile's own tree.
proc report_clocks {name} {
    global block tiles reports
    set rows {}
    foreach corner {ss ff} {
        set groups [dict create]
        sta::worst_slack_cmd max
        foreach pin [sta::all_registers -clock_pins] {
            set inst [$pin instance]
            set db [sta::sta_to_db_inst $inst]
            if {[[$db getMaster] isBlock]} continue
            set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            dict for {clock corners} $found {
                if {![dict exists $corners $corner]} continue
                dict lappend groups [list $clock [region_of $db]] [expr {[dict get $corners $corner] * 1e12}]
            }
        }
        foreach tile $tiles {
            dict lappend groups {clk tiles} [expr {[arrival [$tile getName]/clk $corner] + [tile_latency $corner]}]
        }
        foreach key [lsort [dict keys $groups]] {
            set values [dict get $groups $key]
            lassign $key clock region
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            lappend rows [format "%-5s %-11s %-3s %5d %7.1f %7.1f %7.1f %7.1f" $clock $region $corner \
                [llength $values] $low [mean $values] $high [expr {$high - $low}]]
        }
    }
    set text [join [concat [list [format "%-5s %-11s %-3s %5s %7s %7s %7s %7s" clock region cor regs min mean max skew]] $rows] \n]
    puts $text
    set stream [open $reports/${name}_clocks.txt w]
    puts $stream $text
    close $stream
}
