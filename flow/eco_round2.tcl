# ==========================================================================
# eco_round2.tcl : second repair round, at sign-off's extraction of the
#                  first round's routed result
# ==========================================================================

# The first round (eco.tcl) repairs the detailed route at sign-off's
# extraction, but times what it changes on placement estimates until the
# change is routed. Its result is extracted by sign-off in its finish step,
# and this round repairs that result at that extraction, in a build folder
# of its own (FLOW_BUILD), from the first round's folder (ECO_INPUT). It
# writes the same files as the first round's repair step, and eco.tcl's
# route, check and finish steps then run in this round's folder.
#
# Its steps, each for a cause read on the first round's result:
# - Clock slew. Launch skew moves a register onto the input net of a
#   delay cell, and that can be a net of the tree's upper levels, whose
#   slew the register then sees. Register clock pins over the bound at TT
#   get a buffer of their own, placed among them, on the same net.
# - Macro clock windows. A macro clock net outside the specification's
#   window, or over the slew bound, takes the best of a wider set of cells
#   than the first round tries.
# - Setup. Cells of paths within the margin take the SLVT flavour of the
#   same cell. The flavours of a cell have the same footprint and pins, so
#   their nets keep their wires and their extraction. Where a path is left
#   within 5 ps, its start register moves onto such a buffer, or a new
#   one, on the input net of a delay cell above its leaf (launch skew).
# - Hold. The tree nets that this round rewires are routed again, and
#   every register below them in the tree, not only on them, gets 10 ps
#   more hold uncertainty while hold is repaired.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/clock.tcl

set threads $::env(NUM_THREADS)
set input $::env(ECO_INPUT)

# The procedures that both rounds use are read from the first round's
# script, so that they stay one text.
set stream [open $flow_dir/eco.tcl]
set eco_text [read $stream]
close $stream
proc eco_proc {name} {
    global eco_text
    set start [string first "\nproc $name \{" $eco_text]
    if {$start < 0} {
        error "eco2: eco.tcl has no procedure $name"
    }
    set end [string first "\n\}\n" $eco_text $start]
    uplevel #0 [string range $eco_text [expr {$start + 1}] [expr {$end + 2}]]
}
foreach name {slack_figures slew_figures record_figures cell_state signal_net cell_nets
              input_setup_slack output_setup_slack endpoint_slack repair_on_estimates} {
    eco_proc $name
}

# ==========================================================================
# Corners
# ==========================================================================

# Sign-off judges the clock slew at TT, so this round reads the TT views
# and the TT extraction as well.
proc read_libraries_tt {} {
    global lib_dir platform
    source $platform/liberty_suppressions.tcl
    suppress_message STA 1111
    define_corners ss ff tt
    foreach {corner tag} {ss SS ff FF tt TT} {
        foreach vt {L R SL} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
        }
        foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
}

proc read_parasitics_tt {folder} {
    read_spef -corner ss $folder/parasitics/SS.spef
    read_spef -corner ff $folder/parasitics/FF.spef
    read_spef -corner tt $folder/parasitics/TT.spef
}

set parasitics_in $input/eco_parasitics_out
foreach tag {SS FF TT} {
    if {![file exists $parasitics_in/parasitics/$tag.spef]} {
        error "eco2: no $tag.spef in $parasitics_in"
    }
}

read_libraries_tt
read_db $input/6_3_eco.odb
setup_design
set ::clock_tree_built 1
set block [ord::get_db_block]

# As in the first round: the SDC at sign-off's parasitics, which are read
# again after it and after placement estimates of every net, so that the
# nets that this round changes are estimated again from placement.
read_parasitics_tt $parasitics_in
read_sdc $::env(SDC_FILE)
flow_constraints
estimate_parasitics -placement
read_parasitics_tt $parasitics_in

set figures {}
record_figures routed

# ==========================================================================
# Clock slew at TT
# ==========================================================================

# Sign-off's limit on the clock slew at TT, and the round's bound under it
set clock_slew_limit 60.0
set clock_slew_bound 55.0

