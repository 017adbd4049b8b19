# ============================================================================
# tile_floorplan.tcl: lane tile outline, pins and tap cells
# ============================================================================

source [file dirname [info script]]/tile_load.tcl
source [file dirname [info script]]/tile_checks.tcl

read_kit_lefs
read_corners {ss ff}
read_verilog $::tile_build/1_synth.v
link_design tfu_lane
read_tile_sdc
check_constrained
report_cell_kinds $::tile_reports/synth_cells.txt

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Cell area counts every flop at its scan flop's size, since the scan flops
# replace them after this stage.

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    expr {[$master getWidth] * [$master getHeight]}
}

set cell_area 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx\d+_ASAP7_75t_(L|SL)$} $name -> flavour]} {
        set name SDFHx1_ASAP7_75t_$flavour
    }
    incr cell_area [master_area $name]
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set row_height [$site getHeight]
set site_width [$site getWidth]

# The outline is 87 rows tall. One row at the top and bottom stays empty, so
# that the edge rails keep clear of the top's rows in the channels.
set rows        87
set margin_y    $row_height
set margin_x    [expr {4 * $site_width}]
set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]

set core_height [expr {($rows - 2) * $row_height}]
set core_width  [expr {$cell_area / $utilization / $core_height}]
set core_width  [expr {int(ceil($core_width / $site_width)) * $site_width}]
set die_width   [expr {$core_width + 2 * $margin_x}]

# TILE_WIDTH (um) holds the outline at a given width, since the top's
# outline follows the tile's: release 1.1's 194.4 um keeps the macro at
# 224.64 um. The cells, with scan flops in place of the plain ones, must
# then fill TILE_UTILIZATION within one point, or the stage stops.
if {[info exists ::env(TILE_WIDTH)] && $::env(TILE_WIDTH) ne ""} {
    set die_width  [expr {round($::env(TILE_WIDTH) * $micron)}]
    set core_width [expr {$die_width - 2 * $margin_x}]
    if {$core_width % $site_width} {
        error "TILE_WIDTH $::env(TILE_WIDTH) um leaves a core that is no whole number of sites"
    }
    set held [expr {100.0 * $cell_area / (double($core_width) * $core_height)}]
    if {abs($held - $::env(TILE_UTILIZATION)) > 1} {
        error [format "cells fill %.1f%% of a %s um wide tile, not %s%% within one point" $held $::env(TILE_WIDTH) $::env(TILE_UTILIZATION)]
    }
    puts [format "Start utilization %.1f%% at %s um" $held $::env(TILE_WIDTH)]
}
set die_height  [expr {$rows * $row_height}]

