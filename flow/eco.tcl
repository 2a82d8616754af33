# ==========================================================================
# eco.tcl : repair of the routed database at sign-off's parasitics
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/clock.tcl

set threads $::env(NUM_THREADS)

# ==========================================================================
# Timing repair on a routed block
# ==========================================================================

# repair_timing takes its parasitics source from design_is_routed: once
# every net has wires, it sets the source to detailed routing and opens an
# incremental global route, whose callback then marks the nets of each
# changed cell in a router that this session never filled. The first
# sizing move then stops on signal 11 (grt::GlobalRouter::addDirtyNet from
# dbInst::swapMaster). The repair here works on sign-off's SPEF and
# estimates the nets that it changes from placement, as the comment on the
# parasitics below says, so for the length of the command the kit's
# design_is_routed answers 0 and the source stays at placement. The kit's
# procedure is restored afterwards, also when the repair stops on an error.
proc repair_on_estimates {args} {
    if {[llength [info procs ::design_is_routed_kit]]} {
        error "eco: repair_on_estimates is already running"
    }
    rename ::design_is_routed ::design_is_routed_kit
    proc ::design_is_routed {args} { return 0 }
    try {
        return [repair_timing {*}$args]
    } finally {
        rename ::design_is_routed {}
        rename ::design_is_routed_kit ::design_is_routed
    }
}

# ==========================================================================
# Sign-off's parasitics
# ==========================================================================

# Sign-off extracts a database in a session of its own and writes one SPEF
# a corner. A failed or missing extraction stops the stage.
proc signoff_parasitics {odb folder cores} {
    exec signoff run signoff/sru.toml --only parasitics -D layout=$odb --out $folder -j $cores \
        >@ stdout 2>@ stderr
    foreach tag {SS FF} {
        if {![file exists $folder/parasitics/$tag.spef] || [file size $folder/parasitics/$tag.spef] == 0} {
            error "eco: sign-off wrote no $tag.spef for $odb"
        }
    }
}

proc read_parasitics {folder} {
    read_spef -corner ss $folder/parasitics/SS.spef
    read_spef -corner ff $folder/parasitics/FF.spef
}

# ==========================================================================
# Figures
# ==========================================================================

# Worst slack in ps, its endpoint and the number of failing endpoints
proc slack_figures {side corner} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends]} {
        set worst [lindex $ends 0]
        return [list [get_property $worst slack] [plain_name [get_full_name [get_property $worst endpoint]]] \
                    [llength $ends]]
    }
    # One path a group comes back, in no order of slack
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        error "eco: no $side path at $corner"
    }
    return [list [get_property $worst slack] [plain_name [get_full_name [get_property $worst endpoint]]] 0]
}

# Pins over Liberty's slew limit: the worst slew in ps, its pin and the count
proc slew_figures {corner} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner -digits 1 -no_line_splits
    set text [sta::redirect_string_end]
    set count 0
    set worst {0.0 -}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)} $line -> pin limit slew slack]} continue
        incr count
        if {$slew > [lindex $worst 0]} {
            set worst [list $slew [plain_name $pin]]
        }
    }
    return [list {*}$worst $count]
}

# One row a figure and corner, in the column of the given stage
proc record_figures {stage} {
    global figures
    foreach corner {ss ff} {
        lassign [slack_figures max $corner] slack pin count
        dict set figures "setup $corner" $stage [format "%+.1f (%d)" $slack $count]
        dict set figures "setup $corner worst" $stage $pin
        lassign [slack_figures min $corner] slack pin count
        dict set figures "hold $corner" $stage [format "%+.1f (%d)" $slack $count]
        dict set figures "hold $corner worst" $stage $pin
        lassign [slew_figures $corner] slew pin count
        dict set figures "slew $corner" $stage [format "%.1f (%d)" $slew $count]
        dict set figures "slew $corner worst" $stage $pin
    }
}

# ==========================================================================
# Feed rows of the mesh
# ==========================================================================

# The grid stage runs a VDD strap of M8 through every 25 um, so the VSS
# feed rows (50 um apart, 25 um along from the VDD rows) lie under VDD
# straps, and W2 read 6.79% of static drop on VSS with every VSS point
# 4 um from a VSS strap of M8. Each VDD strap on a VSS feed row moves up by
# the pair's offset (width and spacing), and a VSS strap with the vias of
# the VSS strap below it takes its place. M8 and M9 carry no signals and
# the new V7 vias land on the full-height M7 straps, so no signal wire is
# touched. The rows follow scripts/power_sources.tcl.
proc via_layers {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# The special boxes of a net in a band of rows: M8 wires and V7 and V8 vias
proc band_boxes {net y0 y1} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
            if {[$box isVia]} {
                if {[lindex [via_layers $box] 0] ni {M7 M8}} continue
            } elseif {[[$box getTechLayer] getName] ne "M8"} {
                continue
            }
            lappend boxes [list $swire $box]
        }
    }
    return $boxes
}

proc copy_box {swire box shift} {
    if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            set via [$box getBlockVia]
        }
        return [odb::dbSBox_create $swire $via $x [expr {$y + $shift}] [$box getWireShapeType]]
    }
    return [odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] \
                [$box xMax] [expr {[$box yMax] + $shift}] [$box getWireShapeType]]
}

# True when a box of the net on the layer covers the point
proc net_covers {net layer x y} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

proc m8_straps {net} {
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
    return [lsort -integer -index 0 $straps]
}

