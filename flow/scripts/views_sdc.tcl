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

# Both clocks, the case analysis of scan_en, a minimum and a maximum delay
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
set level [expr {$mode eq "shift"}]
if {![regexp -line "^set_case_analysis $level \\\[get_ports \\{scan_en\\}\\\]$" $text]} {
    lappend faults "no case analysis of scan_en for $mode"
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
if {[llength $faults]} {
    file rename -force $sdc $sdc.bad
    error "[file tail $sdc] is not complete:\n[join [lrange $faults 0 19] \n]"
}
puts "views: [file tail $sdc] holds [dict size $delays] ports with their delays"
