# ==========================================================================
# image.tcl : picture of a stage's database
# ==========================================================================

# OpenROAD's save_image needs a display, which this machine lacks, so the
# picture is drawn here: macros grey, cells coloured by threshold voltage
# (LVT blue, RVT green, SLVT orange), clock tree buffers magenta, taps light
# grey and signal pins red, written as a PNG through Tcl's zlib. IMAGE_STAGE
# names the database (4_place by default).

set build [file normalize $::env(FLOW_BUILD)]
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "4_place"}]
read_db $build/$stage.odb
set block [ord::get_db_block]

set die [$block getDieArea]
set width 1600
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

set white [binary format c3 {255 255 255}]
set blank [string repeat $white $width]
set rows [lrepeat $height $blank]

proc fill {box colour} {
    global rows scale die width height
    set x0 [expr {max(0, int(([$box xMin] - [$die xMin]) * $scale))}]
    set x1 [expr {min($width, max($x0 + 1, int(([$box xMax] - [$die xMin]) * $scale)))}]
    set y0 [expr {max(0, int(([$die yMax] - [$box yMax]) * $scale))}]
    set y1 [expr {min($height, max($y0 + 1, int(([$die yMax] - [$box yMin]) * $scale)))}]
    set span [string repeat [binary format c3 $colour] [expr {$x1 - $x0}]]
    for {set y $y0} {$y < $y1} {incr y} {
        lset rows $y [string replace [lindex $rows $y] [expr {3 * $x0}] [expr {3 * $x1 - 1}] $span]
    }
}

# ==========================================================================
# Drawing
# ==========================================================================

set colours {
    macro {150 150 150}
    tap   {215 215 215}
    L     {40 90 200}
    R     {40 160 80}
    SL    {220 120 20}
    other {90 90 90}
    clock {200 30 200}
    pin   {220 30 30}
}

fill [$block getCoreArea] {245 245 245}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $name]} {
        set kind tap
    } elseif {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        set kind clock
    } elseif {![regexp {_75t_(SL|L|R)$} $name -> kind]} {
        set kind other
    }
    fill [$inst getBBox] [dict get $colours $kind]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            fill $box [dict get $colours pin]
        }
    }
}

# ==========================================================================
# PNG
# ==========================================================================

proc chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set raw ""
foreach row $rows {
    append raw [binary format c 0] $row
}
set png [binary format c8 {137 80 78 71 13 10 26 10}]
append png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $raw 9]]
append png [chunk IEND ""]

set stream [open $build/reports/$stage.png wb]
puts -nonewline $stream $png
close $stream
