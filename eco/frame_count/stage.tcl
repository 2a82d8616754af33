# ==========================================================================
# stage.tcl : frame counter patch on the v1.0 routed database
# ==========================================================================

set flow_dir [file normalize flow]
source $flow_dir/common.tcl
source $flow_dir/clock.tcl
source $flow_dir/scan.tcl

set threads $::env(NUM_THREADS)
set start   $::env(FC_START)
set patch   $::env(FC_PATCH)

# ==========================================================================
# Sign-off's parasitics and figures
# ==========================================================================

# The same procedures as the repair stage's, which cannot be sourced from
# flow/eco.tcl without running its steps.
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

# Placement estimates for the nets that the patch changed and for the new
# nets, sign-off's parasitics for every other net. The timer drops every
# parasitic that a SPEF it reads lacks, so the new nets lost their
# estimated wires when the SPEF was read over them (runs X1 and F13 timed
# them with no wire at all), and a v1.0 net whose pins changed kept the
# wires of its old pins. spef_mix.py writes one SPEF of both kinds.
proc read_estimates {folder} {
    global block build terms_before had_wire
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $terms_before $name] || ![dict exists $had_wire $name]} continue
        # A clock leaf gains at most five sinks and keeps sign-off's wires,
        # which the new sinks' branches are not in: a placement estimate
        # of a whole leaf, at the platform's clock wire resistance, would
        # move the arrival at its v1.0 sinks, which the ECO leaves routed
        # nearly as they were.
        if {[$net getSigType] eq "CLOCK"} continue
        if {[dict get $terms_before $name] ne [net_terms $net]} {
            lappend names $name
        }
    }
    set stream [open $build/eco_estimated_nets.txt w]
    puts $stream $names
    close $stream
    set mixed $build/eco_parasitics_mixed
    file mkdir $mixed/parasitics
    estimate_parasitics -placement -spef_file $mixed/estimate.spef
    foreach tag {SS FF} {
        set corner [string tolower $tag]
        exec python3 eco/frame_count/spef_mix.py $build/eco_estimated_nets.txt \
            $folder/parasitics/$tag.spef $mixed/estimate_$corner.spef $mixed/parasitics/$tag.spef \
            >@ stdout 2>@ stderr
    }
    read_parasitics $mixed
    puts "eco: [llength $names] changed v1.0 nets and the new nets on placement estimates"
}

