# ============================================================================
# tile_cts.tcl: lane tile clock tree and post-tree repair
# ============================================================================

source [file dirname [info script]]/tile_load.tcl
source [file dirname [info script]]/tile_checks.tcl
source [file dirname [info script]]/tile_clock.tcl

read_corners {ss ff}
read_db $::tile_build/6_place.odb
read_tile_sdc
set_kit_rc
set_tile_dont_use

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree is estimated with the resistance of M5, where it is routed. The
# kit's own clock estimate of 51 ohm/um would near double the insertion.

set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets

estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets on the tree
# ----------------------------------------------------------------------------
# With the tree built, the SDC counts port delays from the register nearest
# the mean clock arrival, so it is read again before any repair.

set ::clock_tree_built 1
read_tile_sdc
estimate_parasitics -placement
report_clock_tree cts_raw
report_stage cts_raw

# ----------------------------------------------------------------------------
# Gated branches balanced by hand
# ----------------------------------------------------------------------------
# The tree builder balances the gated branches against each other and the
# free registers coarsely, up to 20 ps off the mean at ss. A gate whose
# registers arrive early gets a buffer ahead of its clock pin. The free
# registers, which the builder delays by a chain of single buffers, lose
# buffers from that chain while they arrive late.

set balance_cell  BUFx12f_ASAP7_75t_L
set balance_limit 8.0

proc free_delay_buffer {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set path [clock_path_above [$inst findITerm CLK]]
        if {[string match ICG* [[[lindex $path end] getMaster] getName]]} continue
        foreach cell $path {
            if {[string match delaybuf_* [$cell getName]]} { return $cell }
        }
        return ""
    }
    return ""
}

for {set pass 0} {$pass < 8} {incr pass} {
    set means [clock_group_means ss]
    set mean [dict get $means all]
    set moved {}
    dict for {group arrival} $means {
        set offset [expr {$arrival - $mean}]
        if {$group eq "free" && $offset > $balance_limit} {
            set buffer [free_delay_buffer]
            if {$buffer eq ""} continue
            set name [$buffer getName]
            lappend moved [format "free %+.1f ps, %s removed" $offset $name]
            remove_buffers [get_cells $name]
        } elseif {$group ni {all free} && $offset < -$balance_limit} {
            lappend moved [format "%s %+.1f ps, buffer added" $group $offset]
            # The tool numbers both names from one count, so that one buffer
            # and another's net could take the same name, which Verilator
            # refuses in the netlist.
            insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $group/CLK] \
                -buffer_name clkbalance_$pass -net_name clkbalance_net_$pass
        }
    }
    if {![llength $moved]} break
    puts "balance pass $pass: [join $moved {; }]"
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_clock_tree cts_balanced
report_stage cts_balanced
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew capacitance fanout} \
    > $::tile_reports/cts_hold_ff_before.txt

# ----------------------------------------------------------------------------
# Timing repair, setup at ss and hold at ff
# ----------------------------------------------------------------------------

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

global_connect
check_legal
check_constrained
check_supplies

report_clock_tree cts
report_stage cts
report_cell_kinds $::tile_reports/cts_cells.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew capacitance fanout} \
    > $::tile_reports/cts_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew capacitance fanout} \
    > $::tile_reports/cts_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::tile_reports/cts_electrical.txt
report_design_area

write_db $::tile_build/7_cts.odb
