# ==========================================================================
# repair.tcl : repair round of the ECO's routed result, at sign-off's
#              extraction of it
# ==========================================================================

# The stage (stage.tcl) repairs the new logic on placement estimates of the
# new wires, and the route of the changed nets then decides their length.
# Sign-off's extraction of the routed ECO (run W13 on final F14) read:
# - setup at SS -58.6 ps on one endpoint, u_cdc.access_addr[2] to
#   u_ctrl.resp_error through eleven copied cells, where the stage's
#   estimates had +5.5 ps;
# - hold at FF -1.2 ps on four endpoints;
# - clock slew at TT up to 200.8 ps on 31 register clock pins (60 ps
#   allowed), on v1.0 leaf nets that the new flops hang on, which the
#   route of the changed nets had routed again;
# - one corner-spacing marker of the router's check between a new net and
#   a v1.0 net after the route's last attempt.
#
# This round repairs that result as the v1.0 repair stage's second round
# (flow/eco_round2.tcl) repairs the first round's: it reads the routed ECO
# (FC_INPUT, the route stage's folder) at sign-off's parasitics, writes the
# files of a repair step in its own folder (FLOW_BUILD), and the repair
# stage's route, check and finish steps then run there (eco.mk). The v1.0
# scripts stay as they are; their procedures are read from them as text.
#
# Its steps, each for one of the misses above:
# - Clock slew. Register clock pins over 55 ps at TT get a tap, a clock
#   buffer on the same net placed among them, one for each group of pins
#   within 25 um of each other (the v1.0 round took one tap a net).
# - Setup. Every v1.0 cell and net is marked against repair, as in the
#   stage, so that only the ECO's cells and nets change. The endpoints of
#   paths through the ECO's cells get 20 ps more setup uncertainty, since
#   what repair changes is timed on placement estimates until it is
#   routed, and repair_timing then works to zero slack. Cells of paths left
#   within that margin take their SLVT flavour, whose footprint and pins
#   are the same, so their wires stay.
# - Hold. Endpoints within 3 ps of hold get buffers, and the clock pins
#   below the tap nets 10 ps more hold and setup uncertainty, as in the
#   v1.0 round.
# - Routing. The nets of the markers that the route left (FC_INPUT's
#   eco_retry) are routed again with the changed nets.

set flow_dir [file normalize flow]
source $flow_dir/common.tcl
source $flow_dir/clock.tcl

set threads $::env(NUM_THREADS)
set input $::env(FC_INPUT)
set base_netlist $::env(FC_BASE_NETLIST)

# ==========================================================================
# Procedures of the v1.0 and stage scripts
# ==========================================================================

# A procedure of another script, read from its text and defined here, as
# flow/eco_round2.tcl reads those of flow/eco.tcl, so that it stays one text
proc fc_proc {path name} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set start [string first "\nproc $name \{" $text]
    if {$start < 0} {
        error "repair: $path has no procedure $name"
    }
    set end [string first "\n\}\n" $text $start]
    uplevel #0 [string range $text [expr {$start + 1}] [expr {$end + 2}]]
}
foreach name {slack_figures slew_figures record_figures cell_state signal_net cell_nets} {
    fc_proc $flow_dir/eco.tcl $name
}
foreach name {read_libraries_tt read_parasitics_tt tt_slew_ps clock_slew_over clock_slew_figure
              iterms_middle add_tap clock_sinks_below slvt_flavour same_footprint} {
    fc_proc $flow_dir/eco_round2.tcl $name
}
set stage_script [file join [file dirname [file normalize [info script]]] stage.tcl]
foreach name {wire_shapes near_bins in_near guard_clock_wires} {
    fc_proc $stage_script $name
}

# ==========================================================================
# Inputs
# ==========================================================================

set parasitics_in $input/eco_parasitics_out
foreach tag {SS FF TT} {
    if {![file exists $parasitics_in/parasitics/$tag.spef]} {
        error "repair: no $tag.spef in $parasitics_in"
    }
}
if {![file exists $input/6_4_eco.odb]} {
    error "repair: no 6_4_eco.odb in $input"
}

