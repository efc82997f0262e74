# Check of fixed cells and macros

# Fail on a fixed cell or macro that leaves the die, misses the site grid or overlaps another
set block [ord::get_db_block]
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set origin [$row getOrigin]
set site_width [$site getWidth]
set row_height [$site getHeight]
set boxes {}
set faults {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "$name leaves the die"
  }
  if {[[$inst getMaster] isCore] && (([$box xMin] - [lindex $origin 0]) % $site_width || ([$box yMin] - [lindex $origin 1]) % $row_height)} {
    lappend faults "$name is off the site grid"
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
}
set boxes [lsort -integer -index 0 $boxes]
for {set i 0} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes $i] x1 y1 x2 y2 name
  for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
    lassign [lindex $boxes $j] u1 v1 u2 v2 other
    if {$u1 >= $x2} {
      break
    }
    if {$v1 < $y2 && $y1 < $v2} {
      lappend faults "$name overlaps $other"
    }
  }
}
if {[llength $faults]} {
  error "fixed_check: [llength $faults] illegal fixed cells or macros, first: [lindex $faults 0]"
}
puts "fixed_check: [llength $boxes] fixed cells and macros are legal"