# The slew at a pin at TT, read from a path through it. A register whose
# output starts no path gives none.
proc tt_slew_ps {pin_name} {
    sta::redirect_string_begin
    report_checks -through [get_pins $pin_name] -scenes tt -path_delay max -fields slew \
        -format full_clock_expanded -digits 1
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+[\^v]\s+(\S+)\s} $line -> slew pin]
            && $pin eq $pin_name && [string is double -strict $slew]} {
            return $slew
        }
    }
    return ""
}

# Register and macro clock pins whose slew at TT passes the bound. The
# worst slew over the corners is read first for every pin, and only pins
# over the bound there are read at TT.
proc clock_slew_over {bound} {
    set over {}
    set unread {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $bound} continue
        set name [plain_name [get_full_name $pin]]
        set tt [tt_slew_ps $name]
        if {$tt eq ""} {
            lappend unread $name
        } elseif {$tt > $bound} {
            dict set over $name $tt
        }
    }
    if {[llength $unread]} {
        error "eco2: no path gives the TT slew at [llength $unread] clock pins: [lrange $unread 0 4]"
    }
    return $over
}

# Kept apart from the first round's figures, which the finish step extends.
# Sign-off's clocks check judges the register clock pins (W4 named two,
# at 68.8 and 62.3 ps, as read here too); the macros' clock pins are
# counted apart.
set clock_figures {}
proc clock_slew_figure {label} {
    global clock_figures clock_slew_limit
    set over [clock_slew_over $clock_slew_limit]
    foreach kind {registers macros} {
        set worst 0.0
        set pin -
        set count 0
        dict for {name slew} $over {
            set inst [[sta::sta_to_db_pin [sta::find_pin $name]] getInst]
            if {[[$inst getMaster] isBlock] != ($kind eq "macros")} continue
            incr count
            if {$slew > $worst} {
                set worst $slew
                set pin $name
            }
        }
        dict set clock_figures "$kind $label" [format "%.1f (%d), worst at %s" $worst $count $pin]
    }
}
clock_slew_figure routed

# ==========================================================================
# Clock tree
# ==========================================================================

# As in the first round: the tree's nets and buffers are marked against
# repair, clock gates excepted, and unmarked before the block is written.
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
set marked [concat $clock_nets [lmap inst $clock_cells {
    expr {[string match ICG* [[$inst getMaster] getName]] ? [continue] : $inst}
}]]
foreach object $marked {
    if {[$object isDoNotTouch]} {
        error "eco2: [$object getName] is already marked do-not-touch"
    }
    $object setDoNotTouch 1
}
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        error "eco2: clock pin [get_full_name $pin] is on [$net getName], which is no clock net"
    }
}

set cells_before {}
set nets_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
    dict set nets_before [$inst getName] [cell_nets $inst]
}

# Slew and load are repaired as in the first round, to 10% below Liberty's
# limits. This also lets the resizer follow the odb edits below: without
# a resizer command first, it refused hold repair after them (EST-0104).
repair_design -slew_margin 10 -max_utilization 80

# ==========================================================================
# Tap buffers
# ==========================================================================

# A tap is a clock buffer on a tree net that drives registers moved off
# their leaf. It sits at the middle of its registers.
set tap_master BUFx4_ASAP7_75t_L
set taps {}
set tap_cells {}
set rewired_nets {}

