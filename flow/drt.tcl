# ==========================================================================
# drt.tcl : detailed routing and antenna check
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl

read_db $build/6_1_grt.odb

# Signals stay on M2 to M7, and M1 only gives access to the cell pins.
set_routing_layers -signal M2-M7 -clock M4-M7
# A report after every iteration shows where the violations gather while
# the router still runs.
detailed_route \
    -output_drc $reports/drt_violations.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter 40 \
    -verbose 1

check_antennas -report_file $reports/drt_antennas.rpt

write_db $build/6_2_drt.odb
