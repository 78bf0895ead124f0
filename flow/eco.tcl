# Timing ECO on the routed route_computer

source $::env(FLOW_DIR)/settings.tcl

# Extraction drops the router's patches, so it runs in a session of its own
# that writes nothing but the SPEF.
if {$::env(STEP) eq "extract"} {
  read_db $::env(INPUT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SPEF)
  exit
}

# Clock trim on the routed database. The tree is aligned on a trial global
# route, and the routed clock wires still move single groups by 10 to 15 ps,
# so the groups are trimmed here by moving clock buffers and gates to other
# flavors of the same footprint, which keeps every wire and leaves the
# extraction exact. The session times both corners without derates, as the
# clock tree check does.
if {$::env(STEP) eq "clock"} {
  read_db $::env(INPUT)
  set block [ord::get_db_block]
  source $::env(FLOW_DIR)/corners.tcl
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  unset_timing_derate

  # Clock cells from core_clk down, each with the cells and sinks it drives
  set order {}
  set children [dict create]
  set sinks [dict create]
  set pending [list [list root [[$block findBTerm core_clk] getNet]]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] parent net
    set pending [lrange $pending 1 end]
    dict set children $parent {}
    dict set sinks $parent {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set output Y
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set output GCLK
      } else {
        if {[regexp {^(SDF|DFF)} $master] || [$inst getMaster] eq [[ord::get_db] findMaster $macro_master]} {
          dict lappend sinks $parent [get_pins [string map {\\ {}} [$inst getName]]/$pin]
        }
        continue
      }
      dict lappend children $parent $inst
      lappend order $inst
      lappend pending [list $inst [[$inst findITerm $output] getNet]]
    }
  }

  # Every sink below a cell, the deepest cells first
  set below [dict create]
  foreach inst [lreverse $order] {
    set pins [dict get $sinks $inst]
    foreach child [dict get $children $inst] {
      lappend pins {*}[dict get $below $child]
    }
    dict set below $inst $pins
  }
  set all_pins [dict get $sinks root]
  foreach inst [dict get $children root] {
    lappend all_pins {*}[dict get $below $inst]
  }

  # Late rising arrival at one corner, in ps
  proc corner_arrival {pin corner} {
    # The property query brings the arrivals up to date after a swap
    get_property $pin arrival_max_rise
    set vertex [lindex [$pin vertices] 0]
    set iterator [sta::Vertex_path_iterator $vertex rise max]
    set arrival {}
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[lindex [$path tag] 1] eq $corner} {
        set arrival [expr {[$path arrival] * 1e12}]
      }
    }
    $iterator finish
    if {$arrival eq {}} {
      error "clock: no $corner arrival at [get_full_name $pin]"
    }
    return $arrival
  }
  # Earliest and latest arrival at SS, then at FF
  proc arrival_range {pins} {
    set range {}
    foreach corner {slow fast} {
      set values [lmap pin $pins {corner_arrival $pin $corner}]
      lappend range [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
    }
    return $range
  }
  proc mean_arrival {pins} {
    set values [lmap pin $pins {corner_arrival $pin slow}]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  proc output_slew {inst} {
    set slew 0.0
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $slew
  }
  proc report_trim {label pins} {
    lassign [arrival_range $pins] slow_low slow_high fast_low fast_high
    puts [format "clock: %s, %d sinks, SS %.1f to %.1f ps (skew %.1f, mean %.1f), FF %.1f to %.1f ps (skew %.1f)" \
      $label [llength $pins] $slow_low $slow_high [expr {$slow_high - $slow_low}] [mean_arrival $pins] \
      $fast_low $fast_high [expr {$fast_high - $fast_low}]]
  }
  proc flavor_masters {inst direction} {
    set flavors {SL L R}
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> stem flavor]} {
      return {}
    }
    set index [lsearch $flavors $flavor]
    set names [expr {$direction eq "slower" ? [lrange $flavors [expr {$index + 1}] end] \
      : [lreverse [lrange $flavors 0 [expr {$index - 1}]]]}]
    set masters {}
    foreach name $names {
      set master [[ord::get_db] findMaster $stem$name]
      if {$master ne "NULL"} {
        lappend masters $master
      }
    }
    return $masters
  }
  report_trim "before the trim" $all_pins
  set original [dict create]
  foreach inst $order {
    dict set original [$inst getName] [$inst getMaster]
  }

  # Late groups first: a cell above the latest sinks that has a faster
  # flavor takes it where the earliest sink below it stays in the window
  for {set round 0} {$round < 4} {incr round} {
    lassign [arrival_range $all_pins] slow_low latest_slow fast_low latest_fast
    set faster 0
    foreach inst $order {
      if {![llength [flavor_masters $inst faster]]} continue
      set pins [dict get $below $inst]
      if {![llength $pins]} continue
      lassign [arrival_range $pins] low high fast_low fast_high
      if {$high < $latest_slow - $clock_trim_late && $fast_high < $latest_fast - $clock_trim_late} continue
      set master [$inst getMaster]
      foreach candidate [flavor_masters $inst faster] {
        $inst swapMaster $candidate
        lassign [arrival_range $pins] new_low new_high new_fast_low new_fast_high
        if {$new_low < $latest_slow - $clock_trim_window || $new_fast_low < $latest_fast - $clock_trim_window} {
          $inst swapMaster $master
          break
        }
        set master $candidate
        incr faster
      }
    }
    report_trim "round $round, $faster faster flavors on late groups" $all_pins
    if {!$faster} break
  }

  # Then from the sinks up: a cell with sinks under the window and room
  # below the latest clock pin takes the fastest slower flavor that lifts
  # them into the window, or else the slowest that keeps the room. Cells
  # near the sinks go first, so that each group is lifted by about what it
  # lacks.
  lassign [arrival_range $all_pins] slow_low latest_slow fast_low latest_fast
  set floor_slow [expr {$latest_slow - $clock_trim_window}]
  set floor_fast [expr {$latest_fast - $clock_trim_window}]
  foreach inst [lreverse $order] {
    set candidates [flavor_masters $inst slower]
    if {![llength $candidates]} continue
    set pins [dict get $below $inst]
    if {![llength $pins]} continue
    lassign [arrival_range $pins] low high fast_low fast_high
    if {($low >= $floor_slow && $fast_low >= $floor_fast) || $high >= $latest_slow || $fast_high >= $latest_fast} continue
    set chosen [$inst getMaster]
    foreach candidate $candidates {
      $inst swapMaster $candidate
      lassign [arrival_range $pins] new_low new_high new_fast_low new_fast_high
      if {$new_high > $latest_slow || $new_fast_high > $latest_fast || [output_slew $inst] > $clock_trim_slew} {
        break
      }
      set chosen $candidate
      if {$new_low >= $floor_slow && $new_fast_low >= $floor_fast} break
    }
    $inst swapMaster $chosen
  }

  set changed 0
  foreach inst $order {
    set before [dict get $original [$inst getName]]
    if {[$inst getMaster] ne $before} {
      puts "clock: [$inst getName] [$before getName] to [[$inst getMaster] getName]"
      incr changed
    }
  }
  report_trim "$changed cells to other flavors" $all_pins
  write_db $::env(OUTPUT)
  exit
}

