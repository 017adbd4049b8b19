# ============================================================================
# plant_short.tcl: routed top database with one planted short
# ============================================================================

# The short is a VSS special wire drawn over the output pin of a top cell,
# which no reroute can remove, so route_fix must stop on it.
read_db $::env(PLANT_IN)
set block [ord::get_db_block]
set m1    [[ord::get_db_tech] findLayer M1]
set dbu   [$block getDbUnitsPerMicron]

# First top cell by name with an output pin on M1
set target ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        set boxes [lmap box [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] {
            expr {[[$box getTechLayer] getName] eq "M1" ? $box : [continue]}
        }]
        if {[llength $boxes]} {
            set target [list $inst $iterm]
            break
        }
    }
    if {$target ne ""} break
}
if {$target eq ""} {
    error "plant_short: no top cell with an M1 output pin"
}

# The pin's outline in die coordinates
lassign $target inst iterm
set rect [$iterm getBBox]

set vss  [$block findNet VSS]
set wire [odb::dbSWire_create $vss ROUTED]
odb::dbSBox_create $wire $m1 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
puts [format "plant_short: VSS over %s/%s on M1 at (%.3f, %.3f) - (%.3f, %.3f) um" \
    [$inst getName] [[$iterm getMTerm] getName] \
    [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
    [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]

write_db $::env(PLANT_OUT)
