# ============================================================================
# top_place.tcl: matsu_tfu placement, repair and reports
# ============================================================================

set input [expr {$::env(STAGE) eq "gpl" ? "4_scan.odb" : "5_gpl.odb"}]
source $::env(SCRIPTS)/top_load.tcl

# The clock tree lands aclk after clk, since every path between the clocks
# runs from aclk to clk: 37 ps at SS and 20 ps at FF at global route in run
# top-grt-i. The ideal clocks of placement take 20 ps of that lag, so that
# hold repair does not pad the sampler table's paths for a skew that the
# tree takes away.
set_clock_latency 20 [get_clocks aclk]

# ============================================================================
# Procedures
# ============================================================================

# The port at the root of a clock pin's net, through buffers and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            foreach input [[$pin getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    set next $input
                }
            }
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

# Joins scan_in[chain], the flops in order and scan_out[chain]. The tie cell
# that held the outputs low goes once nothing else reads it.
proc stitch_chain {chain order} {
    set block [ord::get_db_block]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set source [$input getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in_$chain"]
        $input connect $source
    }
    set link 0
    foreach inst $order {
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_link_${chain}_[incr link]"]
            [$inst findITerm QN] connect $source
        }
    }
    set tied [$output getNet]
    $output disconnect
    $output connect $source
    if {$tied eq "NULL" || [llength [$tied getBTerms]]} return
    foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
}

# A BUFx12f at (x, y) um, driven from net input unless that is NULL
proc place_buffer {name x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    if {$input ne "NULL"} { [$inst findITerm A] connect $input }
    set output [odb::dbNet_create $::block ${name}_out]
    [$inst findITerm Y] connect $output
    return $inst
}

# ============================================================================
# Global placement
# ============================================================================

