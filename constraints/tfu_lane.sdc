# ============================================================================
# tfu_lane.sdc: timing constraints of the lane tile
# ============================================================================
# Times in ps and loads in fF, the units of the kit's Liberty.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Sign-off names func or shift. The flow's own run (flow) times func with
# scan_en left free, so that shift paths get hold repair too.

if {[info exists ::env(SIGNOFF_MODE)]} {
    set ::mode $::env(SIGNOFF_MODE)
} elseif {![info exists ::mode]} {
    set ::mode flow
}
if {$::mode ni {func shift flow}} {
    error "tfu_lane.sdc: unknown mode '$::mode'"
}
set shift [expr {$::mode eq "shift"}]

# A session that writes timing views sets this to {} to leave the drivers out.
if {![info exists ::sdc_driving_cell]} {
    set ::sdc_driving_cell BUFx4_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period [expr {$shift ? 4000 : 889}] [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

if {$::mode eq "func"} {
    # Functional mode: the scan muxes and clock-gate test enables stay off.
    set_case_analysis 0 [get_ports scan_en]
}

# Shift mode leaves scan_en free, so that its paths to every SE pin and
# clock-gate test enable are signed off there. A case value of 1 stops every
# path from it, and with the kit's Liberty OpenSTA passes no rising edge
# through an ICG whose SE is held at 1.

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set inputs  [get_ports {clk rst_n op_* res_ready scan_en scan_in*}]
set outputs [get_ports {res_data* scan_out*}]

set_load 10 $outputs
if {$::sdc_driving_cell ne ""} {
    set_driving_cell -lib_cell $::sdc_driving_cell -pin Y $inputs
}

source /opt/signoff/sdc.tcl

# A session that took the register nearest the mean arrival from an earlier
# session names it in ::sdc_reference_pins (clock, pin), so that it can read
# the parasitics once, after the constraints.
proc outside_of {clock} {
    if {[info exists ::sdc_reference_pins] && [dict exists $::sdc_reference_pins $clock]} {
        return [list -clock $clock -reference_pin [get_pins [dict get $::sdc_reference_pins $clock]]]
    }
    return [at_mean_arrival $clock]
}
set outside [outside_of clk]

# Shift mode gives every port 1.0 ns and no minimum. The flow takes the func
# budgets with the shift minimum of 0, so that its hold repair covers both.
set min_input [expr {$::mode eq "func" ? 20 : 0}]

# ----------------------------------------------------------------------------
# West edge: lane operands
# ----------------------------------------------------------------------------

set operands [get_ports op_*]
set_input_delay {*}$outside -max [expr {$shift ? 1000 : 250}] $operands
set_input_delay {*}$outside -min $min_input $operands

# ----------------------------------------------------------------------------
# East edge: result link
# ----------------------------------------------------------------------------

# res_ready comes through the top's east-strip tree, 155 ps past its 445 ps budget.
set_input_delay {*}$outside -max [expr {$shift ? 1000 : 600}] [get_ports res_ready]
set_input_delay {*}$outside -min $min_input [get_ports res_ready]

# res_data still passes the top's port buffer and wire (105 ps) ahead of the top's 445 ps.
set_output_delay {*}$outside -max [expr {$shift ? 1000 : 550}] [get_ports res_data*]
set_output_delay {*}$outside -min 0 [get_ports res_data*]

# ----------------------------------------------------------------------------
# North edge: reset and scan
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max [expr {$shift ? 1000 : 400}] [get_ports rst_n]
set_input_delay {*}$outside -min $min_input [get_ports rst_n]

# Scan ports switch in shift mode alone. Elsewhere they take the operand and
# result budgets, except scan_en in the flow, which keeps its shift budget.
set_input_delay {*}$outside -max [expr {$::mode eq "func" ? 250 : 1000}] [get_ports scan_en]
set_input_delay {*}$outside -max [expr {$shift ? 1000 : 250}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max [expr {$shift ? 1000 : 550}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

if {$::mode eq "flow"} {
    # scan_en gets four core cycles in the flow (3.56 ns), and hold at the
    # launch edge. Sign-off times the same paths in shift, at 4.0 ns. At the
    # core period its 2,000 SE pins would take over timing repair, which then
    # strips buffers from the scan-enable tree.
    set_multicycle_path -setup 4 -from [get_ports scan_en]
    set_multicycle_path -hold 3 -from [get_ports scan_en]
}
