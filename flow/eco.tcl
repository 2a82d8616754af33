# ==========================================================================
# eco.tcl : timing repair on the routed database
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/clock.tcl
read_libraries

read_db $build/6_2_drt.odb
setup_design
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
flow_constraints

set block [ord::get_db_block]

# ==========================================================================
# Parasitics
# ==========================================================================

# The kit's extraction rules give one corner, which serves both.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set stream [open $reports/eco_timing.txt w]
puts $stream "Routed, extracted parasitics, before the repair"
close $stream
report_worst_slack -max -digits 1 >> $reports/eco_timing.txt
report_worst_slack -min -digits 1 >> $reports/eco_timing.txt
report_tns -max -digits 1 >> $reports/eco_timing.txt

# ==========================================================================
# Repair
# ==========================================================================

# Cells that stand still keep their wires. New and resized cells, and any
# cell that legalization moves, lose the wires of all their nets, which
# are then routed again.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_timing -setup -setup_margin 5 -max_utilization 80 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_utilization 80
detailed_placement

set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
            [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
puts "eco: wires of $touched nets removed for rerouting"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/eco_violations.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt
global_connect
write_db $build/6_3_eco.odb

# ==========================================================================
# Reports
# ==========================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set stream [open $reports/eco_timing.txt a]
puts $stream "Routed, extracted parasitics, after the repair"
close $stream
report_worst_slack -max -digits 1 >> $reports/eco_timing.txt
report_worst_slack -min -digits 1 >> $reports/eco_timing.txt
report_tns -max -digits 1 >> $reports/eco_timing.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 >> $reports/eco_timing.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $reports/eco_timing.txt
