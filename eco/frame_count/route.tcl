# ==========================================================================
# route.tcl : the repair stage's route, check and finish steps for the ECO
# ==========================================================================

# The ECO routes its changed nets with the steps of flow/eco.tcl, which
# stays as v1.0 built it, so that `make` still rebuilds the v1.0 database
# exactly. One procedure of it is changed here, for the ECO only.
#
# The scratch session of the route step keeps the wires of untouched nets
# near the changed ones as special wiring (hold_net). It walks each wire's
# paths, and a wire's rectangle patches (DEF "RECT", the router's patches
# for minimum area and end-of-line rules, 138,287 of them on 60,492 nets of
# the v1.0 database) are not paths: the held copy lost them, and new wires
# were routed at end-of-line and corner spacing against patches that the
# scratch session did not see. Of the 227 markers between two nets in the
# check of the second attempt of a trial of the route on the rebuild's
# detailed route, 190 lay within 60 nm of a patch of one of their nets
# (runs/eco_frame_count.rst, section 11), mostly end-of-line keep-out and
# corner spacing on M4; the next attempt then routed the v1.0 net again,
# which moved the misses on instead of ending them.
#
# hold_net below holds a net as flow/eco.tcl does and then adds the
# net's patches that lie in the window, read from the DEF that the scratch
# session read, with the same shape type as the held wires.

# The DEF that route_scratch reads for this attempt
proc fc_scratch_def {} {
    global build
    if {$::env(ECO_ATTEMPT) == 1} {
        return $build/eco_full.def
    }
    return $build/eco_routed.def
}

# The patches of the NETS section: a dict from the net's DEF name to a list
# of {layer x0 y0 x1 y1}. A RECT follows one point and gives its corners
# relative to it. A line with RECT that this does not parse stops the step.
proc fc_read_patches {path} {
    set patches [dict create]
    set stream [open $path]
    set inside 0
    set name ""
    set count 0
    while {[gets $stream line] >= 0} {
        if {!$inside} {
            if {[string match "NETS *" $line]} {
                set inside 1
            }
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> net]} {
            set name $net
        }
        if {[string first RECT $line] < 0} continue
        if {![regexp {(?:ROUTED|FIXED|NEW)\s+(\S+)\s+(?:(?:TAPER|\d+|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+)\s+)*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
                  $line -> layer x y dx0 dy0 dx1 dy1]} {
            error "route: a RECT of net $name that the step does not read: $line"
        }
        dict lappend patches $name [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] \
                                        [expr {$x + $dx1}] [expr {$y + $dy1}]]
        incr count
    }
    close $stream
    if {!$inside} {
        error "route: no NETS section in $path"
    }
    puts "route: $count patches of [dict size $patches] nets read from [file tail $path]"
    return $patches
}

# The definition of hold_net in flow/eco.tcl is renamed to hold_net_v10
# when that script defines it, and the one below takes its place.
rename proc fc_tcl_proc
fc_tcl_proc proc {name params body} {
    if {$name eq "hold_net"} {
        set name hold_net_v10
    }
    uplevel 1 [list fc_tcl_proc $name $params $body]
}

fc_tcl_proc hold_net {name net bin} {
    upvar $name bins
    global fc_patches fc_patch_count
    if {![info exists fc_patches]} {
        set fc_patches [fc_read_patches [fc_scratch_def]]
        set fc_patch_count 0
    }
    set boxes {}
    set tech [ord::get_db_tech]
    if {[dict exists $fc_patches [$net getName]]} {
        foreach patch [dict get $fc_patches [$net getName]] {
            lassign $patch layer x0 y0 x1 y1
            set inside 0
            for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin && !$inside} {incr x} {
                for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
                    if {[info exists bins($x,$y)]} {
                        set inside 1
                        break
                    }
                }
            }
            if {$inside} {
                lappend boxes $patch
            }
        }
    }
    set kept [hold_net_v10 bins $net $bin]
    if {![llength $boxes]} {
        return $kept
    }
    if {$kept} {
        set swires [$net getSWires]
        if {[llength $swires] != 1} {
            error "route: held net [$net getName] has [llength $swires] special wires"
        }
        set special [lindex $swires 0]
    } else {
        # Only patches in the window: held as the wire would have been
        odb::dbWire_destroy [$net getWire]
        $net clearGuides
        $net setSpecial
        set special [odb::dbSWire_create $net ROUTED]
    }
    foreach patch $boxes {
        lassign $patch layer x0 y0 x1 y1
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} {
            error "route: patch on unknown layer $layer of net [$net getName]"
        }
        odb::dbSBox_create $special $tech_layer $x0 $y0 $x1 $y1 COREWIRE
        incr fc_patch_count
        incr kept
    }
    return $kept
}

# The count of held patches goes into the scratch report, when the route
# starts (route_scratch has written its own lines by then).
fc_tcl_proc fc_report_patches {args} {
    global fc_patch_count reports
    if {![info exists fc_patch_count]} {
        set fc_patch_count 0
    }
    set stream [open $reports/eco_scratch.txt a]
    puts $stream [format "  %-32s %8d" "patches held with those nets" $fc_patch_count]
    close $stream
    puts "route: $fc_patch_count patches held with the nets in the window"
}
trace add execution detailed_route enter fc_report_patches

source [file join [file dirname [file normalize [info script]]] .. .. flow eco.tcl]
