# Where the SRAM input buffers and drivers of route_computer sit

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failed 0

if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
  puts "note: $::env(BREAK) applied to the database"
  source $::env(BREAK)
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Macro band and channels
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
if {[llength $macros] != 6} {
  puts "FAIL: [llength $macros] macros, not 6"
  exit 1
}
set band_bottom [um [[[lindex $macros 0] getBBox] yMin]]
set row_top 0
foreach row [$block getRows] {
  set row_top [expr {max($row_top, [um [[$row getBBox] yMax]])}]
}
set channels {}
foreach {west east} [lrange $macros 0 end] {
  lappend channels [list [um [[$west getBBox] xMax]] [um [[$east getBBox] xMin]]]
}
puts [format "macro_channels: %s, macro band from y %.2f um, top row ends at %.2f um, %d rows" \
  [file tail $::env(INPUT)] $band_bottom $row_top [llength [$block getRows]]]
foreach channel $channels index {1 2 3} {
  puts [format "channel %d: x %.2f to %.2f um (%.2f um wide)" $index {*}$channel \
    [expr {[lindex $channel 1] - [lindex $channel 0]}]]
}

# Standard cells above the top row, in the band or its channels
set in_band 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[um [[$inst getBBox] yMax]] > $row_top + 0.001} {
    incr in_band
  }
}
puts "standard cells above the top row: $in_band"

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc name_class {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^_[0-9]+_$} $name]} {
    return synthesis
  }
  if {[regexp {^([a-z_]+?)_?[0-9]+$} $name -> prefix]} {
    return $prefix
  }
  return named
}

# Each input pin: buffers from the pin back to the first cell that is not a
# buffer, which is the functional driver
set rows {}
foreach inst $macros {
  regexp {u_bank_([pc][0-9])} [$inst getName] -> bank
  set bank [string toupper $bank]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin eq "clk"} continue
    regexp {^([a-z_]+)} $pin -> kind
    set box [$iterm getBBox]
    set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      puts "FAIL: $bank/$pin has no driver"
      set failed 1
      continue
    }
    set buffers {}
    set driver [[$net getFirstOutput] getInst]
    while {[is_buffer $driver]} {
      lappend buffers $driver
      set input [[$driver findITerm A] getNet]
      if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} {
        puts "FAIL: buffer [$driver getName] before $bank/$pin has no driver"
        set failed 1
        break
      }
      set driver [[$input getFirstOutput] getInst]
    }
    lappend rows [list $bank $kind $pin_x $pin_y $buffers $driver]
  }
}
if {[llength $rows] != 828} {
  puts "FAIL: [llength $rows] SRAM input pins traced, not 828"
  set failed 1
}

# Per bank and pin kind: chain length, classes, and the distance of the
# buffer on the pin and of the functional driver from the pin
puts "bank pins  kind     pins  buffers  hold  other  chain min/med/max  first buffer: dx dy med (max) um   driver: dist med (max) um  under channel"
set totals [dict create]
foreach bank {P0 C0 P1 P2 C1 P3} {
  foreach kind {addr_in wd_in we_in ce_in} {
    set pins 0
    set hold 0
    set other 0
    set lengths {}
    set first_dx {}
    set first_dy {}
    set first_dist {}
    set driver_dist {}
    set under_channel 0
    set first_count 0
    foreach row $rows {
      lassign $row row_bank row_kind pin_x pin_y buffers driver
      if {$row_bank ne $bank || $row_kind ne $kind} continue
      incr pins
      lappend lengths [llength $buffers]
      foreach buffer $buffers {
        if {[name_class $buffer] eq "hold"} {
          incr hold
        } else {
          incr other
          dict incr totals "other [name_class $buffer]"
        }
      }
      if {[llength $buffers]} {
        lassign [centre [lindex $buffers 0]] x y
        lappend first_dx [expr {abs($x - $pin_x)}]
        lappend first_dy [expr {$pin_y - $y}]
        lappend first_dist [expr {abs($x - $pin_x) + abs($pin_y - $y)}]
        incr first_count
        foreach channel $channels {
          if {$x >= [lindex $channel 0] && $x <= [lindex $channel 1]} {
            incr under_channel
          }
        }
      }
      lassign [centre $driver] x y
      lappend driver_dist [expr {abs($x - $pin_x) + abs($pin_y - $y)}]
      dict incr totals "driver [name_class $driver]"
    }
    dict incr totals pins $pins
    dict incr totals hold $hold
    dict incr totals other_buffers $other
    set lengths [lsort -integer $lengths]
    set first [expr {$first_count ? [format "%5.1f %5.1f %5.1f (%5.1f)" [median $first_dx] [median $first_dy] \
      [median $first_dist] [tcl::mathfunc::max {*}$first_dist]] : "    --"}]
    puts [format "%-4s %-8s %5d  %7d  %4d  %5d  %3d %3d %3d       %s   %5.1f (%5.1f)  %d of %d" \
      $bank $kind $pins [expr {$hold + $other}] $hold $other [lindex $lengths 0] [median $lengths] [lindex $lengths end] \
      $first [median $driver_dist] [tcl::mathfunc::max {*}$driver_dist] $under_channel $first_count]
  }
}
puts "totals:"
foreach key [lsort [dict keys $totals]] {
  puts [format "  %-22s %6d" $key [dict get $totals $key]]
}

if {$failed} {
  exit 1
}
puts "macro_channels: PASS, every SRAM input traced"