proc iterms_middle {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Puts the clock pins (odb iterms, all on the tree net) behind a new tap
# on that net and returns the tap cell
proc add_tap {net iterms} {
    global block tap_master taps tap_cells rewired_nets
    set marked [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_delay $block $net $iterms 1 $tap_master [iterms_middle $iterms]
    $net setDoNotTouch $marked
    set output [[lindex $iterms 0] getNet]
    set cell [[net_driver $output] getInst]
    $cell setDoNotTouch 1
    $output setDoNotTouch 1
    dict set taps [$net getName] [$cell getName]
    lappend tap_cells $cell
    dict set rewired_nets [$net getName] 1
    dict set rewired_nets [$output getName] 1
    return $cell
}

# ==========================================================================
# Clock slew
# ==========================================================================

set slew_moves {}
set over [clock_slew_over $clock_slew_bound]
set groups {}
dict for {name slew} $over {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    # The delay cells that the first round put in front of four macros'
    # clock pins drive them at up to 69.4 ps at TT (E8's result), which
    # sign-off's clocks check did not name in W4: it named two register
    # pins only. No step of this round changes those cells.
    if {[$iterm getInst] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
        puts "eco2: macro clock pin $name is over the bound; no tap is made for it"
        continue
    }
    if {[[$iterm getInst] findITerm D] eq "NULL"} {
        error "eco2: clock pin $name over the bound is neither a register's nor a macro's"
    }
    dict lappend groups [[$iterm getNet] getName] $iterm
}
dict for {net_name iterms} $groups {
    set net [$block findNet $net_name]
    set before [lmap iterm $iterms {clock_arrival_ps [plain_name "[[$iterm getInst] getName]/CLK"] ss}]
    set cell [add_tap $net $iterms]
    foreach iterm $iterms before_ps $before {
        set name [plain_name "[[$iterm getInst] getName]/CLK"]
        dict set slew_moves [plain_name [[$iterm getInst] getName]] \
            [list $net_name [$cell getName] [dict get $over $name] [tt_slew_ps $name] \
                 [expr {[clock_arrival_ps $name ss] - $before_ps}] \
                 [output_setup_slack [$iterm getInst]]]
    }
}

# ==========================================================================
# Macro clock windows
# ==========================================================================

# The specification wants each SRAM clock 10 to 40 ps ahead of the
# registers' mean at SS and at FF. The first round's window step tried one
# or two BUFx2 cells only, and found none that put L1 bank 1 and the four
# macros of L3 banks 2 and 3 (+51.4 to +54.3 ps at SS, +26.8 to +29.4 ps
# at FF in E8's result) inside the window at both corners. Their read
# paths had over 600 ps of setup slack at SS, so setup did not bar a cell.
# The BUFx2 cells that it did place drive four macro clock pins at 60 to
# 69.4 ps of slew at TT.
#
# Here a macro clock net whose macros lie outside the window (with 2 ps to
# spare), or whose pins see more than the slew bound at TT, takes the cell
# among one BUFx2, BUFx3, BUFx4 or BUFx6f of each flavour that puts every
# macro on it inside the window at both corners, keeps 5 ps of setup on
# the paths that they start and the slew bound at their pins, and leaves
# the macros earliest at FF: a later macro clock costs the macro's inputs
# hold at FF, as much as the delay. A net behind a delay cell of the first
# round has that cell's master replaced; another net gets a new cell,
# placed at the macro's clock pin.
set window_low 12.0
set window_high 38.0
set window_masters {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx6f} {
    foreach flavour {SL L R} {
        lappend window_masters ${size}_ASAP7_75t_$flavour
    }
}
set ::window_means [dict create ss [mean_arrival_ps ss] ff [mean_arrival_ps ff]]

# The lead of the macros of a list of clock pins over the registers' mean,
# the smallest and the largest at each corner, in ps
proc macro_leads {iterms} {
    set leads {}
    foreach corner {ss ff} {
        set low ""
        set high ""
        foreach iterm $iterms {
            set name [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set lead [expr {[dict get $::window_means $corner] - [clock_arrival_ps $name $corner]}]
            if {$low eq "" || $lead < $low} {
                set low $lead
            }
            if {$high eq "" || $lead > $high} {
                set high $lead
            }
        }
        lappend leads $low $high
    }
    return $leads
}

proc macro_slew {iterms} {
    set worst 0.0
    foreach iterm $iterms {
        set slew [tt_slew_ps [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        if {$slew eq ""} {
            error "eco2: no path gives the TT slew at the clock pin of [[$iterm getInst] getName]"
        }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

# The trial's figures: its score (lower is better, "" outside the bounds),
# leads, slew and the setup of the paths that the macros start
proc window_trial {iterms} {
    global window_low window_high clock_slew_bound
    lassign [macro_leads $iterms] ss_low ss_high ff_low ff_high
    set slew [macro_slew $iterms]
    set outputs [tcl::mathfunc::min {*}[lmap iterm $iterms {output_setup_slack [$iterm getInst]}]]
    set score ""
    if {$ss_low >= $window_low && $ss_high <= $window_high && $ff_low >= $window_low
        && $ff_high <= $window_high && $slew <= $clock_slew_bound && $outputs >= 5.0} {
        set score [expr {-$ff_low}]
    }
    return [list $score $ss_low $ss_high $ff_low $ff_high $slew $outputs]
}

set window_moves2 {}
set window_cells2 {}
set window_replaced {}
set window_groups {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend window_groups [[$iterm getNet] getName] $iterm
}
dict for {net_name iterms} $window_groups {
    set net [$block findNet $net_name]
    set before [window_trial $iterms]
    if {[lindex $before 0] ne ""} continue
    lassign $before score ss_low ss_high ff_low ff_high slew
    set driver [[net_driver $net] getInst]
    set own [expr {[string match clkdelay_* [$driver getName]]
                   && [llength [$net getITerms]] == [llength $iterms] + 1}]
    set best ""
    if {$own} {
        # The first round's cell: its master is replaced in place
        set original [[$driver getMaster] getName]
        $driver setDoNotTouch 0
        foreach master $window_masters {
            replace_cell [get_cells [plain_name [$driver getName]]] [lindex [get_lib_cells */$master] 0]
            set trial [window_trial $iterms]
            if {[lindex $trial 0] ne "" && ($best eq "" || [lindex $trial 0] < [lindex $best 1])} {
                set best [list $master {*}$trial]
            }
        }
        set chosen [expr {$best eq "" ? $original : [lindex $best 0]}]
        replace_cell [get_cells [plain_name [$driver getName]]] [lindex [get_lib_cells */$chosen] 0]
        $driver setDoNotTouch 1
        if {$chosen ne $original} {
            lappend window_replaced [$driver getName]
            dict set rewired_nets [[[$driver findITerm A] getNet] getName] 1
        }
        set cell $driver
        set kind "replaced $original"
    } else {
        set net_marked [$net isDoNotTouch]
        $net setDoNotTouch 0
        set location [iterms_middle $iterms]
        foreach master $window_masters {
            insert_delay $block $net $iterms 1 $master $location
            set trial [window_trial $iterms]
            set cell [[net_driver [[lindex $iterms 0] getNet]] getInst]
            set output [[$cell findITerm Y] getNet]
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $net
            }
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
            if {[lindex $trial 0] ne "" && ($best eq "" || [lindex $trial 0] < [lindex $best 1])} {
                set best [list $master {*}$trial]
            }
        }
        set cell ""
        if {$best ne ""} {
            insert_delay $block $net $iterms 1 [lindex $best 0] $location
            set cell [[net_driver [[lindex $iterms 0] getNet]] getInst]
            $cell setDoNotTouch 1
            [[$cell findITerm Y] getNet] setDoNotTouch 1
            lappend window_cells2 $cell
            dict set rewired_nets $net_name 1
            dict set rewired_nets [[[$cell findITerm Y] getNet] getName] 1
        }
        $net setDoNotTouch $net_marked
        set kind "new"
    }
    set names [join [lmap iterm $iterms {plain_name [[$iterm getInst] getName]}] ", "]
    if {$best eq ""} {
        dict set window_moves2 $names [list none - $ss_high $ff_low $slew - - - -]
    } else {
        lassign $best master score after_ss_low after_ss_high after_ff_low after_ff_high after_slew
        dict set window_moves2 $names [list $kind $master $ss_high $ff_low $slew \
                                           $after_ss_high $after_ff_low $after_slew [$cell getName]]
        if {$own && $master ne $original} {
            dict set rewired_nets $net_name 1
        }
    }
}

# ==========================================================================
# Margins below rewired tree nets
# ==========================================================================

# The register clock pins in the tree below a net, through buffers and
# clock gates
proc clock_sinks_below {net} {
    set sinks {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[$inst findITerm D] ne "NULL"} {
                lappend sinks [sta::find_pin [plain_name "[$inst getName]/[[$iterm getMTerm] getName]"]]
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal]} continue
                set next [$output getNet]
                if {$next ne "NULL" && [$next getSigType] eq "CLOCK"} {
                    lappend nets $next
                }
            }
        }
    }
    return $sinks
}

# The first round lost 10.9 ps of hold at FF between its repair and the
# extraction of its result, on registers below the tree net
# clknet_4_8__leaf_clk_regs, which it had rewired: the tree buffers west
# of its driver came 8.6 to 12.6 ps later at FF once the net was routed
# again, and the first
# round's extra uncertainty covered only the net's own sinks. Every
# register below a net that this round rewires therefore gets 10 ps more
# uncertainty, for setup and hold, while this round repairs. The macros
# are left out: the net from a macro's window cell, which sits at its
# clock pin, to the pin is a stub, and the net into the cell is the
# macro's own clock net of before, with the same ends. With the 10 ps
# on them as well, a trial of this round found 465 endpoints within the
# hold margin, against 88 without the window step.
set margin_sinks {}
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
    # A register's data pin shows whether the timer reads the uncertainty
    set probe ""
    foreach sink $sinks {
        if {![string match */CLK [get_full_name $sink]]} continue
        set candidate [sta::find_pin [regsub {/CLK$} [get_full_name $sink] /D]]
        if {[string is double -strict [get_property $candidate slack_min]]} {
            set probe $candidate
            break
        }
    }
    if {$probe eq ""} {
        error "eco2: no register below the rewired tree nets has a hold slack to probe"
    }
    set before [get_property $probe slack_min]
    set_clock_uncertainty -setup 40 $sinks
    set_clock_uncertainty -hold 18 $sinks
    set after [get_property $probe slack_min]
    puts [format "eco2: %d clock pins below rewired tree nets get 10 ps more uncertainty; probe %s %.1f -> %.1f ps" \
              [llength $sinks] [get_full_name $probe] $before $after]
    if {abs($before - $after - 10.0) > 1.0} {
        error "eco2: the timer did not read the pin uncertainty ($before -> $after ps at [get_full_name $probe])"
    }
    set margin_sinks [lsort -unique [concat $margin_sinks $sinks]]
}
widen_margins

# ==========================================================================
# Setup: flavour swaps
# ==========================================================================

set setup_margin 10.0

# The SLVT flavour of a library cell, or "" where the cell is SLVT already,
# barred, or has no such flavour
proc slvt_flavour {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> base]} {
        return ""
    }
    set flavour ${base}_ASAP7_75t_SL
    if {[[ord::get_db] findMaster $flavour] eq "NULL"} {
        return ""
    }
    # The bars of setup_design
    foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*} {
        if {[string match $pattern $flavour]} {
            return ""
        }
    }
    return $flavour
}

