# Every standard cell mirrored east to west, so that quad 0 lies below P3
set die_x [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$die_x - $x - [[$inst getMaster] getWidth]}] $y
}