proc slack_figures {side corner} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1]
    # The paths come by path group, so the worst is looked for among them
    # all. (The repair stage's report takes the first group's, and so gave
    # -40.3 ps for run F13, whose worst path had -113.3 ps.)
    if {[llength $ends]} {
        set worst [lindex $ends 0]
        foreach path $ends {
            if {[get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        return [list [get_property $worst slack] [plain_name [get_full_name [get_property $worst endpoint]]] \
                    [llength $ends]]
    }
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

# FC_PARASITICS_IN may name the folder of a sign-off extraction of the
# v1.0 final database, which saves the extraction when the stage is run by
# hand; the make stage extracts.
if {[info exists ::env(FC_PARASITICS_IN)] && $::env(FC_PARASITICS_IN) ne ""} {
    set parasitics_in $::env(FC_PARASITICS_IN)
    foreach tag {SS FF} {
        if {![file exists $parasitics_in/parasitics/$tag.spef]} {
            error "eco: no $tag.spef in $parasitics_in"
        }
    }
} else {
    set parasitics_in $build/eco_parasitics_in
    signoff_parasitics $start $parasitics_in $threads
}

read_libraries
read_db $start
setup_design
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_parasitics $parasitics_in
read_sdc $::env(SDC_FILE)
flow_constraints
estimate_parasitics -placement
read_parasitics $parasitics_in

set figures {}
record_figures routed

# ==========================================================================
# Netlist patch
# ==========================================================================

# Fill is placed again by the final step. Its cells carry their row and
# site in their names, so the fill away from the new cells comes back
# under the same names.
remove_fillers

proc net_terms {net} {
    set terms [lmap iterm [$net getITerms] {
        expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
    }]
    lappend terms {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $terms]
}

set terms_before {}
set had_wire {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set terms_before [$net getName] [net_terms $net]
    if {[$net getWire] ne "NULL"} {
        dict set had_wire [$net getName] 1
    }
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

source $patch

set new_cells [lmap inst [$block getInsts] {
    expr {[dict exists $cells_before [$inst getName]] ? [continue] : $inst}
}]
set new_flops [lmap inst $new_cells {
    expr {[[$inst getMaster] isSequential] ? $inst : [continue]}
}]
set removed [llength [lmap name [dict keys $cells_before] {
    expr {[$block findInst $name] eq "NULL" ? $name : [continue]}
}]]
puts "eco: [llength $new_cells] cells added, [llength $new_flops] of them flops, $removed removed"

# ==========================================================================
# Sites under v1.0 wires, and room beside v1.0 clock wires
# ==========================================================================

# The wire shapes of a net, as {layer xmin ymin xmax ymax}; vias are left
# out, because their metal lies within the wires they join or on pins.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} continue
            lappend shapes [list [[$shape getTechLayer] getName] \
                                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# Bins of 10 um within a margin of the given boxes {xmin ymin xmax ymax}
proc near_bins {boxes margin} {
    set bins {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set x [expr {($x0 - $margin) / 10000}]} {$x <= ($x1 + $margin) / 10000} {incr x} {
            for {set y [expr {($y0 - $margin) / 10000}]} {$y <= ($y1 + $margin) / 10000} {incr y} {
                dict set bins $x,$y 1
            }
        }
    }
    return $bins
}

proc in_near {bins x0 y0 x1 y1} {
    for {set x [expr {$x0 / 10000}]} {$x <= $x1 / 10000} {incr x} {
        for {set y [expr {$y0 / 10000}]} {$y <= $y1 / 10000} {incr y} {
            if {[dict exists $bins $x,$y]} {
                return 1
            }
        }
    }
    return 0
}

# ASAP7's flops, latches, clock gates, adders and some wide gates carry
# pins and obstructions on M2, and every cell's M1 pins are reached from
# M2. In run W12 new flops took free sites under M2 wires of v1.0 nets that
# were not rerouted, which gave 34 routing markers and 16 LVS shorts. The
# new cells are therefore kept off every site whose row an M1 or M2 wire of
# a v1.0 net crosses inside the rails (its own tracks, not the rails'),
# with 40 nm of room at the wire's ends, by placement blockages for the
# legalizer. They are taken away again before the DEF is written.
set wire_blockages {}
proc block_sites_under_wires {cells} {
    global block wire_blockages changed_wires
    foreach blockage $wire_blockages {
        odb::dbBlockage_destroy $blockage
    }
    set wire_blockages {}

    set boxes {}
    foreach inst $cells {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set bins [near_bins $boxes 20000]
    set rows [$block getRows]
    set row_y0 ""
    foreach row $rows {
        set box [$row getBBox]
        if {$row_y0 eq "" || [$box yMin] < $row_y0} {
            set row_y0 [$box yMin]
            set row_height [expr {[$box yMax] - [$box yMin]}]
            set site_width [[$row getSite] getWidth]
            set row_x0 [$box xMin]
        }
    }

    set intervals {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set near 0
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            if {[in_near $bins [expr {[$box xMin] - 200000}] [expr {[$box yMin] - 200000}] \
                     [expr {[$box xMax] + 200000}] [expr {[$box yMax] + 200000}]]} {
                set near 1
                break
            }
        }
        if {!$near} continue
        foreach shape [wire_shapes $net] {
            lassign $shape layer x0 y0 x1 y1
            if {$layer ni {M1 M2} || ![in_near $bins $x0 $y0 $x1 $y1]} continue
            for {set r [expr {($y0 - $row_y0) / $row_height}]} {$r <= ($y1 - $row_y0) / $row_height} {incr r} {
                set bottom [expr {$row_y0 + $r * $row_height}]
                if {$y1 <= $bottom + 20 || $y0 >= $bottom + $row_height - 20} continue
                dict lappend intervals $r [list [expr {$x0 - 40}] [expr {$x1 + 40}]]
            }
        }
    }
    set sites 0
    dict for {r spans} $intervals {
        set bottom [expr {$row_y0 + $r * $row_height}]
        set merged {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span lo hi
            set lo [expr {$row_x0 + (($lo - $row_x0) / $site_width) * $site_width}]
            set hi [expr {$row_x0 + (($hi - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
            if {[llength $merged] && $lo <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max($hi, [lindex $merged end 1])}]
            } else {
                lappend merged [list $lo $hi]
            }
        }
        foreach span $merged {
            lassign $span lo hi
            lappend wire_blockages [odb::dbBlockage_create $block $lo [expr {$bottom + 20}] \
                                        $hi [expr {$bottom + $row_height - 20}]]
            incr sites [expr {($hi - $lo) / $site_width}]
        }
    }
    puts "eco: [llength $wire_blockages] placement blockages over $sites sites under v1.0 wires"
}

proc clear_blockages {} {
    global wire_blockages
    foreach blockage $wire_blockages {
        odb::dbBlockage_destroy $blockage
    }
    set wire_blockages {}
}

# Masters with shapes on M2, pins or obstructions
proc m2_master {master} {
    global m2_masters
    set name [$master getName]
    if {![info exists m2_masters($name)]} {
        set found 0
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
                        set found 1
                    }
                }
            }
        }
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
                set found 1
            }
        }
        set m2_masters($name) $found
    }
    return $m2_masters($name)
}

