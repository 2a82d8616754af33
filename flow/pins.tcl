# ==========================================================================
# pins.tcl : ports on the west, east and south edges
# ==========================================================================

# West and east pins are on M4 and south pins on M5, each 0.024 um wide on
# its track and 0.240 um deep.
set track_m4 {0.012 0.048}
set track_m5 {0.012 0.048}

proc on_track {value track} {
    lassign $track offset pitch
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc side_pin {name layer x y} {
    if {$layer eq "M4"} {
        set size {0.240 0.024}
    } else {
        set size {0.024 0.240}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
        -force_to_die_boundary -placed_status
}

# A pin's centre moves inward by half its depth, which the placer reports
# once for each pin.
suppress_message PPL 70

set die [[ord::get_db_block] getDieArea]
set die_lx [expr {[$die xMin] / 1000.0}]
set die_ux [expr {[$die xMax] / 1000.0}]
set die_ly [expr {[$die yMin] / 1000.0}]

# ==========================================================================
# Decoder bus
# ==========================================================================

# dec_in and dec_out stand at the same heights, bit for bit, across the
# macro band, six M4 tracks apart.
set dec_pitch 0.288
set dec_span  [expr {287 * $dec_pitch}]
set dec_y0    [on_track [expr {$band_bottom + (84.0 - $dec_span) / 2}] $track_m4]
for {set bit 0} {$bit < 288} {incr bit} {
    set y [expr {$dec_y0 + $bit * $dec_pitch}]
    side_pin "dec_in\[$bit\]"  M4 $die_lx $y
    side_pin "dec_out\[$bit\]" M4 $die_ux $y
}

# ==========================================================================
# Streams
# ==========================================================================

# Both streams sit in the middle of the logic band, twelve tracks apart.
set stream_pitch 0.576
set logic_middle [expr {($core_ly + $band_bottom) / 2}]

set west_ports {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend west_ports "s_axis_tdata\[$bit\]"
}
set y [on_track [expr {$logic_middle - [llength $west_ports] * $stream_pitch / 2}] $track_m4]
foreach port $west_ports {
    side_pin $port M4 $die_lx $y
    set y [expr {$y + $stream_pitch}]
}

set east_ports {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser}
for {set bit 0} {$bit < 40} {incr bit} {
    lappend east_ports "m_axis_tdata\[$bit\]"
}
set y [on_track [expr {$logic_middle - [llength $east_ports] * $stream_pitch / 2}] $track_m4]
foreach port $east_ports {
    side_pin $port M4 $die_ux $y
    set y [expr {$y + $stream_pitch}]
}

# ==========================================================================
# South edge
# ==========================================================================

# The APB port, both clocks, the resets and the test controls form one
# group in the middle of the south edge, with clk near its centre.
set south_ports {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend south_ports "apb_paddr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend south_ports "apb_pwdata\[$bit\]"
}
lappend south_ports apb_psel apb_penable apb_pwrite pclk presetn {scan_in[8]} {scan_out[8]}
lappend south_ports clk rst_n scan_en scan_mode
for {set bit 0} {$bit < 32} {incr bit} {
    lappend south_ports "apb_prdata\[$bit\]"
}
lappend south_ports apb_pready apb_pslverr

set south_pitch 0.432
set x [on_track [expr {($core_lx + $core_ux) / 2 - [llength $south_ports] * $south_pitch / 2}] $track_m5]
foreach port $south_ports {
    side_pin $port M5 $x $die_ly
    set x [expr {$x + $south_pitch}]
}

# Chains 0 to 7 are stitched in eighths of the strip from west to east, and
# each starts and ends under its own eighth.
for {set chain 0} {$chain < 8} {incr chain} {
    set x [on_track [expr {$core_lx + ($chain + 0.5) * $core_width / 8}] $track_m5]
    side_pin "scan_in\[$chain\]"  M5 [expr {$x - 0.480}] $die_ly
    side_pin "scan_out\[$chain\]" M5 [expr {$x + 0.480}] $die_ly
}
