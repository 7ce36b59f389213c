# Layout picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width $::env(PICTURE_WIDTH)
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

# Start from a white canvas
set white [binary format c3 {255 255 255}]
set canvas [lrepeat $height [string repeat $white $width]]

# Fill a database box on the canvas, flipped so that north is up
proc paint {x0 y0 x1 y1 color} {
    upvar #0 canvas canvas width width height height scale scale die die
    set left [expr {max(0, int(($x0 - [$die xMin]) * $scale))}]
    set right [expr {min($width - 1, max($left, int(($x1 - [$die xMin]) * $scale)))}]
    set top [expr {max(0, $height - 1 - int(($y1 - [$die yMin]) * $scale))}]
    set bottom [expr {min($height - 1, max($top, $height - 1 - int(($y0 - [$die yMin]) * $scale)))}]
    set pixels [string repeat [binary format c3 $color] [expr {$right - $left + 1}]]
    for {set row $top} {$row <= $bottom} {incr row} {
        lset canvas $row [string replace [lindex $canvas $row] [expr {3 * $left}] [expr {3 * $right + 2}] $pixels]
    }
}

# Draw one box outline
proc frame {box color} {
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set line [expr {int(1.5 / $::scale)}]
    paint $x0 $y0 $x1 [expr {$y0 + $line}] $color
    paint $x0 [expr {$y1 - $line}] $x1 $y1 $color
    paint $x0 $y0 [expr {$x0 + $line}] $y1 $color
    paint [expr {$x1 - $line}] $y0 $x1 $y1 $color
}

# Draw the core, the straps and the blockages
frame [$block getCoreArea] {160 160 160}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] {250 215 215}
}

# Draw macros, then cells by kind
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] {110 110 120}
        continue
    }
    if {![$inst isPlaced]} {
        continue
    }
    switch -glob -- $master {
        sg13g2_sdf*  { set color {40 90 200} }
        sg13g2_slgcp* { set color {230 120 0} }
        *fill* - *decap* { continue }
        default {
            set color [expr {[string match clk* [$inst getName]] ? {210 30 30} : {70 160 70}}]
        }
    }
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] $color
}

# Outline the regions and mark the pins
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        frame $box {230 120 0}
    }
}
set mark [expr {int(2.0 / $scale)}]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set color [expr {[$bterm getSigType] in {POWER GROUND} ? {200 200 200} : {200 0 160}}]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        paint [expr {[$box xMin] - $mark}] [expr {[$box yMin] - $mark}] [expr {[$box xMax] + $mark}] [expr {[$box yMax] + $mark}] $color
    }
}

# Write the canvas as an 8-bit RGB PNG
proc chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
foreach row $canvas {
    append raw \x00 $row
}
set file [open $::env(PICTURE_PNG) wb]
puts -nonewline $file "\x89PNG\r\n\x1a\n"
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $file [chunk IDAT [zlib compress $raw]]
puts -nonewline $file [chunk IEND ""]
close $file
puts "picture: wrote $::env(PICTURE_PNG), $width x $height"
