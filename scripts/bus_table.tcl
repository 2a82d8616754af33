# ==========================================================================
# bus_table.tcl : long buses of a placed or routed database
# ==========================================================================

# Usage: env FLOW_BUILD=build/buses NUM_THREADS=4 FLOW_HOME=/opt/orfs/flow \
#            openroad -no_init -exit scripts/bus_table.tcl
# Inputs: TABLE_DB, TABLE_SPEF_SS and TABLE_SPEF_FF (both or neither),
# TABLE_OUT and TABLE_MIN_UM.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "bus_table: fail, $message"
    exit 1
}

set root      [file dirname [file dirname [file normalize [info script]]]]
set db_file   [setting TABLE_DB build/flow/6_final.odb]
set spef_ss   [setting TABLE_SPEF_SS ""]
set spef_ff   [setting TABLE_SPEF_FF ""]
set out_file  [setting TABLE_OUT build/buses/bus_table.rst]
set min_um    [setting TABLE_MIN_UM 100]
set started   [clock seconds]

# ==========================================================================
# Design and constraints
# ==========================================================================

if {![file readable $db_file]} {
    fail "cannot read database $db_file"
}

source $root/flow/common.tcl
read_libraries

if {[catch {read_db $db_file} message]} {
    fail "cannot read database $db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getNets]] == 0} {
    fail "database $db_file holds no nets"
}
set dbu [$block getDefUnits]

setup_design

# Propagated clocks, and the port budgets of the built tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $root/constraints/func.sdc

# ==========================================================================
# Parasitics
# ==========================================================================

set has_guides 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        set has_guides 1
        break
    }
}

if {$spef_ss ne "" || $spef_ff ne ""} {
    foreach file [list $spef_ss $spef_ff] {
        if {$file eq "" || ![file readable $file]} {
            fail "SPEF is needed for both corners, '$file' cannot be read"
        }
    }
    read_spef -corner ss $spef_ss
    read_spef -corner ff $spef_ff
    set parasitics "SPEF [file tail $spef_ss] (ss) and [file tail $spef_ff] (ff)"
} elseif {$has_guides} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "bus_table: parasitics $parasitics"

# ==========================================================================
# Cell classes
# ==========================================================================

set registers [dict create]
foreach inst [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $inst] getName] 1
}

