# ============================================================================
# ir_spread.tcl: static drop of VDD and VSS from the M9 straps
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(OWN_THREADS)

# Every warning of a step is fatal, so that a name that matches nothing
# cannot leave cells without their parasitics or constraints.
proc strict {step script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set log [sta::redirect_string_end]
    if {$failed} {
        error "$step: $message"
    }
    set warnings [regexp -all -inline -line {^(?:\[WARNING|Warning).*$} $log]
    if {[llength $warnings]} {
        error "$step: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

# ============================================================================
# Views
# ============================================================================

source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "expected one $group $vt TT library, found '$found'"
        }
        read_liberty $found
    }
}
read_liberty $::env(OWN_TILE_LIB)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(OWN_TILE_LEF)
read_def $::env(OWN_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The DEF escapes the slash in the names that the tree builder gave the
# slices' clock buffers and nets, and the SPEF does not. Those names are
# unescaped here, or their parasitics would not be read.
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\\/" $name] >= 0} {
        $object rename [string map {"\\/" /} $name]
    }
}

# ============================================================================
# Power of the top's cells
# ============================================================================

set spef [open $::env(OWN_SPEF)]
set divider ""
while {[gets $spef line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $spef
if {$divider eq ""} {
    error "no *DIVIDER in $::env(OWN_SPEF)"
}
sta::set_path_divider $divider
strict "read_spef" {read_spef $::env(OWN_SPEF)}
sta::set_path_divider /

set ::env(SIGNOFF_MODE) func
strict "SDC" {read_sdc $::env(OWN_SDC)}

# Vectorless activity. The resets are held released in operation.
set_power_activity -input -activity $::env(OWN_ACTIVITY) -duty 0.5
set_power_activity -input_ports [get_ports $::env(OWN_STATIC_PORTS)] -activity 0 -duty 1
report_power

# ============================================================================
# Grid
# ============================================================================

# The platform gives M8 and M9 no resistance
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Sources: every M9 strap of the net along its full length. The macro pins
# also hold grid shapes on M1, M2 and M8, which the solver would take as
# sources too. They are kept as wires, and one new pin holds the straps.
set m9 [$tech findLayer M9]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {$straps eq {}} {
        error "$name has no M9 strap"
    }

    set kept [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $kept [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        error "$name has no pin"
    }
    set pin [odb::dbBPin_create $port]
    foreach strap $straps {
        odb::dbBox_create $pin $m9 {*}$strap
    }
    $pin setPlacementStatus FIRM
    puts "STRAPS $name [llength $straps]"
}

set_pdnsim_net_voltage -net VDD -voltage $::env(OWN_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0

# ============================================================================
# Tiles
# ============================================================================

set units [$block getDbUnitsPerMicron]
set tiles 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tfu_lane"} continue
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(OWN_TILE_POWER)
    set box [$inst getBBox]
    puts [format "TILE %s %.3f %.3f %.3f %.3f" [$inst getName] \
              [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
              [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    incr tiles
}
if {$tiles == 0} {
    error "no tfu_lane instance in $::env(OWN_DEF)"
}

# ============================================================================
# Analysis
# ============================================================================

set out $::env(OWN_OUT)
file mkdir $out
foreach name {VDD VSS} {
    analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv
}
puts "IR_SPREAD FINISHED"