# The v1.0 cells and nets, by their names without escapes, from the v1.0
# final netlist (filler and tap cells are not in it; they are fixed)
proc v10_names {path} {
    set cells [dict create]
    set nets [dict create]
    set stream [open $path]
    set db [ord::get_db]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*wire\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;} $line -> name]} {
            dict set nets [string trimleft $name \\] 1
        } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;} $line -> kind name]} {
            dict set nets [string trimleft $name \\] 1
        } elseif {[regexp {^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master name]
                  && [$db findMaster $master] ne "NULL"} {
            dict set cells [string trimleft $name \\] 1
        }
    }
    close $stream
    if {[dict size $cells] < 10000} {
        error "repair: only [dict size $cells] cells read from $path"
    }
    return [list $cells $nets]
}

read_libraries_tt
read_db $input/6_4_eco.odb
lassign [v10_names $base_netlist] v10_cells v10_nets
setup_design
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "repair: [dict size $v10_cells] v1.0 cells and [dict size $v10_nets] v1.0 nets read from [file tail $base_netlist]"

# As in both v1.0 rounds: the SDC at sign-off's parasitics, read again
# after it and after placement estimates of every net, so that the nets
# that this round changes are estimated again from placement.
read_parasitics_tt $parasitics_in
read_sdc $::env(SDC_FILE)
flow_constraints
estimate_parasitics -placement
read_parasitics_tt $parasitics_in

set figures {}
record_figures routed
set clock_slew_limit 60.0
set clock_slew_bound 55.0
set clock_figures {}
clock_slew_figure routed

set eco_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    if {![dict exists $v10_cells [plain_name [$inst getName]]]} {
        dict set eco_cells [$inst getName] 1
    }
}
puts "repair: [dict size $eco_cells] cells of the ECO"

# ==========================================================================
# Clock tree
# ==========================================================================

# As in the v1.0 rounds: the tree's nets and the buffers that drive them
# are marked against repair, clock gates excepted.
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend clock_cells [$iterm getInst]
        }
    }
}
set clock_marked [concat $clock_nets [lmap inst [lsort -unique $clock_cells] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? [continue] : $inst}
}]]
foreach object $clock_marked {
    if {[$object isDoNotTouch]} {
        error "repair: [$object getName] is already marked do-not-touch"
    }
    $object setDoNotTouch 1
}
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        error "repair: clock pin [get_full_name $pin] is on [$net getName], which is no clock net"
    }
}

set cells_before {}
set nets_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
    dict set nets_before [$inst getName] [cell_nets $inst]
}

# The v1.0 cells other than registers, and every v1.0 net, are marked, as
# in the stage. Repair stops on a buffer in front of a marked cell's pin
# (RSZ-3006), so an ECO net that a marked cell reads is marked as well.
proc mark_v10 {} {
    global block eco_cells v10_nets
    set marked {}
    foreach inst [$block getInsts] {
        if {[dict exists $eco_cells [$inst getName]] || [$inst isDoNotTouch]} continue
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
        $inst setDoNotTouch 1
        lappend marked $inst
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        set mark [expr {[dict exists $v10_nets [plain_name [$net getName]]] || [llength [$net getBTerms]]}]
        if {!$mark} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
                    set mark 1
                    break
                }
            }
        }
        if {$mark} {
            $net setDoNotTouch 1
            lappend marked $net
        }
    }
    return $marked
}

proc unmark {marked} {
    foreach object $marked {
        $object setDoNotTouch 0
    }
}

# Slew and load of the ECO's nets are repaired first, to 10% below
# Liberty's limits, as in the v1.0 rounds. A resizer command must also run
# before the odb edits of the taps below: without one, the resizer stopped
# on them with EST-0104 (inconsistent parasitics state), as the v1.0
# second round found for its own edits.
set marked [mark_v10]
repair_design -slew_margin 10 -max_utilization 80
unmark $marked

# ==========================================================================
# Clock slew: taps
# ==========================================================================