# recover_vt checks each swapped cell's own slack while the other swaps of
# its pass are still being timed, and a path also slows through a swapped
# cell that only loads it: in the sixth release 1.1 build its 80 ps pass
# left the setup WNS at 8.7 ps against the 20 ps floor. After the passes,
# every swapped cell that lies on a path under the floor, or loads a net of
# one, goes back, until no path is under the floor or none of its cells was
# swapped. masters maps each instance name to the instance and its master
# before the recovery. Returns the count of cells put back.
proc restore_vt_floor {masters floor} {
  set changed [dict create]
  dict for {name entry} $masters {
    lassign $entry inst master
    if {[$inst getMaster] ne $master} {
      dict set changed $name $entry
    }
  }
  set restored 0
  while {[sta::worst_slack -max -corner slow] < $floor} {
    set back 0
    foreach name [dict keys [cells_on_paths max slow $floor 1]] {
      if {![dict exists $changed $name]} continue
      lassign [dict get $changed $name] inst master
      $inst swapMaster $master
      dict unset changed $name
      incr back
    }
    sta::arrivals_invalid
    puts [format "power: %d cells on paths under the %s ps floor back, setup WNS %.1f ps" \
      $back $floor [sta::worst_slack -max -corner slow]]
    if {!$back} break
    incr restored $back
  }
  return $restored
}

