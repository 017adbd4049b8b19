# ============================================================================
# top_floorplan.tcl: matsu_tfu outline, tile column, pins and fences
# ============================================================================

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7

# The floorplan needs no timing, so no Liberty is read
suppress_message ORD 2011

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TILE_VIEWS)/tfu_lane.lef
read_verilog 1_synth.v
link_design matsu_tfu

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# ============================================================================
# Grid
# ============================================================================

# Every tile origin sits on a common multiple of the row and the M4 pitch in
# y, and of the site and the M5 pitch in x, so that the tile's pins stay on
# the top's tracks.
proc lcm {a b} {
    set x $a
    set y $b
    while {$y} { lassign [list $y [expr {$x % $y}]] x y }
    return [expr {$a / $x * $b}]
}
set site       [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set step_y     [um [lcm [$site getHeight] [[[ord::get_db_tech] findLayer M4] getPitch]]]
set step_x     [um [lcm [$site getWidth] [[[ord::get_db_tech] findLayer M5] getPitch]]]

set tile_master [[ord::get_db] findMaster tfu_lane]
set tile_width  [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set tiles {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master} { lappend tiles $inst }
}
if {[llength $tiles] != 16} {
    error "expected 16 tfu_lane instances, found [llength $tiles]"
}

# ============================================================================
# Outline
# ============================================================================

# Tile pitch is the tile and the narrowest channel, rounded up to the grid
set channel_min  2.0
set tile_pitch   [expr {ceil(($tile_height + $channel_min) / $step_y - 1e-6) * $step_y}]
set channel      [expr {$tile_pitch - $tile_height}]
set column_height [expr {15 * $tile_pitch + $tile_height}]

# The west strip is 24 um rather than the first 15: at 15 um the sampler
# table's fan-out to the four slices, which runs the strip's full height,
# overflowed its vertical tracks at global route, and at 20 um the slice
# logic beside the tiles' operand pins still overflowed M4 and M6 (18).
set west_width   [expr {ceil(24.0 / $step_x) * $step_x}]
set north_height [expr {round(10.0 / $row_height) * $row_height}]
# The east strip is 6 um rather than the first 3: the res_ready tree, the
# output buffers and the hold buffers of 16 tiles share it, and at 3 um its
# M4 tracks overflowed at the tiles' corners.
set east_width   6.0
set die_width    [expr {ceil(($west_width + $tile_width + $east_width) / $site_width - 1e-6) * $site_width}]

# The core stands one row off the south and north edges, so that the outer
# rails and their vias stay inside the die. The column starts one grid step
# up, which leaves a narrow channel under the southmost tile.
set margin_y   $row_height
set column_x   $west_width
set column_top [expr {$step_y + $column_height}]
set core_top   [expr {$column_top + $north_height}]
set die_height [expr {$core_top + $margin_y}]
set clock_x    [expr {$column_x + $tile_width / 2.0}]

puts [format "Outline %.3f x %.3f um, tiles %.3f x %.3f um, channels %.3f um" \
    $die_width $die_height $tile_width $tile_height $channel]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $margin_y $die_width $core_top]
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Tile column
# ============================================================================

# A tile's lane is the word of res_data that it drives, so the column
# follows the east edge's bit order whatever the instances are called.
proc lane_of {tile} {
    foreach bterm [[[$tile findITerm "res_data\[0\]"] getNet] getBTerms] {
        if {[regexp {^res_data\[(\d+)\]$} [$bterm getName] -> bit] && $bit % 32 == 0} {
            return [expr {$bit / 32}]
        }
    }
    error "[$tile getName]: res_data\[0\] reaches no word of the res_data port"
}

array set tile_y {}
foreach tile $tiles {
    set lane [lane_of $tile]
    if {[info exists tile_name($lane)]} {
        error "lane $lane comes from both $tile_name($lane) and [$tile getName]"
    }
    set tile_name($lane) [$tile getName]
    set tile_y($lane) [expr {$column_top - $tile_height - $lane * $tile_pitch}]
    place_macro -macro_name $tile_name($lane) -location [list $column_x $tile_y($lane)] \
        -orientation R0 -exact
}

