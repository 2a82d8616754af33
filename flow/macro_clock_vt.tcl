# ==========================================================================
# macro_clock_vt.tcl : SRAM clocks brought back into their window by
#                      flavour swaps of their own clock buffers
# ==========================================================================

# The specification wants each SRAM clock 10 to 40 ps ahead of the
# registers' mean at SS and at FF. The repair rounds can only make a macro
# clock later (a delay cell, or a slower cell in place of their own), so a
# macro whose clock comes too late stays outside the window: in R5 the two
# macros of L3 bank 1 were 4.4 and 5.2 ps ahead at FF after the second
# round. Here the clock buffers and clock gates above such a macro take
# the SLVT flavour of the same cell, one at a time from the macro upward,
# until every macro below the cell is 12 to 38 ps ahead at both corners.
# The walk stops at a cell that drives more than 16 registers. The gates
# are those that the RTL gives; the bar on ICG cells is a bar on repair
# choosing them. The flavours of a cell have the same footprint and pins,
# so the routed wires stay as they are and no routing is needed. A swap
# stays only if the paths into and out of the macros below keep 5 ps of
# setup and of hold, and those of the registers below keep 5 ps or, where
# they had less, what they had. The timing is sign-off's extraction of the
# third round's result. Port registers that come too late for the
# specification's port budget get the same walk (second part).

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/clock.tcl

set parasitics_in $build/eco3/eco_parasitics_out
foreach tag {SS FF} {
    if {![file exists $parasitics_in/parasitics/$tag.spef]} {
        error "macro_clock_vt: no $tag.spef in $parasitics_in"
    }
}

read_libraries
read_db $build/6_5_eco.odb
setup_design
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]

# As in the repair rounds: the SDC at sign-off's parasitics, read again
# after it.
proc read_parasitics {folder} {
    read_spef -corner ss $folder/parasitics/SS.spef
    read_spef -corner ff $folder/parasitics/FF.spef
}
read_parasitics $parasitics_in
read_sdc $::env(SDC_FILE)
flow_constraints
read_parasitics $parasitics_in

set low 12.0
set high 38.0
set margin 5.0
set max_others 16
set means [dict create ss [mean_arrival_ps ss] ff [mean_arrival_ps ff]]

proc pin_name {iterm} {
    return [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The lead of a macro's clock over the registers' mean at a corner, in ps
proc macro_lead {inst corner} {
    global means
    return [expr {[dict get $means $corner] - [clock_arrival_ps [pin_name [$inst findITerm clk]] $corner]}]
}

# The worst setup slack into the macros and the worst hold slack at both
# corners out of and into them, in ps
proc macro_slacks {macros} {
    set setup 1e6
    set hold 1e6
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [sta::find_pin [pin_name $iterm]]
            if {[$iterm isOutputSignal]} {
                foreach sink [$net getITerms] {
                    if {[$sink isOutputSignal]} continue
                    set slack [get_property [sta::find_pin [pin_name $sink]] slack_min]
                    if {$slack ne "INF" && $slack < $hold} {
                        set hold $slack
                    }
                }
            } else {
                foreach {property name} {slack_max setup slack_min hold} {
                    set slack [get_property $pin $property]
                    if {$slack ne "INF" && $slack < [set $name]} {
                        set $name $slack
                    }
                }
            }
        }
    }
    return [list $setup $hold]
}

# The cells that a clock net reaches through clock buffers and gates:
# registers and macros
proc sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        set output ""
        if {[string match BUF* $name]} {
            set output [$inst findITerm Y]
        } elseif {[string match ICG* $name]} {
            set output [$inst findITerm GCLK]
        }
        if {$output eq "" || $output eq "NULL" || [$output getNet] eq "NULL"} {
            lappend sinks $inst
        } else {
            lappend sinks {*}[sinks_below [$output getNet]]
        }
    }
    return $sinks
}

# The worst setup and hold slack at the signal pins of a list of cells, in
# ps: their inputs, and the inputs that their outputs drive
proc cone_slacks {insts} {
    set setup 1e6
    set hold 1e6
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pins [expr {[$iterm isOutputSignal]
                            ? [lmap sink [$net getITerms] {expr {[$sink isOutputSignal] ? [continue] : $sink}}]
                            : [list $iterm]}]
            foreach pin $pins {
                set sta_pin [sta::find_pin [pin_name $pin]]
                foreach {property name} {slack_max setup slack_min hold} {
                    set slack [get_property $sta_pin $property]
                    if {$slack ne "INF" && $slack < [set $name]} {
                        set $name $slack
                    }
                }
            }
        }
    }
    return [list $setup $hold]
}

