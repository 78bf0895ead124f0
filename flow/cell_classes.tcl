# Placed cells of route_computer by origin: synthesis or the flow's tools

read_db $::env(INPUT)
set block [ord::get_db_block]

if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
  puts "note: $::env(BREAK) applied to the database"
  source $::env(BREAK)
}

# Instance names and masters of the synthesized netlist
set synthesized [dict create]
set file [open $::env(SYNTH_NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s+\\?(\S+)\s*\($} $line -> master name]} {
    dict set synthesized $name $master
  }
}
close $file
if {![dict size $synthesized]} {
  puts "FAIL: no cell read from $::env(SYNTH_NETLIST)"
  exit 1
}

proc master_kind {master} {
  switch -glob $master {
    BUF* {return buffer}
    TIE* {return tie}
    INV* {return inverter}
    ICG* {return clock_gate}
    SDF* - DFF* {return flop}
    default {return logic}
  }
}

# Classes of the cells that the flow adds, by the name prefix that its tool gives
set flow_classes {
  hold {^hold[0-9]+$} "repair_timing -hold (tree, global-route and ECO stages)"
  hold_eco {^hold_eco_[0-9]+$} "hold touch-up on the routed database (flow/eco.tcl)"
  rebuffer {^rebuffer[0-9]+$} "repair_timing -setup, rebuffering"
  split {^split[0-9]+$} "repair_timing -setup, load splitting"
  clone {^clone[0-9]+$} "repair_timing -setup, gate cloning"
  wire {^wire[0-9]+$} "repair_design, long wires"
  load_slew {^load_slew[0-9]+$} "repair_design, slew and capacitance"
  max_cap {^max_cap[0-9]+$} "repair_design, capacitance"
  port {^(input|output)[0-9]+$} "buffer_ports"
  clock_tree {^(clkbuf|delaybuf)_} "clock_tree_synthesis"
  clock_sram {^clock_macro_} "SRAM clock buffers and delays (flow/cts.tcl)"
  clock_far {^far_sinks_[0-9]+$} "far-sink clock buffers (flow/cts.tcl)"
}

set counts [dict create]
set physical [dict create]
set unknown {}
set present [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set type [[$inst getMaster] getType]
  if {[[$inst getMaster] isBlock]} continue
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    dict incr physical $type
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set kind [master_kind $master]
  if {[dict exists $synthesized $name]} {
    dict set present $name 1
    dict incr counts "synthesis $kind"
    continue
  }
  set class {}
  foreach {label pattern reason} $flow_classes {
    if {[regexp $pattern $name]} {
      set class $label
      break
    }
  }
  if {$class eq {}} {
    lappend unknown $name
    continue
  }
  dict incr counts "$class $kind"
}

# Synthesized cells that the flow removed
set removed [dict create]
dict for {name master} $synthesized {
  if {![dict exists $present $name]} {
    dict incr removed [master_kind $master]
  }
}

set placed 0
dict for {key count} $counts {
  incr placed $count
}
set synthesized_total [dict size $synthesized]
set synthesized_counted 0
dict for {name master} $synthesized {
  if {[master_kind $master] ni {buffer tie}} {
    incr synthesized_counted
  }
}
puts [format "cell_classes: %s, %d placed cells; %s, %d cells, %d of them neither buffer nor tie" \
  [file tail $::env(INPUT)] [expr {$placed + [llength $unknown]}] [file tail $::env(SYNTH_NETLIST)] \
  $synthesized_total $synthesized_counted]
puts "class        buffer  inverter  logic  flop  clock_gate  tie   identified by"
set classes [concat {synthesis {} "name in the synthesized netlist"} $flow_classes]
foreach {label pattern reason} $classes {
  set row {}
  foreach kind {buffer inverter logic flop clock_gate tie} {
    lappend row [dict get [dict merge [dict create "$label $kind" 0] $counts] "$label $kind"]
  }
  puts [format "%-11s %7d %9d %6d %5d %11d %4d   %s" $label {*}$row $reason]
}
puts "removed by the flow: [expr {[dict size $removed] ? $removed : "none"}]"
puts "not counted above: [dict get [dict merge {CORE_WELLTAP 0} $physical] CORE_WELLTAP] taps, [dict get [dict merge {CORE_SPACER 0} $physical] CORE_SPACER] filler, 6 macros"
set difference [expr {$placed + [llength $unknown] - $synthesized_counted}]
puts [format "placed less synthesized logic (buffers and ties aside): %d" $difference]

if {[llength $unknown]} {
  puts "FAIL: [llength $unknown] cells of no class: [lrange $unknown 0 4]"
  exit 1
}
puts "cell_classes: PASS, every placed cell classed"
