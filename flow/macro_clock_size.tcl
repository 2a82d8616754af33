# ==========================================================================
# macro_clock_size.tcl : SRAM clocks brought into their window by other
#                        sizes and flavours of their own clock cells
# ==========================================================================

# The specification wants each SRAM clock 10 to 40 ps ahead of the
# registers' mean at SS and at FF. The flavour step before this one
# (macro_clock_vt.tcl) keeps every wire, so it can only give a late macro
# the SLVT flavour of its clock cells; a macro that is still outside the
# window after it has every cell above it in SLVT. Its lead then moves
# only with the cells' sizes. A cell of another size has other pins, so
# this step is a repair step in the form of the repair rounds: it writes
# the changed block and its changed nets, and eco.tcl's route, check and
# finish steps route those nets again in this step's build folder
# (FLOW_BUILD), from the flavour step's database ($build/6_2_drt.odb).
#
# The cells that it may change are a macro's own clock cells: the buffers
# and the clock gate above its clock pin, up to the first cell whose
# fanout reaches a register, so that no register clock moves. Each of them
# may take any buffer (or clock gate) size that the kit offers in the L,
# R or SL flavour and that fits on its site without moving. The choice is
# greedy: in each pass, every single change is timed at sign-off's
# extraction, and the one that leaves the macros below the changed cells
# furthest inside the window (the smallest distance to 10 or 40 ps at
# either corner) is kept, when the paths into and out of those macros keep
# 5 ps of setup and hold, and the enable pins of a changed clock gate keep
# 5 ps or what they had. Passes stop once every such macro lies 2 ps
# inside the window, or when no change gains 0.05 ps. The extraction of a
# resized cell's nets is the old one until the route step: the pins of
# two sizes of a cell lie within a cell width of each other, and the
# finish step's extraction gives the figures that count. (The finish
# step's report calls the middle column of its figures "repaired" and
# says that changed nets are on placement estimates there; for this step
# that column holds the old extraction of the changed nets.)

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/clock.tcl

set threads $::env(NUM_THREADS)

# The procedures that this step shares with the repair rounds and the
# flavour step are read from their scripts, so that they stay one text.
proc shared_proc {path name} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set start [string first "\nproc $name \{" $text]
    if {$start < 0} {
        error "macro_clock_size: [file tail $path] has no procedure $name"
    }
    set end [string first "\n\}\n" $text $start]
    uplevel #0 [string range $text [expr {$start + 1}] [expr {$end + 2}]]
}
foreach name {signoff_parasitics read_parasitics slack_figures slew_figures record_figures
              cell_state signal_net cell_nets} {
    shared_proc $flow_dir/eco.tcl $name
}
foreach name {pin_name macro_lead macro_slacks sinks_below cone_slacks} {
    shared_proc $flow_dir/macro_clock_vt.tcl $name
}

# ==========================================================================
# Design at sign-off's extraction
# ==========================================================================

# CLOCK_SIZE_PARASITICS may name the folder of a sign-off run on the same
# routing; the make stage extracts.
if {[info exists ::env(CLOCK_SIZE_PARASITICS)] && $::env(CLOCK_SIZE_PARASITICS) ne ""} {
    set parasitics_in $::env(CLOCK_SIZE_PARASITICS)
    foreach tag {SS FF} {
        if {![file exists $parasitics_in/parasitics/$tag.spef]} {
            error "macro_clock_size: no $tag.spef in $parasitics_in"
        }
    }
} else {
    set parasitics_in $build/eco_parasitics_in
    signoff_parasitics $build/6_2_drt.odb $parasitics_in $threads
}

read_libraries
read_db $build/6_2_drt.odb
setup_design
set ::clock_tree_built 1
set block [ord::get_db_block]

# As in the repair rounds: the SDC at sign-off's parasitics, read again
# after it.
read_parasitics $parasitics_in
read_sdc $::env(SDC_FILE)
flow_constraints
read_parasitics $parasitics_in

set figures {}
record_figures routed

set spec_low 10.0
set spec_high 40.0
set spare 2.0
set least_gain 0.05
set margin 5.0
set max_passes 4
set means [dict create ss [mean_arrival_ps ss] ff [mean_arrival_ps ff]]

# ==========================================================================
# Candidates
# ==========================================================================