# Vt recovery on the routed database after the hold touch-up, timed with
# that database's extraction, and ahead of the repair rounds. It runs without the global router: in a session with
# an incremental global route, the swapped cells' nets were timed with
# estimates, and a recovery read +18.5 ps there came out of extraction at
# -48.4 ps. The flavors share footprint and pins, so no wire changes.
if {$::env(STEP) eq "power"} {
  read_db $::env(INPUT)
  source $::env(FLOW_DIR)/corners.tcl
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  source $::env(FLOW_DIR)/hold_repair.tcl
  puts [format "power: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
  set faster [speed_up_vt $eco_vt_floor $eco_hold_margin]
  puts [format "power: %d cells to a faster flavor" $faster]
  # A swapped cell that leaves a slew the ECO would repair goes back
  set slew_ceiling [expr {[sta::max_slew_check_limit] * (1.0 - $eco_slew_margin / 100.0)}]
  puts [format "power: slew ceiling %.1f ps" $slew_ceiling]
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [list $inst [$inst getMaster]]
  }
  set swapped [recover_vt $eco_vt_thresholds $eco_vt_floor $slew_ceiling]
  incr swapped -[restore_vt_floor $masters $eco_vt_floor]
  puts [format "power: %d cells to a slower flavor, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    $swapped [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
  write_db $::env(OUTPUT)
  exit
}

# Detailed route of an ECO. It can stop with DRT-1231, a pin without an
# access point, where the net of the pin is routed again and the kept wires
# of its neighbours cover the pin (the first build on the placement columns
# stopped so on a health flop's SE pin). Every net of the instances within
# 1 um of such a pin then loses its wire, and the route runs again.
proc route_eco {report} {
  global droute_end_iter
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $droute_end_iter -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set pins {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
      lappend pins $pin
    }
    if {![llength $pins]} {
      error "route_eco: DRT-1231 without a pin name in the router's output"
    }
    set boxes {}
    foreach pin [lsort -unique $pins] {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "route_eco: no instance for pin $pin"
      }
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] \
        [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]]
    }
    set nets [dict create]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach near $boxes {
        lassign $near x0 y0 x1 y1
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets $net 1
          }
        }
      }
    }
    puts "route_eco: DRT-1231 on [llength [lsort -unique $pins]] pins, [dict size $nets] nets near them routed again"
    global_route -start_incremental
    foreach net [dict keys $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
  error "route_eco: detailed route still stops with DRT-1231 after $attempt attempts"
}

# Router violations that detailed_route leaves: the signal nets in them lose
# their wires and are routed again, then the clock nets in them as well,
# and the stage stops if any are left. The first release 1.1 build kept a
# short on M2 between a new net and a kept clock wire after the twelfth
# pass, and rerouting the signal net alone left it in place.
proc route_clean {report} {
  global droute_end_iter
  set block [ord::get_db_block]
  for {set round 0} {1} {incr round} {
    set violations 0
    set signal_nets {}
    set clock_nets {}
    if {[file exists $report]} {
      set file [open $report]
      foreach line [split [read $file] \n] {
        if {[string match "violation type*" $line]} {
          incr violations
        }
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach source [split [string trim $sources] " "] {
          if {![regsub {^net:} $source {} name]} continue
          set net [$block findNet $name]
          if {$net eq "NULL"} continue
          if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets $net
          } else {
            lappend signal_nets $net
          }
        }
      }
      close $file
    }
    puts "route_clean: $violations router violations after round $round"
    if {!$violations} {
      return
    }
    if {$round == 2} {
      error "route_clean: $violations router violations left, see $report"
    }
    set nets $signal_nets
    if {$round > 0 || ![llength $nets]} {
      lappend nets {*}$clock_nets
    }
    global_route -start_incremental
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    route_eco $report
  }
}