proc fix_feed_rows {} {
    global reports
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set vdd [$block findNet VDD]
    set vss [$block findNet VSS]
    set stream [open $reports/eco_feed_rows.txt w]
    puts $stream "VSS feed row   VDD strap of M8 moved            VSS strap of M8 added   vias added V7/V8"
    set fixed 0
    for {set row [expr {[$core yMin] + 50 * $dbu}]} {$row < [$core yMax]} {incr row [expr {50 * $dbu}]} {
        set strap ""
        foreach candidate [m8_straps $vdd] {
            if {[lindex $candidate 0] <= $row && $row <= [lindex $candidate 1]} {
                set strap $candidate
            }
        }
        if {$strap eq ""} continue
        lassign $strap y0 y1
        set below ""
        foreach candidate [m8_straps $vss] {
            if {[lindex $candidate 1] < $y0} {
                set below $candidate
            }
        }
        if {$below eq "" || [lindex $below 1] - [lindex $below 0] != $y1 - $y0} {
            error "eco: no VSS strap of M8 like the VDD strap at [expr {$y0 / double($dbu)}] um below it"
        }
        set shift [expr {$y0 - [lindex $below 0]}]
        set gap [expr {$y0 - [lindex $below 1]}]
        foreach other [concat [m8_straps $vdd] [m8_straps $vss]] {
            if {$other eq $strap} continue
            if {[lindex $other 0] < $y1 + $shift + $gap && [lindex $other 1] > $y0 + $shift - $gap} {
                error "eco: no room to move the VDD strap of M8 at [expr {$y0 / double($dbu)}] um"
            }
        }
        set vias {M7 0 M8 0}
        foreach pair [band_boxes $vss {*}$below] {
            lassign $pair swire box
            set copy [copy_box $swire $box $shift]
            if {[$box isVia]} {
                set bottom [lindex [via_layers $box] 0]
                lassign [$copy getViaXY] x y
                set lower [expr {$bottom eq "M7" ? "M7" : "M9"}]
                if {![net_covers $vss $lower $x $y]} {
                    error "eco: moved VSS via at ($x, $y) lands on no VSS $lower strap"
                }
                dict incr vias $bottom
            }
        }
        foreach pair [band_boxes $vdd $y0 $y1] {
            lassign $pair swire box
            copy_box $swire $box $shift
            odb::dbSBox_destroy $box
        }
        puts $stream [format "%8.2f um    %8.2f-%.2f to %.2f-%.2f um   %8.2f-%.2f um      %d/%d" \
                          [expr {$row / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] \
                          [expr {($y0 + $shift) / double($dbu)}] [expr {($y1 + $shift) / double($dbu)}] \
                          [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] [dict get $vias M7] [dict get $vias M8]]
        incr fixed
    }
    close $stream
    return $fixed
}

# ==========================================================================
# Scratch route
# ==========================================================================

# Marks the bins that a box touches, bloated by the halo
proc mark_bins {name box halo bin} {
    upvar $name bins
    for {set x [expr {([$box xMin] - $halo) / $bin}]} {$x <= ([$box xMax] + $halo) / $bin} {incr x} {
        for {set y [expr {([$box yMin] - $halo) / $bin}]} {$y <= ([$box yMax] + $halo) / $bin} {incr y} {
            set bins($x,$y) 1
        }
    }
}

proc in_bins {name box bin} {
    upvar $name bins
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            if {[info exists bins($x,$y)]} {
                return 1
            }
        }
    }
    return 0
}

# The shapes of a net's wire that lie in the window become special wiring,
# and the wire goes. Returns the number of shapes kept. The router reads a
# special wire without a shape type as a path whose ends run on by half
# its width, and a held wire then reached 9 nm (M2) to 12 nm (M4) past its
# real end in its eyes: a new wire's corner beyond that end looked like a
# run alongside it, and an end-of-line keep-out lay off by as much. Of the
# 70 violations of whole run W3, the one looked up in full (corner spacing
# on M2, 18.7 nm between corners where 20 are needed) was of that kind.
# The held wires are therefore given a shape type, which the router reads
# with square ends, as drawn.
proc hold_net {name net bin} {
    upvar $name bins
    set wire [$net getWire]
    set special ""
    set kept 0
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![in_bins bins $shape $bin]} continue
            if {$special eq ""} {
                set special [odb::dbSWire_create $net ROUTED]
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via {*}[$shape getViaXY] COREWIRE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
            }
            incr kept
        }
    }
    if {$kept} {
        odb::dbWire_destroy $wire
        $net clearGuides
        $net setSpecial
    }
    return $kept
}

proc read_layout {path} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
        read_lef $platform/lef/$macro.lef
    }
    read_def $path
}