# The distance of the macros' leads to the nearer bound of the window, the
# smallest over the macros and both corners, in ps; negative outside it
proc window_margin {macros} {
    global spec_low spec_high
    set worst 1e6
    foreach macro $macros {
        foreach corner {ss ff} {
            set lead [macro_lead $macro $corner]
            set worst [expr {min($worst, $lead - $spec_low, $spec_high - $lead)}]
        }
    }
    return $worst
}

proc leads_text {macros} {
    return [join [lmap macro $macros {
        format "%s %.1f %.1f" [plain_name [$macro getName]] [macro_lead $macro ss] [macro_lead $macro ff]
    }] ", "]
}

# A macro's own clock cells, from its clock pin upward: buffers and clock
# gates whose fanout reaches macros only
proc own_clock_cells {macro} {
    set cells {}
    set net [[$macro findITerm clk] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        set name [[$cell getMaster] getName]
        if {![regexp {^(BUF|ICG)} $name -> kind]} break
        set output [$cell findITerm [expr {$kind eq "ICG" ? "GCLK" : "Y"}]]
        foreach sink [sinks_below [$output getNet]] {
            if {![[$sink getMaster] isBlock]} {
                return $cells
            }
        }
        lappend cells $cell
        set net [[$cell findITerm [expr {$kind eq "ICG" ? "CLK" : "A"}]] getNet]
    }
    return $cells
}

# The free width from a cell's left edge to the next cell or macro in its
# row, in database units
proc free_width {cell} {
    global block
    lassign [$cell getLocation] x y
    set top [expr {$y + [[$cell getMaster] getHeight]}]
    set right [[$block getCoreArea] xMax]
    foreach other [$block getInsts] {
        if {$other eq $cell} continue
        set box [$other getBBox]
        if {[$box yMin] < $top && [$box yMax] > $y && [$box xMax] > $x && [$box xMin] < $right} {
            set right [expr {max($x, [$box xMin])}]
        }
    }
    return [expr {$right - $x}]
}

# Masters of the same kind as a cell, in every size and in the L, R and
# SL flavours, with the same pins, that fit where the cell stands: no
# wider than the free width of its row
proc size_masters {cell} {
    set old [$cell getMaster]
    if {![regexp {^(BUF|ICG)x[0-9]+f?_ASAP7_75t_(L|R|SL)$} [$old getName] -> kind]} {
        return {}
    }
    set pins [lsort [lmap m [$old getMTerms] {$m getName}]]
    set room [free_width $cell]
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {$name eq [$old getName] || [$master getHeight] != [$old getHeight]} continue
            if {![regexp "^${kind}x\[0-9\]+f?_ASAP7_75t_(L|R|SL)\$" $name]} continue
            if {[lsort [lmap m [$master getMTerms] {$m getName}]] ne $pins} continue
            if {[$master getWidth] > $room} continue
            lappend masters $name
        }
    }
    return $masters
}

proc set_master {cell master} {
    replace_cell [get_cells [plain_name [$cell getName]]] [lindex [get_lib_cells */$master] 0]
}

# Setup and hold at the enable pins of a clock gate, in ps; 1e6 for a buffer
proc gate_slacks {cell} {
    if {![string match ICG* [[$cell getMaster] getName]]} {
        return {1e6 1e6}
    }
    set setup 1e6
    set hold 1e6
    foreach mterm {ENA SE} {
        set pin [sta::find_pin [plain_name "[$cell getName]/$mterm"]]
        if {$pin eq "" || $pin eq "NULL"} continue
        foreach {property name} {slack_max setup slack_min hold} {
            set slack [get_property $pin $property]
            if {$slack ne "INF" && $slack < [set $name]} {
                set $name $slack
            }
        }
    }
    return [list $setup $hold]
}

# ==========================================================================
# Search
# ==========================================================================

set report [open $reports/macro_clock_size.txt w]
puts $report "SRAM clocks outside the specification's window of $spec_low to $spec_high ps ahead of the registers'"
puts $report "mean after the flavour step, and the sizes given to their own clock cells (leads in ps at SS and FF,"
puts $report "timed at sign-off's extraction of the flavour step's result, with the old extraction of changed nets)"

set cells_before {}
set nets_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
    dict set nets_before [$inst getName] [cell_nets $inst]
}

