# ============================================================================
# spares.tcl: spare cell clusters for metal-only changes
# ============================================================================

# Cluster contents, function and cell, all LVT. The select is an AO22 with
# an inverter of its own for the select line.
set ::spare_logic {
    inv_small  INVx1_ASAP7_75t_L
    inv_large  INVx4_ASAP7_75t_L
    buf_small  BUFx2_ASAP7_75t_L
    buf_large  BUFx4_ASAP7_75t_L
    nand2      NAND2x1_ASAP7_75t_L
    nor2       NOR2x1_ASAP7_75t_L
    aoi21      AOI21x1_ASAP7_75t_L
    oai21      OAI21x1_ASAP7_75t_L
    xor2       XOR2x1_ASAP7_75t_L
    xnor2      XNOR2x1_ASAP7_75t_L
    select     AO22x1_ASAP7_75t_L
    select_inv INVx1_ASAP7_75t_L
    flop       SDFHx1_ASAP7_75t_L
}
set ::spare_buffers {
    inv_small  INVx1_ASAP7_75t_L
    inv_large  INVx4_ASAP7_75t_L
    buf_small  BUFx2_ASAP7_75t_L
    buf_large  BUFx4_ASAP7_75t_L
}
set ::spare_tie TIELOx1_ASAP7_75t_L

# Cluster centres sit this far at most from every cell that they serve,
# 4 um inside the 25 um rule for the cluster's own spread and legalisation
set ::spare_reach 21.0

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------
# Centres stand on the region's centre line, along its longer side, at a
# pitch that brings every point of the region within reach of one of them.
# A centre is kept only where a cell of the region within its reach is not
# served yet by a centre of an earlier region with the same cells. Each
# cell's own centre on the line is then kept, so the rule still holds.
# Boxes and points are in um.
#
# A centre that falls in one of the boxes to avoid (fences, for buffer
# clusters, which must not join a fence) moves along the line to 2 um past
# the box's nearer end.
proc spare_centres {box cells served {avoid {}}} {
    lassign $box x0 y0 x1 y1
    set width  [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set along  [expr {max($width, $height)}]
    set across [expr {min($width, $height) / 2.0}]
    if {$across >= $::spare_reach} {
        error "spare_centres: region $box is too wide across for one line of clusters"
    }
    set count [expr {max(1, int(ceil($along / (2.0 * ($::spare_reach - $across)))))}]

    set open {}
    foreach cell $cells {
        lassign $cell x y
        set near 0
        foreach centre $served {
            if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $::spare_reach} {
                set near 1
                break
            }
        }
        if {!$near} { lappend open $cell }
    }

    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        set offset [expr {($k + 0.5) * $along / $count}]
        if {$width >= $height} {
            set centre [list [expr {$x0 + $offset}] [expr {($y0 + $y1) / 2.0}]]
        } else {
            set centre [list [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $offset}]]
        }
        foreach keep_out $avoid {
            lassign $keep_out u0 v0 u1 v1
            lassign $centre cx cy
            if {$cx < $u0 - 1.0 || $cx > $u1 + 1.0 || $cy < $v0 - 1.0 || $cy > $v1 + 1.0} continue
            if {$width >= $height} {
                set cx [expr {$cx - $u0 < $u1 - $cx ? $u0 - 2.0 : $u1 + 2.0}]
            } else {
                set cy [expr {$cy - $v0 < $v1 - $cy ? $v0 - 2.0 : $v1 + 2.0}]
            }
            set centre [list $cx $cy]
        }
        foreach cell $open {
            if {abs([lindex $cell 0] - [lindex $centre 0]) + abs([lindex $cell 1] - [lindex $centre 1]) <= $::spare_reach} {
                lappend centres $centre
                break
            }
        }
    }
    return $centres
}

# ----------------------------------------------------------------------------
# One cluster
# ----------------------------------------------------------------------------
# The cells are laid side by side in three rows about (x, y) um, for the
# legaliser to settle. Each gate's inputs share a tie cell of its own beside
# it, and its output is left open. Gate, tie cell and tie net are
# dont_touch, so that repair and tie fanout repair pass them by. The flop
# takes a tie on D, the clock net given and the scan enable, and stays free
# of dont_touch, since the clock tree builder stops on a dont_touch sink.
proc make_spare_cluster {name x y mix clock scan_enable group} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[$db findMaster $::spare_tie] getHeight]

    # global_connect skips dont_touch cells, so supplies are joined here
    set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]

    set cells {}
    dict for {function master_name} $mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "make_spare_cluster: no cell $master_name" }
        set inst [odb::dbInst_create $block $master ${name}_$function]
        set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${name}_${function}_tie]
        set net [odb::dbNet_create $block ${name}_${function}_tied]
        foreach cell [list $inst $tie] {
            foreach iterm [$cell getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {[dict exists $supplies $type]} { $iterm connect [dict get $supplies $type] }
            }
        }
        [$tie findITerm L] connect $net
        if {$function eq "flop"} {
            [$inst findITerm D] connect $net
            [$inst findITerm CLK] connect $clock
            [$inst findITerm SE] connect $scan_enable
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $net }
            }
            $inst setDoNotTouch 1
        }
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        lappend cells $inst $tie
    }

    set row_width 0
    foreach inst $cells { incr row_width [[$inst getMaster] getWidth] }
    set row_width [expr {$row_width / 3}]
    set left [expr {round($x * $dbu) - $row_width / 2}]
    set cursor $left
    set row -1
    foreach inst $cells {
        if {$cursor - $left >= $row_width || $row < 0} {
            incr row
            set cursor $left
        }
        $inst setLocation $cursor [expr {round($y * $dbu) + ($row - 1) * $row_height}]
        $inst setPlacementStatus PLACED
        if {$group ne "NULL"} { $group addInst $inst }
        incr cursor [[$inst getMaster] getWidth]
    }
    return [llength $cells]
}

# ----------------------------------------------------------------------------
# Clusters of a region
# ----------------------------------------------------------------------------
# served is the list of centres so far for the mix, which grows by the new
# ones. Returns the centres made.
proc make_spare_region {prefix box cells mix clock scan_enable group served_name {avoid {}}} {
    upvar 1 $served_name served
    set centres [spare_centres $box $cells $served $avoid]
    set k 0
    foreach centre $centres {
        make_spare_cluster ${prefix}_$k {*}$centre $mix $clock $scan_enable $group
        incr k
    }
    lappend served {*}$centres
    puts [format "spares: %-40s %3d clusters for %5d cells" $prefix [llength $centres] [llength $cells]]
    return $centres
}

# A database box in um
proc spare_box {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

# Centre of an instance in um
proc spare_point {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Is an instance a standard cell that the rule covers (no tap, filler,
# tile or spare)
proc spare_counts {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { return 0 }
    if {[string match *spare_* [$inst getName]]} { return 0 }
    return 1
}