# The scratch session reads the block from DEF and keeps the nets to be
# routed and what lies within 1 um of their guides and pins, on a grid of
# 1 um bins. The wires of other nets keep their shapes in that window as
# special wiring, which the router leaves alone, and it therefore needs no
# access point on their pins (the trap of DRT-1231 on untouched nets).
# Every other net and cell is taken out. A window of 3 um on 2 um bins
# held 29,000 nets and took the stage past 11.5 GB. (Trial E7 held the
# neighbours as ordinary nets with their pins taken off, for the router's
# incremental mode to leave alone; its first iteration did a tenth of its
# work in 3 minutes and no more in the next 9, at 16 GB, and it was
# stopped.)
proc route_scratch {} {
    global build reports
    set attempt $::env(ECO_ATTEMPT)
    if {$attempt == 1} {
        read_layout $build/eco_full.def
        set names [eco_nets]
    } else {
        read_layout $build/eco_routed.def
        set stream [open $build/eco_retry]
        set names [lsort -unique [read $stream]]
        close $stream
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bin $dbu
    set halo $dbu

    set changed {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: changed net $name is not in the DEF"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set changed $name $net
        grt::add_net_to_route $net
    }
    set stream [open $build/eco_attempt_nets.txt w]
    puts $stream [dict keys $changed]
    close $stream

    # The global router gives guides to the changed nets alone
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-M7 0.20
    global_route -allow_congestion -verbose

    array set window {}
    dict for {name net} $changed {
        foreach guide [$net getGuides] {
            mark_bins window [$guide getBox] $halo $bin
        }
        foreach iterm [$net getITerms] {
            mark_bins window [$iterm getBBox] $halo $bin
        }
    }

    set held 0
    set dropped 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
        if {[$net getWire] ne "NULL" && [hold_net window $net $bin]} {
            incr held
        } else {
            odb::dbNet_destroy $net
            incr dropped
        }
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [in_bins window [$inst getBBox] $bin]} continue
        odb::dbInst_destroy $inst
        incr removed
    }

    set stream [open $reports/eco_scratch.txt [expr {$attempt == 1 ? "w" : "a"}]]
    puts $stream "attempt $attempt"
    puts $stream [format "  %-32s %8d" "changed nets" [dict size $changed]]
    puts $stream [format "  %-32s %8d" "nets held in part as special wiring" $held]
    puts $stream [format "  %-32s %8d" "nets taken out" $dropped]
    puts $stream [format "  %-32s %8d" "cells kept" [llength [$block getInsts]]]
    puts $stream [format "  %-32s %8d" "cells taken out" $removed]
    close $stream

    detailed_route -output_drc $reports/eco_violations.rpt -droute_end_iter 12 -verbose 1
    file copy -force $reports/eco_violations.rpt $reports/eco_violations_$attempt.rpt
    write_def $build/eco_scratch.def

    # A violation against a held wire cannot be mended in this session,
    # because that wire is fixed here. Such nets are routed again in the
    # next attempt, together with what the check of the spliced block finds.
    set stream [open $reports/eco_violations.rpt]
    set held {}
    foreach line [split [read $stream] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {[regexp {^net:(\S+)$} $source -> name] && ![dict exists $changed $name]
                && $name ni {VDD VSS} && $name ni $held} {
                lappend held $name
            }
        }
    }
    close $stream
    set stream [open $build/eco_held_violations.txt w]
    puts $stream $held
    close $stream
}

# The changed nets, with those that a scratch route added
proc eco_nets {} {
    global build
    set names {}
    foreach path [list $build/eco_nets.txt $build/eco_nets_added.txt] {
        if {![file exists $path]} continue
        set stream [open $path]
        lappend names {*}[read $stream]
        close $stream
    }
    return [lsort -unique $names]
}

# The entries of a DEF file's NETS section, by net name, as lists of lines
proc def_nets {path} {
    set stream [open $path]
    set entries {}
    set inside 0
    while {[gets $stream line] >= 0} {
        if {[string match "NETS *" $line]} {
            set inside 1
        } elseif {[string match "END NETS*" $line]} {
            break
        } elseif {$inside} {
            if {[regexp {^\s*- (\S+)} $line -> name]} {
                set current $name
            }
            dict lappend entries $current $line
        }
    }
    close $stream
    return $entries
}

# Puts the wires of an attempt's scratch route into the block's DEF: the
# repaired block's for the first attempt, the last spliced one after it.
# A net keeps its entry up to its own wiring, which the scratch route's
# wiring replaces.
proc splice_routes {} {
    global build
    set attempt $::env(ECO_ATTEMPT)
    set source [expr {$attempt == 1 ? "$build/eco_full.def" : "$build/eco_routed.def"}]
    set stream [open $build/eco_attempt_nets.txt]
    set nets [read $stream]
    close $stream
    set routed [def_nets $build/eco_scratch.def]
    set input [open $source]
    set output [open $build/eco_routed.new w]
    set inside 0
    set entry {}
    set copied 0
    while {[gets $input line] >= 0} {
        if {[string match "NETS *" $line]} {
            set inside 1
        } elseif {[string match "END NETS*" $line]} {
            set inside 0
        }
        if {!$inside || [string match "NETS *" $line]} {
            puts $output $line
            continue
        }
        lappend entry $line
        if {![regexp {;\s*$} $line]} continue
        regexp {^\s*- (\S+)} [lindex $entry 0] -> name
        if {$name in $nets} {
            incr copied
            set first [lsearch [dict get $routed $name] {*+ ROUTED*}]
            if {$first < 0} {
                error "eco: $name was not routed in the scratch session"
            }
            set own [lsearch $entry {*+ ROUTED*}]
            if {$own > 0} {
                set entry [lrange $entry 0 [expr {$own - 1}]]
            } else {
                set entry [lreplace $entry end end [regsub {\s*;\s*$} [lindex $entry end] ""]]
            }
            lappend entry {*}[lrange [dict get $routed $name] $first end]
        }
        foreach entry_line $entry {
            puts $output $entry_line
        }
        set entry {}
    }
    close $input
    close $output
    if {$copied != [llength $nets]} {
        error "eco: $copied of [llength $nets] routed nets found in $source"
    }
    file rename -force $build/eco_routed.new $build/eco_routed.def
}