set vt_swaps {}
for {set pass 1} {$pass <= 4} {incr pass} {
    set candidates {}
    foreach path [find_timing_paths -path_delay max -scenes ss -slack_max $setup_margin \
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

# ==========================================================================
# Setup: launch skew onto taps
# ==========================================================================

# As in the first round, a register that starts a path within 5 ps and
# hangs behind delay cells moves up the tree, here onto a tap on the input
# net of a delay cell above its leaf, so that the tree net does not see
# the register's wire and pin. A tap that this round made on that net is
# taken if there is one. The move stays when the path clears 5 ps and the
# register's own inputs keep 10 ps; otherwise it is undone.
proc move_clock_pin {iterm net} {
    set old [$iterm getNet]
    $old setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $old setDoNotTouch 1
    $net setDoNotTouch 1
}

proc remove_tap {cell} {
    global taps tap_cells rewired_nets
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {$iterm eq [$cell findITerm Y]} continue
        move_clock_pin $iterm $input
    }
    dict unset taps [$input getName]
    dict unset rewired_nets [$output getName]
    set tap_cells [lsearch -all -inline -not $tap_cells $cell]
    # Destroying the cell disconnects its input from the tree net, which
    # move_clock_pin has marked as well.
    set marked [$input isDoNotTouch]
    $cell setDoNotTouch 0
    $output setDoNotTouch 0
    $input setDoNotTouch 0
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    $input setDoNotTouch $marked
}

set skew_moves {}
for {set pass 1} {$pass <= 3} {incr pass} {
    set failing {}
    foreach path [find_timing_paths -path_delay max -scenes ss -slack_max 5.0 \
                      -group_path_count 1000 -endpoint_path_count 1] {
        lappend failing [list [get_property $path startpoint] [get_property $path slack]]
    }
    set moves [dict size $skew_moves]
    foreach start_slack $failing {
        lassign $start_slack start before
        set iterm [sta::sta_to_db_pin $start]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        set clock_pin [$inst findITerm CLK]
        set name [plain_name [$inst getName]]
        if {$clock_pin eq "NULL" || [dict exists $skew_moves $name]} continue
        set leaf [$clock_pin getNet]
        if {[llength [$leaf getITerms]] < 3} continue
        set cell [get_cells -of_objects $start]
        set arrival [clock_arrival_ps $name/CLK ss]
        set inputs [input_setup_slack $cell]
        set net $leaf
        for {set hop 0} {$hop < 4} {incr hop} {
            set driver [net_driver $net]
            if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} break
            set buffer [$driver getInst]
            set net [[$buffer findITerm A] getNet]
            if {![string match clkdelay_* [$buffer getName]] || [lsearch $::tap_cells $buffer] >= 0} continue
            if {[dict exists $taps [$net getName]]} {
                set tap [$block findInst [dict get $taps [$net getName]]]
                move_clock_pin $clock_pin [[$tap findITerm Y] getNet]
                set new_tap 0
            } else {
                move_clock_pin $clock_pin $net
                set tap [add_tap $net [list $clock_pin]]
                set new_tap 1
            }
            set gain [expr {$arrival - [clock_arrival_ps $name/CLK ss]}]
            set after [output_setup_slack $inst]
            set inputs_after [input_setup_slack $cell]
            if {$after >= 5.0 && $inputs_after >= 10.0} {
                dict set skew_moves $name [list [$leaf getName] [[$clock_pin getNet] getName] $gain $before $inputs_after]
                dict set rewired_nets [$leaf getName] 1
                break
            }
            if {$new_tap} {
                remove_tap $tap
            }
            move_clock_pin $clock_pin $leaf
            if {$inputs_after < 10.0} break
        }
    }
    if {[dict size $skew_moves] == $moves} break
}

