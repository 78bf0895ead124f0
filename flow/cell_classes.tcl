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

# The kit's hold cells (HB*) count as buffers
proc master_kind {master} {
  switch -glob $master {
    BUF* - HB* {return buffer}
    TIE* {return tie}
    INV* {return inverter}
    ICG* {return clock_gate}
    SDF* - DFF* {return flop}
    default {return logic}
  }
}

# Classes of the cells that the flow adds, by the name prefix that its tool
# gives. The resizer names the first cell of a kind without a number (a
# lone "split" in the third release 1.1 build).
set flow_classes {
  hold {^hold[0-9]*$} "repair_timing -hold, BUFx2 and HB* cells (tree, global-route and ECO stages)"
  hold_eco {^hold_eco_[0-9]+$} "hold touch-up on the routed database (flow/eco.tcl)"
  place {^place[0-9]*$} "timing-driven global placement, buffers that its repair keeps"
  rebuffer {^rebuffer[0-9]*$} "repair_timing -setup, rebuffering"
  split {^split[0-9]*$} "repair_timing -setup, load splitting"
  clone {^clone[0-9]*$} "repair_timing -setup, gate cloning"
  wire {^wire[0-9]*$} "repair_design, long wires"
  load_slew {^load_slew[0-9]*$} "repair_design, slew and capacitance"
  max_cap {^max_cap[0-9]*$} "repair_design, capacitance"
  port {^(input|output)[0-9]+$} "buffer_ports"
  clock_tree {^(clkbuf|delaybuf)_} "clock_tree_synthesis"
  clock_sram {^clock_macro_} "SRAM clock buffers and delays (flow/cts.tcl)"
  clock_far {^far_sinks_[0-9]+$} "far-sink clock buffers (flow/cts.tcl)"
  clock_leaf {^clock_leaf_} "leaf buffers of gated nets made one level deep (flow/cts.tcl)"
  clock_align {^clock_align_[0-9]+$} "clock alignment delays (flow/cts.tcl)"
}

set counts [dict create]
set physical [dict create]
set unknown {}
set present [dict create]
set hold_cells {}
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
  if {$class in {hold hold_eco}} {
    lappend hold_cells $inst
  }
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

# Hold cells by master
proc by_count {counts} {
  set entries {}
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lappend entries "$key $count"
  }
  return [expr {[llength $entries] ? [join $entries {, }] : "none"}]
}
set hold_masters [dict create]
foreach inst $hold_cells {
  dict incr hold_masters [[$inst getMaster] getName]
}
puts "hold cells by master: [by_count $hold_masters]"

# Pins at the end of a hold cell's fanout, through buffers and inverters
set ends_of [dict create]
proc fanout_ends {inst} {
  global ends_of
  set name [$inst getName]
  if {[dict exists $ends_of $name]} {
    return [dict get $ends_of $name]
  }
  set ends {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach bterm [[$iterm getNet] getBTerms] {
      lappend ends [list port $bterm]
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {[master_kind [[[$load getInst] getMaster] getName]] in {buffer inverter}} {
        lappend ends {*}[fanout_ends [$load getInst]]
      } else {
        lappend ends [list pin $load]
      }
    }
  }
  set ends [lsort -unique $ends]
  dict set ends_of $name $ends
  return $ends
}

proc end_kind {end} {
  lassign $end type object
  if {$type eq "port"} {
    return [expr {[string match scan_out* [$object getName]] ? "scan_out port" : "output port"}]
  }
  set master [[$object getInst] getMaster]
  set pin [[$object getMTerm] getName]
  set kind [master_kind [$master getName]]
  if {[$master isBlock]} {
    return "SRAM input"
  } elseif {$pin eq "SI" && [string match SDFH* [$master getName]]} {
    return SI
  } elseif {$kind eq "clock_gate"} {
    return "clock gate $pin"
  } elseif {$kind eq "flop"} {
    return "flop $pin"
  }
  return "$kind input"
}

# Hold cells by load: scan inputs only, or functional pins
set scan_only_cells 0
set functional_cells 0
set unloaded_cells 0
set scan_inputs [dict create]
set functional_ends [dict create]
foreach inst $hold_cells {
  set ends [fanout_ends $inst]
  set kinds [lsort -unique [lmap end $ends {end_kind $end}]]
  if {![llength $ends]} {
    incr unloaded_cells
  } elseif {$kinds eq "SI"} {
    incr scan_only_cells
    foreach end $ends {
      dict lappend scan_inputs [lindex $end 1] [$inst getName]
    }
  } else {
    incr functional_cells
    foreach end $ends {
      dict set functional_ends $end [end_kind $end]
    }
  }
}
puts "hold cells by load: $scan_only_cells feed only scan inputs (SI of SDFH flops), $functional_cells feed functional pins, $unloaded_cells drive nothing"

# Launch flop of each of those scan inputs, against its capture flop
set endpoint_counts [dict create same 0 different 0 port 0 other 0]
set cell_categories [dict create]
dict for {scan_input names} $scan_inputs {
  set net [$scan_input getNet]
  set launch {}
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[master_kind [[$driver getMaster] getName]] ni {buffer inverter}} {
      set launch $driver
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$launch eq {}} {
    set category [expr {[$net getBTermCount] ? "port" : "other"}]
  } elseif {[master_kind [[$launch getMaster] getName]] ne "flop"} {
    set category other
  } elseif {[[[$launch findITerm CLK] getNet] getName] eq [[[[$scan_input getInst] findITerm CLK] getNet] getName]} {
    set category same
  } else {
    set category different
  }
  dict incr endpoint_counts $category
  foreach name $names {
    dict lappend cell_categories $name $category
  }
}
set cell_counts [dict create same 0 different 0 port 0 other 0 mixed 0]
dict for {name categories} $cell_categories {
  set categories [lsort -unique $categories]
  dict incr cell_counts [expr {[llength $categories] == 1 ? $categories : "mixed"}]
}
puts [format "scan inputs behind the %d: %d, launch and capture flop on one clock leaf net %d, on different leaf nets %d, launched from a scan_in port %d, from another cell %d" \
  $scan_only_cells [dict size $scan_inputs] {*}[dict values $endpoint_counts]]
puts [format "hold cells on those scan inputs: one leaf net %d, different leaf nets %d, scan_in port %d, another cell %d, more than one of these %d" \
  {*}[dict values $cell_counts]]

# Functional pins, each counted once
set pin_counts [dict create]
dict for {end kind} $functional_ends {
  dict incr pin_counts $kind
}
puts "functional pins behind the $functional_cells: [by_count $pin_counts]"

if {[llength $unknown]} {
  puts "FAIL: [llength $unknown] cells of no class: [lrange $unknown 0 4]"
  exit 1
}
puts "cell_classes: PASS, every placed cell classed"