# The new cells are legalized with every v1.0 cell held, in two steps.
# First all of them, with the sites under v1.0 wires blocked. Then the
# cells without M2 shapes go back to where they were asked for and are
# legalized again without the blockages, with the others held: their M1
# pins are reached from whichever M2 track is free, and in W12 every
# routing marker and short lay at a new flop's M2 shapes. (Kept off all
# wired sites, the copied cone of a v1.0 accumulator register moved by up
# to 27 um and missed setup by 7.7 ps in a trial.) The blockages cover v1.0
# cells too, which the placement check would count as off their rows, so
# it runs once they are gone.
proc legalize_new {} {
    global block cells_before
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $cells_before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set new_cells [lmap inst [$block getInsts] {
        expr {[dict exists $cells_before [$inst getName]] ? [continue] : $inst}
    }]
    set asked {}
    foreach inst $new_cells {
        dict set asked [$inst getName] [$inst getLocation]
    }
    block_sites_under_wires $new_cells
    detailed_placement
    clear_blockages

    set free 0
    foreach inst $new_cells {
        if {[m2_master [$inst getMaster]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        } else {
            $inst setLocation {*}[dict get $asked [$inst getName]]
            incr free
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "eco: [expr {[llength $new_cells] - $free}] new cells with M2 shapes kept off v1.0 wires, $free legalized freely"
}

# The v1.0 clock nets have twice the spacing (the tree's non-default rule),
# but the scratch route holds them as special wiring, without the rule, and
# in run W12 the ECO's wires beside the clock root and trunk moved every clk
# arrival by 7 ps at SS, the west stream's port registers 2.5 ps off the
# mean. Routing obstructions of one track on both sides of each v1.0 clock
# wire on M4 to M7, where the changed nets run, keep the spacing of the
# rule. eco.mk takes them away after the finish step.
proc guard_clock_wires {changed} {
    global block build
    set tech [[ord::get_db] getTech]
    set boxes {}
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        if {[llength $xs] < 4} continue
        lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                           [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    set bins [near_bins $boxes 5000]
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [dict exists $changed [$net getName]]} continue
        # Only the nets that the tree routed with the rule: v1.0 signal
        # wires lie on the next track beside the leaves, which have none,
        # and obstructions over them made the scratch route reroute those
        # v1.0 nets attempt after attempt (run X4).
        if {[$net getNonDefaultRule] eq "NULL"} continue
        foreach shape [wire_shapes $net] {
            lassign $shape name x0 y0 x1 y1
            if {$name ni {M4 M5 M6 M7} || ![in_near $bins $x0 $y0 $x1 $y1]} continue
            set layer [$tech findLayer $name]
            set pitch [$layer getPitch]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                odb::dbObstruction_create $block $layer $x0 $y1 $x1 [expr {$y1 + $pitch}]
                odb::dbObstruction_create $block $layer $x0 [expr {$y0 - $pitch}] $x1 $y0
            } else {
                odb::dbObstruction_create $block $layer $x1 $y0 [expr {$x1 + $pitch}] $y1
                odb::dbObstruction_create $block $layer [expr {$x0 - $pitch}] $y0 $x0 $y1
            }
            incr count 2
        }
    }
    set stream [open $build/eco_obstructions.txt w]
    puts $stream $count
    close $stream
    puts "eco: $count routing obstructions beside v1.0 clock wires"
}

# ==========================================================================
# Placement
# ==========================================================================

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell starts at the mean of the placed cells on its signal nets,
# in rounds, so that a cone reaches the cells that feed and read it. The
# clock, scan enable and other wide nets are left out.
set placed {}
for {set round 0} {$round < 8} {incr round} {
    set moved 0
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            if {[llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {![$neighbour isPlaced] && ![dict exists $placed [$neighbour getName]]} continue
                lassign [centre $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set x [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        dict set placed [$inst getName] 1
        incr moved
    }
    if {$moved == [llength $new_cells]} break
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
        error "eco: no placed neighbour reaches [$inst getName]"
    }
    $inst setPlacementStatus PLACED
}

legalize_new

# ==========================================================================
# Clock
# ==========================================================================

# A leaf net qualifies when it is a leaf of the tree builder on the
# register tree (clknet_leaf_N_clk_regs) and reaches the clk port through
# buffers and inverters alone, so no new flop hangs behind a clock gate or
# on pclk. The repair stage of v1.0 moved some registers ahead of their
# leaf buffers, onto trunk nets, or behind delay cells, on purpose early or
# late; a new flop on such a net (seven of them in a trial of this stage)
# launched 81 ps before the v1.0 flops that it feeds at FF.
proc clk_leaf {net} {
    global leaf_cache
    if {[info exists leaf_cache([$net getName])]} {
        return $leaf_cache([$net getName])
    }
    if {![regexp {^clknet_leaf_[0-9]+_clk_regs$} [$net getName]]} {
        set leaf_cache([$net getName]) 0
        return 0
    }
    set result 0
    set current $net
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$current getBTerms]]} {
            set result [expr {[[lindex [$current getBTerms] 0] getName] eq "clk"}]
            break
        }
        set driver [net_driver $current]
        if {$driver eq "" || $driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
        set current [[$inst findITerm A] getNet]
        if {$current eq "NULL"} break
    }
    set leaf_cache([$net getName]) $result
    return $result
}