set outside {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [window_margin [list $inst]] < 0} {
        lappend outside $inst
    }
}
set changes {}
set done {}
foreach macro $outside {
    if {[dict exists $done [$macro getName]]} continue
    set cells [own_clock_cells $macro]
    if {![llength $cells]} {
        puts $report "  [plain_name [$macro getName]]: no clock cell of its own"
        continue
    }
    # The macros below the topmost own cell are the ones that can move
    set top [lindex $cells end]
    set top_output [$top findITerm [expr {[string match ICG* [[$top getMaster] getName]] ? "GCLK" : "Y"}]]
    set macros [sinks_below [$top_output getNet]]
    foreach other $macros {
        dict set done [$other getName] 1
    }
    set before [window_margin $macros]
    puts $report ""
    puts $report "  macros: [leads_text $macros]"
    puts $report [format "  margin to the window %+.2f ps; own clock cells: %s" $before \
                      [join [lmap cell $cells {format "%s (%s)" [plain_name [$cell getName]] [[$cell getMaster] getName]}] ", "]]
    lassign [macro_slacks $macros] macro_setup macro_hold
    set candidates {}
    foreach cell $cells {
        dict set candidates [$cell getName] [size_masters $cell]
    }
    set current $before
    for {set pass 1} {$pass <= $max_passes && $current < $spare} {incr pass} {
        set best ""
        foreach cell $cells {
            set old [[$cell getMaster] getName]
            lassign [gate_slacks $cell] gate_setup gate_hold
            foreach master [dict get $candidates [$cell getName]] {
                set_master $cell $master
                set result [window_margin $macros]
                if {$best eq "" || $result > [lindex $best 2]} {
                    lassign [macro_slacks $macros] setup hold
                    lassign [gate_slacks $cell] after_setup after_hold
                    if {$setup >= min($margin, $macro_setup) && $hold >= min($margin, $macro_hold)
                        && $after_setup >= min($margin, $gate_setup) && $after_hold >= min($margin, $gate_hold)} {
                        set best [list $cell $master $result $old]
                    }
                }
            }
            set_master $cell $old
        }
        if {$best eq "" || [lindex $best 2] < $current + $least_gain} {
            puts $report "  pass $pass: no change gains $least_gain ps"
            break
        }
        lassign $best cell master result old
        set_master $cell $master
        dict set changes [$cell getName] [list $old $master]
        puts $report [format "  pass %d: %s %s -> %s, margin %+.2f -> %+.2f ps" $pass \
                          [plain_name [$cell getName]] $old $master $current $result]
        set current $result
    }
    lassign [macro_slacks $macros] setup hold
    puts $report "  after: [leads_text $macros]"
    puts $report [format "  macros' paths: setup %+.1f, hold %+.1f ps (before %+.1f, %+.1f)" \
                      $setup $hold $macro_setup $macro_hold]
}
if {![llength $outside]} {
    puts $report ""
    puts $report "  none"
}
puts $report ""
puts $report "Cells changed: [dict size $changes]"
close $report

record_figures repaired

# ==========================================================================
# Changed nets
# ==========================================================================

# A wider cell must stand on free sites, which size_masters made sure of;
# the check stops the step otherwise.
check_placement -verbose

set resized {}
set changed {}
dict for {name change} $changes {
    dict incr resized [join $change " -> "]
    set inst [$block findInst $name]
    foreach net_name [concat [dict values [cell_nets $inst]] [dict values [dict get $nets_before $name]]] {
        dict set changed $net_name 1
    }
}

# As in the repair rounds, the changed nets lose their wires and are routed
# in the route step's scratch session.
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
if {![llength $rerouted]} {
    # Nothing to route: the make stage takes the flavour step's database
    set stream [open $build/clock_size_unchanged w]
    close $stream
    exit
}
global_connect
write_def $build/eco_full.def
set stream [open $build/eco_nets.txt w]
puts $stream $rerouted
close $stream

set added {}
set moved 0
set removed 0
set skew_moves {}
set capture_moves {}
set window_moves {}
set stream [open $build/eco_state.tcl w]
foreach name {figures added resized moved removed rerouted skew_moves capture_moves window_moves} {
    puts $stream [list set $name [set $name]]
}
close $stream
