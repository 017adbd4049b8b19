# ============================================================================
# top_abstract.tcl: macro Liberty at one corner, and LEF
# ============================================================================

set corner   $::env(TOP_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

if {$corner ni {ss tt ff}} {
    error "TOP_CORNER must be ss, tt or ff, not '$corner'"
}

# ============================================================================
# Views
# ============================================================================

# One corner a session, so that each view keeps its own clock-to-output.
# The tile's view is read as it stands, since it was written after the
# tile's own tree and so holds that tree's insertion.
define_corners $corner
set process [string toupper $corner]
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "expected one $group $vt $process library, found '$found'"
        }
        read_liberty -corner $corner $found
    }
}
read_liberty -corner $corner $::env(TILE_VIEWS)/tfu_lane_$corner.lib

read_db $::env(TOP_ODB)

# ============================================================================
# Constraints
# ============================================================================

# The port delays count from the mean clock arrival, which needs the
# parasitics, and the loads count only once the parasitics are read again.
# The view takes the func mode, and no driving cell, since
# write_timing_model would add the clock port's driver to every arc.
read_spef $::env(TOP_SPEF)

set ::env(SIGNOFF_MODE) func
set ::sdc_driving_cell {}
set ::clock_tree_built 1

# A name that matches nothing is only a warning in OpenSTA, so every
# warning is fatal here.
utl::teeStringBegin
set failed [catch {read_sdc $::env(SDC)} message]
set log [utl::teeStringEnd]
if {$failed} {
    error "SDC: $message"
}
set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning).*$} $log]
if {[llength $warnings]} {
    error "SDC: [llength $warnings] warnings:\n[join $warnings \n]"
}
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)

# ============================================================================
# Liberty
# ============================================================================

write_timing_model -library_name matsu_tfu_$corner -cell_name matsu_tfu matsu_tfu_$corner.lib

# ============================================================================
# Clock tree paths
# ============================================================================

# write_timing_model stops each clock tree path at the tile's clock pin and
# leaves out the tile's own tree, so the shortest path came out 177 ps
# early at SS. The paths are taken instead from report_clock_latency with
# the tiles' internal latency, without derates, as the arcs are.
unset_timing_derate
set latencies [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    sta::redirect_string_begin
    report_clock_latency -clock $clock -include_internal_latency -digits 5
    set edge ""
    foreach line [split [sta::redirect_string_end] \n] {
        regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> edge
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> shortest longest]} {
            dict set latencies $name $edge [dict create min $shortest max $longest]
        }
    }
    foreach edge {rise fall} {
        if {![dict exists $latencies $name $edge]} {
            error "report_clock_latency gives no $edge latency for $name"
        }
    }
    puts [format "%s clock tree paths: rise %.1f to %.1f ps, fall %.1f to %.1f ps" $name \
        [dict get $latencies $name rise min] [dict get $latencies $name rise max] \
        [dict get $latencies $name fall min] [dict get $latencies $name fall max]]
}

set view matsu_tfu_$corner.lib
set stream [open $view]
set lines [split [read $stream] \n]
close $stream
set pin ""
set type ""
set edge ""
set replaced 0
set result {}
foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        set type ""
    }
    regexp {timing_type\s*:\s*(\w+)} $line -> type
    regexp {^\s*cell_(rise|fall)\s*\(} $line -> edge
    if {[regexp {^(min|max)_clock_tree_path$} $type -> side] && [dict exists $latencies $pin]
        && [regexp {^(\s*values\s*\(\s*")[^"]+("\s*\);.*)$} $line -> head tail]} {
        set line "$head[format %.5f [dict get $latencies $pin $edge $side]]$tail"
        incr replaced
    }
    lappend result $line
}
if {$replaced != 4 * [dict size $latencies]} {
    error "$view: replaced $replaced clock tree path values, expected [expr {4 * [dict size $latencies]}]"
}
set stream [open $view w]
puts -nonewline $stream [join $result \n]
close $stream

# ============================================================================
# LEF
# ============================================================================

# The parent routes nothing over the macro, so every layer that it uses is
# blocked whole.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers matsu_tfu.lef
}