# The clock check bounds the arrival of the port registers to 30 ps of the
# mean, and the west stream's stood at 27.7 ps in v1.0, so no new sink goes
# on a leaf that clocks a register of a port group of that check.
proc port_leaf {net} {
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        foreach prefix {u_dec_a. u_dec_b. u_axis_in. u_axis_out. u_apb.} {
            if {[string first $prefix $name] == 0} {
                return 1
            }
        }
    }
    return 0
}

# The flops of the clk chains, in chain order
set chains {}
for {set chain 0} {$chain < 9} {incr chain} {
    lappend chains [read_chain $block $chain]
}
set chain_of {}
set chain_flops {}
for {set chain 0} {$chain < 8} {incr chain} {
    foreach inst [lindex $chains $chain] {
        dict set chain_of [$inst getName] $chain
        lappend chain_flops [list $inst {*}[centre $inst]]
    }
}

# Each new flop takes the clock leaf and the scan chain of the nearest chain
# flop on an ungated clk leaf. A leaf takes at most five new sinks, so that
# its slew and arrival move little. (With four, the 53rd flop of a trial
# found its leaf over 100 um away.)
# The arrivals of v1.0's clk registers spread over 99 ps at FF (181 to
# 280 ps, at sign-off's parasitics), and in a trial of this stage counter
# bits on an early leaf fed bits on a late one 80 ps apart and missed hold
# by 30 ps. A leaf qualifies only where its register arrives within 10 ps
# of the mean at SS and at FF, so that the new flops share one arrival
# near the middle of the tree.
set mean_arrival [dict create ss [mean_arrival_ps ss] ff [mean_arrival_ps ff]]
proc mid_leaf {inst} {
    global mean_arrival leaf_offsets
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![info exists leaf_offsets($leaf)]} {
        set worst 0.0
        foreach corner {ss ff} {
            set time [clock_arrival_ps "[$inst getName]/CLK" $corner]
            if {$time eq ""} {
                set worst 1e9
                break
            }
            set worst [expr {max($worst, abs($time - [dict get $mean_arrival $corner]))}]
        }
        set leaf_offsets($leaf) $worst
    }
    return [expr {$leaf_offsets($leaf) <= 10.0}]
}
set leaf_load {}
set anchors {}
foreach flop $new_flops {
    lassign [centre $flop] fx fy
    set ranked {}
    foreach entry $chain_flops {
        lassign $entry inst x y
        lappend ranked [list [expr {abs($x - $fx) + abs($y - $fy)}] $inst]
    }
    set anchor ""
    foreach entry [lsort -integer -index 0 $ranked] {
        set inst [lindex $entry 1]
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf eq "NULL" || ![clk_leaf $leaf] || [port_leaf $leaf]} continue
        if {[dict exists $leaf_load [$leaf getName]] && [dict get $leaf_load [$leaf getName]] >= 5} continue
        if {![mid_leaf $inst]} continue
        set anchor $inst
        break
    }
    if {$anchor eq ""} {
        error "eco: no clk leaf for [$flop getName]"
    }
    set leaf [[$anchor findITerm CLK] getNet]
    dict incr leaf_load [$leaf getName]
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect [[$anchor findITerm SE] getNet]
    dict lappend anchors [$anchor getName] $flop
}
set stream [open $reports/eco_leaves.txt w]
puts $stream [format "%-40s %5s %16s" leaf sinks "worst offset ps"]
dict for {name count} $leaf_load {
    puts $stream [format "%-40s %5d %16.1f" $name $count $leaf_offsets($name)]
}
close $stream

