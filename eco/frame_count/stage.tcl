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

proc slack_figures {side corner} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends]} {
        set worst [lindex $ends 0]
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

set parasitics_in $build/eco_parasitics_in
signoff_parasitics $start $parasitics_in $threads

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
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set terms_before [$net getName] [net_terms $net]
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

# Every v1.0 cell is held where it is while the new cells are legalized
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ==========================================================================
# Clock
# ==========================================================================

# A leaf net qualifies when it reaches the clk port through buffers and
# inverters alone, so no new flop hangs behind a clock gate or on pclk.
proc clk_leaf {net} {
    global leaf_cache
    if {[info exists leaf_cache([$net getName])]} {
        return $leaf_cache([$net getName])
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
# flop on an ungated clk leaf. A leaf takes at most four new sinks, so that
# its slew and arrival move little.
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
        if {$leaf eq "NULL" || ![clk_leaf $leaf]} continue
        if {[dict exists $leaf_load [$leaf getName]] && [dict get $leaf_load [$leaf getName]] >= 4} continue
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
# v1.0 net that the cones or the new flops' scan enables read gets a
# buffer of its own for the new loads first. The v1.0 nets then change by
# one load each and are left alone. (Run F13 left the scan enables on the
# v1.0 leaf nets, and 14 SE pins went over the slew limit.)
set isolated 0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || ![dict exists $terms_before [$net getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $placed [[$iterm getInst] getName]]
            && [[$iterm getMTerm] getName] ni {SI CLK}} {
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
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {int([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $buffer setPlacementStatus PLACED
    dict set placed [$buffer getName] 1
}
global_connect
puts "eco: $isolated v1.0 nets read by the cones through a buffer"

# Flops stay unmarked, because repair buffers in front of their pins, and
# the bar on SDF cells keeps it from resizing them.
set marked {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] || [[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 1
    lappend marked $inst
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![dict exists $terms_before [$net getName]] && [$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    lappend marked $net
}
estimate_parasitics -placement
read_parasitics $parasitics_in
repair_design -slew_margin 10 -max_utilization 80
# The new nets are on placement estimates here, and in run F13 the routed
# wires of the counters' reset path took 45 ps more than estimated, so
# setup keeps a margin of 50 ps.
repair_timing -setup -setup_margin 50 -repair_tns 100 -max_utilization 80 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 5 -max_utilization 80 -skip_buffer_removal
foreach object $marked {
    $object setDoNotTouch 0
}

# The buffers of repair and of the isolation are legalized with every
# v1.0 cell held
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $cells_before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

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

estimate_parasitics -placement
read_parasitics $parasitics_in
record_figures repaired

set stream [open $reports/eco_new_paths.txt w]
close $stream
foreach flop $new_flops {
    report_checks -path_delay max -scenes ss -to [plain_name [$flop getName]]/D -digits 1 \
        >> $reports/eco_new_paths.txt
    report_checks -path_delay min -scenes ff -to [plain_name [$flop getName]]/D -digits 1 \
        >> $reports/eco_new_paths.txt
}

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
