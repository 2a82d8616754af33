# ==========================================================================
# unblock.tcl : the ECO's routing obstructions taken off the routed block
# ==========================================================================

# The stage puts routing obstructions beside the v1.0 clock wires for the
# scratch route of the changed nets (stage.tcl says why) and writes their
# number to eco_obstructions.txt. The v1.0 database has none, so every
# obstruction of the routed block must be one of them; the step stops if
# the counts differ.

set build $::env(FLOW_BUILD)
source flow/common.tcl
read_db $build/6_3_eco.odb
set block [ord::get_db_block]

set stream [open $build/eco_obstructions.txt]
set expected [string trim [read $stream]]
close $stream
set obstructions [$block getObstructions]
if {[llength $obstructions] != $expected} {
    error "unblock: [llength $obstructions] obstructions in the block, $expected put in by the stage"
}
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
if {[llength [$block getObstructions]] != 0} {
    error "unblock: obstructions left after their removal"
}
puts "unblock: $expected routing obstructions taken off"
write_db $build/6_4_eco.odb
