# Where the units of route_computer are placed

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set failed 0
source $::env(FLOW_DIR)/unit_groups.tcl

# Box, centroid and middle 80% of a list of cells, in um
proc place_figures {insts} {
  global dbu
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set count [llength $xs]
  set low [expr {int(0.1 * ($count - 1))}]
  set high [expr {int(0.9 * ($count - 1))}]
  set figures [dict create centre_x [expr {[tcl::mathop::+ {*}$xs] / $count}] centre_y [expr {[tcl::mathop::+ {*}$ys] / $count}]]
  foreach axis {x y} values [list [lsort -real $xs] [lsort -real $ys]] {
    dict set figures min_$axis [lindex $values 0]
    dict set figures max_$axis [lindex $values end]
    dict set figures low_$axis [lindex $values $low]
    dict set figures high_$axis [lindex $values $high]
  }
  return $figures
}

# Members: by name, and by name with the logic of their own cone
set named_members [dict create]
set all_members [dict create]
foreach name $names {
  dict set named_members $name {}
  dict set all_members $name {}
}
foreach quad {0 1 2 3} {
  dict set named_members quad$quad {}
  dict set all_members quad$quad {}
}
set counts [dict create named 0 cone 0 quad_shared 0 lanes_shared 0 shared 0 sram 0 port 0 scan 0 clock 0 unloaded 0]
foreach inst $cells {
  lassign [dict get $class $inst] kind index
  dict incr counts $kind
  if {$kind in {named cone}} {
    set name [lindex $names $index]
    dict lappend all_members $name $inst
    if {$kind eq "named"} {
      dict lappend named_members $name $inst
    }
    if {[dict exists $quad_of $index]} {
      set quad quad[dict get $quad_of $index]
      dict lappend all_members $quad $inst
      if {$kind eq "named"} {
        dict lappend named_members $quad $inst
      }
    }
  } elseif {$kind eq "quad_shared"} {
    dict lappend all_members quad$index $inst
  }
}

puts [format "placement_groups: %s, %d cells (macros, taps and filler aside)" [file tail $::env(INPUT)] [llength $cells]]
puts "group      named   all   box of all (x0 y0 x1 y1, um)     centroid       x 10-90%       y 10-90%"
set group_figures [dict create]
foreach name [concat $names quad0 quad1 quad2 quad3] {
  set named [dict get $named_members $name]
  set all [dict get $all_members $name]
  if {![llength $named]} {
    puts "FAIL: group $name matches no instance"
    set failed 1
    continue
  }
  set figures [place_figures $all]
  dict set group_figures $name $figures
  dict with figures {
    puts [format "%-9s %6d %6d  %6.1f %6.1f %6.1f %6.1f  %6.1f %6.1f  %6.1f-%-6.1f %6.1f-%-6.1f" $name \
      [llength $named] [llength $all] $min_x $min_y $max_x $max_y $centre_x $centre_y $low_x $high_x $low_y $high_y]
  }
}
puts "cells by how they were grouped:"
foreach {kind label} {
  named "named, matched a group's pattern"
  cone "unnamed, logic that feeds one group only"
  quad_shared "unnamed, feeds lanes of one quad only"
  lanes_shared "unnamed, feeds lanes of more than one quad only"
  shared "unnamed, feeds more than one group"
  sram "unnamed, feeds SRAM inputs only"
  port "unnamed, feeds output ports only"
  scan "unnamed, feeds scan inputs only"
  clock "clock tree (drives a clock net)"
  unloaded "drives nothing"} {
  puts [format "  %-13s %6d  %s" $kind [dict get $counts $kind] $label]
}
set no_group [expr {[llength $cells] - [dict get $counts named] - [dict get $counts cone] - [dict get $counts quad_shared]}]
puts [format "placement_groups: %d cells in no group of the table" $no_group]

# Units of the plan's cell estimate. A cell whose name the flow's tools gave
# (repair, hold, port and clock buffers) is counted apart from synthesis.
set units {
  lanes {lane0 lane1 lane2 lane3 lane4 lane5 lane6 lane7 lane8 lane9 lane10 lane11 lane12 lane13 lane14 lane15 quad_shared lanes_shared}
  min_tree {quad_minimum0 quad_minimum1 quad_minimum2 quad_minimum3 min_tree}
  staging_registers {staging health0 health1 load config}
  update_parser_interfaces {update request response port}
  control {pipeline sequencer stall reset}
  sram_inputs {sram}
  shared {shared}
  scan {scan}
  clock {clock}
}
set flow_name {^((hold|hold_eco_|place|rebuffer|split|wire|load_slew|max_cap|clone|input|output)[0-9]*|(clkbuf|delaybuf|clock_macro|clock_align|far_sinks)_.*)$}
set unit_counts [dict create]
foreach {unit keys} $units {
  foreach key $keys {
    foreach origin {synthesis hold flow} {
      dict set unit_counts "$key $origin" 0
    }
  }
}
foreach inst $cells {
  lassign [dict get $class $inst] kind index
  set key [expr {$kind in {named cone} ? [lindex $names $index] : $kind}]
  set name [string map {\\ {}} [$inst getName]]
  set origin [expr {[regexp {^hold(_eco_)?[0-9]+$} $name] ? "hold" : [regexp $flow_name $name] ? "flow" : "synthesis"}]
  dict incr unit_counts "$key $origin"
}
puts "unit                       synthesis   hold  other flow  groups"
set total 0
foreach {unit keys} $units {
  set sums [dict create synthesis 0 hold 0 flow 0]
  foreach key $keys {
    foreach origin {synthesis hold flow} {
      dict incr sums $origin [dict get $unit_counts "$key $origin"]
    }
  }
  set total [expr {$total + [dict get $sums synthesis] + [dict get $sums hold] + [dict get $sums flow]}]
  puts [format "%-26s %9d %6d %10d  %s" $unit [dict get $sums synthesis] [dict get $sums hold] [dict get $sums flow] [expr {$unit eq "lanes" ? "lane0 to lane15, quad and lane shared" : $keys}]]
}
if {$total != [llength $cells]} {
  puts "FAIL: units count $total cells of [llength $cells]"
  set failed 1
}