# The rails along the tiles' edges get no via stack over the tiles, where
# the tile's blockage stands, so they would be fed from the strips alone,
# 194 um away. The row on each such rail is therefore cut over the tile's
# width and keeps its parts in the strips.
set edge_rows {}
foreach lane [array names tile_y] {
    lappend edge_rows [expr {round(($tile_y($lane) + $tile_height) * $dbu)}] top
    lappend edge_rows [expr {round($tile_y($lane) * $dbu)}] bottom
}
set column_x0 [expr {round($column_x * $dbu)}]
set column_x1 [expr {round(($column_x + $tile_width) * $dbu)}]
set cut_count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set on_edge 0
    foreach {edge side} $edge_rows {
        if {($side eq "top" && [$box yMin] == $edge) || ($side eq "bottom" && [$box yMax] == $edge)} {
            set on_edge 1
        }
    }
    if {!$on_edge || [$box xMin] >= $column_x0 || [$box xMax] <= $column_x1} continue
    set site   [$row getSite]
    set width  [$site getWidth]
    set orient [$row getOrient]
    set name   [$row getName]
    odb::dbRow_destroy $row
    set west_sites [expr {($column_x0 - [$box xMin]) / $width}]
    set east_x     [expr {[$box xMin] + int(ceil(double($column_x1 - [$box xMin]) / $width)) * $width}]
    set east_sites [expr {([$box xMax] - $east_x) / $width}]
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $width
    odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $width
    incr cut_count
}
if {$cut_count != 32} {
    error "expected 32 rows along the tiles' edges, cut $cut_count"
}

# Rows stay in the channels, the strips and the band only
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 0 -halo_width_y 0

# ============================================================================
# Pins
# ============================================================================

# Track coordinates of a layer across the die, in microns
proc tracks {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set found {}
    foreach value [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
        lappend found [um $value]
    }
    return $found
}
set m4_tracks [tracks M4 y]
# North pins keep a free M5 track between neighbours, so only every other
# track is used: pins on adjacent tracks break the M5 spacing rule. They are
# 0.144 um long, since the M5 pads of the grid's via stacks on the top rail
# end 0.243 um below the edge: a 0.24 um pin stood 3 nm above them and broke
# the deck's 40 nm vertical spacing (M5.S.2).
set m5_tracks {}
foreach {track skipped} [tracks M5 x] { lappend m5_tracks $track }

# Port names of one bus, in bit order, or of bits low to high
proc bus {name {low ""} {high ""}} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base bit] && $base eq $name
            && ($low eq "" || ($bit >= $low && $bit <= $high))} {
            lappend found [list $bit [$bterm getName]]
        }
    }
    if {![llength $found]} { error "no port matches $name\[$low:$high\]" }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc ports {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    if {![llength $found]} { error "no port matches $pattern" }
    return [lsort -dictionary $found]
}

# Spreads the ports evenly over [low, high] on one edge, each on a track of
# its own, in the order given (north to south, or west to east)
set taken [dict create]
proc place_edge {names edge low high} {
    global m4_tracks m5_tracks die_width die_height taken
    set usable {}
    foreach track [expr {$edge eq "north" ? $m5_tracks : $m4_tracks}] {
        if {$track >= $low && $track <= $high && ![dict exists $taken $edge,$track]} {
            lappend usable $track
        }
    }
    if {$edge ne "north"} { set usable [lreverse $usable] }
    set count [llength $names]
    if {$count > [llength $usable]} {
        error "$count pins do not fit between $low and $high on the $edge edge"
    }
    set stride [expr {[llength $usable] / double($count)}]
    for {set i 0} {$i < $count} {incr i} {
        set at [lindex $usable [expr {int(($i + 0.5) * $stride)}]]
        dict set taken $edge,$at 1
        switch $edge {
            west  { set layer M4; set location [list 0 $at];           set size {0.24 0.024} }
            east  { set layer M4; set location [list $die_width $at];  set size {0.24 0.024} }
            north { set layer M5; set location [list $at $die_height]; set size {0.024 0.144} }
        }
        place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary -placed_status
    }
}

