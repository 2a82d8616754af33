# ==========================================================================
# cts.tcl : clock tree, macro clock advance, timing repair after the tree
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/clock.tcl
source $flow_dir/scan.tcl
read_libraries

read_db $build/4_place.odb
setup_design
read_sdc $::env(SDC_FILE)
flow_constraints

set block [ord::get_db_block]

# ==========================================================================
# Tree
# ==========================================================================

# The platform estimates clock wires at the M2 resistance. The tree is
# routed on M4 to M7, and M5 is a fair average of those layers.
set_wire_rc -clock -layer M5

# Each macro clock gate drives one or two macro clock pins of 25 fF each,
# which the smallest gate leaves with edges of about 300 ps. The tree
# builder sizes buffers only, so these gates are sized up beforehand.
size_macro_clock_gates $block ICGx4_ASAP7_75t_L

# A gate that clocks hundreds of registers gets a tree of three levels
# under it, and a gate of a coefficient word none, which left the leaves
# 116 ps apart (run C5). Gates are split to at most 16 registers each,
# which a single leaf serves.
split_clock_gates $block 16 $reports/cts_split_gates.txt
detailed_placement

repair_clock_inverters
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 20 \
    -distance_between_buffers 80 \
    -repair_clock_nets
write_db $build/5_0_tree.odb

# ==========================================================================
# Balance
# ==========================================================================

# Parasitics of clock nets are estimated only once the clocks propagate.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals $block $reports/cts_arrivals_tree.txt
balance_clock_tree $block $reports/cts_balance.txt 0.9

# ==========================================================================
# Constraints against the built tree
# ==========================================================================

# The port budgets follow the tree's mean arrival at each corner, so the
# SDC is read again once the tree stands.
read_sdc $::env(SDC_FILE)
flow_constraints
estimate_parasitics -placement
skew_for_setup $block $reports/cts_skew.txt
estimate_parasitics -placement
trim_macro_clocks $block $reports/cts_macro_trim.txt
report_clock_arrivals $block $reports/cts_arrivals.txt

reorder_scan_chains $block $build/1_synth_sync.txt $reports/cts_scan_order.txt

detailed_placement
estimate_parasitics -placement

write_db $build/5_1_tree.odb
