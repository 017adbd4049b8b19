# ============================================================================
# pin_order.tcl: macro pins by edge, from the routed database
# ============================================================================

read_db $::env(PINS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ============================================================================
# Pins
# ============================================================================

# A signal pin touches one edge of the outline. Each shape of a supply pin
# is a row of its own: the M9 straps over the whole macro (edge area, by
# their centre along x) and the ends of the M8 straps at the west and east
# edges. The M1 and M2 rail ends along those edges, one every row, are left
# out.
set rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        error "pin $name has no shape"
    }
    if {!$supply && [llength $boxes] != 1} {
        error "pin $name has [llength $boxes] shapes, expected one"
    }
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {$supply && $layer in {M1 M2}} continue
        set x2 [expr {[$box xMin] + [$box xMax] - 2 * [$die xMin]}]
        set y2 [expr {[$box yMin] + [$box yMax] - 2 * [$die yMin]}]
        if {$supply && $layer eq "M9"} {
            set edge area
            set offset $x2
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
            set offset $y2
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
            set offset $y2
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
            set offset $x2
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
            set offset $x2
        } else {
            error "pin $name on $layer touches no edge of the outline"
        }
        lappend rows [list [lsearch {west north east south area} $edge] $offset $name $edge $layer]
    }
}

# ============================================================================
# Table
# ============================================================================

# Offsets are kept in half database units until here, so that the centre
# of a pin of odd width sorts and prints exactly.
set rows [lsort -integer -index 1 [lsort -dictionary -index 2 $rows]]
set rows [lsort -integer -index 0 $rows]

set stream [open $::env(PINS_FILE) w]
puts $stream "# [$block getName] pin order, written by flow/scripts/pin_order.tcl from the routed database"
puts $stream [format "# Outline %.3f x %.3f um. Offsets are in um from the south-west corner to the" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $stream "# pin's centre, along y on the west and east edges and along x on the north and south"
puts $stream "# edges. Rows of edge area are the M9 supply straps, by their centre along x. The M1"
puts $stream "# and M2 rail ends of VDD and VSS on the west and east edges are not listed."
puts $stream [format "# %-6s %-6s %10s  %s" edge layer offset_um pin]
foreach row $rows {
    lassign $row rank offset name edge layer
    puts $stream [format "  %-6s %-6s %10.4f  %s" $edge $layer [expr {$offset / 2.0 / $dbu}] $name]
}
close $stream
puts "pin_order: [llength $rows] rows in $::env(PINS_FILE)"