# ==========================================================================
# Scan
# ==========================================================================

# The new flops of an anchor follow it in its chain, nearest first. The
# first one takes the anchor's place on the net that fed the next flop,
# repair buffers included, and the flop after the anchor moves to the end
# of the new run.
set added_to {}
dict for {name flops} $anchors {
    set anchor [$block findInst $name]
    set chain [dict get $chain_of $name]
    set order [lindex $chains $chain]
    set index [lsearch -exact $order $anchor]

    lassign [centre $anchor] ax ay
    set run {}
    set left $flops
    while {[llength $left]} {
        set best ""
        foreach flop $left {
            lassign [centre $flop] x y
            set distance [expr {abs($x - $ax) + abs($y - $ay)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $flop]
            }
        }
        set flop [lindex $best 1]
        lappend run $flop
        set left [lsearch -all -inline -not -exact $left $flop]
        lassign [centre $flop] ax ay
    }

    if {$index == [llength $order] - 1} {
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set next_input ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set next_input [[$iterm getInst] findITerm A]
            }
        }
    } else {
        set next_input [[lindex $order [expr {$index + 1}]] findITerm SI]
    }
    set feed [$next_input getNet]
    $next_input disconnect
    [[lindex $run 0] findITerm SI] connect $feed
    for {set step 1} {$step < [llength $run]} {incr step} {
        set previous [lindex $run [expr {$step - 1}]]
        set output [[$previous findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "[$previous getName]_scan"]
            [$previous findITerm QN] connect $output
        }
        [[lindex $run $step] findITerm SI] connect $output
    }
    set tail [lindex $run end]
    set output [[$tail findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$tail getName]_scan"]
        [$tail findITerm QN] connect $output
    }
    $next_input connect $output
    set order [linsert $order [expr {$index + 1}] {*}$run]
    lset chains $chain $order
    dict incr added_to $chain [llength $run]
}

