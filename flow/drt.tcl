# ==========================================================================
# drt.tcl : detailed routing and antenna check
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl

read_db $build/6_1_grt.odb

# Signals stay on M2 to M7, and M1 only gives access to the cell pins.
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/drt_violations.rpt \
    -droute_end_iter 64 \
    -verbose 1

check_antennas -report_file $reports/drt_antennas.rpt

write_db $build/6_2_drt.odb
