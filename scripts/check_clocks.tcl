# ==========================================================================
# check_clocks.tcl : clock tree arrivals against the clock targets
# ==========================================================================

# Usage: openroad -exit -no_init scripts/check_clocks.tcl
# The database is $CHECK_DB, or build/flow/6_final.odb by default. With
# $CHECK_SPEF_SS and $CHECK_SPEF_FF both set, the SPEF of each corner is
# read, and without them the parasitics are estimated from placement. The
# report goes to $CHECK_REPORT, or build/checks/clocks.txt.

set script_dir [file dirname [file normalize [info script]]]
foreach {name value} {FLOW_BUILD build/checks NUM_THREADS 4 FLOW_HOME /opt/orfs/flow} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set odb_file    [setting CHECK_DB build/flow/6_final.odb]
set spef_ss     [setting CHECK_SPEF_SS ""]
set spef_ff     [setting CHECK_SPEF_FF ""]
set report_file [setting CHECK_REPORT build/checks/clocks.txt]
set sdc_file    [file join $script_dir .. constraints func.sdc]

# ==========================================================================
# Targets
# ==========================================================================

set port_window  [setting CHECK_PORT_WINDOW 30.0]
set macro_lead   [setting CHECK_MACRO_LEAD_MIN 10.0]
set macro_reach  [setting CHECK_MACRO_LEAD_MAX 40.0]
set corners      {ss ff}

# Register groups on port paths, by instance prefix
set groups {
    u_dec_a.    "decoder station A"
    u_dec_b.    "decoder station B"
    u_axis_in.  "west stream"
    u_axis_out. "east stream"
    u_apb.      "APB port"
}

# The resets are timed with -ignore_clock_latency, so the arrival at their
# synchronizers never enters a port budget.
set unbudgeted_inputs {rst_n presetn}

# ==========================================================================
# Verdicts and report
# ==========================================================================

file mkdir [file dirname $report_file]
set report [open $report_file w]
set passed 0
set failed 0

proc note {text} {
    global report
    puts $report $text
}

proc verdict {ok text} {
    global passed failed report
    set line [format "%s  %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    puts $line
    puts $report $line
    if {$ok} {
        incr passed
    } else {
        incr failed
    }
}

proc finish {} {
    global passed failed report report_file
    set line "check_clocks: $passed passed, $failed failed"
    puts $report $line
    close $report
    puts "report in $report_file"
    puts $line
    exit [expr {$failed || !$passed ? 1 : 0}]
}

# A check that cannot run is a failure, never a skip
proc abandon {text} {
    verdict 0 $text
    finish
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# ==========================================================================
# Design, constraints and parasitics
# ==========================================================================

if {![file readable $odb_file]} {
    abandon "no database $odb_file"
}
if {($spef_ss eq "") != ($spef_ff eq "")} {
    abandon "CHECK_SPEF_SS and CHECK_SPEF_FF must be given together"
}
foreach spef [list $spef_ss $spef_ff] {
    if {$spef ne "" && ![file readable $spef]} {
        abandon "no SPEF $spef"
    }
}

if {[catch {
    source [file join $script_dir .. flow common.tcl]
    read_libraries
    read_db $odb_file
    setup_design

    # The SDC counts the port budgets from the built tree and holds the test
    # inputs at their functional values.
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) func
    read_sdc $sdc_file
} message]} {
    abandon "design or constraints not read: $message"
}

if {$spef_ss ne ""} {
    if {[catch {
        read_spef -corner ss $spef_ss
        read_spef -corner ff $spef_ff
    } message]} {
        abandon "SPEF not read: $message"
    }
    set parasitics "SPEF, $spef_ss (ss) and $spef_ff (ff)"
} else {
    # Clock wires are estimated on M5, as in the tree stage, so that these
    # figures compare with the flow's own arrival reports.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement (no SPEF given), clock wires on M5"
}

set block [ord::get_db_block]
note "Clock arrivals in $odb_file"
note "Constraints  [file tail $sdc_file], functional mode, propagated clocks"
note "Parasitics   $parasitics"
note "Arrival      rising edge at the clock pin, midway between early and late, ps"
note "Bounds       port registers within $port_window ps of the mean, SRAM clocks $macro_lead to $macro_reach ps ahead"
note ""

# ==========================================================================
# Tree structure
# ==========================================================================

# Buffers, gates, registers and the largest fanout under a clock port.
# Registers hung straight on the port or on a gate output have no tree.
proc clock_network {port_name} {
    global block
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    set found {buffers 0 gates 0 registers 0 untreed 0 fanout 0}
    set queue [list [list [$bterm getNet] 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net buffered
        set queue [lrange $queue 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[string match ICG* $name]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                dict incr found gates
                set output GCLK
                set next_buffered 0
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
                dict incr found buffers
                set output Y
                set next_buffered 1
            } else {
                if {[$master isSequential] && ![$master isBlock]} {
                    dict incr found registers
                    if {!$buffered} {
                        dict incr found untreed
                    }
                }
                continue
            }
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
                dict set seen [$next getName] 1
                lappend queue [list $next $next_buffered]
            }
        }
        dict set found fanout [expr {max([dict get $found fanout], $loads)}]
    }
    return $found
}

