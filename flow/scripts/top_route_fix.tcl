# ============================================================================
# top_route_fix.tcl: matsu_tfu reroute of the nets that the router left
# ============================================================================

# The repair and its check run in two sessions. A second detailed_route in
# one session keeps the first one's design, blockages that are gone
# included, and counted 48 markers where the first had left 24.
set pass [dict get {route_fix repair route_fix_check check} $::env(STAGE)]
set input [dict get {repair 9_route.odb check 9_repair.odb} $pass]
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
set marker_nets {}
foreach line [split $report "\n"] {
    if {[string match "violation type:*" $line]} {
        incr markers
        set on_tile 0
        set marker_nets {}
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source [split [string trim $sources] " "] {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                lappend names $name
                lappend marker_nets $name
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
        lappend edge_markers [list $layer $x0 $y0 $x1 $y1 $marker_nets]
        set on_tile 0
    }
}
set names [lsort -unique $names]
puts "route_fix: $markers markers, [llength $names] nets to route again, [llength $edge_markers] at a tile's edge"

if {$pass eq "repair" && $markers} {
    proc find_net {name} {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { set net [$::block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} {
            error "net $name of the router's report is not in the database"
        }
        return $net
    }
    foreach name $names {
        set net [find_net $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }

    # The router can stop in its first pass with DRT-1231, a pin without an
    # access point, on a net that no marker names and that this repair did
    # not touch (g_sample[2].u_slice/g_lane[2].weight_operand[46]$_DFF_P_/D,
    # 90 um from the markers, in the first build of commit e12774b). The
    # stage then runs again in a new session, and the wires of each net
    # named in route_fix_access.txt, one pin a failed try, go as well, so
    # that the router routes it again with the others.
    set access_file $reports/route_fix_access.txt
    if {[file exists $access_file]} {
        set stream [open $access_file]
        set access_pins [split [string trim [read $stream]] "\n"]
        close $stream
        foreach pin $access_pins {
            set cut [string last / $pin]
            set inst_name [string range $pin 0 [expr {$cut - 1}]]
            set mterm_name [string range $pin [expr {$cut + 1}] end]
            set inst [$block findInst [string map {\\ {}} $inst_name]]
            if {$inst eq "NULL"} { set inst [$block findInst $inst_name] }
            if {$inst eq "NULL"} { error "route_fix: no instance for the pin $pin" }
            set iterm [$inst findITerm $mterm_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "route_fix: the pin $pin has no net"
            }
            set net [$iterm getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            puts "route_fix: wires of [$net getName] go too, since its pin $pin had no access point"
        }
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

    # The tiles' M4 pins sit on their side edges, 48 to 96 nm apart, and
    # their wires reach them through the strip. In the first build of commit
    # 469e019 the strip beside an M4 spacing marker at tile 13's west edge
    # stood in the way of that tile's op_weight pins: the router left 25
    # shorts between the strip and those nets after all its passes, in 64
    # minutes, and the marker's own net moved 1.25 um south of the strip,
    # where the check found it again. Rerouted with no strip, that net came
    # back to the same place, as op_valid[14] did in run top-route-q, and
    # with the strip on the marker's own track alone it ended 0.96 um
    # further north (run top-route-bb). Where a tile's pin on the marker's
    # layer reaches the strip, within 0.2 um of the edge, the strip is
    # therefore laid on each track without such a pin, 2 um beyond the
    # marker to the north and south, and the pins' tracks stay open.
    proc tile_pin_beside {box layer} {
        foreach tile $::tiles {
            set outline [$tile getBBox]
            if {[$outline yMax] <= [$box yMin] || [$outline yMin] >= [$box yMax]} continue
            if {[$outline xMin] > [$box xMax] || [$outline xMax] < [$box xMin]} continue
            foreach iterm [$tile getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set shape [$iterm getBBox]
                if {[$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} continue
                if {[$shape xMin] > [$box xMax] + round(0.2 * $::dbu)
                    || [$shape xMax] < [$box xMin] - round(0.2 * $::dbu)} continue
                foreach mpin [[$iterm getMTerm] getMPins] {
                    foreach geometry [$mpin getGeometry] {
                        if {[$geometry getTechLayer] eq $layer} { return "[$tile getName]/[[$iterm getMTerm] getName]" }
                    }
                }
            }
        }
        return ""
    }

    # That blockage alone moved the short of g_sample[2].u_slice/_0319_ at
    # tile 10 from y = 141.5 to 143.1 um in run top-route-v, where it
    # stayed: the net's three pins lie within 0.7 um of the west strip's
    # east edge and 14 um apart north to south, and the router ran its
    # vertical stretch on M7 over the tile, 0.14 to 0.30 um inside the
    # tile's edge, and came back to the pins on M6 through the tile's M6
    # obstruction. For a marker on M5 or above at a tile, M7 is therefore
    # also blocked over the tile from its side edge to 1 um inside it, along
    # the marker's nets' pins and 2 um beyond them north and south, so that
    # the net's vertical stretch stays in the strip. The tiles' pins are on
    # M6 and below, so no pin loses its access.
    set m7 [[ord::get_db_tech] findLayer M7]
    proc nearest_side_edge {x0 x1 y0 y1} {
        set edge ""
        foreach tile $::tiles {
            set box [$tile getBBox]
            if {$y1 * $::dbu < [$box yMin] || $y0 * $::dbu > [$box yMax]} continue
            foreach x [list [$box xMin] [$box xMax]] {
                set gap [expr {min(abs($x0 * $::dbu - $x), abs($x1 * $::dbu - $x))}]
                if {$edge eq "" || $gap < [lindex $edge 1]} {
                    set edge [list $x $gap [expr {$x == [$box xMin] ? -1 : 1}] $box]
                }
            }
        }
        return $edge
    }

    set blockages {}
    foreach marker $edge_markers {
        lassign $marker layer x0 y0 x1 y1 marker_nets
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {[$tech_layer getRoutingLevel] >= 5} {
            lappend blockages [odb::dbObstruction_create $block $tech_layer \
                [expr {round(($x0 - 0.1) * $dbu)}] [expr {round(($y0 - 1.0) * $dbu)}] \
                [expr {round(($x1 + 0.1) * $dbu)}] [expr {round(($y1 + 1.0) * $dbu)}]]
            set edge [nearest_side_edge $x0 $x1 $y0 $y1]
            if {$edge eq ""} {
                error "route_fix: no tile beside the $layer marker at ($x0, $y0)"
            }
            lassign $edge x gap side box
            set south [expr {round($y0 * $dbu)}]
            set north [expr {round($y1 * $dbu)}]
            foreach name $marker_nets {
                foreach iterm [[find_net $name] getITerms] {
                    lassign [$iterm getAvgXY] found px py
                    if {!$found} continue
                    set south [expr {min($south, $py)}]
                    set north [expr {max($north, $py)}]
                }
            }
            set south [expr {max([$box yMin], $south - round(2.0 * $dbu))}]
            set north [expr {min([$box yMax], $north + round(2.0 * $dbu))}]
            set inner [expr {$x - $side * round(1.0 * $dbu)}]
            lappend blockages [odb::dbObstruction_create $block $m7 \
                [expr {min($x, $inner)}] $south [expr {max($x, $inner)}] $north]
            puts [format "route_fix: M7 blocked over the tile from x = %.3f to %.3f um, y = %.3f to %.3f um" \
                [expr {min($x, $inner) / double($dbu)}] [expr {max($x, $inner) / double($dbu)}] \
                [expr {$south / double($dbu)}] [expr {$north / double($dbu)}]]
            continue
        }
        # The nearest side edge of the tile beside the marker
        set edge [nearest_side_edge $x0 $x1 $y0 $y1]
        if {$edge eq "" || [lindex $edge 1] > round(0.1 * $dbu)} {
            puts "route_fix: no tile side edge beside the $layer marker at ($x0, $y0), no blockage"
            continue
        }
        lassign $edge x gap side box
        set far [expr {$x + $side * round(0.1 * $dbu)}]
        set box [odb::Rect]
        $box init [expr {min($x, $far)}] [expr {round(($y0 - 1.0) * $dbu)}] \
            [expr {max($x, $far)}] [expr {round(($y1 + 1.0) * $dbu)}]
        set under [signal_cell_under $box]
        if {$under ne ""} {
            puts "route_fix: $under has signal pins under the $layer marker at ($x0, $y0), no blockage"
            continue
        }
        set pin [tile_pin_beside $box $tech_layer]
        if {$pin ne ""} {
            set grid [$block findTrackGrid $tech_layer]
            set half [expr {[$tech_layer getWidth] / 2}]
            set free 0
            set held 0
            foreach track [$grid getGridY] {
                if {$track < round(($y0 - 2.0) * $dbu) || $track > round(($y1 + 2.0) * $dbu)} continue
                set piece [odb::Rect]
                $piece init [$box xMin] [expr {$track - $half}] [$box xMax] [expr {$track + $half}]
                if {[tile_pin_beside $piece $tech_layer] ne ""} { incr held; continue }
                lappend blockages [odb::dbObstruction_create $block $tech_layer \
                    [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
                incr free
            }
            puts "route_fix: the tile's pins on $layer reach the strip beside the marker at ($x0, $y0):\
                $free tracks without a pin blocked, $held with a pin left open, 2 um beyond the marker"
            continue
        }
        lappend blockages [odb::dbObstruction_create $block $tech_layer \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts "route_fix: $layer blockage outside the tile edge at x = [expr {$x / double($dbu)}] um"
    }
    set edge_blockages [tile_edge_blockages]
    detailed_route \
        -output_drc $reports/route_fix_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1
    remove_blockages $blockages
    remove_blockages $edge_blockages
}
if {$pass eq "repair"} {
    write_db 9_repair.odb
}

# ============================================================================
# Check of the repair
# ============================================================================
# Markers counted with the repair's own blockages standing can lie inside
# them (24 of 24 in run top-route-ad, in the M4 blockage at tile 5's west
# edge). Once they are gone, the router repairs the routing once more as it
# stands, with no wire destroyed and the tile-edge blockages of every other
# route in place, and its own count of that pass decides. A bare checker
# run would also report false markers at the tiles' edges.

if {$pass eq "check"} {
    if {$markers} {
        set edge_blockages [tile_edge_blockages]
        file delete -force $reports/route_fix_check.rpt
        detailed_route \
            -output_drc $reports/route_fix_check.rpt \
            -verbose 1
        remove_blockages $edge_blockages
        if {![design_is_routed]} {
            error "nets are left unrouted"
        }
        set stream [open $reports/route_fix_check.rpt]
        set left [regexp -all -line {^violation type:} [read $stream]]
        close $stream
        puts "route_fix: $left markers left once the repair's blockages went"
        if {$left} {
            error "route_fix: $left markers left, see $reports/route_fix_check.rpt"
        }
        global_connect
        check_supplies
    }
    write_db 9_fix.odb
}