# Hold touch-up: delay buffers at the few endpoints that detailed routing
# left short of hold, on the routed database and ahead of the Vt recovery.
# In a session of its own, detailed_route cannot keep a routed database's
# wires: on the placement columns it stops with DRT-1231 on a health flop's
# SE pin even when nothing has changed (run record Release 1.1 builds,
# section Sixth build). The touch-up therefore takes every signal wire out
# and routes the block again from the stored guides, with the clock wires
# kept, and the Vt recovery after it is timed on the new wires' extraction.
# Inserting buffers needs no trees from the resizer, so the stored guides
# serve, and the incremental global route gives the new nets theirs.
if {$::env(STEP) eq "hold"} {
  read_db $::env(INPUT)
  set block [ord::get_db_block]
  source $::env(FLOW_DIR)/corners.tcl
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  puts [format "hold: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

  # A buffer at the endpoint delays the setup paths into it as well, and the
  # min tree's winner registers take their long compare paths and their short
  # data paths through one gate. Each buffer therefore goes on the first
  # input of the hold path that keeps the ECO's setup margin with it, and on
  # the endpoint only where none does. A second pass takes the endpoints that
  # another path still holds under the margin.
  set added {}
  for {set pass 0} {$pass < 2} {incr pass} {
    # A slack query or a netlist change makes the paths stale, so each pass
    # copies out its paths' pins first.
    set found {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_margin \
        -group_path_count 200 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set start [get_full_name [get_property $path startpoint]]
      set inputs {}
      set started 0
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set name [get_full_name $point_pin]
        if {$name eq $start} {
          set started 1
        } elseif {$started && $name ne $endpoint && [get_property $point_pin direction] eq "input"} {
          lappend inputs $name
        }
      }
      lappend found [list $endpoint [get_property $path slack] $inputs]
    }
    set plan {}
    foreach entry $found {
      lassign $entry endpoint slack inputs
      set count [expr {int(ceil(($eco_hold_margin - $slack) / $hold_buffer_delay))}]
      set need [expr {$eco_setup_margin + $count * $hold_buffer_setup_delay}]
      set pin $endpoint
      foreach name $inputs {
        set setup [get_property [get_pins $name] slack_max]
        if {$setup ne "" && $setup >= $need} {
          set pin $name
          break
        }
      }
      puts [format "hold: %s at %.1f ps, %d buffers at %s" $endpoint $slack $count $pin]
      lappend plan [get_pins $pin] $count
    }
    foreach {pin count} $plan {
      for {set i 0} {$i < $count} {incr i} {
        set name hold_eco_[llength $added]
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name $name -net_name ${name}_net
        lappend added $name
      }
    }
  }
  if {![llength $added]} {
    global_route -end_incremental
    puts "hold: no endpoint under the margin, the routed database stands"
    file copy -force $::env(INPUT) $::env(OUTPUT)
    exit
  }

  foreach inst [$block getInsts] {
    if {![string match hold_eco_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  global_route -end_incremental
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  puts "hold: [llength $added] buffers, $removed signal nets routed again from their guides"
  route_eco $::env(REPORTS)/eco_hold_drc.rpt
  route_clean $::env(REPORTS)/eco_hold_drc.rpt
  write_db $::env(OUTPUT)
  exit
}

# The resizer needs global routes that form a whole tree for every net it
# touches, and the global router cannot build them from detailed wires
# (RSZ-0074, or a crash in its database callback). The signal nets
# therefore hand their wires aside (detached, kept in the block) and get a
# fresh global route for the repair; the clock keeps its wires. After the
# repair each net whose pins, cells, masters and places are unchanged takes
# its own wire back, and only the others are routed again. The first
# release 1.1 flow rerouted every signal net here: the long broadcast wires
# moved, and a +20.7 ps repair came out of extraction at -5.8 ps.
# The Vt flavors of a cell share footprint and pins, so a swap between
# them keeps the cell's wires and place.
proc cell_footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} footprint
  return $footprint
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [cell_footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

read_db $::env(INPUT)
set block [ord::get_db_block]
set kept_wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  $net clearGuides
  if {[$net getSigType] eq "CLOCK"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  dict set kept_wires [$net getName] [list $wire [net_signature $net]]
  $wire detach
}
puts "eco: [dict size $kept_wires] signal wires set aside"

source $::env(FLOW_DIR)/corners.tcl
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
global_route -start_incremental
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc report_eco {label} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps, TNS %.1f ps (fast), hold WNS %.1f ps (slow)" $label \
    [sta::worst_slack -max -corner slow] \
    [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] \
    [sta::total_negative_slack -min -corner fast] \
    [sta::worst_slack -min -corner slow]]
}
report_eco extracted
# Round 1 reports as eco_*, round 2 as eco2_*
set prefix [expr {$::env(ROUND) == 1 ? "eco" : "eco$::env(ROUND)"}]
report_checks -path_delay max -corner slow -digits 1 > $::env(REPORTS)/${prefix}_setup_before.rpt
report_checks -path_delay min -corner fast -digits 1 > $::env(REPORTS)/${prefix}_hold_before.rpt

# Slew, capacitance and setup on the extracted wires; new and changed nets
# take global-route parasitics
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [cell_footprint [[$inst getMaster] getName]]
}
source $::env(FLOW_DIR)/hold_repair.tcl
set hold_cells_removed [recover_hold_cells $eco_hold_recovery]
report_eco "hold cells removed ($hold_cells_removed)"
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
repair_timing -setup -setup_margin $eco_setup_margin -verbose
repair_hold $eco_hold_margin
report_eco repaired

# Only new and resized cells move in legalization
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [cell_footprint [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
puts "eco: $changed new or resized cells"
set restored 0
set rerouted 0
dict for {name entry} $kept_wires {
  lassign $entry wire signature
  set net [$block findNet $name]
  if {$net ne "NULL" && [net_signature $net] eq $signature} {
    $wire attach $net
    incr restored
  } else {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $restored signal wires kept, $rerouted nets with changed pins and $unrouted nets without wires in all"
# Vt swaps alone keep every wire
if {!$unrouted} {
  global_route -end_incremental
  write_db $::env(OUTPUT)
  exit
}
global_route -end_incremental
route_eco $::env(REPORTS)/${prefix}_drc.rpt
route_clean $::env(REPORTS)/${prefix}_drc.rpt
write_db $::env(OUTPUT)