# The report in the form of the scan stitch, which the scan flush reads
set lines {}
for {set chain 0} {$chain < 9} {incr chain} {
    set flops [read_chain $block $chain]
    if {[llength $flops] != [llength [lindex $chains $chain]]} {
        error "eco: chain $chain reads [llength $flops] flops, [llength [lindex $chains $chain]] expected"
    }
    set length [llength $flops]
    set clock [expr {$chain < 8 ? "clk" : "pclk"}]
    set polarity [expr {$length % 2 ? "inverted" : "true"}]
    lappend lines [format "%-6s %-5s %6d   %-9s %s .. %s" $chain $clock $length $polarity \
                       [plain_name [[lindex $flops 0] getName]] [plain_name [[lindex $flops end] getName]]]
    lappend lengths $length
}
set clk_lengths [lrange $lengths 0 7]
set longest [tcl::mathfunc::max {*}$clk_lengths]
set shortest [tcl::mathfunc::min {*}$clk_lengths]
set stream [open $reports/scan_chains.txt w]
puts $stream "chain  clock  flops   scan_out  first .. last"
foreach line $lines {
    puts $stream $line
}
puts $stream [format "clk chains: %d to %d flops, spread %.2f%%" $shortest $longest \
                  [expr {100.0 * ($longest - $shortest) / $shortest}]]
puts $stream "new flops by chain: $added_to"
close $stream
if {$longest > 1.05 * $shortest} {
    error "eco: clk chains spread over 5% ($shortest to $longest flops)"
}

# ==========================================================================
# Repair of the new logic
# ==========================================================================

proc changed_nets {} {
    global block terms_before
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $terms_before $name] || [dict get $terms_before $name] ne [net_terms $net]} {
            dict set changed $name 1
        }
    }
    return $changed
}

# The copied cones come from synthesis, unsized and unbuffered. Every v1.0
# cell, every clock net and every net that the patch left alone is marked
# do-not-touch, so that repair sizes and buffers only the new cells and
# the nets that the patch changed. The new and changed nets are estimated
# from placement, the others keep sign-off's parasitics.
# Repair cannot buffer a net in front of a pin that is marked, so each
# v1.0 net that the cones or the new flops' scan pins read gets a buffer
# of its own for the new loads first. The v1.0 nets then change by one
# load each and are left alone. (Run F13 left the scan enables on the
# v1.0 leaf nets, and 14 SE pins went over the slew limit; a trial of this
# stage left the scan inputs there, and the new flop at the head of a run
# saw 337 ps of slew at its SI.)
set isolated 0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || ![dict exists $terms_before [$net getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $placed [[$iterm getInst] getName]]
            && [[$iterm getMTerm] getName] ne "CLK"} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} continue
    incr isolated
    set buffer [odb::dbInst_create $block $buffer_master "eco_fc_isolate_$isolated"]
    set output [odb::dbNet_create $block "eco_fc_isolate_net_$isolated"]
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    # The buffer stands by the v1.0 driver, so that the v1.0 net gains only
    # a short branch and the long wire to the new loads is a new net, which
    # repair can size and buffer. (In run F13 it stood among the new loads,
    # 107 um from the driver of the counters' reset, on a v1.0 net.)
    set driver [net_driver $net]
    if {$driver ne "" && $driver ne "NULL"} {
        lassign [centre [$driver getInst]] x y
        $buffer setLocation $x $y
    } else {
        $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {int([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
    $buffer setPlacementStatus PLACED
    dict set placed [$buffer getName] 1
}
global_connect
puts "eco: $isolated v1.0 nets read by the cones through a buffer"

# Flops stay unmarked, because repair buffers in front of their pins, and
# the bar on SDF cells keeps it from resizing them.
proc mark_v10 {} {
    global block cells_before terms_before
    set marked {}
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]] || [[$inst getMaster] isSequential]} continue
        $inst setDoNotTouch 1
        lappend marked $inst
    }
    # Every v1.0 net is marked, changed or not: repair cannot buffer a net
    # in front of a marked cell's pin, and stops the stage if it tries
    # (RSZ-3006, in a trial that left the changed v1.0 nets unmarked).
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {![dict exists $terms_before [$net getName]] && [$net getSigType] ne "CLOCK"} continue
        $net setDoNotTouch 1
        lappend marked $net
    }
    return $marked
}