# West and east edges, one lane group in the span of its tile. Texel k of
# sample s feeds lane group 4s + k, and the sample's own fields join group 4s.
for {set lane 0} {$lane < 16} {incr lane} {
    set sample [expr {$lane / 4}]
    set low  $tile_y($lane)
    set high [expr {$tile_y($lane) + $tile_height}]
    set west [bus tex_texel [expr {64 * $lane}] [expr {64 * $lane + 63}]]
    if {$lane % 4 == 0} {
        foreach {name width} {tex_frac_u 8 tex_frac_v 8 tex_lod_frac 8 tex_probes 3
                              tex_depth_ref 32 tex_sampler 3} {
            lappend west {*}[bus $name [expr {$width * $sample}] [expr {$width * $sample + $width - 1}]]
        }
    }
    place_edge $west west $low $high
    place_edge [bus res_data [expr {32 * $lane}] [expr {32 * $lane + 31}]] east $low $high
}

# Handshakes and the footprint's own fields at mid-height, in the channel
# between lanes 7 and 8
set handshake_low  [expr {$tile_y(8) + $tile_height}]
set handshake_high $tile_y(7)
place_edge [list tex_valid tex_ready tex_level {*}[bus tex_probe] tex_last] west \
    $handshake_low $handshake_high
place_edge {res_valid res_ready} east $handshake_low $handshake_high

# North edge. The ports of each tile chain stand above that chain's pins on
# the tiles, so that its wires run straight down over the column. The top's
# own chains end above the west strip, the AXI slave fills the rest of the
# west half, and the clocks stand above the column's centre line.
set tile_scan {}
foreach port {scan_in scan_out} {
    for {set chain 0} {$chain < 3} {incr chain} {
        set box [[$tile_master findMTerm "$port\[$chain\]"] getBBox]
        set x [expr {$column_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set names {}
        for {set lane 0} {$lane < 16} {incr lane} {
            set net [[[$block findInst $tile_name($lane)] findITerm "$port\[$chain\]"] getNet]
            set bterms [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
            if {[llength $bterms] != 1} {
                error "$tile_name($lane)/$port\[$chain\] is not wired to one port"
            }
            lappend names [[lindex $bterms 0] getName]
        }
        # Spread over 12 um: within 4 um the 16 nets of a chain column
        # overflowed the band's M4 tracks where they turn down to M7.
        place_edge $names north [expr {$x - 6.0}] [expr {$x + 6.0}]
        lappend tile_scan {*}$names
    }
}
set top_scan {}
foreach name [concat [bus scan_in] [bus scan_out]] {
    if {$name ni $tile_scan} { lappend top_scan $name }
}
place_edge $top_scan north 0.5 [expr {$west_width - 0.5}]
place_edge [ports s_axi_*] north [expr {$west_width + 1.0}] [expr {$clock_x - 6.0}]
place_edge aclk north [expr {$clock_x - 1.0}] [expr {$clock_x - 0.5}]
place_edge clk  north [expr {$clock_x - 0.1}] [expr {$clock_x + 0.1}]
place_edge {rst_n aresetn scan_en} north [expr {$clock_x + 0.5}] [expr {$clock_x + 2.0}]

# ============================================================================
# Fences
# ============================================================================

# The top's units are found by the tile pins that they drive. A unit that
# drives the operand pins of tiles is a sample slice and is fenced in the
# west strip beside them. The sampler table feeds all four slices, so it is
# fenced at mid-height of the strip, between the second and third slice.
proc unit_of {inst_name} {
    set cut [string first "/" $inst_name]
    return [expr {$cut < 0 ? "" : [string range $inst_name 0 [expr {$cut - 1}]]}]
}

set unit_lanes {}
for {set lane 0} {$lane < 16} {incr lane} {
    foreach iterm [[$block findInst $tile_name($lane)] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match op_* [[$iterm getMTerm] getName]]} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set unit [unit_of [[$driver getInst] getName]]
            if {$unit ne ""} { dict set unit_lanes $unit $lane 1 }
        }
    }
}