# ==========================================================================
# Hold
# ==========================================================================

# Every endpoint keeps 5 ps over the SDC's uncertainty, and those below
# rewired tree nets 10 ps more, as set above.
widen_margins
set hold_margin 5
set hold_ends {}
foreach corner {ff ss} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        dict set hold_ends [get_full_name [get_property $path endpoint]] 1
    }
}
repair_on_estimates -hold -hold_margin $hold_margin -max_utilization 80 -skip_buffer_removal
if {[llength $margin_sinks]} {
    unset_clock_uncertainty -setup $margin_sinks
    unset_clock_uncertainty -hold $margin_sinks
}

# ==========================================================================
# Placement
# ==========================================================================

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [cell_state $inst]} continue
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

# As in the first round, except that a cell that only took another flavour
# in its place keeps the wires of its nets: the flavours differ only in
# their threshold implant layers (the kit's three cell LEFs were compared).
proc same_footprint {old new} {
    regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_base
    regsub {_ASAP7_75t_(L|R|SL)$} $new {} new_base
    return [expr {$old_base eq $new_base}]
}

set added {}
set resized {}
set moved 0
set changed {}
set flavour_only 0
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
        if {$whole && $old_master eq $master} {
            incr moved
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
set removed 0
dict for {name state} $cells_before {
    if {[$block findInst $name] ne "NULL"} continue
    incr removed
    foreach net_name [dict values [dict get $nets_before $name]] {
        dict set changed $net_name 1
    }
}

foreach inst [lsort -unique $clock_cells] {
    if {[$inst getName] in $window_replaced} continue
    if {[dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
        error "eco2: clock tree cell [$inst getName] was changed"
    }
}
foreach net $clock_nets {
    if {[dict exists $changed [$net getName]] && ![dict exists $rewired_nets [$net getName]]} {
        error "eco2: clock net [$net getName] was changed"
    }
}
foreach object [concat $marked $tap_cells $window_cells2] {
    $object setDoNotTouch 0
}
foreach name [dict keys $rewired_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
    }
}

record_figures repaired
clock_slew_figure repaired

# ==========================================================================
# Outputs
# ==========================================================================

# The files of the first round's repair step, for eco.tcl's route, check
# and finish steps in this folder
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
write_def $build/eco_full.def
set stream [open $build/eco_nets.txt w]
puts $stream $rerouted
close $stream

set capture_moves {}
set window_moves {}
set stream [open $build/eco_state.tcl w]
foreach name {figures added resized moved removed rerouted skew_moves capture_moves window_moves} {
    puts $stream [list set $name [set $name]]
}
close $stream

# What the round did that the finish step's report does not show
set stream [open $reports/eco_round2.txt w]
puts $stream "Second repair round, at sign-off's extraction of the first round's result"
puts $stream ""
puts $stream "Register clock pins over [format %.0f $clock_slew_bound] ps of slew at TT, put on a tap (slews in ps at TT, arrival change and output slack in ps at SS)"
puts $stream [format "  %-44s %-30s %-14s %7s %7s %8s %8s" register "tree net" tap before after arrival outputs]
dict for {name move} $slew_moves {
    lassign $move net tap before after shift outputs
    puts $stream [format "  %-44s %-30s %-14s %7.1f %7s %+8.1f %+8.1f" $name $net $tap $before $after $shift $outputs]
}
puts $stream ""
puts $stream "Macro clock nets outside the window of [format %.0f $window_low] to [format %.0f $window_high] ps ahead, or over the slew bound at TT"
puts $stream "(leads in ps ahead of the registers' mean: the largest at SS and the smallest at FF; slew in ps at TT)"
puts $stream [format "  %-80s %-26s %-20s %7s %7s %6s   %7s %7s %6s" macros change cell ss ff slew ss ff slew]
dict for {names move} $window_moves2 {
    lassign $move kind master ss ff slew after_ss after_ff after_slew cell
    puts $stream [format "  %-80s %-26s %-20s %7.1f %7.1f %6.1f   %7s %7s %6s" $names "$kind $cell" $master $ss $ff $slew \
                      [expr {$after_ss eq "-" ? "-" : [format %.1f $after_ss]}] \
                      [expr {$after_ff eq "-" ? "-" : [format %.1f $after_ff]}] \
                      [expr {$after_slew eq "-" ? "-" : [format %.1f $after_slew]}]]
}
puts $stream ""
puts $stream "Cells given their SLVT flavour on paths within [format %.0f $setup_margin] ps at SS, wires kept: [dict size $vt_swaps] ($flavour_only in place)"
dict for {name swap} $vt_swaps {
    puts $stream [format "  %-44s %s -> %s" [plain_name $name] {*}$swap]
}
puts $stream ""
puts $stream "Registers moved onto a tap above their leaf (gain and slacks in ps at SS)"
puts $stream [format "  %-44s %-34s %-20s %6s %8s %8s" register "from net" "to net" gain path inputs]
dict for {name move} $skew_moves {
    lassign $move leaf net gain before inputs
    puts $stream [format "  %-44s %-34s %-20s %6.1f %+8.1f %+8.1f" $name $leaf $net $gain $before $inputs]
}
puts $stream ""
puts $stream [format "Clock pins given 10 ps more uncertainty during the repair: %d" [llength $margin_sinks]]
puts $stream [format "Endpoints within %d ps of hold at FF or SS before hold repair: %d" $hold_margin [dict size $hold_ends]]
puts $stream ""
puts $stream [format "%-22s %-22s %-22s" figure routed repaired]
dict for {figure stages} $figures {
    if {[string match "* worst" $figure]} continue
    puts $stream [format "%-22s %-22s %-22s" $figure [dict get $stages routed] [dict get $stages repaired]]
}
puts $stream ""
puts $stream "Clock slew at TT over [format %.0f $clock_slew_limit] ps (pins over)"
foreach kind {registers macros} {
    foreach stage {routed repaired} {
        puts $stream [format "  %-9s %-9s %s" $kind $stage [dict get $clock_figures "$kind $stage"]]
    }
}
close $stream