# The router's checker reads the spliced block, in tiles of 40 um around
# the wires of the attempt's nets, and every signal net of a violation
# between two nets is routed again in the next attempt. A tile that the
# checker cannot read stops the stage.
proc check_routes {} {
    global build reports
    set attempt $::env(ECO_ATTEMPT)
    read_layout $build/eco_routed.def
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tile [expr {40 * $dbu}]
    set margin $dbu
    set stream [open $build/eco_attempt_nets.txt]
    set nets [read $stream]
    close $stream

    array set tiles {}
    foreach name $nets {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "eco: $name has no wire after the splice"
        }
        set paths [odb::new_dbWirePathItr]
        set path [odb::new_dbWirePath]
        set path_shape [odb::new_dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                mark_bins tiles $shape $margin $tile
            }
        }
    }

    # Only a violation that touches a net of the stage counts. The checker
    # also finds corner spacing and end-of-line markers between untouched
    # nets in these tiles (71 in the first attempt of run E8), where
    # sign-off's routing check passed the detailed route (W2); they are
    # counted and left alone.
    set routed_nets {}
    foreach name [concat [eco_nets] $nets] {
        dict set routed_nets [plain_name $name] 1
    }
    set others 0
    set offenders {}
    set markers 0
    set kinds {}
    set index 0
    foreach key [lsort [array names tiles]] {
        lassign [split $key ,] x y
        set box [list [expr {$x * $tile - $margin}] [expr {$y * $tile - $margin}] \
                     [expr {($x + 1) * $tile + $margin}] [expr {($y + 1) * $tile + $margin}]]
        set report $reports/eco_check_${attempt}_[incr index].rpt
        drt::check_drc -box $box -output_file $report -marker_name eco_check_$index
        if {![file exists $report]} {
            error "eco: the router's check wrote no report for tile $key"
        }
        set stream [open $report]
        set sources {}
        foreach line [split [read $stream] \n] {
            if {[regexp {^violation type: (.*)$} $line -> kind]} {
                set sources {}
            } elseif {[regexp {^\s*srcs:(.*)$} $line -> text]} {
                set sources [lsort -unique [lmap source $text {
                    expr {[regexp {^net:(\S+)$} $source -> name] ? $name : [continue]}
                }]]
            } elseif {[regexp {^\s*bbox = .* on Layer (\S+)} $line -> layer]} {
                set signals [lmap name $sources { expr {$name in {VDD VSS} ? [continue] : $name} }]
                if {[llength $sources] < 2 || [llength $signals] == 0} continue
                set ours 0
                foreach name $sources {
                    if {[dict exists $routed_nets $name]} {
                        set ours 1
                    }
                }
                if {!$ours} {
                    incr others
                    continue
                }
                incr markers
                dict incr kinds "$kind/$layer"
                lappend offenders {*}$signals
            }
        }
        close $stream
    }

    set stream [open $build/eco_held_violations.txt]
    lappend offenders {*}[read $stream]
    close $stream
    # The checker prints names without the escapes that the database keeps
    set offenders [lsort -unique [lmap name [lsort -unique $offenders] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL"} {
            error "eco: the checker names a net $name that the block does not have"
        }
        $net getName
    }]]

    set stream [open $reports/eco_checks.txt [expr {$attempt == 1 ? "w" : "a"}]]
    puts $stream [format "attempt %d: %d nets routed, %d tiles checked, %d markers at the stage's nets (%d between other nets), %d nets to route again" \
                      $attempt [llength $nets] [array size tiles] $markers $others [llength $offenders]]
    dict for {kind count} $kinds {
        puts $stream [format "  %-40s %5d" $kind $count]
    }
    close $stream

    if {[llength $offenders]} {
        set stream [open $build/eco_nets_added.txt a]
        puts $stream $offenders
        close $stream
        set stream [open $build/eco_retry w]
        puts $stream $offenders
        close $stream
    } else {
        file delete $build/eco_retry
    }
}