array set members {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [unit_of [$inst getName]]
    if {$unit ne ""} { lappend members($unit) $inst }
}

proc fence {name instances boxes} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
            [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
        puts [format "Fence %-22s x %8.3f to %8.3f  y %8.3f to %8.3f" $name $x0 $x1 $y0 $y1]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances { $group addInst $inst }
    puts [format "Fence %-22s %d cells" $name [llength $instances]]
}

# The table's fence is 32 rows tall (8.6 um, 207 um2 for 63 um2 of cells)
# and centred on the channel between lanes 7 and 8. In the north band it
# stood 400 um from the far end of the southern slice, and its paths there
# missed setup by 60 ps after routing.
if {![info exists members(u_axi_sampler_table)]} {
    error "no cells of u_axi_sampler_table found"
}
set half_channel [expr {floor($channel / 2.0 / $row_height) * $row_height}]
set table_mid    [expr {$tile_y(7) - $half_channel}]
set table_y0     [expr {$table_mid - 16 * $row_height}]
set table_y1     [expr {$table_mid + 16 * $row_height}]
fence sampler_table $members(u_axi_sampler_table) [list [list 0 $table_y0 $west_width $table_y1]]

# A slice's fence runs from the middle of the channel below its southmost
# tile to the middle of the channel above its northmost one, less the
# table's rows.
foreach unit [lsort -dictionary [array names members]] {
    if {$unit in {u_control u_axi_sampler_table}} continue
    if {![dict exists $unit_lanes $unit]} {
        error "$unit drives no operand pin of a tile and has no fence"
    }
    set lanes [lsort -integer [dict keys [dict get $unit_lanes $unit]]]
    set north_lane [lindex $lanes 0]
    set south_lane [lindex $lanes end]
    set y0 [expr {$south_lane == 15 ? $margin_y : $tile_y($south_lane) - $half_channel}]
    set y1 [expr {$north_lane == 0 ? $column_top : $tile_y($north_lane) + $tile_height + $channel - $half_channel}]
    if {abs($y0 - $table_mid) < 1e-6} { set y0 $table_y1 }
    if {abs($y1 - $table_mid) < 1e-6} { set y1 $table_y0 }
    fence "slice_lanes_${north_lane}_to_${south_lane}" $members($unit) [list [list 0 $y0 $west_width $y1]]
}

# The control takes res_ready from mid-height on the east edge and tex_valid
# and tex_last from mid-height on the west edge, and drives res_valid and
# tex_ready back to both. In the band, 330 um from res_ready, it missed
# setup by 70 ps at global route, so it stands in the channel between lanes
# 7 and 8, east of the clock root. The rows along the tiles' edges are cut
# there, so the fence keeps the seven rows between them.
if {![info exists members(u_control)]} {
    error "no cells of u_control found"
}
fence control $members(u_control) [list [list \
    [expr {ceil(($clock_x + 10.0) / $site_width) * $site_width}] [expr {$handshake_low + $row_height}] \
    [expr {ceil(($clock_x + 50.0) / $site_width) * $site_width}] [expr {$handshake_high - $row_height}]]]

# ============================================================================
# Checks
# ============================================================================

# Every tile inside the die, on the grid, in R0, fixed, and apart
set boxes {}
foreach lane [lsort -integer [array names tile_name]] {
    set inst [$block findInst $tile_name($lane)]
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $die_width + 1e-6 || $y1 > $die_height + 1e-6} {
        error "$tile_name($lane) lies outside the die"
    }
    if {[$inst getOrient] ne "R0" || ![$inst isFixed]} {
        error "$tile_name($lane) is not fixed in R0"
    }
    if {abs($x0 / $step_x - round($x0 / $step_x)) > 1e-6 || abs($y0 / $step_y - round($y0 / $step_y)) > 1e-6} {
        error "$tile_name($lane) is off the placement grid at ($x0, $y0)"
    }
    foreach other $boxes {
        lassign $other u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            error "$tile_name($lane) overlaps another tile"
        }
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
}

foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin" }
}

write_db 2_floorplan.odb