# ==========================================================================
# Insertion delay
# ==========================================================================

# {clock {pin {corner seconds}}} and {clock {corner seconds}}
set arrivals {}
set means {}
set tree_verdicts {}
note "Insertion delay at the register clock pins, SRAM macros left out"
note [format "%-6s %-6s %9s %8s %8s %8s %8s" clock corner registers min mean max spread]
foreach clock {clk pclk} {
    set network [clock_network $clock]
    if {![dict size $network]} {
        lappend tree_verdicts 0 "$clock: no clock port or net"
        continue
    }
    if {[catch {::clock_arrival::measure $clock} measured]} {
        lappend tree_verdicts 0 "$clock: arrivals not measured: $measured"
        continue
    }
    lassign $measured name pins corner_means
    set problems {}
    if {[dict get $network buffers] == 0 || [dict get $network untreed] > 0} {
        lappend problems [format "not propagated through a built tree, %d of %d registers hang on the port or a gate output" \
                              [dict get $network untreed] [dict get $network registers]]
    }
    if {![dict size $corner_means]} {
        lappend problems "not propagated to any register"
    }
    foreach corner $corners {
        if {[dict size $corner_means] && ![dict exists $corner_means $corner]} {
            lappend problems "no arrival at corner $corner"
        }
    }
    lappend tree_verdicts [expr {![llength $problems]}] \
        [format "%s: %d buffers, %d clock gates, %d registers, largest fanout %d%s" \
             $clock [dict get $network buffers] [dict get $network gates] [dict get $network registers] \
             [dict get $network fanout] [expr {[llength $problems] ? ", [join $problems {, }]" : ""}]]
    if {[llength $problems]} continue

    dict set arrivals $clock $pins
    dict set means $clock $corner_means
    foreach corner $corners {
        set times [lmap {pin corner_times} $pins {ps [dict get $corner_times $corner]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        note [format "%-6s %-6s %9d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $times] \
                  $low [ps [dict get $corner_means $corner]] $high [expr {$high - $low}]]
    }
}
note ""
foreach {ok text} $tree_verdicts {
    verdict $ok $text
}
note ""

if {![dict exists $means clk] || ![dict exists $means pclk]} {
    abandon "port registers and SRAM clocks not measured without a built tree on clk and pclk"
}

# ==========================================================================
# Port registers
# ==========================================================================

# Register name to {clock {corner offset_ps}}, against its own clock's mean
set registers {}
dict for {clock pins} $arrivals {
    dict for {pin corner_times} $pins {
        set offsets [dict map {corner time} $corner_times {
            ps [expr {$time - [dict get $means $clock $corner]}]
        }]
        dict set registers [plain [get_full_name [$pin instance]]] [list $clock $offsets]
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs [lmap port [all_inputs] {
    set name [get_full_name $port]
    expr {$name in $clock_ports || $name in $unbudgeted_inputs ? [continue] : $port}
}]

# Constant inputs (scan_en, scan_mode) stop the traversal by themselves
set port_cells [concat \
    [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]

set members {}
set other_cells {}
foreach cell $port_cells {
    set name [plain [get_full_name $cell]]
    if {![dict exists $registers $name]} {
        dict set other_cells $name [get_property $cell ref_name]
        continue
    }
    set group others
    foreach {prefix title} $groups {
        if {[string first $prefix $name] == 0} {
            set group $prefix
        }
    }
    dict set members $group $name 1
}

set group_verdicts {}
set outside {}
note "Port registers, offset from the mean of their clock, ps"
note [format "%-20s %-6s %9s %10s %10s" group clock registers "worst ss" "worst ff"]
foreach {prefix title} [concat $groups {others "other registers"}] {
    if {![dict exists $members $prefix]} {
        if {$prefix eq "others"} {
            lappend group_verdicts 1 "port registers, $title: none"
        } else {
            lappend group_verdicts 0 "port registers, $title: none found on a port path"
        }
        continue
    }
    set worst {}
    set counts {}
    set worst_offset 0.0
    set worst_where ""
    foreach name [lsort -dictionary [dict keys [dict get $members $prefix]]] {
        lassign [dict get $registers $name] clock offsets
        dict incr counts $clock
        set beyond 0
        foreach corner $corners {
            set offset [dict get $offsets $corner]
            if {![dict exists $worst $clock $corner] || abs($offset) > abs([dict get $worst $clock $corner])} {
                dict set worst $clock $corner $offset
            }
            if {abs($offset) > abs($worst_offset)} {
                set worst_offset $offset
                set worst_where "$name, $corner"
            }
            if {abs($offset) > $port_window} {
                set beyond 1
            }
        }
        if {$beyond} {
            lappend outside [format "%-56s %-6s %+10.1f %+10.1f" $name $clock \
                                 [dict get $offsets ss] [dict get $offsets ff]]
        }
    }
    dict for {clock corner_worst} $worst {
        note [format "%-20s %-6s %9d %+10.1f %+10.1f" $title $clock [dict get $counts $clock] \
                  [dict get $corner_worst ss] [dict get $corner_worst ff]]
    }
    set count [dict size [dict get $members $prefix]]
    lappend group_verdicts [expr {abs($worst_offset) <= $port_window}] \
        [format "port registers, %s: %d, worst %+.1f ps (%s), %.0f ps allowed" \
             $title $count $worst_offset $worst_where $port_window]
}
note ""
if {[llength $outside]} {
    note "Port registers beyond $port_window ps at a corner, ps"
    note [format "%-56s %-6s %10s %10s" register clock ss ff]
    foreach line $outside {
        note $line
    }
    note ""
}
if {[dict size $other_cells]} {
    note "Cells on port paths that are no tree sinks, not counted"
    dict for {name master} $other_cells {
        note "  $name ($master)"
    }
    note ""
}
foreach {ok text} $group_verdicts {
    verdict $ok $text
}
note ""

# ==========================================================================
# SRAM clock pins
# ==========================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set macro_verdicts {}
note "SRAM clock pins, ps ahead of the mean of clk"
note [format "%-46s %10s %10s" macro ss ff]
foreach inst $macros {
    set name [plain [$inst getName]]
    set pin [sta::find_pin "[$inst getName]/clk"]
    if {$pin eq "NULL" || $pin eq ""} {
        lappend macro_verdicts 0 "SRAM $name: no clk pin"
        continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk]} {
        lappend macro_verdicts 0 "SRAM $name: clk does not reach its clock pin"
        continue
    }
    set ok 1
    set leads {}
    foreach corner $corners {
        if {![dict exists $times clk $corner]} {
            set ok 0
            lappend leads none
            continue
        }
        set lead [ps [expr {[dict get $means clk $corner] - [dict get $times clk $corner]}]]
        if {$lead < $macro_lead || $lead > $macro_reach} {
            set ok 0
        }
        lappend leads [format %+.1f $lead]
    }
    note [format "%-46s %10s %10s" $name {*}$leads]
    lappend macro_verdicts $ok [format "SRAM %s: %s ps ahead (ss, ff), %.0f to %.0f wanted" \
                                    $name [join $leads ", "] $macro_lead $macro_reach]
}
note ""
verdict [expr {[llength $macros] == 20}] "[llength $macros] SRAM macros, 20 expected"
foreach {ok text} $macro_verdicts {
    verdict $ok $text
}
note ""

finish
