# ============================================================================
# top_pdn.tcl: matsu_tfu power grid from M1 to M9
# ============================================================================

source $::env(SCRIPTS)/tile_checks.tcl

set_thread_count $::env(THREADS)
read_db 2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Grid
# ============================================================================

# The west strip ends where the tile column begins
set column_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tfu_lane"} continue
    set x [expr {[[$inst getBBox] xMin] / double($dbu)}]
    if {$column_x eq "" || $x < $column_x} { set column_x $x }
}
if {$column_x eq ""} {
    error "no tfu_lane instance found"
}

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# West strip: five pairs of narrow M7 straps spread evenly over its width.
# Almost all the top's current is drawn here, and the 18 nm rails between
# via stacks dominate its drop, so the stacks are twice as dense as over the
# column while the straps take about as many tracks as before.
# They stop 3 um short of the column, where every tile's operand pins take
# the M4 tracks: with a strap pair 1.2 um from the column, global route
# overflowed M4 there (run top-grt-j).
set strip_pitch [expr {($column_x - 3.0) / 5.0}]
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing [expr {$strip_pitch / 2.0 - 0.288}] \
    -pitch $strip_pitch -offset [expr {$strip_pitch / 4.0}] -number_of_straps 5

# Column, north band and east strip: the M7 straps keep their places on
# the 5.4 um pattern from x = 1.0 um, clear of the clock trunk's tracks
set first_strap [expr {int(ceil(($column_x - 1.0) / 5.4))}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 \
    -offset [expr {1.0 + 5.4 * $first_strap}] -starts_with [expr {$first_strap % 2 ? "POWER" : "GROUND"}]

# M8 and M9 carry no signals, so their mesh is as dense as the M7 straps.
# M9 runs to the die's north and south edges, where the chip's straps meet
# it across the gap between copies; the core's rows stop 0.261 um short.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -extend_to_boundary

# pdngen places V6 cuts 34 nm apart and V8 cuts closer than the GDS
# rules allow. The cut pitches below keep 45 nm between V6 cuts and give
# V8 its own spacing, in the rail stacks as well as on the tiles. On the
# 0.288 um straps pdngen would take the kit's single bar cut for V6, which
# no sign-off run has checked yet, so four square cuts are made instead.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -dont_use_vias {M7_M6widePWR1p152}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 supply pins meet the M7 straps above them
define_pdn_grid -name tiles -macro -cells tfu_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# ============================================================================
# Checks
# ============================================================================

check_supplies

# The platform gives M8 and M9 no resistance, and the grid check needs one
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
check_grid

write_db 3_pdn.odb
