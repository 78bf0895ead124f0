# Wire and cell delay on the worst setup paths of the lane groups, at SS

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(FLOW_DIR)/corners.tcl
if {$::env(SPEF) eq ""} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "group_paths: wires estimated from the placement"
} else {
  read_spef -corner slow $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Worst path of each group, by the endpoints or start points that name it
set path_groups {}
foreach quad {0 1 2 3} {
  set lanes {}
  for {set lane [expr {4 * $quad}]} {$lane < 4 * $quad + 4} {incr lane} {
    lappend lanes {*}[get_pins -quiet "gen_lane?$lane?.u_lane.s4_unhealthy*/D"]
  }
  lappend path_groups "S4 health, quad $quad" [list -to $lanes]
}
foreach bank {p0 c0 p1 p2 c1 p3} {
  lappend path_groups "S2 [string toupper $bank] read to staging" \
    [list -through [get_pins -quiet "u_bank_$bank.u_ram.u_ram/rd_out*"] -to [get_pins -quiet "u_bank_$bank.staging*/D"]]
  lappend path_groups "S3 [string toupper $bank] staging to lanes" [list -from [get_cells -quiet "u_bank_$bank.staging*"]]
}
lappend path_groups "SRAM address, enables" \
  [list -to [get_pins -quiet {u_bank_*.u_ram.u_ram/addr_in* u_bank_*.u_ram.u_ram/ce_in u_bank_*.u_ram.u_ram/we_in}]]
lappend path_groups "SRAM write data" [list -to [get_pins -quiet {u_bank_*.u_ram.u_ram/wd_in*}]]

if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
  puts "note: $::env(BREAK) applied to the group list"
  source $::env(BREAK)
}

proc location {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  set box [$db_pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

puts "group                          slack  arrival  cells   wire  wire um  launch clock  endpoint"
set failed 0
foreach {label selection} $path_groups {
  set empty 0
  foreach {option objects} $selection {
    if {![llength $objects]} {
      set empty 1
    }
  }
  if {$empty} {
    puts "FAIL: $label names no pin or cell"
    set failed 1
    continue
  }
  set ends [find_timing_paths -path_delay max -corner slow {*}$selection -group_path_count 1]
  if {![llength $ends]} {
    puts "FAIL: $label has no timed path"
    set failed 1
    continue
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set cell_delay 0.0
  set wire_delay 0.0
  set wire_length 0.0
  set launch [get_property [lindex $points 0] arrival]
  set previous {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne {}} {
      lassign $previous previous_pin previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      if {[get_property $pin direction] eq "input"} {
        set wire_delay [expr {$wire_delay + $step}]
        lassign [location $previous_pin] x0 y0
        lassign [location $pin] x1 y1
        set wire_length [expr {$wire_length + abs($x1 - $x0) + abs($y1 - $y0)}]
      } else {
        set cell_delay [expr {$cell_delay + $step}]
      }
    }
    set previous [list $pin $arrival]
  }
  puts [format "%-30s %6.1f %8.1f %6.1f %6.1f %8.1f %13.1f  %s" $label \
    [get_property $end slack] [lindex $previous 1] $cell_delay $wire_delay $wire_length $launch \
    [get_full_name [get_property $end endpoint]]]
}
if {$failed} {
  exit 1
}
puts "group_paths: PASS"