if {$stage eq "gpl"} {
    rejoin_units

    # The density is set by the fullest fence, with room for the port,
    # repair and hold buffers that follow
    set fullest 0.0
    foreach region [$block getRegions] {
        set group [$block findGroup [$region getName]]
        set fence_area 0.0
        foreach fence [$region getBoundaries] {
            set fence_area [expr {$fence_area + double([$fence getDX]) * [$fence getDY]}]
        }
        set used 0.0
        foreach inst [$group getInsts] {
            set master [$inst getMaster]
            set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        }
        puts [format "fence %-22s utilization %.3f" [$region getName] [expr {$used / $fence_area}]]
        set fullest [expr {max($fullest, $used / $fence_area)}]
    }
    set density [expr {min(0.95, $fullest + 0.10)}]
    puts [format "placement density %.3f" $density]

    # The placer's own buffering is only an estimate here: buffers that it
    # kept would join no fence and end up in the channels. The slice logic
    # beside tile 0's operand pins overflowed M4 at global route (24), so the
    # placer spreads cells where its congestion estimate is high.
    global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $density

    # ========================================================================
    # Spare cells
    # ========================================================================
    # Clusters of the full mix serve the fences, the north band and any
    # unfenced cell of the west strip. The control's cluster is named under
    # u_control, so that its flop takes the control's clock branch and scan
    # run. The sampler table's flop takes aclk, as the table's registers do.
    # The channels and the east strip get their buffers at the end of
    # placement, once the buffers that they serve stand there.

    source $::env(SCRIPTS)/spares.tcl
    set clk_net   [[$block findBTerm clk] getNet]
    set aclk_net  [[$block findBTerm aclk] getNet]
    set se_net    [[$block findBTerm scan_en] getNet]
    set served_logic {}

    set free_cells [dict create]
    foreach inst [$block getInsts] {
        if {![spare_counts $inst] || [$inst getGroup] ne "NULL"} continue
        dict lappend free_cells [region_of $inst] $inst
    }
    proc points {insts} { lmap inst $insts { spare_point $inst } }

    foreach region [$block getRegions] {
        set group [$block findGroup [$region getName]]
        set members [lmap inst [$group getInsts] { expr {[spare_counts $inst] ? $inst : [continue]} }]
        set unit [unit_of [[lindex $members 0] getName]]
        set clock [expr {$unit eq "u_axi_sampler_table" ? $aclk_net : $clk_net}]
        set box [spare_box [lindex [$region getBoundaries] 0]]
        make_spare_region $unit/spare $box [points $members] $::spare_logic $clock $se_net $group served_logic
    }

    set column_box [list [expr {[dict get $column west] / double($dbu)}] [expr {[dict get $column east] / double($dbu)}] \
        [expr {[dict get $column top] / double($dbu)}]]
    lassign $column_box column_west column_east column_top
    lassign [spare_box $core] core_x0 core_y0 core_x1 core_y1
    # The band's port buffers come at the end of placement, each at its pin,
    # so the north pins count as cells of the band
    set north_pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            lassign [spare_box [$bpin getBBox]] x0 y0 x1 y1
            if {$y0 > $column_top} {
                lappend north_pins [list [expr {($x0 + $x1) / 2.0}] [expr {min(($y0 + $y1) / 2.0, $core_y1)}]]
            }
        }
    }
    foreach {name box} [list north_band [list $core_x0 $column_top $core_x1 $core_y1] \
                             west_strip [list $core_x0 $core_y0 $column_west $column_top]] {
        set cells [expr {[dict exists $free_cells $name] ? [points [dict get $free_cells $name]] : {}}]
        if {$name eq "north_band"} { lappend cells {*}$north_pins }
        make_spare_region spare_$name $box $cells $::spare_logic $clk_net $se_net NULL served_logic
    }


    # ========================================================================
    # Scan chains
    # ========================================================================
    # Chains 48 to 54 take the top's clk flops and chain 55 its aclk flops.
    # Each chain is a slab of the flops taken west to east. It runs down the
    # western half of its slab and back up the eastern half, so that both of
    # its ends lie near its ports on the north edge. SDFHx1 has only QN, so
    # the data inverts at every flop of a chain.
    #
    # Within a half, the chain takes the flops of one clock net (one clock
    # gate's branch) in a run before the next, the runs in order of their
    # mean height. A link from one QN straight into the next SI needs hold
    # buffers wherever the launching flop's clock comes later than the
    # capturing one's, which is likeliest between branches: taken by height
    # alone, the slices' operand fields, each behind a gate of its own,
    # alternated, and 3,187 hold buffers stood on scan paths (run
    # top-grt-ah).

    set chain_limit 1200

    # Flops {x y inst} in runs of one clock net and one fence, the runs by
    # their mean height in the given direction. Within a run the flops
    # follow the run's longer extent: by height in the given direction
    # where the run is taller than it is wide, else west to east. The
    # control's 29 flops lie in its fence in the channel between tiles 7
    # and 8, 40 um wide and 2 um tall; taken by height among the other
    # flops of their clock net, their links crossed the channel back and
    # forth, 351 um of wire (run top-grt-am) where the channel's M4
    # overflowed at global route (runs top-grt-al and top-grt-ao). By
    # fence and along the channel: 25 um, and no overflow (run top-grt-ap).
    proc branch_runs {members direction} {
        set runs [dict create]
        foreach member $members {
            set inst [lindex $member 2]
            dict lappend runs [list [[$inst findITerm CLK] getNet] [$inst getGroup]] $member
        }
        set keyed {}
        dict for {key flops} $runs {
            set sum 0
            set xs [lmap flop $flops { lindex $flop 0 }]
            set ys [lmap flop $flops { lindex $flop 1 }]
            foreach y $ys { incr sum $y }
            set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set order [expr {$height >= $width ? [list $direction -index 1] : [list -increasing -index 0]}]
            lappend keyed [list [expr {$sum / [llength $flops]}] [lsort -integer {*}$order $flops]]
        }
        return [concat {*}[lmap run [lsort -integer $direction -index 0 $keyed] {lindex $run 1}]]
    }
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set source [clock_source [$inst findITerm CLK]]
        if {$source ni {clk aclk}} {
            error "flop [$inst getName] is clocked from '$source', not from clk or aclk"
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend flops $source [list $x $y $inst]
    }

    set stream [open $reports/scan_chains.txt w]
    puts $stream [format "%-6s %-5s %6s" chain clock flops]
    foreach {clock first count} {clk 48 7 aclk 55 1} {
        set members [lsort -integer -index 0 [dict get $flops $clock]]
        set length [expr {([llength $members] + $count - 1) / $count}]
        if {$length > $chain_limit} {
            error "[llength $members] $clock flops need chains of $length, over $chain_limit"
        }
        for {set chain 0} {$chain < $count} {incr chain} {
            set slab [lrange $members [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
            set half [expr {[llength $slab] / 2}]
            set down [branch_runs [lrange $slab 0 [expr {$half - 1}]] -decreasing]
            set up   [branch_runs [lrange $slab $half end] -increasing]
            set order [lmap entry [concat $down $up] {lindex $entry 2}]
            stitch_chain [expr {$first + $chain}] $order
            puts $stream [format "%-6d %-5s %6d" [expr {$first + $chain}] $clock [llength $order]]
        }
    }
    close $stream

    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
            error "scan flop [$inst getName] is in no chain"
        }
    }

    estimate_parasitics -placement
    check_constrained
    report_stage gpl
    write_db 5_gpl.odb
    exit
}

