# ==========================================================================
# power_sources.tcl : M9 feed points on a 50 um grid
# ==========================================================================

# Prints the [power] sources of the sign-off configuration. Each supply is
# fed at points 50 um apart along every second M9 strap of its own, so its
# points form a 50 um grid, and the VSS points sit 25 um along from the
# VDD points, as bumps of a checkerboard would.

set db_path [expr {[info exists ::env(SOURCES_DB)] ? $::env(SOURCES_DB) : "build/flow/3_pdn.odb"}]
read_db $db_path
set block [ord::get_db_block]
set core [$block getCoreArea]
set pitch 50000

foreach {name offset} {VDD 0 VSS 25000} {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $straps]} {
        error "power_sources: $name has no M9 strap"
    }
    set horizontal [expr {[lindex $straps 0 2] - [lindex $straps 0 0] > [lindex $straps 0 3] - [lindex $straps 0 1]}]
    set straps [lsort -integer -index [expr {$horizontal ? 1 : 0}] $straps]
    set points {}
    set index 0
    foreach strap $straps {
        if {$index % 2 == 0} {
            lassign $strap x0 y0 x1 y1
            if {$horizontal} {
                set y [expr {($y0 + $y1) / 2}]
                for {set x [expr {[$core xMin] + $pitch / 2 + $offset}]} {$x < $x1} {incr x $pitch} {
                    if {$x > $x0} { lappend points [format {["M9", %.3f, %.3f]} [expr {$x / 1000.0}] [expr {$y / 1000.0}]] }
                }
            } else {
                set x [expr {($x0 + $x1) / 2}]
                for {set y [expr {[$core yMin] + $pitch / 2 + $offset}]} {$y < $y1} {incr y $pitch} {
                    if {$y > $y0} { lappend points [format {["M9", %.3f, %.3f]} [expr {$x / 1000.0}] [expr {$y / 1000.0}]] }
                }
            }
        }
        incr index
    }
    puts "sources.$name = \["
    foreach point $points {
        puts "    $point,"
    }
    puts "\]"
    puts stderr "power_sources: $name [llength $points] points on [llength $straps] M9 straps ([expr {$horizontal ? "horizontal" : "vertical"}])"
}