# Builds the stage's database from the spliced DEF and reports at
# sign-off's parasitics of it
proc finish_stage {} {
    global build reports threads figures added resized moved removed rerouted
    source $build/eco_state.tcl
    set rerouted [eco_nets]
    if {[file exists $build/eco_retry]} {
        set stream [open $build/eco_retry]
        puts "eco: violations remain after the last attempt on [read $stream]"
        close $stream
    }
    read_libraries
    read_layout $build/eco_routed.def
    fix_feed_rows
    set_routing_layers -signal M2-M7 -clock M4-M7
    check_antennas -report_file $reports/eco_antennas.rpt
    write_db $build/6_3_eco.odb

    set stream [open $reports/eco_violations.rpt]
    set violations [regexp -all {violation type} [read $stream]]
    close $stream
    set stream [open $reports/eco_checks.txt]
    set checks [read $stream]
    close $stream

    signoff_parasitics $build/6_3_eco.odb $build/eco_parasitics_out 2
    setup_design
    set ::clock_tree_built 1
    read_parasitics $build/eco_parasitics_out
    read_sdc $::env(SDC_FILE)
    flow_constraints
    read_parasitics $build/eco_parasitics_out
    record_figures rerouted

    set stream [open $reports/eco_report.txt w]
    puts $stream "Repair of the routed database at sign-off's parasitics"
    puts $stream ""
    puts $stream "Cells added"
    dict for {master count} $added {
        puts $stream [format "  %-28s %5d" $master $count]
    }
    puts $stream "Cells resized"
    dict for {change count} $resized {
        puts $stream [format "  %-56s %5d" $change $count]
    }
    puts $stream [format "Cells moved, not resized %18d" $moved]
    puts $stream [format "Cells removed %29d" $removed]
    puts $stream [format "Nets rerouted %29d" [llength $rerouted]]
    puts $stream [format "Scratch router violations, last %11d" $violations]
    puts $stream ""
    puts $stream "Registers moved ahead of a clock delay cell (gain and slacks in ps)"
    puts $stream [format "  %-44s %-34s %6s %8s %8s" register "from net" gain "path" "inputs"]
    dict for {name move} $skew_moves {
        lassign $move leaf trunk gain before inputs
        puts $stream [format "  %-44s %-34s %6.1f %+8.1f %+8.1f" [plain_name $name] $leaf $gain $before $inputs]
    }
    puts $stream ""
    puts $stream "Registers given a delay cell in front of their clock pins (setup slacks in ps at SS)"
    puts $stream [format "  %-70s %-24s %8s %8s %8s" registers cells ending after outputs]
    dict for {names move} $capture_moves {
        lassign $move master count before after outputs
        puts $stream [format "  %-70s %-24s %+8.1f %8s %8s" $names \
                          [expr {$count ? "$count x $master" : "none fits"}] $before \
                          [expr {$count ? [format %+.1f $after] : "-"}] [expr {$count ? [format %+.1f $outputs] : "-"}]]
    }
    puts $stream ""
    puts $stream "Clock pins given a delay cell, offsets from the registers' mean in ps (SS, FF)"
    puts $stream [format "  %-70s %-6s %-20s %16s %16s" sinks kind cells before after]
    dict for {names move} $window_moves {
        lassign $move kind master count ss_before ff_before ss ff
        puts $stream [format "  %-70s %-6s %-20s %+7.1f %+7.1f  %+7.1f %+7.1f" $names $kind \
                          [expr {$count ? "$count x $master" : "none fits"}] $ss_before $ff_before $ss $ff]
    }
    puts $stream ""
    puts $stream "Feed rows of the mesh"
    set rows [open $reports/eco_feed_rows.txt]
    puts -nonewline $stream [read $rows]
    close $rows
    puts $stream ""
    puts $stream "Scratch route"
    set scratch [open $reports/eco_scratch.txt]
    puts -nonewline $stream [read $scratch]
    close $scratch
    puts $stream ""
    puts $stream "Router's check of the spliced block"
    puts -nonewline $stream $checks
    puts $stream ""
    puts $stream "Slack in ps at SS and FF (failing endpoints), slew in ps against Liberty's limit (pins over)."
    puts $stream "routed: sign-off's SPEF of the detailed route. repaired: the same, with the changed nets"
    puts $stream "on placement estimates. rerouted: sign-off's SPEF of the repaired database."
    puts $stream ""
    puts $stream [format "%-16s %-22s %-22s %-22s" figure routed repaired rerouted]
    dict for {figure stages} $figures {
        if {[string match "* worst" $figure]} continue
        puts $stream [format "%-16s %-22s %-22s %-22s" $figure \
                          [dict get $stages routed] [dict get $stages repaired] [dict get $stages rerouted]]
    }
    puts $stream ""
    dict for {figure stages} $figures {
        if {![string match "* worst" $figure]} continue
        puts $stream "$figure"
        foreach stage {routed repaired rerouted} {
            puts $stream [format "  %-9s %s" $stage [dict get $stages $stage]]
        }
    }
    puts $stream ""
    puts $stream "Nets rerouted"
    foreach name $rerouted {
        puts $stream "  [plain_name $name]"
    }
    close $stream

    report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $reports/eco_timing.txt
    report_checks -path_delay min -scenes ss -group_path_count 5 -digits 1 >> $reports/eco_timing.txt
    report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $reports/eco_timing.txt
    report_check_types -max_slew -max_capacitance -violators >> $reports/eco_timing.txt
}

# ==========================================================================
# Steps
# ==========================================================================

# The stage runs in sessions of its own, because the scratch route and the
# timer together passed 11.5 GB. The repair step writes the repaired block
# as DEF. The route step routes the changed nets in the scratch session,
# and the check step splices its wires into the block's DEF and runs the
# router's checker on it; the Makefile repeats the pair with the nets of
# any violation, four times at most. The finish step builds the database
# and the report.
set step $::env(ECO_STEP)
if {$step eq "route"} {
    if {$::env(ECO_ATTEMPT) == 1} {
        file delete $build/eco_nets_added.txt $build/eco_routed.def
    }
    route_scratch
    exit
} elseif {$step eq "check"} {
    splice_routes
    check_routes
    exit
} elseif {$step eq "finish"} {
    finish_stage
    exit
} elseif {$step ne "repair"} {
    error "eco: unknown step $step"
}

# ECO_PARASITICS_IN may name the folder of a sign-off run on the same
# routing (the final database differs from the detailed route only by
# filler cells), which saves the extraction; the make stage extracts.
if {[info exists ::env(ECO_PARASITICS_IN)] && $::env(ECO_PARASITICS_IN) ne ""} {
    set parasitics_in $::env(ECO_PARASITICS_IN)
    foreach tag {SS FF} {
        if {![file exists $parasitics_in/parasitics/$tag.spef]} {
            error "eco: no $tag.spef in $parasitics_in"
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

# The port budgets count from the mean clock arrival, so the SDC is read at
# sign-off's parasitics. The SPEF is read again after it, because the
# timer gets the output loads of set_load wrong until then. Placement
# estimates are made first and then overwritten by the SPEF, so that the
# nets that repair changes are estimated again from placement, where they
# would otherwise lose their wires (EST-0027).
read_parasitics $parasitics_in
read_sdc $::env(SDC_FILE)
flow_constraints
estimate_parasitics -placement
read_parasitics $parasitics_in

set figures {}
record_figures routed

# ==========================================================================
# Clock tree
# ==========================================================================

# The nets of the tree and the buffers that drive them are never repaired,
# and the flags are lifted again before the database is written. A clock
# gate is left unmarked, because its enable inputs are data pins, in front
# of which repair stops with RSZ-3006 when the gate is marked. The gates
# are kept from resizing by the bar on ICG cells.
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
        error "eco: [$object getName] is already marked do-not-touch"
    }
    $object setDoNotTouch 1
}

# Every register clock pin must hang on a clock net, or repair could reach
# the tree through a net that is not marked.
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        error "eco: clock pin [get_full_name $pin] is on [$net getName], which is no clock net"
    }
}