proc unmark {marked} {
    foreach object $marked {
        $object setDoNotTouch 0
    }
}

set marked [mark_v10]
read_estimates $parasitics_in
repair_design -slew_margin 10 -max_utilization 80
# The new and changed nets are on placement estimates here. In run F13 the
# counters' reset path met setup by 320 ps on the estimates of that stage
# and missed it by 40 ps routed: most of it was the stale v1.0 SPEF of the
# reset net (read_estimates), the rest the routed detours of the new
# nets, for which setup keeps a margin of 60 ps.
repair_timing -setup -setup_margin 60 -repair_tns 100 -max_utilization 80 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
# Hold keeps a margin of 8 ps. With 15 ps, 1,302 endpoints fell within
# it, nearly all on untouched v1.0 paths that repair may not change, and
# repair added no buffer at all, the new scan paths' misses included.
repair_timing -hold -hold_margin 8 -max_utilization 80 -skip_buffer_removal
unmark $marked
legalize_new

# The legalization moves the new cells by up to 27 um, since the free
# sites off v1.0 wires are few, and in a trial of this stage it turned
# hold at the scan inputs that the new flops feed from -0.4 to -17.5 ps at
# SS. Hold is therefore repaired again on the legal placement, and the
# few buffers that this adds are legalized once more.
set marked [mark_v10]
read_estimates $parasitics_in
repair_timing -hold -hold_margin 8 -max_utilization 80 -skip_buffer_removal
unmark $marked
legalize_new

set new_cells [lmap inst [$block getInsts] {
    expr {[dict exists $cells_before [$inst getName]] ? [continue] : $inst}
}]
set buffers [llength [lmap inst $new_cells {
    expr {[dict exists $placed [$inst getName]] ? [continue] : $inst}
}]]
puts "eco: [llength $new_cells] cells after repair, $buffers of them added by repair"

# ==========================================================================
# Timing of the patched netlist
# ==========================================================================

read_estimates $parasitics_in
record_figures repaired

set stream [open $reports/eco_new_paths.txt w]
close $stream
foreach flop $new_flops {
    report_checks -path_delay max -scenes ss -to [plain_name [$flop getName]]/D -digits 1 \
        >> $reports/eco_new_paths.txt
    report_checks -path_delay min -scenes ff -to [plain_name [$flop getName]]/D -digits 1 \
        >> $reports/eco_new_paths.txt
}
# The worst paths of the whole block after the patch, by group
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $reports/eco_stage_paths.txt
report_checks -path_delay min -scenes ss -group_path_count 5 -digits 1 >> $reports/eco_stage_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $reports/eco_stage_paths.txt

# ==========================================================================
# Changed nets
# ==========================================================================

set changed [changed_nets]
set rerouted {}
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend rerouted $name
}
global_connect
guard_clock_wires $changed
write_def $build/eco_full.def
set stream [open $build/eco_nets.txt w]
puts $stream $rerouted
close $stream

# The repair stage's route, check and finish steps read this state
set added {}
foreach inst $new_cells {
    dict incr added [[$inst getMaster] getName]
}
set resized {}
set moved 0
set skew_moves {}
set capture_moves {}
set window_moves {}
set stream [open $build/eco_state.tcl w]
foreach name {figures added resized moved removed rerouted skew_moves capture_moves window_moves} {
    puts $stream [list set $name [set $name]]
}
close $stream
puts "eco: [llength $rerouted] nets to route"
