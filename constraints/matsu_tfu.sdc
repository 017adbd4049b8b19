# ============================================================================
# matsu_tfu.sdc: timing constraints of the Matsu-TFU macro
# ============================================================================

# Sign-off names the mode. The flow's own run sets ::mode to flow, which is
# timed as func with the scan enable left free.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set ::mode $::env(SIGNOFF_MODE)
} elseif {![info exists ::mode]} {
    set ::mode func
}
if {$::mode ni {func shift flow}} {
    error "matsu_tfu.sdc: unknown mode '$::mode'"
}
set shift [expr {$::mode eq "shift"}]

# ============================================================================
# Clocks
# ============================================================================

set clk_period  [expr {$shift ? 4000 : 889}]
set aclk_period [expr {$shift ? 4000 : 1778}]

# aclk rises with every other rising edge of clk, so both start at 0
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]

set_clock_uncertainty -setup 27 [get_clocks {clk aclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk aclk}]

# The two clock pins may arrive up to 30 ps apart at the macro, a skew that
# the macro's own tree cannot see. Every path between the clocks carries it
# on top of the jitter, in both directions.
foreach {launch capture} {clk aclk aclk clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup 57
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold  38
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# func holds the scan enable low. shift leaves it free, so that its paths to
# the scan flops and the clock gates' test enables are signed off there: a
# case value of 1 stops every path from it, and with the kit's Liberty
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1.
# The flow leaves it free too, so that shift paths get hold repair with the
# functional ones.
if {$::mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Ports
# ============================================================================

set_load 10 [all_outputs]

# The tiles' views set no slew limit on their pins, so the kit's own limit
# holds for the whole macro. Without it the wires from the north edge to the
# southern tiles' scan pins go unbuffered.
set_max_transition 320 [current_design]

# A session that writes timing views sets ::sdc_driving_cell to "", since
# the view would otherwise count the driver into every arc.
if {![info exists ::sdc_driving_cell]} {
    set ::sdc_driving_cell BUFx4_ASAP7_75t_L
}
if {$::sdc_driving_cell ne ""} {
    set_driving_cell -lib_cell $::sdc_driving_cell -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl

# A session that took the registers nearest the mean arrival from an
# earlier session names them in ::sdc_reference_pins (clock, pin), so that
# it can read the parasitics once, after the constraints.
proc outside_of {clock} {
    if {[info exists ::sdc_reference_pins] && [dict exists $::sdc_reference_pins $clock]} {
        return [list -clock $clock -reference_pin [get_pins [dict get $::sdc_reference_pins $clock]]]
    }
    return [at_mean_arrival $clock]
}
set clk_outside  [outside_of clk]
set aclk_outside [outside_of aclk]

set tex_inputs   [get_ports -filter "direction == input" tex_*]
set tex_outputs  [get_ports tex_ready]
set res_inputs   [get_ports res_ready]
set res_outputs  [get_ports {res_valid res_data[*]}]
set core_reset   [get_ports rst_n]
# Chain 55 holds the aclk registers, so its two ports are timed against
# aclk. The other chains and the enable belong to clk.
set scan_inputs  [get_ports scan_en]
set scan_outputs {}
for {set chain 0} {$chain < 55} {incr chain} {
    lappend scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ascan_inputs  [get_ports {scan_in[55]}]
set ascan_outputs [get_ports {scan_out[55]}]
set axi_inputs   [concat [get_ports -filter "direction == input" s_axi_*] [get_ports aresetn]]
set axi_outputs  [get_ports -filter "direction == output" s_axi_*]

if {!$shift} {
    # Core clock: footprint link (west)
    set_input_delay  {*}$clk_outside -max 400 $tex_inputs
    set_input_delay  {*}$clk_outside -min 0   $tex_inputs
    set_output_delay {*}$clk_outside -max 400 $tex_outputs
    set_output_delay {*}$clk_outside -min 0   $tex_outputs

    # Core clock: result link (east)
    set_input_delay  {*}$clk_outside -max 445 $res_inputs
    set_input_delay  {*}$clk_outside -min 0   $res_inputs
    set_output_delay {*}$clk_outside -max 445 $res_outputs
    set_output_delay {*}$clk_outside -min 0   $res_outputs

    # Core clock: reset and scan
    set_input_delay  {*}$clk_outside -max 400 [concat $core_reset $scan_inputs]
    set_input_delay  {*}$clk_outside -min 0   [concat $core_reset $scan_inputs]
    set_output_delay {*}$clk_outside -max 400 $scan_outputs
    set_output_delay {*}$clk_outside -min 0   $scan_outputs

    # AXI clock: the table's scan chain
    set_input_delay  {*}$aclk_outside -max 400 $ascan_inputs
    set_input_delay  {*}$aclk_outside -min 0   $ascan_inputs
    set_output_delay {*}$aclk_outside -max 400 $ascan_outputs
    set_output_delay {*}$aclk_outside -min 0   $ascan_outputs

    # AXI clock: configuration slave and its reset
    set_input_delay  {*}$aclk_outside -max 980 $axi_inputs
    set_input_delay  {*}$aclk_outside -min 0   $axi_inputs
    set_output_delay {*}$aclk_outside -max 980 $axi_outputs
    set_output_delay {*}$aclk_outside -min 0   $axi_outputs
} else {
    # Core clock: every port outside the AXI slave
    set clk_inputs  [concat $tex_inputs $res_inputs $core_reset $scan_inputs]
    set clk_outputs [concat $tex_outputs $res_outputs $scan_outputs]
    set_input_delay  {*}$clk_outside -max 1000 $clk_inputs
    set_input_delay  {*}$clk_outside -min 0    $clk_inputs
    set_output_delay {*}$clk_outside -max 1000 $clk_outputs
    set_output_delay {*}$clk_outside -min 0    $clk_outputs

    # AXI clock: configuration slave and its reset
    set_input_delay  {*}$aclk_outside -max 1000 $axi_inputs
    set_input_delay  {*}$aclk_outside -min 0    $axi_inputs
    set_output_delay {*}$aclk_outside -max 1000 $axi_outputs
    set_output_delay {*}$aclk_outside -min 0    $axi_outputs

    # AXI clock: the table's scan chain
    set_input_delay  {*}$aclk_outside -max 1000 $ascan_inputs
    set_input_delay  {*}$aclk_outside -min 0    $ascan_inputs
    set_output_delay {*}$aclk_outside -max 1000 $ascan_outputs
    set_output_delay {*}$aclk_outside -min 0    $ascan_outputs
}

# ============================================================================
# Exceptions
# ============================================================================

# Flow mode only. The flow times the scan enable at the core clock, so it
# gets four core cycles there (3,556 ps, two of aclk) and hold at the launch
# edge. Sign-off times the same paths in shift, at 4.0 ns with no exception.
if {$::mode eq "flow"} {
    set_multicycle_path -setup -end 4 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -hold  -end 3 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -setup -end 2 -from [get_ports scan_en] -to [get_clocks aclk]
    set_multicycle_path -hold  -end 1 -from [get_ports scan_en] -to [get_clocks aclk]
}