proc slvt_flavour {master_name} {
    if {![regexp {^((?:BUF|ICG).*)_ASAP7_75t_(L|R)$} $master_name -> base]} {
        return ""
    }
    set flavour [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$flavour eq "NULL"} {
        return ""
    }
    return [$flavour getName]
}

proc same_footprint {old new} {
    set a [[ord::get_db] findMaster $old]
    set b [[ord::get_db] findMaster $new]
    if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
        return 0
    }
    set pins_a [lsort [lmap m [$a getMTerms] {$m getName}]]
    set pins_b [lsort [lmap m [$b getMTerms] {$m getName}]]
    return [expr {$pins_a eq $pins_b}]
}

set report [open $reports/macro_clock_vt.txt w]
puts $report "SRAM clocks outside the window of $low to $high ps ahead of the registers' mean, before and after"
puts $report "flavour swaps of their own clock buffers (leads in ps at SS and FF, slacks in ps at sign-off's extraction)"
set swaps {}
set late {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[macro_lead $inst ss] < $low || [macro_lead $inst ff] < $low} {
        lappend late $inst
    }
}
foreach inst $late {
    if {[macro_lead $inst ss] >= $low && [macro_lead $inst ff] >= $low} {
        continue
    }
    set before [list [macro_lead $inst ss] [macro_lead $inst ff]]
    set net [[$inst findITerm clk] getNet]
    set swapped {}
    while {[macro_lead $inst ss] < $low || [macro_lead $inst ff] < $low} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        set old [[$cell getMaster] getName]
        if {![regexp {^(BUF|ICG)} $old -> kind]} break
        # A cell that drives registers too is taken only when it drives
        # few, and then the slacks at those registers' pins may not fall
        # below the margin or, where they are under it, below where they
        # were.
        set sinks [sinks_below $net]
        set others [lmap sink $sinks {expr {[[$sink getMaster] isBlock] ? [continue] : $sink}}]
        if {[llength $others] > $max_others} break
        set macros [lmap sink $sinks {expr {[[$sink getMaster] isBlock] ? $sink : [continue]}}]
        lassign [cone_slacks $others] others_setup others_hold
        set new [slvt_flavour $old]
        set input [[$cell findITerm [expr {$kind eq "ICG" ? "CLK" : "A"}]] getNet]
        if {$new ne "" && [same_footprint $old $new]} {
            replace_cell [get_cells [plain_name [$cell getName]]] [lindex [get_lib_cells */$new] 0]
            lassign [macro_slacks $macros] setup hold
            lassign [cone_slacks $others] after_setup after_hold
            set inside 1
            foreach macro $macros {
                foreach corner {ss ff} {
                    if {[macro_lead $macro $corner] > $high} {
                        set inside 0
                    }
                }
            }
            if {$inside && $setup >= $margin && $hold >= $margin
                && $after_setup >= min($margin, $others_setup) && $after_hold >= min($margin, $others_hold)} {
                lappend swapped "[$cell getName] $old -> $new ([llength $others] registers below as well)"
                dict set swaps [$cell getName] [list $old $new]
            } else {
                replace_cell [get_cells [plain_name [$cell getName]]] [lindex [get_lib_cells */$old] 0]
                break
            }
        }
        set net $input
    }
    set after [list [macro_lead $inst ss] [macro_lead $inst ff]]
    lassign [macro_slacks [list $inst]] setup hold
    puts $report [format "  %-48s %6.1f %6.1f -> %6.1f %6.1f   setup %+.1f hold %+.1f" \
                      [$inst getName] {*}$before {*}$after $setup $hold]
    foreach line $swapped {
        puts $report "      $line"
    }
}
if {![llength $late]} {
    puts $report "  none"
}

# ==========================================================================
# Port registers
# ==========================================================================

