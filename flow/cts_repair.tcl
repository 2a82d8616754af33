# ==========================================================================
# cts_repair.tcl : timing repair after the clock tree
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/clock.tcl
read_libraries

# The repair runs in a session of its own on the saved tree. Run with
# the tree's edits in the same session, repair_design stopped on signal
# 11 at a stale pin of the timing graph (odb::dbModITerm::getParent from
# sta::dbNetwork::findFlatDbNet), and read back from the database it ran.
read_db $build/5_1_tree.odb
setup_design
set block [ord::get_db_block]

set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
flow_constraints
estimate_parasitics -placement

# ==========================================================================
# Repair
# ==========================================================================

repair_design -max_utilization 72 -slew_margin 20 -cap_margin 10 -max_wire_length 100
repair_timing -setup -setup_margin 0 -max_utilization 72 -repair_tns 100
# Hold is repaired at both corners with 10 ps of margin over the SDC's
# uncertainty. Sign-off's extraction read the worst hold at FF 5.5 ps below
# the flow's global-route estimate (runs G5 and W1), and the margin covers
# that with room for the detailed route. RVT buffers are allowed for hold.
repair_timing -hold -hold_margin 10 -max_utilization 72 -max_buffer_percent 30
repair_timing -setup -setup_margin 0 -max_utilization 72 -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_setup -verbose -unconstrained_endpoints > $reports/cts_unconstrained.txt
if {[file size $reports/cts_unconstrained.txt] > 0} {
    error "cts: unconstrained endpoints, listed in $reports/cts_unconstrained.txt"
}

global_connect
write_db $build/5_cts.odb

# ==========================================================================
# Reports
# ==========================================================================

set stream [open $reports/cts_timing.txt w]
puts $stream "After the tree: propagated clocks, placement parasitics, 5% OCV"
close $stream
report_worst_slack -max -digits 1 >> $reports/cts_timing.txt
report_worst_slack -min -digits 1 >> $reports/cts_timing.txt
report_tns -max -digits 1 >> $reports/cts_timing.txt
report_tns -min -digits 1 >> $reports/cts_timing.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -digits 1 >> $reports/cts_timing.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 >> $reports/cts_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_timing.txt
report_clock_arrivals $block $reports/cts_arrivals_final.txt