set repeater_masters [dict create]
foreach cell [get_lib_cells -quiet */*] {
    if {[$cell is_buffer] || [$cell is_inverter]} {
        dict set repeater_masters [get_name $cell] 1
    }
}

proc is_repeater {inst} {
    global repeater_masters
    return [dict exists $repeater_masters [[$inst getMaster] getName]]
}

# Synthesis names its cells _N_, so a buffer or inverter under any other
# name on a data net was placed by repair.
proc is_repair {inst} {
    return [expr {[is_repeater $inst] && ![regexp {^_\d+_$} [$inst getName]]}]
}

proc is_station {inst} {
    global registers
    return [expr {[[$inst getMaster] isBlock] || [dict exists $registers [$inst getName]]}]
}

# The scan data and enable pins of the kit's scan flops carry no
# functional path, so they are no station of a bus.
proc is_scan_pin {iterm} {
    return [expr {[[$iterm getMTerm] getName] in {SI SE} && [is_station [$iterm getInst]]}]
}

proc signal_nets {} {
    global block
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    return $nets
}

# {stem index} of a bus bit, or an empty list. A suffix _N after the
# index marks a piece that repair split off the named bit.
proc bit_of {name} {
    if {[regexp {^(.+?)(?:\\\[|\[)(\d+)(?:\\\]|\])(?:_\d+)?$} $name -> stem index]} {
        return [list $stem $index]
    }
    return {}
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ==========================================================================
# Bits and their pieces
# ==========================================================================

set bits [dict create]
foreach net [signal_nets] {
    set bit [bit_of [$net getName]]
    if {$bit eq ""} continue
    dict lappend bits [lindex $bit 0] [lindex $bit 1] $net
}

set claimed [dict create]
dict for {stem indices} $bits {
    dict for {index nets} $indices {
        foreach net $nets {
            dict set claimed [$net getName] $stem
        }
    }
}

# Synthesis and repair give their own nets names such as _N_ and netN
proc unnamed_piece {net} {
    global claimed
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        return 0
    }
    set name [$net getName]
    return [expr {[regexp {^(_\d+_|net\d+)$} $name] && ![dict exists $claimed $name]}]
}

proc is_scan_port {bterm} {
    return [regexp {^scan_out\[} [$bterm getName]]
}

# Loads of a piece other than the cells that join the pieces and scan pins
proc functional_loads {net joined} {
    set count 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT} && ![is_scan_port $bterm]} {
            incr count
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_scan_pin $iterm]} continue
        if {![dict exists $joined [$iterm getInst]]} {
            incr count
        }
    }
    return $count
}

# {pieces repeaters cut} of one bit. Scan stitching shares the flop
# outputs, so branches that lead to scan inputs alone are cut off again.
proc bit_pieces {stem nets} {
    global claimed
    set pieces [dict create]
    foreach net $nets {
        dict set pieces $net 1
    }
    set joined [dict create]
    set queue $nets
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set others {}

        # Load side
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_repeater $inst]} continue
            set out [output_iterm $inst]
            if {$out ne "NULL"} {
                lappend others $inst [$out getNet]
            }
        }

        # Driver side
        set driver [driver_iterm $net]
        if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
            set in [input_iterm [$driver getInst]]
            if {$in ne "NULL"} {
                lappend others [$driver getInst] [$in getNet]
            }
        }

        foreach {inst other} $others {
            if {$other eq "NULL"} continue
            if {[dict exists $pieces $other]} {
                dict set joined $inst 1
            } elseif {[unnamed_piece $other]} {
                dict set joined $inst 1
                dict set pieces $other 1
                dict set claimed [$other getName] $stem
                lappend queue $other
            }
        }
    }

    # Scan branches
    set cut 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach piece [dict keys $pieces] {
            if {$piece in $nets || [functional_loads $piece $joined] > 0} continue
            set feeds 0
            foreach iterm [$piece getITerms] {
                if {![$iterm isInputSignal] || ![dict exists $joined [$iterm getInst]]} continue
                set out [output_iterm [$iterm getInst]]
                if {$out ne "NULL" && [dict exists $pieces [$out getNet]]} {
                    set feeds 1
                }
            }
            if {$feeds} continue
            set driver [driver_iterm $piece]
            if {$driver ne "NULL"} {
                dict unset joined [$driver getInst]
            }
            dict unset pieces $piece
            incr cut
            set changed 1
        }
    }

    # Joining cells that drive a piece
    set repeaters {}
    foreach piece [dict keys $pieces] {
        set driver [driver_iterm $piece]
        if {$driver ne "NULL" && [dict exists $joined [$driver getInst]]} {
            lappend repeaters [$driver getInst]
        }
    }
    return [list [dict keys $pieces] $repeaters $cut]
}

# {stem index} of a register named after a bus bit, such as
# u_dec_a.data_out\[5\]$_DFF_P_, or an empty list
proc register_bit {inst} {
    global registers
    if {![dict exists $registers [$inst getName]]} {
        return {}
    }
    if {[regexp {^(.+?)(?:\\\[|\[)(\d+)(?:\\\]|\])\$_\w+$} [$inst getName] -> stem index]} {
        return [list $stem $index]
    }
    return {}
}

# ==========================================================================
# Grouping
# ==========================================================================

set pieces_of [dict create]
dict for {stem indices} $bits {
    dict for {index nets} $indices {
        dict set pieces_of $stem $index [bit_pieces $stem $nets]
    }
}

# Synthesis leaves many register outputs unnamed, so such a net takes the
# bit of the register that drives it, where no named net holds that bit.
foreach net [signal_nets] {
    if {![unnamed_piece $net]} continue
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} continue
    set bit [register_bit [$driver getInst]]
    if {$bit eq "" || [dict exists $bits {*}$bit]} continue
    dict set bits {*}$bit [list $net]
    dict set claimed [$net getName] [lindex $bit 0]
    dict set pieces_of {*}$bit [bit_pieces [lindex $bit 0] [list $net]]
}

set stems {}
set scan_pieces 0
dict for {stem indices} $bits {
    if {[dict size $indices] >= 2} {
        lappend stems $stem
        dict for {index found} [dict get $pieces_of $stem] {
            incr scan_pieces [lindex $found 2]
        }
        continue
    }

    # A stem of one bit is no bus, and its pieces stay free
    dict for {index found} [dict get $pieces_of $stem] {
        foreach piece [lindex $found 0] {
            if {[bit_of [$piece getName]] eq ""} {
                dict unset claimed [$piece getName]
            }
        }
    }
}
if {[llength $stems] == 0} {
    fail "no bus of two or more bits in $db_file"
}

# ==========================================================================
# Wire length and layers
# ==========================================================================

# {um basis layers}: the routed length of the net's wire when it has one,
# else the half perimeter of its pins' box
proc net_length {net} {
    global dbu
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        lassign [wire_shape $wire] length layers
        return [list [expr {double($length) / $dbu}] routed $layers]
    }
    set box [$net getTermBBox]
    set half [expr {([$box xMax] - [$box xMin]) + ([$box yMax] - [$box yMin])}]
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        set half 0
    }
    return [list [expr {double($half) / $dbu}] hpwl {}]
}

# {length layers} of the segments of a wire, in database units. The
# wire's own getLength is not usable from Tcl, so the segments are summed.
proc wire_shape {wire} {
    set length 0
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set last {}
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $last]} {
                    set step [expr {abs([lindex $point 0] - [lindex $last 0])
                                    + abs([lindex $point 1] - [lindex $last 1])}]
                    if {$step > 0} {
                        incr length $step
                        set name [[$decoder getLayer] getName]
                        if {$name ni $layers} { lappend layers $name }
                    }
                }
                set last $point
            }
    }
    $decoder -delete
    return [list $length $layers]
}

# Longest run from the driver of a bit to one of its loads, each piece on
# the way counted whole. A fanout tree built by repair thus counts once
# along its deepest branch, and not as the sum of its branches.
proc chain_length {lengths repeaters} {
    set joined [dict create]
    foreach inst $repeaters {
        dict set joined $inst 1
    }

    # Children of each piece through the joining cells
    set children [dict create]
    set has_parent [dict create]
    dict for {piece um} $lengths {
        dict set children $piece {}
        foreach iterm [$piece getITerms] {
            if {![$iterm isInputSignal] || ![dict exists $joined [$iterm getInst]]} continue
            set out [output_iterm [$iterm getInst]]
            if {$out eq "NULL" || ![dict exists $lengths [$out getNet]]} continue
            dict lappend children $piece [$out getNet]
            dict set has_parent [$out getNet] 1
        }
    }

    # Pieces in order from the loads back to the driver
    set order {}
    set state [dict create]
    dict for {piece um} $lengths {
        if {[dict exists $has_parent $piece]} continue
        set stack [list [list $piece 0]]
        while {[llength $stack]} {
            lassign [lindex $stack end] node expanded
            set stack [lrange $stack 0 end-1]
            if {$expanded} {
                lappend order $node
                continue
            }
            if {[dict exists $state $node]} continue
            dict set state $node 1
            lappend stack [list $node 1]
            foreach child [dict get $children $node] {
                if {![dict exists $state $child]} {
                    lappend stack [list $child 0]
                }
            }
        }
    }

    set best [dict create]
    set longest 0.0
    foreach piece $order {
        set below 0.0
        foreach child [dict get $children $piece] {
            if {[dict exists $best $child]} {
                set below [expr {max($below, [dict get $best $child])}]
            }
        }
        dict set best $piece [expr {[dict get $lengths $piece] + $below}]
        set longest [expr {max($longest, [dict get $best $piece])}]
    }
    return $longest
}

# ==========================================================================
# Stations
# ==========================================================================

set cone_limit 20000

# Hierarchy of an instance, or the stem of a port
proc station_label {kind object} {
    if {$kind eq "port"} {
        set bit [bit_of [$object getName]]
        return "port [plain [expr {$bit eq "" ? [$object getName] : [lindex $bit 0]}]]"
    }
    set name [plain [$object getName]]
    set cut [string last . $name]
    return [expr {$cut < 0 ? "top" : [string range $name 0 [expr {$cut - 1}]]}]
}

# Labels of the registers, macros and ports that drive the nets, through
# any logic ahead of them
proc sources_of {nets} {
    global cone_limit
    set labels [dict create]
    set seen [dict create]
    set queue $nets
    set visits 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} {
                dict set labels [station_label port $bterm] 1
            }
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        if {[is_station $inst]} {
            dict set labels [station_label inst $inst] 1
            continue
        }
        if {[incr visits] > $cone_limit} {
            return [list [dict keys $labels] 1]
        }
        set inputs 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
            incr inputs
            lappend queue [$iterm getNet]
        }
        if {$inputs == 0} {
            dict set labels constant 1
        }
    }
    return [list [dict keys $labels] 0]
}

# Labels of the registers, macros and ports that the nets reach first
proc sinks_of {nets} {
    global cone_limit
    set labels [dict create]
    set seen [dict create]
    set queue $nets
    set visits 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {OUTPUT INOUT} && ![is_scan_port $bterm]} {
                dict set labels [station_label port $bterm] 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [is_scan_pin $iterm]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen $inst]} continue
            dict set seen $inst 1
            if {[is_station $inst]} {
                dict set labels [station_label inst $inst] 1
                continue
            }
            if {[incr visits] > $cone_limit} {
                return [list [dict keys $labels] 1]
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return [list [dict keys $labels] 0]
}

# At most three labels, cut back to shallower hierarchy while there are more
proc summary {labels empty} {
    if {![llength $labels]} {
        return $empty
    }
    set ports {}
    set paths {}
    foreach label $labels {
        if {[string match "port *" $label] || $label in {top constant}} {
            lappend ports $label
        } else {
            lappend paths [split $label .]
        }
    }
    set depth 0
    foreach path $paths {
        set depth [expr {max($depth, [llength $path])}]
    }
    while {1} {
        set cut [lsort -unique [lmap path $paths {join [lrange $path 0 [expr {$depth - 1}]] .}]]
        if {[llength $cut] + [llength $ports] <= 3 || $depth <= 1} break
        incr depth -1
    }
    set all [concat [lsort -unique $ports] $cut]
    if {[llength $all] > 3} {
        set more [expr {[llength $all] - 3}]
        set all [lrange $all 0 2]
        lappend all "$more more"
    }
    return [join $all ", "]
}

# ==========================================================================
# Buses
# ==========================================================================

proc sta_nets {nets} {
    set found {}
    foreach net $nets {
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL" || $sta_net eq ""} {
            fail "net [$net getName] is missing from the timing graph"
        }
        lappend found $sta_net
    }
    return $found
}

# Worst slack in ps of the functional paths through the nets. Paths into
# scan inputs are skipped, because shift is off in functional mode. A bus
# whose paths are all dropped by an exception (the hold false paths between
# clk and pclk) reads unconstrained. No path at all, or a failed query,
# gives an empty string.
proc worst_slack {nets delay corner} {
    set through [sta_nets $nets]
    set count 100
    while {1} {
        if {[catch {find_timing_paths -through $through -path_delay $delay -corner $corner \
                        -group_path_count $count -endpoint_path_count 1} ends]} {
            puts "bus_table: timing query failed at $corner: $ends"
            return ""
        }
        set worst ""
        set scan 0
        foreach end $ends {
            if {[regexp {/(SI|SE)$|^scan_out\[} [get_full_name [get_property $end endpoint]]]} {
                incr scan
                continue
            }
            set slack [get_property $end slack]
            if {![string is double -strict $slack] || abs($slack) > 1e6} continue
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst ne "" || $scan == 0 || [llength $ends] < $count || $count >= 100000} break
        set count [expr {$count * 10}]
    }
    if {$worst ne ""} {
        return $worst
    }
    if {[catch {find_timing_paths -through $through -path_delay $delay -corner $corner \
                    -unconstrained -group_path_count 1 -endpoint_path_count 1} ends]} {
        puts "bus_table: timing query failed at $corner: $ends"
        return ""
    }
    # An undriven net starts unclocked paths, which are no answer
    foreach end $ends {
        if {[get_property $end startpoint_clock] ni {"" NULL}} {
            return unconstrained
        }
    }
    return ""
}

set rows {}
set listed_pieces {}
foreach stem $stems {
    set longest 0.0
    set bases {}
    set layers {}
    set all_pieces {}
    set all_repeaters {}
    dict for {index found} [dict get $pieces_of $stem] {
        lassign $found pieces repeaters
        set lengths [dict create]
        foreach piece $pieces {
            lassign [net_length $piece] um basis piece_layers
            dict set lengths $piece $um
            if {$basis ni $bases} { lappend bases $basis }
            foreach layer $piece_layers {
                if {$layer ni $layers} { lappend layers $layer }
            }
        }
        set longest [expr {max($longest, [chain_length $lengths $repeaters])}]
        lappend all_pieces {*}$pieces
        lappend all_repeaters {*}$repeaters
    }
    if {$longest <= $min_um} continue

    # Ends of the bits beyond the cells that join their pieces
    set joined [dict create]
    foreach inst $all_repeaters {
        dict set joined $inst 1
    }
    set outer_drivers {}
    foreach piece $all_pieces {
        set driver [driver_iterm $piece]
        if {$driver eq "NULL" || ![dict exists $joined [$driver getInst]]} {
            lappend outer_drivers $piece
        }
    }
    lassign [sources_of $outer_drivers] from from_cut

    set to_nets {}
    set to_labels [dict create]
    foreach piece $all_pieces {
        foreach bterm [$piece getBTerms] {
            if {[$bterm getIoType] in {OUTPUT INOUT} && ![is_scan_port $bterm]} {
                dict set to_labels [station_label port $bterm] 1
            }
        }
        foreach iterm [$piece getITerms] {
            if {![$iterm isInputSignal] || [is_scan_pin $iterm]} continue
            set inst [$iterm getInst]
            if {[dict exists $joined $inst]} continue
            if {[is_station $inst]} {
                dict set to_labels [station_label inst $inst] 1
            } else {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend to_nets [$out getNet]
                    }
                }
            }
        }
    }
    lassign [sinks_of $to_nets] to to_cut
    set to [concat [dict keys $to_labels] $to]

    set stations "[summary $from undriven] -> [summary $to unloaded]"
    if {$from_cut || $to_cut} {
        append stations " (cone cut)"
    }

    set setup [worst_slack $all_pieces max ss]
    set hold  [worst_slack $all_pieces min ff]

    set ordered {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getName] in $layers} { lappend ordered [$layer getName] }
    }
    set layer_text [expr {[llength $ordered] ? [join $ordered ", "] : "none"}]
    set basis_text [expr {[llength $bases] == 1 ? ($bases eq "routed" ? "routed" : "HPWL") : "mixed"}]

    set repair_count 0
    foreach inst [dict keys $joined] {
        incr repair_count [is_repair $inst]
    }

    lappend rows [list [plain $stem] [dict size [dict get $bits $stem]] $longest $basis_text \
                      $stations $layer_text $setup $hold $repair_count]
    lappend listed_pieces {*}$all_pieces
}

# ==========================================================================
# SPEF coverage
# ==========================================================================

# A net that the SPEF leaves out would time with no wire at all
proc unannotated_drivers {corner} {
    sta::set_cmd_scene $corner
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set pins [dict create]
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+)$} $line -> pin]} {
            dict set pins $pin 1
        }
    }
    return $pins
}

set unannotated {}
if {$spef_ss ne ""} {
    foreach corner {ss ff} {
        set pins [unannotated_drivers $corner]
        set count 0
        foreach piece $listed_pieces {
            set driver [driver_iterm $piece]
            if {$driver ne "NULL"} {
                set pin "[plain [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
            } elseif {[llength [$piece getBTerms]]} {
                set pin [plain [[lindex [$piece getBTerms] 0] getName]]
            } else {
                continue
            }
            incr count [dict exists $pins $pin]
        }
        if {$count} {
            lappend unannotated "$count at $corner"
        }
    }
    sta::set_cmd_scene ss
}

# ==========================================================================
# Pieces left over
# ==========================================================================

# The first named net, or the first net after logic, ahead of a chain of
# buffers and inverters
proc root_net {net} {
    set seen [dict create]
    while {![dict exists $seen $net]} {
        dict set seen $net 1
        if {![regexp {^(_\d+_|net\d+)$} [$net getName]]} break
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
        set in [input_iterm [$driver getInst]]
        if {$in eq "NULL" || [$in getNet] eq "NULL"} break
        set net [$in getNet]
    }
    return $net
}

set loose [dict create single {} scalar {} synthesis {}]
foreach net [signal_nets] {
    set name [$net getName]
    if {[dict exists $claimed $name] || [bit_of $name] ne ""} continue
    if {[$net getSigType] eq "CLOCK"} continue
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![is_repair [$driver getInst]]} continue
    lassign [net_length $net] um
    if {$um <= $min_um} continue
    set root [[root_net $net] getName]
    if {[bit_of $root] ne ""} {
        set kind single
    } elseif {[regexp {^_\d+_$} $root]} {
        set kind synthesis
    } else {
        set kind scalar
    }
    dict lappend loose $kind [list [plain $name] $um [plain $root]]
}

# ==========================================================================
# Table
# ==========================================================================

set rows [lsort -real -decreasing -index 2 $rows]
set missing {}

proc slack_text {value} {
    if {$value eq ""} {
        return none
    }
    return [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
}

set header {Bus Bits {Longest net (um)} Basis Stations Layers {Setup ss (ps)} {Hold ff (ps)} Repeaters}
set cells {}
foreach row $rows {
    lassign $row stem width longest basis stations layers setup hold repeaters
    if {$setup eq "" || $hold eq ""} {
        lappend missing $stem
    }
    lappend cells [list "``$stem``" $width [format %.1f $longest] $basis $stations \
                       $layers [slack_text $setup] [slack_text $hold] $repeaters]
}

set widths {}
foreach column $header {
    lappend widths [string length $column]
}
foreach line $cells {
    set i 0
    foreach cell $line {
        lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
        incr i
    }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]

proc table_line {cells widths} {
    set text {}
    foreach cell $cells width $widths {
        lappend text [format "%-*s" $width $cell]
    }
    return [string trimright [join $text "  "]]
}

file mkdir [file dirname $out_file]
set out [open $out_file w]
set title "Buses over $min_um um in [file tail $db_file], parasitics $parasitics"
puts $out $title
puts $out [string repeat = [string length $title]]
puts $out ""
puts $out "Generated by scripts/bus_table.tcl from $db_file."
puts $out ""
puts $out "The following table lists every bus whose longest net is over $min_um um,\
           longest first."
puts $out ""
puts $out $rule
puts $out [table_line $header $widths]
puts $out $rule
foreach line $cells {
    puts $out [table_line $line $widths]
}
puts $out $rule
puts $out ""
puts $out "Notes"
puts $out "-----"
puts $out ""
puts $out "A bus is a group of at least two nets whose names differ only in the\
           last bit index, and a net that synthesis left unnamed takes the name of\
           the register that drives it. [llength $stems] such buses were found. A net counts with every\
           unnamed piece that buffers or inverters join to it, whether synthesis\
           or repair placed them, and the Repeaters column counts those placed by\
           repair. Its length is that of the longest chain of pieces from its\
           driver to a load, each piece taken whole, as routed (the length of the\
           piece's wire) or HPWL (the half perimeter of its pins' box) as the\
           Basis column says. Stations are the registers, macros or ports\
           that drive the bus through any logic, and those that it reaches first,\
           given as instance hierarchy. Slacks are the worst of the paths through\
           any piece of the bus, setup at ss and hold at ff, with clocks propagated\
           and the functional-mode constraints. Paths into scan inputs (SI, SE and\
           scan_out) are left out, and unconstrained means that an exception drops\
           every path through the bus."
puts $out ""
set loose_total 0
dict for {kind items} $loose {
    incr loose_total [llength $items]
}
if {$loose_total == 0} {
    puts $out "Every net over $min_um um that a repair buffer drives was joined to a bus."
} else {
    puts $out "$loose_total nets over $min_um um are driven by repair buffers and\
               belong to no bus. Each was traced back through buffers and inverters\
               to the first named net or the first net after logic."
    puts $out ""
    foreach {kind text} {
        single    "the only indexed bit of its stem"
        scalar    "a named net without a bit index"
        synthesis "a net named by synthesis, whose bus, if any, the name does not show"
    } {
        set items [lsort -real -decreasing -index 1 [dict get $loose $kind]]
        if {![llength $items]} continue
        set listed [lmap item [lrange $items 0 2] {format "``%s`` %.1f um from ``%s``" {*}$item}]
        puts $out "- [llength $items] start from $text, for example [join $listed {, }]."
    }
}
puts $out ""
if {$scan_pieces} {
    puts $out "$scan_pieces pieces that lead to scan inputs alone were left out of the buses."
    puts $out ""
}
puts $out "Nets without a bracketed bit index (such as scan chain heads named\
           with a numeric suffix) are not grouped into buses."
if {[llength $unannotated]} {
    puts $out ""
    puts $out "The SPEF holds no parasitics for some nets of the buses above\
               ([join $unannotated {, }]), so their slacks are not valid."
}
if {[llength $missing]} {
    puts $out ""
    puts $out "No constrained path was found through [join [lmap stem $missing {format ``%s`` $stem}] {, }]."
}
close $out

puts "bus_table: wrote $out_file in [expr {[clock seconds] - $started}] s"
set problems {}
if {[llength $missing]} {
    lappend problems "[llength $missing] without a slack at ss or ff"
}
if {[llength $unannotated]} {
    lappend problems "nets without SPEF parasitics [join $unannotated {, }]"
}
if {[llength $problems]} {
    fail "[llength $rows] buses over $min_um um, [join $problems {, }]"
}
puts "bus_table: [llength $rows] buses over $min_um um, pass"