# ==========================================================================
# Repair
# ==========================================================================

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return ""
    }
    return $net
}

# The signal net on each pin of a cell, by pin name
proc cell_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net ne ""} {
            dict set nets [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $nets
}

set cells_before {}
set nets_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
    dict set nets_before [$inst getName] [cell_nets $inst]
}

# Slew is repaired to 10% below Liberty's limit and hold to 5 ps above the
# SDC's uncertainty, because the nets that repair adds are timed on
# placement estimates until they are routed. Setup keeps 5 ps for the same
# reason. Pin swaps, cloning and buffer removal would rewire nets that the
# repair does not need to touch, so they stay off.
repair_design -slew_margin 10 -max_utilization 80
repair_on_estimates -setup -setup_margin 5 -repair_tns 100 -max_utilization 80 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# ==========================================================================
# Launch skew
# ==========================================================================

# Where sizing leaves a setup miss, a register that starts the path and
# hangs behind balance delay cells of the tree moves to the input net of
# one of them, so that it launches earlier by the delay skipped. The walk
# up from its clock pin passes leaf buffers and delay cells and stops at a
# clock gate. The nearest delay cell that clears the path by 5 ps is taken,
# when the register's own inputs keep 10 ps of setup slack after the move
# and its leaf net keeps other loads. Hold repair follows.
proc input_setup_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "input" || [get_property $pin name] eq "CLK"} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set skew_moves {}
set skew_nets {}
# A move can bring up the next path into the same endpoint, so the search
# runs again, three times at most. Paths within 5 ps are taken too, since
# the changed nets are timed on placement estimates here.
for {set pass 1} {$pass <= 3} {incr pass} {
    # The path objects die with the first change, so their figures are read first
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
        set cell [get_cells -of_objects $start]
        set inst [$iterm getInst]
        set clock_pin [$inst findITerm CLK]
        set name [get_full_name $cell]
        if {$clock_pin eq "NULL" || [dict exists $skew_moves $name]} continue
        set leaf [$clock_pin getNet]
        if {[llength [$leaf getITerms]] < 3} continue
        set arrival [clock_arrival_ps $name/CLK ss]
        set inputs [input_setup_slack $cell]
        set net $leaf
        for {set hop 0} {$hop < 4} {incr hop} {
            set driver [net_driver $net]
            if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} break
            set buffer [$driver getInst]
            set net [[$buffer findITerm A] getNet]
            if {![string match clkdelay_* [$buffer getName]]} continue
            set gain [expr {$arrival - [clock_arrival_ps [$buffer getName]/A ss]}]
            if {$inputs - $gain < 10.0} break
            if {$before + $gain < 5.0} continue
            # The tree's nets are marked against repair, and odb refuses to
            # rewire a marked net
            $leaf setDoNotTouch 0
            $net setDoNotTouch 0
            $clock_pin disconnect
            $clock_pin connect $net
            $leaf setDoNotTouch 1
            $net setDoNotTouch 1
            dict set skew_moves $name [list [$leaf getName] [$net getName] $gain $before $inputs]
            dict set skew_nets [$leaf getName] 1
            dict set skew_nets [$net getName] 1
            break
        }
    }
    if {[dict size $skew_moves] == $moves} break
}

# ==========================================================================
# Clock windows
# ==========================================================================

# The tree stage places the SRAM clocks 10 to 40 ps ahead of the
# registers' mean and the port registers within 30 ps of it, on its own
# estimates. Where sign-off's extraction puts a macro more than 38 ps ahead
# at SS, or a port register more than 28 ps ahead, a delay cell goes in
# front of its clock pin. The cells are tried from the shortest delay up,
# and the first one that brings the sink inside its window at SS and FF,
# with 5 ps of setup slack left on the paths that the sink starts, stays.
proc output_setup_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [signal_net $iterm] eq ""} continue
        set pin [sta::find_pin [plain_name "[$inst getName]/[[$iterm getMTerm] getName]"]]
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc sink_offsets {iterms} {
    set offsets {}
    foreach corner {ss ff} {
        set worst ""
        foreach iterm $iterms {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set time [clock_arrival_ps [plain_name $name] $corner]
            if {$time eq ""} continue
            set offset [expr {$time - [dict get $::window_means $corner]}]
            if {$worst eq "" || abs($offset) > abs($worst)} {
                set worst $offset
            }
        }
        lappend offsets $worst
    }
    return $offsets
}

