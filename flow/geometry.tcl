# GEOMETRY
proc um {value} {
  ord::dbu_to_microns $value
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inside {box x y} {
  expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}
}

proc distance {x0 y0 x1 y1} {
  expr {abs($x0 - $x1) + abs($y0 - $y1)}
}
