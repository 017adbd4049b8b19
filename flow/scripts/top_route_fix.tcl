# ============================================================================
# top_route_fix.tcl: matsu_tfu reroute of the nets that the router left
# ============================================================================

set input 9_route.odb
set tile_tree 1
set clock_tree_built 1
source $::env(SCRIPTS)/top_load.tcl

# ============================================================================
# Nets at the router's markers
# ============================================================================
# The router's last report names the nets at each marker left. Their wires
# go, and the router routes them again among the others, which stay as they
# are. Supply nets are the grid's and are never touched.

set stream [open $reports/route_drc.rpt]
set report [read $stream]
close $stream
set markers 0
set names {}
set edge_markers {}
set on_tile 0
foreach line [split $report "\n"] {
    if {[string match "violation type:*" $line]} {
        incr markers
        set on_tile 0
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source [split [string trim $sources] " "] {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                lappend names $name
            }
            if {[regexp {^inst:(.+)$} $source -> inst_name]} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
                if {$inst eq "NULL"} { set inst [$block findInst $inst_name] }
                if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { set on_tile 1 }
            }
        }
    }
    if {$on_tile && [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line \
            -> x0 y0 x1 y1 layer]} {
        lappend edge_markers [list $layer $x0 $y0 $x1 $y1]
        set on_tile 0
    }
}
set names [lsort -unique $names]
puts "route_fix: $markers markers, [llength $names] nets to route again, [llength $edge_markers] at a tile's edge"

if {$markers} {
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} {
            error "net $name of the router's report is not in the database"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }

    # A wire that the router put over a tile's pin, inside the tile's
    # outline, comes back when its net is routed again (op_probes[26] on M6
    # at tile 8 in run top-route-m, and 0.35 um further north with a
    # blockage of the marker alone). A blockage 0.1 um wider than the marker
    # and 1 um longer at each end holds the router off the pin's edge for
    # this route and goes again afterwards.
    #
    # Below M5 cells' pins and their first wires must stay free, so the
    # blockage covers only the 0.1 um outside the tile's side edge, where
    # the rows end in edge tap cells, which have no signal pin, and is left
    # out if a cell with a signal pin reaches into it. In run top-route-q
    # an M2 wire of op_valid[14] ended 13 nm from tile 13's west edge, where
    # the tile's obstruction needs 18 nm, and came back at the same place
    # after a reroute.
    proc signal_cell_under {box} {
        foreach inst [$::block getInsts] {
            set cell [$inst getBBox]
            if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]
                || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
            if {[[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ni {POWER GROUND}} { return [$inst getName] }
            }
        }
        return ""
    }

    set blockages {}
    foreach marker $edge_markers {
        lassign $marker layer x0 y0 x1 y1
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {[$tech_layer getRoutingLevel] >= 5} {
            lappend blockages [odb::dbObstruction_create $block $tech_layer \
                [expr {round(($x0 - 0.1) * $dbu)}] [expr {round(($y0 - 1.0) * $dbu)}] \
                [expr {round(($x1 + 0.1) * $dbu)}] [expr {round(($y1 + 1.0) * $dbu)}]]
            continue
        }
        # The nearest side edge of the tile beside the marker
        set edge ""
        foreach tile $tiles {
            set box [$tile getBBox]
            if {$y0 * $dbu < [$box yMin] || $y1 * $dbu > [$box yMax]} continue
            foreach x [list [$box xMin] [$box xMax]] {
                set gap [expr {min(abs($x0 * $dbu - $x), abs($x1 * $dbu - $x))}]
                if {$edge eq "" || $gap < [lindex $edge 1]} {
                    set edge [list $x $gap [expr {$x == [$box xMin] ? -1 : 1}]]
                }
            }
        }
        if {$edge eq "" || [lindex $edge 1] > round(0.1 * $dbu)} {
            puts "route_fix: no tile side edge beside the $layer marker at ($x0, $y0), no blockage"
            continue
        }
        lassign $edge x gap side
        set far [expr {$x + $side * round(0.1 * $dbu)}]
        set box [odb::Rect]
        $box init [expr {min($x, $far)}] [expr {round(($y0 - 1.0) * $dbu)}] \
            [expr {max($x, $far)}] [expr {round(($y1 + 1.0) * $dbu)}]
        set under [signal_cell_under $box]
        if {$under ne ""} {
            puts "route_fix: $under has signal pins under the $layer marker at ($x0, $y0), no blockage"
            continue
        }
        lappend blockages [odb::dbObstruction_create $block $tech_layer \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts "route_fix: $layer blockage outside the tile edge at x = [expr {$x / double($dbu)}] um"
    }
    lappend blockages {*}[tile_edge_blockages]
    detailed_route \
        -output_drc $reports/route_fix_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1
    remove_blockages $blockages
    if {![design_is_routed]} {
        error "nets are left unrouted"
    }
    set stream [open $reports/route_fix_drc.rpt]
    set left [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    puts "route_fix: $left markers left"
    global_connect
    check_supplies
}

write_db 9_fix.odb
