source flow/common/stage.tcl
read_db $build/place.odb

# placement picture: slices, memories, cells and the registers placed by the floorplan
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {800.0 / [$die dx]}]
set width [expr {int([$die dx] * $scale) + 1}]
set height [expr {int([$die dy] * $scale) + 1}]
set palette {255 255 255  200 200 200  110 110 110  250 215 215  40 90 200  210 40 40  0 0 0}
set raster [lrepeat $height [lrepeat $width 0]]

proc fill {box color} {
  global raster scale height width
  set x0 [expr {int([$box xMin] * $scale)}]
  set x1 [expr {min($width - 1, max($x0, int([$box xMax] * $scale) - 1))}]
  set y0 [expr {int([$box yMin] * $scale)}]
  set y1 [expr {min($height - 1, max($y0, int([$box yMax] * $scale) - 1))}]
  for {set y $y0} {$y <= $y1} {incr y} {
    set row [expr {$height - 1 - $y}]
    for {set x $x0} {$x <= $x1} {incr x} {
      lset raster $row $x $color
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "esch_slice"} {
    fill [$inst getBBox] 1
  } elseif {[$master isBlock]} {
    fill [$inst getBBox] 2
  } elseif {![string match TAPCELL* [$master getName]]} {
    fill [$inst getBBox] [expr {[$inst getPlacementStatus] eq "FIRM" ? 5 : 4}]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    fill [$bpin getBBox] 6
  }
}

proc chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set pixels ""
foreach row $raster {
  append pixels [binary format cc* 0 $row]
}
set file [open $build/reports/place.png wb]
puts -nonewline $file "\x89PNG\r\n\x1a\n"
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $file [chunk PLTE [binary format c* $palette]]
puts -nonewline $file [chunk IDAT [zlib compress $pixels]]
puts -nonewline $file [chunk IEND ""]
close $file