set tap_master BUFx4_ASAP7_75t_L
set taps {}
set tap_cells {}
set rewired_nets {}

# Groups of clock pins (odb iterms) in which each pin lies within the
# distance of another, by single linkage
proc group_root {name index} {
    upvar $name group
    while {[lindex $group $index] != $index} {
        set index [lindex $group $index]
    }
    return $index
}

proc pin_groups {iterms distance} {
    set points {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set count [llength $iterms]
    set group {}
    for {set index 0} {$index < $count} {incr index} {
        lappend group $index
    }
    for {set a 0} {$a < $count} {incr a} {
        lassign [lindex $points $a] xa ya
        for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
            lassign [lindex $points $b] xb yb
            if {abs($xa - $xb) + abs($ya - $yb) > $distance} continue
            set ra [group_root group $a]
            set rb [group_root group $b]
            if {$ra != $rb} {
                lset group $rb $ra
            }
        }
    }
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
        dict lappend groups [group_root group $index] [lindex $iterms $index]
    }
    return [dict values $groups]
}

set slew_moves {}
set over [clock_slew_over $clock_slew_bound]
set by_net {}
dict for {name slew} $over {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if {[$iterm getInst] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
        # No step of this round changes a macro's clock; the clocks check
        # judges them, and the round's report counts them.
        puts "repair: macro clock pin $name is over the bound; no tap is made for it"
        continue
    }
    if {[[$iterm getInst] findITerm D] eq "NULL"} {
        error "repair: clock pin $name over the bound is neither a register's nor a macro's"
    }
    dict lappend by_net [[$iterm getNet] getName] $iterm
}
dict for {net_name iterms} $by_net {
    set net [$block findNet $net_name]
    foreach group [pin_groups $iterms [expr {25 * $dbu}]] {
        set before [lmap iterm $group {clock_arrival_ps [plain_name "[[$iterm getInst] getName]/CLK"] ss}]
        set tap_master [expr {[llength $group] > 10 ? "BUFx6f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
        set cell [add_tap $net $group]
        foreach iterm $group before_ps $before {
            set name [plain_name "[[$iterm getInst] getName]/CLK"]
            dict set slew_moves [plain_name [[$iterm getInst] getName]] \
                [list $net_name [$cell getName] [[$cell getMaster] getName] [dict get $over $name] \
                     [tt_slew_ps $name] [expr {[clock_arrival_ps $name ss] - $before_ps}]]
        }
    }
}
puts "repair: [llength $tap_cells] taps for [dict size $slew_moves] register clock pins"

# ==========================================================================
# Setup: the ECO's paths
# ==========================================================================

# The capture clock pins of the endpoints of paths at SS within the
# margin that pass through a cell of the ECO
proc eco_endpoints {margin} {
    global eco_cells
    set ends {}
    foreach path [find_timing_paths -path_delay max -scenes ss -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set through 0
        foreach point [get_property $path points] {
            if {[catch {sta::sta_to_db_pin [get_property $point pin]} iterm]} continue
            if {$iterm ne "" && $iterm ne "NULL" && [dict exists $eco_cells [[$iterm getInst] getName]]} {
                set through 1
                break
            }
        }
        if {!$through} continue
        set end [get_property $path endpoint]
        dict set ends [get_full_name $end] [get_property $path slack]
    }
    return $ends
}

set setup_extra 20.0
set setup_ends [eco_endpoints $setup_extra]
set setup_sinks {}
dict for {name slack} $setup_ends {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set clock_pin [[$iterm getInst] findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    lappend setup_sinks [sta::find_pin [plain_name "[[$iterm getInst] getName]/CLK"]]
}
set setup_sinks [lsort -unique $setup_sinks]
puts "repair: [dict size $setup_ends] endpoints of ECO paths within $setup_extra ps at SS, [llength $setup_sinks] register clock pins"

set marked [mark_v10]
if {[llength $setup_sinks]} {
    # A register's data pin shows whether the timer reads the uncertainty
    set probe ""
    dict for {name slack} $setup_ends {
        set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
        if {$iterm ne "" && $iterm ne "NULL" && [[$iterm getInst] findITerm CLK] ne "NULL"} {
            set probe [sta::find_pin $name]
            break
        }
    }
    set before [get_property $probe slack_max]
    set_clock_uncertainty -setup [expr {30 + $setup_extra}] $setup_sinks
    set after [get_property $probe slack_max]
    puts [format "repair: probe %s %.1f -> %.1f ps" [get_full_name $probe] $before $after]
    if {abs($before - $after - $setup_extra) > 1.0} {
        error "repair: the timer did not read the pin uncertainty ($before -> $after ps at [get_full_name $probe])"
    }
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 80 \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
unmark $marked

# Cells of paths that are still within the margin, ECO cells and v1.0
# cells alike, take their SLVT flavour
set vt_swaps {}
for {set pass 1} {$pass <= 4} {incr pass} {
    set candidates {}
    foreach path [find_timing_paths -path_delay max -scenes ss -slack_max 0 \
                      -group_path_count 200 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "" || $iterm eq "NULL"} continue
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
            set flavour [slvt_flavour [[$inst getMaster] getName]]
            if {$flavour ne "" && ![dict exists $candidates [$inst getName]]} {
                dict set candidates [$inst getName] $flavour
            }
        }
    }
    if {![dict size $candidates]} break
    dict for {name flavour} $candidates {
        set inst [$block findInst $name]
        dict set vt_swaps $name [list [[$inst getMaster] getName] $flavour]
        replace_cell [get_cells [plain_name $name]] [lindex [get_lib_cells */$flavour] 0]
    }
}
if {[llength $setup_sinks]} {
    unset_clock_uncertainty -setup $setup_sinks
}
record_figures sized

# ==========================================================================
# Hold
# ==========================================================================

# The v1.0 round's widen_margins, with one change: its probe, the data pin
# of the first register below the tap nets with a hold slack, must have a
# finite one. Here the first such register was a new flop whose data pin
# reads INF, which Tcl takes for a number, and the round stopped on the
# difference of two infinities.
proc widen_margins {} {
    global block rewired_nets margin_sinks
    set sinks {}
    foreach name [dict keys $rewired_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend sinks {*}[clock_sinks_below $net]
        }
    }
    set sinks [lmap sink [lsort -unique $sinks] {expr {$sink in $margin_sinks ? [continue] : $sink}}]
    if {![llength $sinks]} return
    set probe ""
    foreach sink $sinks {
        if {![string match */CLK [get_full_name $sink]]} continue
        foreach data {D SI} {
            set candidate [sta::find_pin [regsub {/CLK$} [get_full_name $sink] /$data]]
            if {$candidate eq "" || $candidate eq "NULL"} continue
            set slack [get_property $candidate slack_min]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                set probe $candidate
                break
            }
        }
        if {$probe ne ""} break
    }
    if {$probe eq ""} {
        error "repair: no register below the tap nets has a finite hold slack to probe"
    }
    set before [get_property $probe slack_min]
    set_clock_uncertainty -setup 40 $sinks
    set_clock_uncertainty -hold 18 $sinks
    set after [get_property $probe slack_min]
    puts [format "repair: %d clock pins below the tap nets get 10 ps more uncertainty; probe %s %.1f -> %.1f ps" \
              [llength $sinks] [get_full_name $probe] $before $after]
    if {abs($before - $after - 10.0) > 1.0} {
        error "repair: the timer did not read the pin uncertainty ($before -> $after ps at [get_full_name $probe])"
    }
    set margin_sinks [lsort -unique [concat $margin_sinks $sinks]]
}

