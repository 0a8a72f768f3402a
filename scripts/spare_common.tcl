# Cells are sorted into square buckets of the given size. Each bucket measures its cells against only the spares
# that can be the nearest to some point of it, which keeps the search to a few spares a cell.
proc farthest_cell {buckets spots size limit} {
  set worst -1.0
  set worst_cell ""
  set far 0
  set limit [expr {double($limit) * $limit}]
  dict for {key cells} $buckets {
    lassign [split $key ,] column line
    set x0 [expr {$column * $size}]
    set y0 [expr {$line * $size}]
    set x1 [expr {$x0 + $size}]
    set y1 [expr {$y0 + $size}]
    set bound Inf
    foreach {x y} $spots {
      set corner [expr {max($x - $x0, $x1 - $x) ** 2 + max($y - $y0, $y1 - $y) ** 2}]
      if {$corner < $bound} { set bound $corner }
    }
    set near {}
    foreach {x y} $spots {
      if {max(0, $x0 - $x, $x - $x1) ** 2 + max(0, $y0 - $y, $y - $y1) ** 2 <= $bound} { lappend near $x $y }
    }
    foreach {inst x y} $cells {
      set nearest Inf
      foreach {spare_x spare_y} $near {
        set distance [expr {($spare_x - $x) ** 2 + ($spare_y - $y) ** 2}]
        if {$distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $limit} { incr far }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_cell $inst
      }
    }
  }
  return [list [expr {sqrt($worst)}] $worst_cell $far]
}