# ============================================================================
# Electrical repair
# ============================================================================

# Synthesis drives each reserved bit of s_axi_rdata through a BUFx2 from one
# tie net. The buffers belong to the sampler table and so stood in its fence
# at mid-height, 210 um from their pins, and the tool repairs no constant
# net: the pins read up to 995 ps of slew at global route (run top-grt-k).
# Each such buffer is replaced by a tie cell of the same level at its pin.
set replaced 0
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] != 1
        || [llength [$output getITerms]] != 1} continue
    set tie ""
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
            set tie [[$iterm getInst] getMaster]
            set tie_pin [[$iterm getMTerm] getName]
        }
    }
    if {$tie eq ""} continue
    set bterm [lindex [$output getBTerms] 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set cell [odb::dbInst_create $block $tie ${name}_tie]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$tie getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$tie getHeight])}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm $tie_pin] connect $output
    lappend tie_nets $input
    incr replaced
}
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
    }
}
puts "constant outputs: $replaced buffers replaced by tie cells at their pins"

# One tie cell beside each pin that it holds, in place of one tie cell for
# the whole macro (the tiles' op_channel pins)
set ties {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master -> level]} {
        dict set ties $master [expr {$level eq "HI" ? "H" : "L"}]
    }
}
dict for {master port} $ties {
    repair_tie_fanout -separation 1.0 $master/$port
}

buffer_ports -inputs -outputs
join_fences

# ============================================================================
# res_ready spines
# ============================================================================
# res_ready enters at mid-height on the east edge. Gain buffering strung six
# buffers towards the southern tiles (188 ps against 157 ps available), so
# two spines run north and south along the east strip instead. A buffer at
# the port starts each spine. Each group of four tiles has a buffer midway
# between its pins, which reaches them within 40 um: the port's buffer
# drives that of the nearer group, and a repeater halfway to the farther
# group, which drives that group's buffer, so that no wire of the spine is
# longer than about 80 um. A third buffer at the port feeds the control in
# the channel at mid-height. Repair leaves the spines alone.
#
# Run top-grt-at drove the farther group's buffer straight from the port's,
# 155 um away: 125 ps from the port buffer's output to that buffer's output
# at global route, with the slew of the long wire at its input, and 180 ps
# from the port to the pin of tile 3, no less than before.
#
# The spines had a repeater halfway that also fed the next four tiles, and
# drove the farthest four from the pin of the nearest of them. In run
# top-route-aq that buffer reached tile 0 over 104 um with 92 ps of slew,
# 150 ps from the port to that pin at SS (flow's extraction), and
# res_ready's least setup slack (+8.1 ps) rested on the tiles' clock pads.