# Tries the delay cells on a group of clock pins of one net; returns the
# chosen cells or "" after putting the pins back
proc delay_sinks {block iterms low high} {
    set net [[lindex $iterms 0] getNet]
    set box [[lindex $iterms 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set insts [lsort -unique [lmap iterm $iterms {$iterm getInst}]]
    set marked [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach count {1 2} {
        foreach master {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R} {
            insert_delay $block $net $iterms $count $master $location
            lassign [sink_offsets $iterms] ss ff
            set outputs [tcl::mathfunc::min {*}[lmap inst $insts {output_setup_slack $inst}]]
            set cells {}
            set chain [[lindex $iterms 0] getNet]
            while {[$chain getName] ne [$net getName]} {
                set cell [[net_driver $chain] getInst]
                lappend cells $cell
                set chain [[$cell findITerm A] getNet]
            }
            if {$ss >= $low && $ss <= $high && $ff >= $low && $ff <= $high && $outputs >= 5.0} {
                $net setDoNotTouch $marked
                return [list $cells $master $count $ss $ff]
            }
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $net
            }
            foreach cell $cells {
                set output [[$cell findITerm Y] getNet]
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $output
            }
        }
    }
    $net setDoNotTouch $marked
    return ""
}

set window_moves {}
set window_nets {}
set ::window_means [dict create ss [mean_arrival_ps ss] ff [mean_arrival_ps ff]]
set window_cells {}

# Macros, by the net that clocks them
set macro_groups {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lassign [sink_offsets [list $iterm]] ss ff
    if {$ss ne "" && -$ss > 38.0} {
        dict lappend macro_groups [[$iterm getNet] getName] $iterm
    }
}

# Port registers, as the project's clock check finds them. The scan enable
# and mode are held by case analysis in that check, and are left out here.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs [lmap port [all_inputs] {
    set name [get_full_name $port]
    expr {$name in $clock_ports || $name in {rst_n presetn scan_en scan_mode} ? [continue] : $port}
}]
set port_groups {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "CLOCK"} continue
    lassign [sink_offsets [list $iterm]] ss ff
    if {$ss ne "" && $ss < -28.0} {
        dict set port_groups [$inst getName] $iterm
    }
}

set trials {}
dict for {net iterms} $macro_groups {
    lappend trials [list macro $iterms -38.0 -12.0]
}
dict for {name iterm} $port_groups {
    lappend trials [list port [list $iterm] -28.0 28.0]
}
foreach trial $trials {
    lassign $trial kind iterms low high
    set net [[lindex $iterms 0] getNet]
    lassign [sink_offsets $iterms] ss_before ff_before
    set result [delay_sinks $block $iterms $low $high]
    set names [lmap iterm $iterms {plain_name [[$iterm getInst] getName]}]
    if {$result eq ""} {
        dict set window_moves [join $names ", "] [list $kind none 0 $ss_before $ff_before $ss_before $ff_before]
        continue
    }
    lassign $result cells master count ss ff
    dict set window_moves [join $names ", "] [list $kind $master $count $ss_before $ff_before $ss $ff]
    dict set window_nets [$net getName] 1
    foreach cell $cells {
        lappend window_cells $cell
        dict set window_nets [[[$cell findITerm Y] getNet] getName] 1
        $cell setDoNotTouch 1
    }
}

# ==========================================================================
# Capture skew
# ==========================================================================