set margin_sinks {}
widen_margins
set hold_margin 3
set hold_ends {}
foreach corner {ff ss} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        dict set hold_ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
}
puts "repair: [dict size $hold_ends] endpoints within $hold_margin ps of hold at FF or SS"
repair_timing -hold -hold_margin $hold_margin -max_utilization 80 -skip_buffer_removal
if {[llength $margin_sinks]} {
    unset_clock_uncertainty -setup $margin_sinks
    unset_clock_uncertainty -hold $margin_sinks
}

# ==========================================================================
# Placement
# ==========================================================================

# Every v1.0 cell is locked, and so is each cell of the ECO that this round
# left alone, so that legalization moves only the new and resized cells
# of the ECO. A cell that took its SLVT flavour keeps its place, since the
# flavours have one footprint.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] old_master
    if {[dict exists $eco_cells $name] && [dict get $cells_before $name] ne [cell_state $inst]
        && ![same_footprint $old_master [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ==========================================================================
# Changes
# ==========================================================================

set added {}
set resized {}
set moved 0
set changed {}
set flavour_only 0
set v10_moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set nets [cell_nets $inst]
    if {![dict exists $cells_before $name]} {
        dict incr added $master
        set old_nets {}
        set whole 1
    } else {
        lassign [dict get $cells_before $name] old_master old_location old_orient
        if {$old_master ne $master} {
            dict incr resized "$old_master -> $master"
        }
        set old_nets [dict get $nets_before $name]
        set whole [expr {[dict get $cells_before $name] ne [cell_state $inst]}]
        if {$whole && $old_master ne $master && [same_footprint $old_master $master]
            && $old_location eq [$inst getLocation] && $old_orient eq [$inst getOrient]} {
            set whole 0
            incr flavour_only
        }
        if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
            incr moved
            if {![dict exists $eco_cells $name]} {
                lappend v10_moved $name
            }
        }
    }
    foreach pin [lsort -unique [concat [dict keys $nets] [dict keys $old_nets]]] {
        set new [expr {[dict exists $nets $pin] ? [dict get $nets $pin] : ""}]
        set old [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
        if {!$whole && $old eq $new} continue
        foreach net_name [list $old $new] {
            if {$net_name ne ""} {
                dict set changed $net_name 1
            }
        }
    }
}
if {[llength $v10_moved]} {
    error "repair: v1.0 cells moved: [lrange $v10_moved 0 9]"
}
set removed 0
dict for {name state} $cells_before {
    if {[$block findInst $name] ne "NULL"} continue
    incr removed
    foreach net_name [dict values [dict get $nets_before $name]] {
        dict set changed $net_name 1
    }
}

foreach inst [lsort -unique $clock_cells] {
    if {[dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
        error "repair: clock tree cell [$inst getName] was changed"
    }
}
foreach net $clock_nets {
    if {[dict exists $changed [$net getName]] && ![dict exists $rewired_nets [$net getName]]} {
        error "repair: clock net [$net getName] was changed"
    }
}
foreach object [concat $clock_marked $tap_cells] {
    $object setDoNotTouch 0
}
foreach name [dict keys $rewired_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
    }
}

# The nets of the markers that the route's last check left, routed again
set marker_nets {}
if {[file exists $input/eco_retry]} {
    set stream [open $input/eco_retry]
    foreach name [read $stream] {
        if {[$block findNet $name] eq "NULL"} {
            error "repair: marker net $name of the route is not in the block"
        }
        lappend marker_nets $name
        dict set changed $name 1
    }
    close $stream
}

record_figures repaired
clock_slew_figure repaired

# ==========================================================================
# Outputs
# ==========================================================================

# The files of a repair step, for the route, check and finish steps of
# flow/eco.tcl in this folder, and routing obstructions beside the v1.0
# clock wires as in the stage, which unblock.tcl takes off again
set rerouted {}
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend rerouted $name
}
global_connect
set existing {}
foreach name [dict keys $changed] {
    if {[$block findNet $name] ne "NULL"} {
        dict set existing $name 1
    }
}
guard_clock_wires $existing
write_def $build/eco_full.def
set stream [open $build/eco_nets.txt w]
puts $stream $rerouted
close $stream

set skew_moves {}
set capture_moves {}
set window_moves {}
set stream [open $build/eco_state.tcl w]
foreach name {figures added resized moved removed rerouted skew_moves capture_moves window_moves} {
    puts $stream [list set $name [set $name]]
}
close $stream

# The taps and the cells that changed, for the frozen layout's exceptions
set stream [open $reports/eco_repair_changes.txt w]
puts $stream "Taps"
foreach cell $tap_cells {
    puts $stream "  [plain_name [$cell getName]]"
}
puts $stream ""
puts $stream "Registers moved onto a tap"
foreach name [dict keys $slew_moves] {
    puts $stream "  $name"
}
puts $stream ""
close $stream

set stream [open $reports/eco_repair.txt w]
puts $stream "Repair round of the routed ECO, at sign-off's extraction of it"
puts $stream ""
puts $stream [format "Cells of the ECO before the round: %d" [dict size $eco_cells]]
puts $stream ""
puts $stream "Register clock pins over [format %.0f $clock_slew_bound] ps of slew at TT, put on a tap (slews in ps at TT on estimates after the tap, arrival change in ps at SS)"
puts $stream [format "  %-44s %-30s %-14s %-20s %7s %7s %8s" register "tree net" tap cell before after arrival]
dict for {name move} $slew_moves {
    lassign $move net tap master before after shift
    puts $stream [format "  %-44s %-30s %-14s %-20s %7.1f %7s %+8.1f" $name $net $tap $master $before $after $shift]
}
puts $stream ""
puts $stream [format "Endpoints of ECO paths within %.0f ps of setup at SS, given %.0f ps more setup uncertainty: %d" \
                  $setup_extra $setup_extra [dict size $setup_ends]]
dict for {name slack} $setup_ends {
    puts $stream [format "  %-50s %+8.1f" [plain_name $name] $slack]
}
puts $stream ""
puts $stream "Cells given their SLVT flavour on paths still failing at SS, wires kept: [dict size $vt_swaps] ($flavour_only in place)"
dict for {name swap} $vt_swaps {
    puts $stream [format "  %-44s %s -> %s" [plain_name $name] {*}$swap]
}
puts $stream ""
puts $stream [format "Endpoints within %d ps of hold at FF or SS before hold repair: %d" $hold_margin [dict size $hold_ends]]
puts $stream [format "Clock pins given 10 ps more uncertainty below the tap nets: %d" [llength $margin_sinks]]
puts $stream ""
puts $stream "Cells added"
dict for {master count} $added {
    puts $stream [format "  %-28s %5d" $master $count]
}
puts $stream "Cells resized"
dict for {change count} $resized {
    puts $stream [format "  %-56s %5d" $change $count]
}
puts $stream [format "Cells moved %31d" $moved]
puts $stream [format "Cells removed %29d" $removed]
puts $stream [format "Nets to route %29d" [llength $rerouted]]
puts $stream "Nets of the route's last markers: [join [lmap name $marker_nets {plain_name $name}] {, }]"
puts $stream ""
puts $stream "Slack in ps at SS and FF (failing endpoints), slew in ps against Liberty's limit (pins over)."
puts $stream "routed: sign-off's SPEF of the routed ECO. sized: after the setup steps, changed nets on"
puts $stream "placement estimates. repaired: after hold repair and legalization."
puts $stream [format "%-22s %-22s %-22s %-22s" figure routed sized repaired]
dict for {figure stages} $figures {
    if {[string match "* worst" $figure]} continue
    puts $stream [format "%-22s %-22s %-22s %-22s" $figure [dict get $stages routed] \
                      [dict get $stages sized] [dict get $stages repaired]]
}
puts $stream ""
dict for {figure stages} $figures {
    if {![string match "* worst" $figure]} continue
    puts $stream "$figure"
    foreach stage {routed sized repaired} {
        puts $stream [format "  %-9s %s" $stage [dict get $stages $stage]]
    }
}
puts $stream ""
puts $stream "Clock slew at TT over [format %.0f $clock_slew_limit] ps (pins over)"
foreach kind {registers macros} {
    foreach stage {routed repaired} {
        puts $stream [format "  %-9s %-9s %s" $kind $stage [dict get $clock_figures "$kind $stage"]]
    }
}
close $stream
puts "repair: [llength $rerouted] nets to route"
