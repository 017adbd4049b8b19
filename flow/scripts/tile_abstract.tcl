# ============================================================================
# tile_abstract.tcl: tile LEF and Liberty at one corner
# ============================================================================

source [file dirname [info script]]/tile_load.tcl

# One corner a session. With several loaded, every view would take the slow
# corner's clock-to-output.
set corner $::env(TILE_CORNER)
read_corners [list $corner]
read_db $::tile_build/final.odb

# The routed tile's own parasitics, read again after the SDC so that its port
# loads are timed. The SDC leaves the drivers out, since write_timing_model
# adds the clock port's driver to every arc, and it times the propagated
# tree, whose insertion goes into the arcs.
read_spef $::tile_build/final.spef
set ::sdc_driving_cell {}
set ::clock_tree_built 1
read_tile_sdc
read_spef $::tile_build/final.spef

write_timing_model -library_name tfu_lane_$corner -cell_name tfu_lane $::tile_build/tfu_lane_$corner.lib

# The top crosses the tile on M7 alone, so M1 to M6 are blocked whole.
if {$corner ne "ss"} { exit }
write_abstract_lef -bloat_occupied_layers $::tile_build/tfu_lane.lef

# The blockage stops short of the bottom edge but reaches the top one, where
# the top's own rail runs along the edge and would touch it. The tile's rails
# and cells end a row below its top edge, so the M1 and M2 blockage is cut
# back there by the same margin as at the bottom.
set stream [open $::tile_build/tfu_lane.lef]
set lef [read $stream]
close $stream
set pattern {(LAYER M[12] ;\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)}
set cuts 0
while {[regexp -indices $pattern $lef match]} {
    regexp $pattern [string range $lef {*}$match] -> head x0 y0 x1 y1 tail
    set y1 [format %.3f [expr {$y1 - $y0}]]
    set lef [string replace $lef {*}$match "[string map {LAYER layer} $head]$x0 $y0 $x1 $y1$tail"]
    incr cuts
}
set lef [string map {"layer M1" "LAYER M1" "layer M2" "LAYER M2"} $lef]
if {$cuts != 2} {
    error "expected one M1 and one M2 blockage in the tile LEF, found $cuts"
}
set stream [open $::tile_build/tfu_lane.lef w]
puts -nonewline $stream $lef
close $stream