# Where a setup miss is left, or less than 5 ps, the registers that end
# such paths on one leaf net take one or two delay cells in front of their
# clock pins, so that they capture later. Every delay cell from the
# shortest up is tried, and the one that leaves the most slack on the
# group's ending paths stays, when the paths that the group starts keep
# 10 ps of setup slack and the ending paths gain 3 ps or more. Macros,
# clock gates and the port registers of the clock windows are left out.
# The group's hold slack falls by the delay; hold repair follows.
proc endpoint_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property [sta::find_pin $pin] slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc delay_capture {block iterms pins} {
    set net [[lindex $iterms 0] getNet]
    set box [[lindex $iterms 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set insts [lsort -unique [lmap iterm $iterms {$iterm getInst}]]
    set before [endpoint_slack $pins]
    set best ""
    set marked [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach count {1 2} {
        foreach master {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R} {
            insert_delay $block $net $iterms $count $master $location
            set ends [endpoint_slack $pins]
            set outputs [tcl::mathfunc::min {*}[lmap inst $insts {output_setup_slack $inst}]]
            set cells {}
            set chain [[lindex $iterms 0] getNet]
            while {[$chain getName] ne [$net getName]} {
                set cell [[net_driver $chain] getInst]
                lappend cells $cell
                set chain [[$cell findITerm A] getNet]
            }
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $net
            }
            foreach cell $cells {
                set output [[$cell findITerm Y] getNet]
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $output
            }
            if {$outputs < 10.0 || $ends < $before + 3.0} continue
            set score [expr {min($ends, $outputs - 10.0)}]
            if {$best eq "" || $score > [lindex $best 0]} {
                set best [list $score $count $master $ends $outputs]
            }
        }
    }
    if {$best eq ""} {
        $net setDoNotTouch $marked
        return ""
    }
    lassign $best score count master ends outputs
    insert_delay $block $net $iterms $count $master $location
    set cells {}
    set chain [[lindex $iterms 0] getNet]
    while {[$chain getName] ne [$net getName]} {
        set cell [[net_driver $chain] getInst]
        lappend cells $cell
        set chain [[$cell findITerm A] getNet]
    }
    $net setDoNotTouch $marked
    return [list $cells $master $count $before [endpoint_slack $pins] $outputs]
}

set capture_moves {}
set capture_cells {}
set capture_groups {}
set ending {}
foreach path [find_timing_paths -path_delay max -scenes ss -slack_max 5.0 \
                  -group_path_count 1000 -endpoint_path_count 1] {
    lappend ending [get_full_name [get_property $path endpoint]]
}
set data_inputs [lmap port [all_inputs] {
    set name [get_full_name $port]
    expr {$name in $clock_ports || $name in {rst_n presetn scan_en scan_mode} ? [continue] : $port}
}]
set port_cells {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
}
foreach pin_name $ending {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL" || [catch {sta::sta_to_db_pin $pin} iterm]
        || $iterm eq "" || $iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set cell [get_cells -of_objects $pin]
    if {[[$inst getMaster] isBlock]
        || [string match ICG* [[$inst getMaster] getName]]
        || [dict exists $port_cells [get_full_name $cell]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"
        || [[$clock_pin getNet] getSigType] ne "CLOCK"} continue
    set key [[$clock_pin getNet] getName]
    if {![dict exists $capture_groups $key] || $clock_pin ni [dict get $capture_groups $key iterms]} {
        dict lappend capture_groups $key iterms $clock_pin
    }
    dict lappend capture_groups $key pins $pin_name
}
dict for {key group} $capture_groups {
    set iterms [dict get $group iterms]
    set pins [dict get $group pins]
    set result [delay_capture $block $iterms $pins]
    set names [join [lmap iterm $iterms {plain_name [[$iterm getInst] getName]}] ", "]
    if {$result eq ""} {
        dict set capture_moves $names [list none 0 [endpoint_slack $pins] {} {}]
        continue
    }
    lassign $result cells master count before after outputs
    dict set capture_moves $names [list $master $count $before $after $outputs]
    dict set skew_nets $key 1
    foreach cell $cells {
        lappend capture_cells $cell
        dict set skew_nets [[[$cell findITerm Y] getNet] getName] 1
        $cell setDoNotTouch 1
    }
}

# ==========================================================================
# Hold
# ==========================================================================

# The sinks of a clock net that the steps above rewired are timed on
# placement estimates of that net until it is routed. Trial E4 lost 10.2
# ps of hold at FF between its repair and sign-off's extraction of the
# rerouted block, on registers of a leaf net that launch skew had thinned
# (E3, with fewer such nets, lost 5.0 ps). Those sinks therefore get 10 ps
# more hold uncertainty at their clock pins while hold is repaired; the
# setup uncertainty stays at the SDC's. If the timer does not read the
# pin uncertainty, every endpoint gets the extra 10 ps as a hold margin.
set hold_sinks {}
foreach name [concat [dict keys $skew_nets] [dict keys $window_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]
            && [[$iterm getMTerm] getName] eq "CLK"} {
            set pin [sta::find_pin [plain_name "[[$iterm getInst] getName]/CLK"]]
            if {$pin ne "" && $pin ne "NULL" && [[$iterm getInst] findITerm D] ne "NULL"} {
                lappend hold_sinks $pin
            }
        }
    }
}
set hold_margin 5
if {[llength $hold_sinks]} {
    foreach sink $hold_sinks {
        set probe [sta::find_pin [regsub {/CLK$} [get_full_name $sink] /D]]
        set before [get_property $probe slack_min]
        if {[string is double -strict $before]} break
    }
    set_clock_uncertainty -setup 30 $hold_sinks
    set_clock_uncertainty -hold 18 $hold_sinks
    set after [get_property $probe slack_min]
    puts [format "eco: %d clock pins of rewired nets get 10 ps more hold uncertainty; probe %s %.1f -> %.1f ps" \
              [llength $hold_sinks] [get_full_name $probe] $before $after]
    if {![string is double -strict $after] || abs($before - $after - 10.0) > 1.0} {
        puts "eco: the timer did not read the pin uncertainty; hold margin 15 ps on every endpoint"
        unset_clock_uncertainty -setup $hold_sinks
        unset_clock_uncertainty -hold $hold_sinks
        set hold_sinks {}
        set hold_margin 15
    }
}
repair_on_estimates -hold -hold_margin $hold_margin -max_utilization 80 -skip_buffer_removal
if {[llength $hold_sinks]} {
    unset_clock_uncertainty -setup $hold_sinks
    unset_clock_uncertainty -hold $hold_sinks
}
foreach cell [concat $window_cells $capture_cells] {
    $cell setDoNotTouch 0
}

# ==========================================================================
# Placement
# ==========================================================================

# Cells that repair left alone are locked, so that legalization moves only
# the new and resized ones.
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

set added {}
set resized {}
set moved 0
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set nets [cell_nets $inst]
    if {![dict exists $cells_before $name]} {
        dict incr added $master
        set old_nets {}
        set whole 1
    } else {
        lassign [dict get $cells_before $name] old_master
        if {$old_master ne $master} {
            dict incr resized "$old_master -> $master"
        }
        set old_nets [dict get $nets_before $name]
        set whole [expr {[dict get $cells_before $name] ne [cell_state $inst]}]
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

# Cells that repair took out leave their nets changed too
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
        error "eco: clock tree cell [$inst getName] was changed"
    }
}
foreach net $clock_nets {
    if {[dict exists $changed [$net getName]] && ![dict exists $skew_nets [$net getName]]
        && ![dict exists $window_nets [$net getName]]} {
        error "eco: clock net [$net getName] was changed"
    }
}
foreach object $marked {
    $object setDoNotTouch 0
}

record_figures repaired

# ==========================================================================
# Routing
# ==========================================================================

# The changed nets lose their wires and are routed in a scratch session of
# the route step. On the whole block, the detailed router's first
# iteration works through every part of it even when few nets lack wires:
# trial E6, with 52 nets unrouted in the routed block, spent 5 minutes and
# 18.6 GB on the first tenth of that iteration. The wires come back
# through DEF in the check step, because odb's wire encoder takes no end
# extension from Tcl.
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

set stream [open $build/eco_state.tcl w]
foreach name {figures added resized moved removed rerouted skew_moves capture_moves window_moves} {
    puts $stream [list set $name [set $name]]
}
close $stream