# The specification's port budget counts from the mean clock arrival:
# every register on a path from an input or to an output (the clock ports
# and the resets left out, as the project's clock check counts them) within
# 30 ps of the mean at SS and at FF. A register later than 28 ps gets the
# same walk up its clock path, while it stays later than 28 ps, and a swap
# stays only if no port register below the cell ends further than 28 ps
# from the mean, or further than it was, and the slacks of the registers
# below keep 5 ps or what they had.
set port_bound 28.0
proc register_offset {inst corner} {
    global means
    return [expr {[clock_arrival_ps [pin_name [$inst findITerm CLK]] $corner] - [dict get $means $corner]}]
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs [lmap port [all_inputs] {
    set name [get_full_name $port]
    expr {$name in $clock_ports || $name in {rst_n presetn} ? [continue] : $port}
}]
# The ports are those of the functional mode, as sign-off's modes and the
# project's check hold the test inputs; the case analysis is lifted again
# so that the slacks below keep the shift paths.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    # odb keeps the escapes of bus brackets in instance names
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    # Registers of pclk have their own mean and are left alone
    if {[clock_arrival_ps [pin_name [$inst findITerm CLK]] ss] eq ""} continue
    dict set port_registers [$inst getName] $inst
}
unset_case_analysis [get_ports {scan_en scan_mode}]
puts $report ""
puts $report "Port registers of clk later than $port_bound ps after the registers' mean (offsets in ps at SS and FF)"
set late_ports 0
dict for {name inst} $port_registers {
    if {[register_offset $inst ss] <= $port_bound && [register_offset $inst ff] <= $port_bound} continue
    incr late_ports
    set before [list [register_offset $inst ss] [register_offset $inst ff]]
    set net [[$inst findITerm CLK] getNet]
    set swapped {}
    while {[register_offset $inst ss] > $port_bound || [register_offset $inst ff] > $port_bound} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        set old [[$cell getMaster] getName]
        if {![regexp {^(BUF|ICG)} $old -> kind]} break
        set sinks [sinks_below $net]
        set others [lmap sink $sinks {expr {[[$sink getMaster] isBlock] ? [continue] : $sink}}]
        if {[llength $others] > $max_others || [llength $others] < [llength $sinks]} break
        set ports [lmap sink $others {expr {[dict exists $port_registers [$sink getName]] ? $sink : [continue]}}]
        set worst_before 0.0
        foreach port $ports {
            foreach corner {ss ff} {
                set worst_before [expr {max($worst_before, abs([register_offset $port $corner]))}]
            }
        }
        lassign [cone_slacks $others] others_setup others_hold
        set new [slvt_flavour $old]
        set input [[$cell findITerm [expr {$kind eq "ICG" ? "CLK" : "A"}]] getNet]
        if {$new ne "" && [same_footprint $old $new]} {
            replace_cell [get_cells [plain_name [$cell getName]]] [lindex [get_lib_cells */$new] 0]
            lassign [cone_slacks $others] after_setup after_hold
            set worst_after 0.0
            foreach port $ports {
                foreach corner {ss ff} {
                    set worst_after [expr {max($worst_after, abs([register_offset $port $corner]))}]
                }
            }
            if {$worst_after <= max($port_bound, $worst_before)
                && $after_setup >= min($margin, $others_setup) && $after_hold >= min($margin, $others_hold)} {
                lappend swapped "[$cell getName] $old -> $new ([llength $others] registers below)"
                dict set swaps [$cell getName] [list $old $new]
            } else {
                replace_cell [get_cells [plain_name [$cell getName]]] [lindex [get_lib_cells */$old] 0]
                break
            }
        }
        set net $input
    }
    set after [list [register_offset $inst ss] [register_offset $inst ff]]
    puts $report [format "  %-48s %+6.1f %+6.1f -> %+6.1f %+6.1f" [plain_name $name] {*}$before {*}$after]
    foreach line $swapped {
        puts $report "      $line"
    }
}
if {!$late_ports} {
    puts $report "  none"
}
puts $report ""
puts $report "Cells swapped: [dict size $swaps]"
close $report

# The block's worst slacks after the swaps, from the worst path of each
# group (report_worst_slack gave a figure after the swaps that no path has)
foreach {side corner} {max ss min ff} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    puts "macro_clock_vt: worst $side slack at $corner [get_property $worst slack] ps at [get_full_name [get_property $worst endpoint]]"
}
write_db $build/6_6_clock.odb