proc um {dbu} {
    format %.3f [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

initialize_floorplan \
    -die_area  [list 0 0 [um $die_width] [um $die_height]] \
    -core_area [list [um $margin_x] [um $margin_y] [um [expr {$margin_x + $core_width}]] [um [expr {$margin_y + $core_height}]]] \
    -site asap7sc7p5t
source $::platform_dir/openRoad/make_tracks.tcl

puts [format "outline %s x %s um, core %s x %s um, cells %.1f um2 with scan flops" \
    [um $die_width] [um $die_height] [um $core_width] [um $core_height] [expr {$cell_area / double($micron * $micron)}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each edge has a fixed order, north to south or west to east, which the top
# reuses for its own pins and operand registers.

# The bits of each named port, lowest first.
proc port_bits {names} {
    set bits {}
    foreach name $names {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set pin [$bterm getName]
            if {$pin eq $name} {
                lappend found [list -1 $pin]
            } elseif {[regexp {^(.*)\[(\d+)\]$} $pin -> base index] && $base eq $name} {
                lappend found [list $index $pin]
            }
        }
        if {![llength $found]} {
            error "no port $name"
        }
        foreach entry [lsort -integer -index 0 $found] {
            lappend bits [lindex $entry 1]
        }
    }
    return $bits
}

# Pins spread evenly along one edge between two points, each on a track.
proc place_edge {pins edge layer from to} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [$tech_layer getPitch]
    set count [llength $pins]
    set step [expr {($to - $from) / double(max($count - 1, 1))}]
    if {$count > 1 && abs($step) < $pitch} {
        error "[llength $pins] pins don't fit on $layer along the $edge edge"
    }
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set index 0
    foreach pin $pins {
        set along [expr {int(round($from + $index * $step))}]
        switch $edge {
            west  { set location [list [um [$die xMin]] [um $along]] }
            east  { set location [list [um [$die xMax]] [um $along]] }
            north { set location [list [um $along] [um [$die yMax]]] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set die [$block getDieArea]
set edge_margin [expr {int(0.5 * $micron)}]
set top_pin    [expr {[$die yMax] - $edge_margin}]
set bottom_pin [expr {[$die yMin] + $edge_margin}]

# West edge: operands, control fields first, then each texel slot beside its weight
set west [port_bits {op_valid op_use op_level op_last op_format op_trilinear op_compare
                     op_compare_func op_probes op_channel op_lod_frac op_depth_ref}]
for {set slot 0} {$slot < 4} {incr slot} {
    foreach bit [lrange [port_bits op_texel] [expr {32 * $slot}] [expr {32 * $slot + 31}]] {
        lappend west $bit
    }
    foreach bit [lrange [port_bits op_weight] [expr {17 * $slot}] [expr {17 * $slot + 16}]] {
        lappend west $bit
    }
}
set operands [port_bits {op_valid op_use op_level op_last op_texel op_weight op_lod_frac op_depth_ref
                         op_format op_trilinear op_compare op_compare_func op_probes op_channel}]
if {[llength $west] != [llength $operands] || [llength [lsort -unique $west]] != [llength $west]} {
    error "west pin order does not cover the operand ports exactly"
}
place_edge $west west M4 $top_pin $bottom_pin

# East edge: result bits with the pop input at mid-height
set results [port_bits res_data]
set east [concat [lrange $results 0 15] [port_bits res_ready] [lrange $results 16 end]]
place_edge $east east M4 $top_pin $bottom_pin

# North edge: clock at the middle, reset and scan enable beside it, and each
# chain's ports at the ends of the third of the width that the chain covers
set width [$die dx]
set middle [expr {[$die xMin] + $width / 2}]
set near [expr {2 * $micron}]
place_edge clk north M5 $middle $middle
place_edge rst_n north M5 [expr {$middle - $near}] [expr {$middle - $near}]
place_edge scan_en north M5 [expr {$middle + $near}] [expr {$middle + $near}]
set scan_in [port_bits scan_in]
set scan_out [port_bits scan_out]
for {set chain 0} {$chain < [llength $scan_in]} {incr chain} {
    set start [expr {[$die xMin] + $chain * $width / [llength $scan_in] + $near}]
    set end [expr {[$die xMin] + ($chain + 1) * $width / [llength $scan_in] - $near}]
    place_edge [lindex $scan_in $chain] north M5 $start $start
    place_edge [lindex $scan_out $chain] north M5 $end $end
}

# Every signal port must be placed.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}

# Pin table for the top
set stream [open $::tile_build/tfu_lane_pins.txt w]
puts $stream [format "%-18s %-6s %-6s %9s %9s" pin edge layer x_um y_um]
foreach {edge pins} [list west $west east $east north [concat $scan_in rst_n clk scan_en $scan_out]] {
    foreach pin $pins {
        set bterm [$block findBTerm $pin]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        puts $stream [format "%-18s %-6s %-6s %9s %9s" $pin $edge [[$box getTechLayer] getName] [um $x] [um $y]]
    }
}
close $stream

# ----------------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------------

tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

report_stage floorplan
write_db $::tile_build/2_floorplan.odb
