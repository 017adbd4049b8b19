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
foreach line [split $report "\n"] {
    if {[string match "violation type:*" $line]} { incr markers }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
            lappend names $name
        }
    }
}
set names [lsort -unique $names]
puts "route_fix: $markers markers, [llength $names] nets to route again"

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
    detailed_route \
        -output_drc $reports/route_fix_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1
    if {![design_is_routed]} {
        error "nets are left unrouted"
    }
    global_connect
    check_supplies
}

write_db 9_fix.odb