# A buffer at (x, y) um that takes over the loads given; returns its input
proc spine_buffer {name x y input loads {fixed 1}} {
    set inst [place_buffer $name $x $y $input]
    set output [[$inst findITerm Y] getNet]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    if {$fixed} { lappend ::spine_nets $output }
    lappend ::spine_insts $inst
    return [$inst findITerm A]
}

set spine_nets {}
set spine_insts {}
set res_port [$block findBTerm res_ready]
set res_root "NULL"
foreach iterm [[$res_port getNet] getITerms] {
    if {[$iterm isInputSignal]} { set res_root [[[$iterm getInst] findITerm Y] getNet] }
}
if {$res_root eq "NULL" || [llength [[$res_port getNet] getITerms]] != 1} {
    error "res_ready does not reach one port buffer"
}

# Tile pins north to south, and the control's own loads
set res_tiles {}
set res_control {}
foreach iterm [$res_root getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        lappend res_tiles [list [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    } else {
        lappend res_control $iterm
    }
}
if {[llength $res_tiles] != 16} {
    error "res_ready reaches [llength $res_tiles] tile pins, not 16"
}
set res_tiles [lmap entry [lsort -integer -decreasing -index 0 $res_tiles] { lindex $entry 1 }]
proc pin_y {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set strip_x [expr {([[[lindex $tiles 0] getBBox] xMax] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]
foreach bpin [$res_port getBPins] {
    set port_y [expr {([[$bpin getBBox] yMin] + [[$bpin getBBox] yMax]) / 2.0 / $dbu}]
}

# Midway between the pins of the second and third tiles of a group of four
proc group_y {first} {
    return [expr {([pin_y [lindex $::res_tiles [expr {$first + 1}]]] + [pin_y [lindex $::res_tiles [expr {$first + 2}]]]) / 2.0}]
}
set res_groups {}
foreach first {0 4 8 12} name {north_far north_near south_near south_far} {
    lappend res_groups [spine_buffer res_ready_$name $strip_x [group_y $first] "NULL" \
        [lrange $res_tiles $first [expr {$first + 3}]]]
}
set north_mid [spine_buffer res_ready_north_mid $strip_x [expr {($port_y + [group_y 0]) / 2.0}] "NULL" \
    [lrange $res_groups 0 0]]
set south_mid [spine_buffer res_ready_south_mid $strip_x [expr {($port_y + [group_y 12]) / 2.0}] "NULL" \
    [lrange $res_groups 3 3]]
spine_buffer res_ready_north $strip_x [expr {$port_y + 1.0}] $res_root [list $north_mid [lindex $res_groups 1]]
spine_buffer res_ready_south $strip_x [expr {$port_y - 1.0}] $res_root [list $south_mid [lindex $res_groups 2]]
spine_buffer res_ready_control $strip_x $port_y $res_root $res_control 0
# The tiles' buffers are SLVT, as the port's own buffer: res_ready is the
# macro's tightest input (+8.1 ps of setup at SS in run top-route-aq), and
# eight cells weigh nothing in the SLVT share or the leakage.
foreach name {north north_mid north_far north_near south south_mid south_near south_far} {
    [$block findInst res_ready_$name] swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
}
global_connect
foreach object [concat $spine_insts $spine_nets [list $res_root]] { $object setDoNotTouch 1 }

# ============================================================================
# Scan enable distribution
# ============================================================================
# scan_en enters beside the clocks on the north edge and reaches every scan
# flop, every clock gate's test enable and the 16 tiles. Each region gets a
# buffer at the centre of its loads: each fence, each group of four tiles,
# and the unfenced cells of each strip, the band and the channels. Two
# spines carry the enable to them, one west along the band and down the
# middle of the west strip, the other down the tiles' pin line, with a
# repeater every 80 um. Gain buffering then builds the tree inside each
# region. Without the spines, one branch of the tool's tree ran 200 um
# unbuffered to the control and broke the slew limit once routed.

set se_port [$block findBTerm scan_en]
set se_root "NULL"
foreach iterm [[$se_port getNet] getITerms] {
    if {[$iterm isInputSignal]} { set se_root [[[$iterm getInst] findITerm Y] getNet] }
}
if {$se_root eq "NULL" || [llength [[$se_port getNet] getITerms]] != 1} {
    error "scan_en does not reach one port buffer"
}

set se_groups [dict create]
foreach iterm [$se_root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set key tiles_[expr {[lsearch $tiles $inst] / 4}]
    } elseif {[$inst getGroup] ne "NULL"} {
        set key [[$inst getGroup] getName]
    } else {
        set key [region_of $inst]
    }
    dict lappend se_groups $key $iterm
}

foreach bpin [$se_port getBPins] {
    set se_x [expr {([[$bpin getBBox] xMin] + [[$bpin getBBox] xMax]) / 2.0 / $dbu}]
}
set se_y [expr {[$core yMax] / double($dbu) - 2.0}]
set west_x [expr {[dict get $column west] / 2.0 / $dbu}]
set se_step 80.0

# Point at distance d along a spine from the root
proc se_point {spine d} {
    global se_x se_y west_x
    if {$spine eq "column"} { return [list $se_x [expr {$se_y - $d}]] }
    set across [expr {$se_x - $west_x}]
    if {$d <= $across} { return [list [expr {$se_x - $d}] $se_y] }
    return [list $west_x [expr {$se_y - ($d - $across)}]]
}

# Output net of the k-th repeater of a spine, built on first use
set se_repeaters [dict create]
proc se_repeater {spine k} {
    global se_repeaters se_root se_step
    if {$k == 0} { return $se_root }
    if {![dict exists $se_repeaters $spine,$k]} {
        set input [se_repeater $spine [expr {$k - 1}]]
        lassign [se_point $spine [expr {$k * $se_step}]] x y
        set inst [place_buffer scan_en_${spine}_$k $x $y $input]
        dict set se_repeaters $spine,$k [[$inst findITerm Y] getNet]
    }
    return [dict get $se_repeaters $spine,$k]
}

set column_west [expr {[dict get $column west] / double($dbu)}]
dict for {key loads} $se_groups {
    set gx 0.0
    set gy 0.0
    foreach iterm $loads {
        set box [$iterm getBBox]
        set gx [expr {$gx + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set gy [expr {$gy + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set gx [expr {$gx / [llength $loads]}]
    set gy [expr {$gy / [llength $loads]}]
    if {$gx < $column_west} {
        set spine west
        set reach [expr {$se_x - $west_x + max(0.0, $se_y - $gy)}]
    } else {
        set spine column
        set reach [expr {max(0.0, $se_y - $gy)}]
    }
    set k [expr {max(0, int(floor(($reach - 20.0) / $se_step)))}]
    spine_buffer scan_en_$key $gx $gy [se_repeater $spine $k] $loads 0
    puts [format "scan_en: %-22s %5d loads at (%6.1f, %6.1f) um, %s spine, repeater %d" \
        $key [llength $loads] $gx $gy $spine $k]
}
global_connect

# The spines are kept as built, once every region buffer hangs on them
dict for {key net} $se_repeaters {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 1 }
    }
}

# Gain-based buffering builds trees for the wide nets first (scan_en reaches
# 5,100 flops along the 400 um strip), where plain repair strings 40 buffers
# in a row down the strip. It runs before any parasitics are estimated, or
# it stops with EST-0104. Extracted slews came out up to 20% above the
# estimate on the long scan-enable nets, hence the slew margin.
repair_design -buffer_gain 4.0
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
join_fences
detailed_placement
estimate_parasitics -placement
report_stage design

# ============================================================================
# Timing repair, setup at SS and hold at FF
# ============================================================================

# The hold margin stands for part of the skew that the clock tree will add
# at the registers, which ideal clocks leave out.
repair_timing -setup -repair_tns 100
repair_hold -hold_margin 10

# ============================================================================
# Spare buffers
# ============================================================================
# The channels and the east strip hold only port, repair, hold and clock
# buffers, which stand there only now, so their spare buffers and
# inverters are made here. The clock trunk and the tiles' leaf buffers
# come with the tree, on the trunk's line in every channel, so that line
# counts as a cell of each channel. A centre that a logic cluster already
# serves is left out.

source $::env(SCRIPTS)/spares.tcl
set served_buffers {}
foreach inst [$block getInsts] {
    if {[string match *spare_*_inv_small [$inst getName]]} { lappend served_buffers [spare_point $inst] }
}
set free_cells [dict create]
foreach inst [$block getInsts] {
    if {![spare_counts $inst] || [$inst getGroup] ne "NULL"} continue
    dict lappend free_cells [region_of $inst] [spare_point $inst]
}
lassign [list [expr {[dict get $column west] / double($dbu)}] [expr {[dict get $column east] / double($dbu)}] \
    [expr {[dict get $column top] / double($dbu)}]] column_west column_east column_top
lassign [spare_box $core] core_x0 core_y0 core_x1 core_y1
set clk_pin [[[lindex $tiles 0] findITerm clk] getBBox]
set trunk_x [expr {([$clk_pin xMin] + [$clk_pin xMax]) / 2.0 / $dbu}]
set clk_net [[$block findBTerm clk] getNet]
set se_net  [[$block findBTerm scan_en] getNet]

set fences {}
foreach region [$block getRegions] {
    lappend fences [spare_box [lindex [$region getBoundaries] 0]]
}

set cells [expr {[dict exists $free_cells east_strip] ? [dict get $free_cells east_strip] : {}}]
make_spare_region spare_east_strip [list $column_east $core_y0 $core_x1 $column_top] $cells \
    $::spare_buffers $clk_net $se_net NULL served_buffers

set channel_cells [expr {[dict exists $free_cells channels] ? [dict get $free_cells channels] : {}}]
set edges {}
foreach tile $tiles {
    lappend edges [expr {[[$tile getBBox] yMax] / double($dbu)}] [expr {[[$tile getBBox] yMin] / double($dbu)}]
}
lappend edges $core_y0
set channel 0
foreach {y1 y0} [lrange $edges 1 end] {
    if {$y1 - $y0 < 0.5} continue
    set cells [list [list $trunk_x [expr {($y0 + $y1) / 2.0}]]]
    foreach cell $channel_cells {
        if {[lindex $cell 1] >= $y0 && [lindex $cell 1] <= $y1} { lappend cells $cell }
    }
    make_spare_region spare_channel_$channel [list $column_west $y0 $column_east $y1] $cells \
        $::spare_buffers $clk_net $se_net NULL served_buffers $fences
    incr channel
}

join_fences
detailed_placement
estimate_parasitics -placement
report_stage place

# ============================================================================
# Checks
# ============================================================================

global_connect
check_legal
check_constrained
check_supplies

# ============================================================================
# Reports
# ============================================================================

report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} \
    > $reports/place_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew capacitance fanout} \
    > $reports/place_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# The tightest interface paths: footprint inputs to the input registers, and
# res_ready to the pop logic of every tile
report_checks -path_delay max -scenes ss -from [get_ports -filter "direction == input" tex_*] \
    -fields {slew capacitance fanout} > $reports/place_tex_inputs_ss.txt
report_checks -path_delay max -scenes ss -from [get_ports res_ready] -endpoint_path_count 1 \
    -group_path_count 20 -fields {slew capacitance fanout} > $reports/place_res_ready_ss.txt
report_design_area

# Whole macro, and its north-west corner with the band and the first slice
set ::env(QT_QPA_PLATFORM) offscreen
set cells_only {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 1600 {*}$cells_only $reports/matsu_tfu_place.png
set top [expr {[$core yMax] / double($dbu)}]
save_image -area [list 0 [expr {$top - 120}] 60 $top] -width 1200 {*}$cells_only \
    $reports/matsu_tfu_place_corner.png

write_db 6_place.odb
