# ============================================================================
# views_sdc.tcl: stand-alone macro SDC of one mode
# ============================================================================

set mode     $::env(VIEWS_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(VIEWS_THREADS)
source $platform/liberty_suppressions.tcl

if {$mode ni {func shift}} {
    error "VIEWS_MODE must be func or shift, not '$mode'"
}

# ============================================================================
# Design
# ============================================================================

# All three corners, so that the port delays name the register nearest the
# mean clock arrival at every corner, as sign-off chooses it
define_corners ss tt ff
foreach corner {ss tt ff} {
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
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# ============================================================================
# Constraints
# ============================================================================

# A name that matches nothing is only a warning in OpenSTA, so every
# warning is fatal here
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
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

set sdc $::env(VIEWS_OUT)
write_sdc -no_timestamp $sdc

# ============================================================================
# Checks
# ============================================================================

# Both clocks, scan_en held low in func alone, a minimum and a maximum delay
# at every port, and no source command
set stream [open $sdc]
set text [read $stream]
close $stream
set faults {}
if {[regexp -line {^\s*source\s} $text]} {
    lappend faults "a source command"
}
foreach clock {clk aclk} {
    if {![regexp -line "^create_clock -name $clock .*\\\[get_ports \\{$clock\\}\\\]$" $text]} {
        lappend faults "no create_clock on $clock"
    }
}
set held [regexp -line {^set_case_analysis (\S+) \[get_ports \{scan_en\}\]$} $text -> level]
if {$mode eq "func" && !($held && $level eq "0")} {
    lappend faults "no case analysis of 0 on scan_en for func"
}
if {$mode eq "shift" && $held} {
    lappend faults "case analysis of $level on scan_en for shift"
}
set delays {}
foreach {line command side port} [regexp -all -inline -line \
        {^(set_input_delay|set_output_delay) .* (-min|-max) .*\[get_ports \{([^\}]+)\}\]$} $text] {
    dict set delays $port $command$side 1
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk aclk}} continue
    set command [expr {[get_property $port direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
    foreach side {-min -max} {
        if {![dict exists $delays $name $command$side]} {
            lappend faults "no $command $side on $name"
        }
    }
}

# Paths from scan_en, through the tile views' arcs into every tile: setup
# and hold in shift, none in func. The port's own slack property reads a
# number under case analysis too, so the paths are searched instead.
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e29}
}
set scan_slack {}
foreach side {max min} {
    set slacks [lmap end [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1] {
        get_property $end slack
    }]
    set timed [llength $slacks]
    if {$mode eq "shift" && !$timed} {
        lappend faults "no $side path from scan_en in shift"
    }
    if {$mode eq "func" && $timed} {
        lappend faults "a $side path from scan_en in func"
    }
    lappend scan_slack [expr {$timed ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
}
set tiles [get_cells -filter "ref_name == tfu_lane" *]
if {[llength $tiles] != 16} {
    lappend faults "[llength $tiles] tfu_lane instances, not 16"
}
set untimed {}
foreach tile $tiles {
    set pin [get_pins [get_full_name $tile]/scan_en]
    if {![finite [get_property $pin slack_max]] || ![finite [get_property $pin slack_min]]} {
        lappend untimed [get_full_name $pin]
    }
}
if {$mode eq "shift" && [llength $untimed]} {
    lappend faults "no setup or hold arc at [llength $untimed] tile pins, first [lindex $untimed 0]"
}

if {[llength $faults]} {
    file rename -force $sdc $sdc.bad
    error "[file tail $sdc] is not complete:\n[join [lrange $faults 0 19] \n]"
}
puts "views: [file tail $sdc] holds [dict size $delays] ports with their delays,\
    scan_en setup [lindex $scan_slack 0] and hold [lindex $scan_slack 1] ps"
