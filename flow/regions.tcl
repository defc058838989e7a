# Placement regions

# Regions as {name {x0 y0 x1 y1}}: the top's strips by their row names, else the whole core
proc placement_regions {block} {
  set regions [dict create]
  foreach row [$block getRows] {
    set region core
    regexp {^ROW_([a-z]+)_\d+$} [$row getName] -> region
    set box [$row getBBox]
    if {[dict exists $regions $region]} {
      lassign [dict get $regions $region] x0 y0 x1 y1
      dict set regions $region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set regions $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $regions
}
