# First global placement, with the lane quads and health bitmaps fenced in
# columns below their banks

source $::env(FLOW_DIR)/unit_groups.tcl

# Members and cell area of each fenced group
set column_members [dict create]
set column_area [dict create]
foreach column [concat $region_columns request update] {
  dict set column_members $column {}
  dict set column_area $column 0.0
}
foreach inst $cells {
  lassign [dict get $class $inst] kind index
  set column ""
  if {$kind in {named cone} && [dict exists $quad_of $index]} {
    set column quad[dict get $quad_of $index]
  } elseif {$kind eq "quad_shared"} {
    set column quad$index
  } elseif {$kind in {named cone}} {
    set column [lindex $names $index]
  }
  if {![dict exists $column_members $column]} continue
  dict lappend column_members $column $inst
  set master [$inst getMaster]
  dict set column_area $column [expr {[dict get $column_area $column] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
foreach column [concat $region_columns request update] {
  if {![llength [dict get $column_members $column]]} {
    error "place_regions: group $column matches no instance"
  }
}

# Columns share one height and end region_top_gap below the rows, which
# leaves that strip to the staging registers and SRAM drivers. A quad column
# holds its group's area at the region density, a health column is as narrow
# as its area allows, and the quads split the rest of the width.
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set width [expr {[$core dx] / double($dbu)}]
set row_top 0
foreach row [$block getRows] {
  set row_top [expr {max($row_top, [[$row getBBox] yMax])}]
}
set top [expr {$row_top / double($dbu) - $region_top_gap}]
set quads [lsearch -all -inline $region_columns quad*]
set height 60.0
for {set step 0} {$step < 4} {incr step} {
  set narrow 0.0
  foreach column $region_columns {
    if {$column ni $quads} {
      set narrow [expr {$narrow + [dict get $column_area $column] / $region_density / $height}]
    }
  }
  set quad_width [expr {($width - $narrow) / [llength $quads]}]
  set height 0.0
  foreach column $quads {
    set height [expr {max($height, [dict get $column_area $column] / $region_density / $quad_width)}]
  }
}
set bottom [expr {$top - $height}]

# The placer takes a region only from a power domain's group, and it counts
# every fixed object of the core into each region. The core is therefore
# cut to the rows for this placement, which leaves the macro band and its
# blockage out.
proc fence {name x0 y0 x1 y1} {
  global block dbu column_members column_area
  puts [format "place_regions: %-10s %6d %9.1f  %6.2f  %6.2f  %6.2f  %6.2f" $name \
    [llength [dict get $column_members $name]] [dict get $column_area $name] $x0 $y0 $x1 $y1]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $column_members $name] {
    $group addInst $inst
  }
  [odb::dbPowerDomain_create $block $name] setGroup $group
}

puts "place_regions: group       cells   area um2    x0      y0      x1      y1"
set x0 $left
foreach column $region_columns {
  if {$column in $quads} {
    set x1 [expr {$x0 + $quad_width}]
  } else {
    set x1 [expr {$x0 + [dict get $column_area $column] / $region_density / $height}]
  }
  fence $column $x0 $bottom $x1 $top
  set x0 $x1
}

# The request parser takes the west end of the strip, next to the request
# pins, and the update unit the middle, below the channel that brings the
# feedback pins. Both units' inputs reach clock gates, which the tree clocks
# about 90 ps ahead of the registers.
set strip_top [expr {$row_top / double($dbu)}]
set request_width [expr {[dict get $column_area request] / $region_density / $region_top_gap}]
fence request $left $top [expr {$left + $request_width}] $strip_top

set feedback_x 0.0
set feedback_pins 0
foreach bterm [$block getBTerms] {
  if {![string match fb_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    set feedback_x [expr {$feedback_x + ([[$bpin getBBox] xMin] + [[$bpin getBBox] xMax]) / 2.0 / $dbu}]
    incr feedback_pins
  }
}
set feedback_x [expr {$feedback_x / $feedback_pins}]
set update_width [expr {[dict get $column_area update] / $region_density / $region_top_gap}]
fence update [expr {$feedback_x - $update_width / 2}] $top [expr {$feedback_x + $update_width / 2}] $strip_top
$block setCoreArea [odb::Rect rows_area [$core xMin] [$core yMin] [$core xMax] $row_top]

global_placement -density $place_density -timing_driven

# Fences off again, so that repair and legalization treat every cell alike
foreach domain [$block getPowerDomains] {
  odb::dbPowerDomain_destroy $domain
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
$block setCoreArea $core