# Macros: position, pin edge, and the lanes that their staging registers feed
puts "bank  orient  x0      y0      x1      y1      pin edge   lanes fed by its staging register"
set bank_lanes [dict create]
set bank_span [dict create]
foreach inst $cells {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_bank_([pc][0-9])\.} $name -> bank] || [is_clock_cell $inst]} continue
  set mask [reach_of $inst]
  for {set lane 0} {$lane < 16} {incr lane} {
    if {($mask >> $lane) & 1} {
      dict set bank_lanes $bank $lane 1
    }
  }
}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
  set box [$inst getBBox]
  regexp {u_bank_([pc][0-9])} [$inst getName] -> bank
  set pin [[$inst findITerm clk] getBBox]
  set edge [expr {[$pin xMin] == [$box xMin] ? "west" : "east"}]
  set lanes {}
  if {[dict exists $bank_lanes $bank]} {
    set lanes [lsort -integer [dict keys [dict get $bank_lanes $bank]]]
  }
  if {![llength $lanes]} {
    puts "FAIL: no lane is fed from bank $bank"
    set failed 1
  }
  dict set bank_span $bank [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  puts [format "%-4s  %-6s  %6.2f  %6.2f  %6.2f  %6.2f  %-4s %6.2f  %s" [string toupper $bank] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
    $edge [expr {[$pin xMin] / double($dbu)}] $lanes]
}
if {[llength $macros] != 6} {
  puts "FAIL: [llength $macros] macros, not 6"
  set failed 1
}

# Each quad lies below its path bank and the congestion bank that it
# shares, and neighbouring quads keep their middle 80% apart
puts "quad  banks   bank span x (um)  centroid x  x 10-90%"
foreach {quad banks} {0 {p0 c0} 1 {p1 c0} 2 {p2 c1} 3 {p3 c1}} {
  if {![dict exists $group_figures quad$quad]} continue
  set low inf
  set high -inf
  foreach bank $banks {
    if {![dict exists $bank_span $bank]} {
      puts "FAIL: quad $quad has no bank [string toupper $bank]"
      set failed 1
      continue
    }
    lassign [dict get $bank_span $bank] bank_low bank_high
    set low [expr {min($low, $bank_low)}]
    set high [expr {max($high, $bank_high)}]
  }
  dict with group_figures quad$quad {
    puts [format "%-4d  %-6s  %6.2f-%-6.2f     %6.1f      %6.1f-%-6.1f" $quad [string toupper [join $banks ,]] \
      $low $high $centre_x $low_x $high_x]
    if {$centre_x < $low || $centre_x > $high} {
      puts [format "FAIL: quad %d centroid x %.1f um lies outside its banks, %.2f to %.2f um" $quad $centre_x $low $high]
      set failed 1
    }
  }
}
foreach quad {0 1 2} {
  set next [expr {$quad + 1}]
  if {![dict exists $group_figures quad$quad] || ![dict exists $group_figures quad$next]} continue
  set east [dict get $group_figures quad$quad high_x]
  set west [dict get $group_figures quad$next low_x]
  if {$east >= $west} {
    puts [format "FAIL: the middle 80%% of quads %d and %d overlap in x, %.1f against %.1f um" $quad $next $east $west]
    set failed 1
  }
}

# Cell centres of the quads and macro boxes for the picture
if {[info exists ::env(CELLS_OUT)] && $::env(CELLS_OUT) ne ""} {
  set out [open $::env(CELLS_OUT) w]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  puts $out [format "die %.3f %.3f %.3f %.3f" 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  puts $out [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  foreach inst $macros {
    set box [$inst getBBox]
    puts $out [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  foreach inst $cells {
    set box [$inst getBBox]
    set group other
    lassign [dict get $class $inst] kind index
    if {$kind in {named cone} && [dict exists $quad_of $index]} {
      set group quad[dict get $quad_of $index]
    } elseif {$kind eq "quad_shared"} {
      set group quad$index
    }
    puts $out [format "cell %s %.3f %.3f %.3f %.3f" $group [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  close $out
  puts "placement_groups: cell boxes written to $::env(CELLS_OUT)"
}

if {$failed} {
  exit 1
}
puts "placement_groups: PASS, every group matched"
