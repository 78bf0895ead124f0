# Clock tree of route_computer

source $::env(FLOW_DIR)/settings.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(FLOW_DIR)/corners.tcl
read_sdc $::env(SDC)

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# The platform's clock wire RC is 51 ohm/um, above every routing layer's.
# Routed, the tree's wire is 33% M4, 19% M5 and 5% M6 and M7, with 44% on
# M2 and M3 in the short drops to the sinks, so the tree is built and timed
# with M5's RC (M4's is within 5% of it).
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins off the tree, so that the builder does not put the six
# macros on a macro tree of their own
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  lappend macro_clocks [list $inst [$clock_pin getNet]]
  $clock_pin disconnect
}

# The builder treats the clock gates as macro sinks and clusters them by
# four by default; clusters of eight save one level of the register tree
# (36 leaf buffers in place of 65 on the sixth build's placement).
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -macro_clustering_size $clock_gate_cluster \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

set buffer_masters [concat $clock_buffers $clock_root_buffer]

# Masters of the cells that a clock buffer drives
proc load_masters {inst} {
  set masters {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend masters [[[$iterm getInst] getMaster] getName]
    }
  }
  return $masters
}

# Leaf buffers sized for their registers
# The builder puts its root master, a BUFx16f, on every leaf. A leaf that
# drives only registers takes the smallest master of clock_leaf_masters
# whose register count bound it meets.
set leaf_counts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $buffer_masters} continue
  set loads [load_masters $inst]
  if {![llength $loads] || [llength [lsearch -all -inline -not -glob $loads SDF*]]} continue
  foreach {bound master} $clock_leaf_masters {
    if {[llength $loads] <= $bound} break
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  dict incr leaf_counts $master
}
puts "cts: leaf buffers sized: $leaf_counts"

# A buffer taken out of the tree: its loads move to its input net
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The builder's topmost delay buffers out
# The builder held every branch back by one or more of its delay buffers
# (delaybuf_*) to match the deepest gated subtrees. The topmost delay buffer
# on each register's path goes, so that every path that had one loses one
# stage; the late groups that had none are taken up the tree below.
set topmost [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  set found {}
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set upper [$driver getInst]
    if {[string match delaybuf_* [$upper getName]]} {
      set found $upper
    }
    set iterm [$upper findITerm [expr {[string match ICG* [[$upper getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} break
  }
  if {$found ne {}} {
    dict set topmost [$found getName] $found
  }
}
dict for {name inst} $topmost {
  bypass_buffer $inst
}
puts "cts: [dict size $topmost] topmost builder delay buffers removed"

# Trunk buffers, which drive only other buffers, take the root master. The
# builder sized them for its characterization buffer (BUFx12), and on the
# sixth release 1.1 build's placement the larger trunk took about 5 ps off
# every register's clock.
set trunk_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $buffer_masters} continue
  set loads [load_masters $inst]
  set others 0
  foreach master $loads {
    if {$master ni $buffer_masters} {
      incr others
    }
  }
  if {[llength $loads] && !$others} {
    $inst swapMaster [[ord::get_db] findMaster $clock_root_buffer]
    incr trunk_buffers
  }
}
puts "cts: $trunk_buffers trunk buffers made $clock_root_buffer"

# Buffers that drive clock gates take clock_gate_driver: each drives up to
# eight gates (the builder's macro clustering below), which are far apart.
set gate_drivers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $buffer_masters} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $clock_gate_driver]
      incr gate_drivers
      break
    }
  }
}
puts "cts: $gate_drivers buffers that drive clock gates made $clock_gate_driver"

# Trunk buffers that drive registers far away
# The ungated registers are few, so the builder hangs them straight on
# second-level buffers up to 60 um off. Routed, such a leaf reached 63.6 ps
# of clock slew at TT against 60 ps, almost all of it in the wire, so each
# group of far sinks gets a buffer of its own beside them. That buffer is fed
# from the trunk buffer's input, so it stands in for the trunk buffer
# rather than adding a level. Below it, those registers were 25 to 35 ps
# later than the rest.
set far_sink_master [[ord::get_db] findMaster $far_sink_buffer]
set far_groups 0
set far_leaves_removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {[[$driver_inst getMaster] getName] ni $buffer_masters} continue
  lassign [$driver_inst getLocation] driver_x driver_y
  set far_sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $buffer_masters} continue
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_sink_distance * $dbu} {
      lappend far_sinks $iterm
    }
  }
  if {![llength $far_sinks]} continue
  set x_min {}
  foreach iterm $far_sinks {
    lassign [[$iterm getInst] getLocation] x y
    if {$x_min eq {}} {
      lassign [list $x $x $y $y] x_min x_max y_min y_max
    }
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set name far_sinks_$far_groups
  set buffer [odb::dbInst_create $block $far_sink_master $name]
  set far_net [odb::dbNet_create $block ${name}_net]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver_inst findITerm A] getNet]
  [$buffer findITerm Y] connect $far_net
  foreach iterm $far_sinks {
    $iterm disconnect
    $iterm connect $far_net
  }
  $buffer setLocation [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s drives %d sinks of %s, spread %.1f x %.1f um" $name [llength $far_sinks] \
    [$net getName] [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}]]
  incr far_groups
  # A trunk buffer whose sinks all went to the new buffer drives nothing
  # (three leaves of the SRAM staging clocks on the placement columns) and
  # goes, with its net, which would otherwise stay without a wire.
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    puts "cts: [$driver_inst getName] left without sinks, removed"
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $net
    incr far_leaves_removed
  }
}
puts "cts: $far_groups far-sink buffers, $far_leaves_removed trunk buffers left without sinks removed"
global_connect
detailed_placement

# Gate roots out
# The builder starts every gated net with a root buffer of its own that
# only repeats the gate's output, one BUFx16f stage on 4,754 of the 4,786
# flops. Each gate is sized for the buffers below that root and drives
# them itself.
set gate_roots 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {[[$root getMaster] getName] ni $buffer_masters} continue
  set root_net [[$root findITerm Y] getNet]
  set below {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend below $iterm
    }
  }
  [$root findITerm A] disconnect
  foreach iterm $below {
    $iterm disconnect
    $iterm connect $gated_net
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
  set gate_master {}
  foreach {count master} $gate_masters {
    set gate_master $master
    if {[llength $below] <= $count} break
  }
  $inst swapMaster [[ord::get_db] findMaster $gate_master]
  incr gate_roots
}
puts "cts: $gate_roots gated root buffers taken out"

# Gated nets one leaf level deep
# Under a gate whose registers spread over a bank's width, the builder
# makes two or three levels of its own (the SRAM staging registers). Those
# registers were the latest groups, and the builder's delay buffers held
# every other branch back to them. Such a gate drives one leaf buffer per
# cluster of registers: the clusters come from halving the registers'
# bounding box along its longer side until each holds clock_leaf_cluster
# registers or fewer within clock_leaf_diameter um.
proc register_clusters {iterms limit diameter} {
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set span_x [expr {[lindex $xs end] - [lindex $xs 0]}]
  set span_y [expr {[lindex $ys end] - [lindex $ys 0]}]
  set dbu [[ord::get_db_block] getDefUnits]
  if {[llength $iterms] <= $limit && max($span_x, $span_y) <= $diameter * $dbu} {
    return [list $iterms]
  }
  # Split at the middle of the longer side, so that a register far from
  # the rest gets a leaf of its own; at the median where that leaves one
  # side empty
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set values [expr {$axis == 1 ? $xs : $ys}]
  set cut [expr {([lindex $values 0] + [lindex $values end]) / 2.0}]
  set low {}
  set high {}
  foreach point $points {
    if {[lindex $point $axis] <= $cut} {
      lappend low [lindex $point 0]
    } else {
      lappend high [lindex $point 0]
    }
  }
  if {![llength $low] || ![llength $high]} {
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set low [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
    set high [lmap point [lrange $points $half end] {lindex $point 0}]
  }
  return [concat [register_clusters $low $limit $diameter] [register_clusters $high $limit $diameter]]
}
set flattened 0
set flat_leaves 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  # Registers below the gate through buffers only, and those buffers
  set registers {}
  set tree_buffers {}
  set deep 0
  set pending [list [list $gated_net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] getName] in $buffer_masters} {
        lappend tree_buffers $load
        if {$depth >= 1} {
          set deep 1
        }
        lappend pending [list [[$load findITerm Y] getNet] [expr {$depth + 1}]]
      } else {
        lappend registers $iterm
      }
    }
  }
  if {!$deep} continue
  foreach buffer $tree_buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  foreach iterm $registers {
    $iterm disconnect
  }
  set gate_name [$inst getName]
  regsub -all {[.\[\]/\\]} $gate_name _ stem
  set index 0
  foreach cluster [register_clusters $registers $clock_leaf_cluster $clock_leaf_diameter] {
    set x_sum 0
    set y_sum 0
    foreach iterm $cluster {
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    foreach {bound master} $clock_leaf_masters {
      if {[llength $cluster] <= $bound} break
    }
    set name clock_leaf_${stem}_[incr index]
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $gated_net
    [$leaf findITerm Y] connect $leaf_net
    foreach iterm $cluster {
      $iterm connect $leaf_net
    }
    $leaf setLocation [expr {$x_sum / [llength $cluster]}] [expr {$y_sum / [llength $cluster]}]
    $leaf setPlacementStatus PLACED
  }
  puts [format "cts: %s drives %d leaf buffers for %d registers, in place of %d tree buffers" \
    $gate_name $index [llength $registers] [llength $tree_buffers]]
  incr flattened
  incr flat_leaves $index
}
puts "cts: $flattened gated nets made one leaf level deep, $flat_leaves leaf buffers"
global_connect
detailed_placement

# Register tree: every buffer reached from core_clk without passing a clock
# gate. A leaf buffer drives no other buffer.
set clock_net [[$block findBTerm core_clk] getNet]
set pending [list $clock_net]
set leaves {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set children 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} continue
    set output [[$inst findITerm Y] getNet]
    lappend pending $output
    incr children
    set buffers($output) $inst
  }
  if {!$children && [info exists buffers($net)]} {
    lappend leaves $buffers($net)
  }
}
puts "cts: [llength $leaves] leaf buffers on the register tree"

set row_top 0
foreach row [$block getRows] {
  set row_top [expr {max($row_top, [[$row getBBox] yMax])}]
}

# Each SRAM clock pin gets a buffer of its own, fed from the same net as the
# nearest leaf buffer, so the macro is clocked one buffer below the same
# branch as its registers. The pin's 25 fF would slow a shared leaf. A far
# sink buffer hangs on a second-level net of the few ungated registers, and
# an SRAM put there was clocked 66 ps after the register mean, so those
# buffers are passed over.
foreach entry $macro_clocks {
  lassign $entry inst old_net
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    if {[string match far_sinks_* [$leaf getName]]} continue
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent_net [[$best findITerm A] getNet]
  set name [$inst getName]
  regsub -all {[.\[\]/]} $name _ stem
  set buffer [odb::dbInst_create $block [$best getMaster] clock_macro_$stem]
  set macro_net [odb::dbNet_create $block clock_macro_${stem}_net]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $macro_net
  [$inst findITerm clk] connect $macro_net
  $buffer setLocation $pin_x [expr {$row_top - 2 * round($row_height * $dbu)}]
  $buffer setPlacementStatus PLACED
  set macro_buffer($inst) $buffer
  if {$old_net ne "NULL" && [$old_net getITermCount] == 0 && [$old_net getBTermCount] == 0} {
    odb::dbNet_destroy $old_net
  }
  puts [format "cts: %s clk on %s, beside leaf %s (%.1f um away), parent net %s" \
    $name [$buffer getName] [$best getName] [expr {$best_distance / double($dbu)}] [$parent_net getName]]
}
global_connect
detailed_placement

# Register groups, each behind the pin where a delay can go: the clock
# pin of its gate, or the input of the tree buffer that drives it
set register_groups [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set handle [[[$iterm getNet] getFirstOutput] getInst]
  while {[[$handle getMaster] getName] in $buffer_masters} {
    set driver [[[$handle findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} break
    set handle [$driver getInst]
  }
  set handle_pin [expr {[string match ICG* [[$handle getMaster] getName]] ? "CLK" : "A"}]
  dict lappend register_groups [list [$handle getName] $handle_pin] $pin
}

proc insert_clock_delay {inst pin_name master name} {
  set block [ord::get_db_block]
  set clock_pin [$inst findITerm $pin_name]
  set net [$clock_pin getNet]
  set delay [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  $clock_pin disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  $clock_pin connect $delayed
  $delay setLocation {*}[$inst getLocation]
  $delay setPlacementStatus PLACED
}

# Delay cells bring register groups that are more than one delay step early
# up to the mean register arrival, and each SRAM's own buffer to
# macro_clock_lead ahead of it, inside the
# clock tree check's bound of a twentieth of a period. The early SRAM
# clock still takes part of the SRAM inputs' 50 ps hold off the hold
# buffers.
set delay_master [[ord::get_db] findMaster $macro_clock_delay]
set align_master [[ord::get_db] findMaster $clock_align_delay]
set align_cells 0
set_propagated_clock [all_clocks]
set hoisted_groups [dict create]

# Placement estimates take a clock net as a Steiner tree on M5, and a trunk
# net routed round its neighbours came out up to 20 ps slower, so the
# alignment is timed on a global route of the whole block. Each pass routes
# its changes again.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
# Second-level nets shared with a twin
# In release 1.3 the second-level buffer of the upper left drove 20 loads
# over 71 x 48 um, with an output slew of 61 ps at SS against 24 to 33 ps
# for the other three, and its far loads set the top of the skew window.
# After the first pass's moves, a net on the root net with more than
# clock_trunk_loads loads gets a twin of its driver beside it, fed from the
# root net, which takes the farther half of the loads: each driver then
# carries half the load, no level is added, and the root net gains one pin.
set root_net [[[$block findInst clkbuf_0_core_clk] findITerm Y] getNet]
proc share_trunks {} {
  global block buffer_masters root_net clock_trunk_loads clock_root_buffer
  set shared 0
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set driver [$iterm getInst]
    if {[[$driver getMaster] getName] ni $buffer_masters} continue
    set net [[$driver findITerm Y] getNet]
    lassign [$driver getLocation] driver_x driver_y
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [[$load getInst] getLocation] x y
        lappend loads [list $load [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      }
    }
    if {[llength $loads] <= $clock_trunk_loads} continue
    set loads [lsort -integer -index 1 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set name [$driver getName]_twin
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $name]
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $root_net
    [$twin findITerm Y] connect $twin_net
    foreach entry $far {
      set load [lindex $entry 0]
      $load disconnect
      $load connect $twin_net
    }
    $twin setLocation $driver_x $driver_y
    $twin setPlacementStatus PLACED
    puts [format "cts: %s takes %d of the %d loads of %s" $name [llength $far] [llength $loads] [$net getName]]
    incr shared
  }
  return $shared
}

for {set pass 0} {$pass < 6} {incr pass} {
  if {$pass == 1} {
    global_route -start_incremental
    share_trunks
    global_route -end_incremental
  }
  estimate_parasitics -global_routing
  set total 0.0
  set count 0
  set group_means [dict create]
  dict for {key pins} $register_groups {
    set group_total 0.0
    foreach pin $pins {
      set group_total [expr {$group_total + [get_property $pin arrival_max_rise]}]
    }
    dict set group_means $key [expr {$group_total / [llength $pins]}]
    set total [expr {$total + $group_total}]
    incr count [llength $pins]
  }
  set mean [expr {$total / $count}]
  global_route -start_incremental
  set inserted 0
  dict for {key group_mean} $group_means {
    # A delay cell lifts its group by a whole step. A group less than a step
    # early is left to the clock trim on the routed database, which lifts it
    # by what it lacks there: with half a step as the bound, release 1.3's
    # tree had 28 delay cells, and groups half a step early came out half a
    # step late.
    if {$group_mean < $mean - $clock_align_step} {
      lassign $key name pin_name
      insert_clock_delay [$block findInst $name] $pin_name $align_master clock_align_[incr align_cells]
      incr inserted
    }
  }

  # A late group loses the nearest of the builder's delay buffers above it,
  # where that buffer drives nothing else
  set late_delays {}
  set delayed_groups [dict create]
  dict for {key group_mean} $group_means {
    if {$group_mean <= $mean + $clock_align_step / 2.0} continue
    lassign $key name pin_name
    set inst [$block findInst $name]
    while {1} {
      set driver [[[$inst findITerm $pin_name] getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set pin_name A
      if {[string match delaybuf_* [$inst getName]] && [[[$inst findITerm Y] getNet] getITermCount] == 2} {
        lappend late_delays [$inst getName]
        dict set delayed_groups $key 1
        break
      }
      if {[[$inst getMaster] getName] ni $buffer_masters} break
    }
  }
  # A late group with no such delay buffer is brought forward. In the first
  # pass its gate or leaf buffer moves up one level, fed from the input of
  # the buffer that drove it; in later passes a late gate's leaves of
  # clock_late_leaf_from become clock_late_leaf_to. A group moves up once,
  # since a moved pin loads the net above it and delays the groups there.
  set hoisted 0
  set upsized 0
  set direct_gates 0
  dict for {key group_mean} $group_means {
    if {$group_mean <= $mean + $clock_align_step / 2.0 || [dict exists $delayed_groups $key]} continue
    lassign $key name pin_name
    set inst [$block findInst $name]
    set handle_pin [$inst findITerm $pin_name]
    if {$pass > 0 && $pin_name eq "CLK"} {
      set grown 0
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set leaf [$iterm getInst]
        if {[[$leaf getMaster] getName] eq $clock_late_leaf_from} {
          $leaf swapMaster [[ord::get_db] findMaster $clock_late_leaf_to]
          incr grown
        }
      }
      if {$grown} {
        incr upsized
        continue
      }
      # A late gate whose leaves are grown already drives its registers
      # itself, where it has at most clock_direct_registers of them: the
      # leaf level goes, and nothing above the gate sees the change.
      set gated_net [[$inst findITerm GCLK] getNet]
      set leaves {}
      set registers {}
      set direct 1
      foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set leaf [$iterm getInst]
        if {[[$leaf getMaster] getName] ni $buffer_masters} {
          set direct 0
          break
        }
        lappend leaves $leaf
        foreach register [[[$leaf findITerm Y] getNet] getITerms] {
          if {![$register isInputSignal]} continue
          if {![string match SDF* [[[$register getInst] getMaster] getName]]} {
            set direct 0
          }
          lappend registers $register
        }
      }
      if {$direct && $pass > 1 && [llength $leaves] && [llength $registers] <= $clock_direct_registers} {
        foreach leaf $leaves {
          bypass_buffer $leaf
        }
        incr direct_gates
        continue
      }
    }
    if {$pass > 0 || [dict exists $hoisted_groups $key]} continue
    dict set hoisted_groups $key 1
    set driver [[$handle_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set upper [$driver getInst]
    if {[[$upper getMaster] getName] ni $buffer_masters || [string match clkbuf_0_* [$upper getName]]} continue
    set upper_input [[$upper findITerm A] getNet]
    if {$upper_input eq "NULL"} continue
    $handle_pin disconnect
    $handle_pin connect $upper_input
    incr hoisted
    set loads 0
    foreach iterm [[[$upper findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      set output [[$upper findITerm Y] getNet]
      odb::dbInst_destroy $upper
      odb::dbNet_destroy $output
    }
  }
  foreach name [lsort -unique $late_delays] {
    bypass_buffer [$block findInst $name]
  }

  set spread [lsort -real [dict values $group_means]]
  puts [format "cts: pass %d, register mean %.1f ps, %d groups from %.1f to %.1f ps, %d delays in, %d out" \
    $pass $mean [dict size $group_means] [lindex $spread 0] [lindex $spread end] $inserted [llength [lsort -unique $late_delays]]]
  puts "cts: pass $pass, $upsized late gates with larger leaves, $direct_gates driving their registers, $hoisted late groups moved up one level"
  incr inserted [expr {[llength [lsort -unique $late_delays]] + $hoisted + $upsized + $direct_gates}]
  foreach entry $macro_clocks {
    set inst [lindex $entry 0]
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    puts [format "cts: pass %d, %s clk at %.1f ps" $pass [$inst getName] $arrival]
    if {$arrival < $mean - $macro_clock_lead - $macro_clock_step / 2.0} {
      insert_clock_delay $macro_buffer($inst) A $delay_master [$macro_buffer($inst) getName]_delay$pass
      incr inserted
    }
  }
  global_route -end_incremental
  if {!$inserted} break
}
dict for {key group_mean} $group_means {
  if {$group_mean > $mean + $clock_align_step / 2.0} {
    puts [format "cts: late group %s, %d registers at %.1f ps" [lindex $key 0] [llength [dict get $register_groups $key]] $group_mean]
  }
}
global_connect
detailed_placement

source $::env(FLOW_DIR)/scan_reorder.tcl

# Trunk nets (those that drive other clock buffers) keep twice the spacing on
# M4 to M7. The width stays at the minimum, because the width tables of M4
# to M7 allow no width between one and five times the minimum.
# The net from the core_clk port to the root buffer has no driving instance
# and keeps the default rule: with the trunk rule the router reads a
# spacing violation between the core_clk pin and the scan_en pin 0.024 um
# beside it, which the rerouting rounds of the hold touch-up cannot clear.
create_ndr -name clock_trunk -spacing $clock_ndr_spacing
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set drives_buffer 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in [concat $clock_buffers $clock_root_buffer]} {
      set drives_buffer 1
      break
    }
  }
  if {$drives_buffer} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "cts: clock_trunk rule on $trunk_nets nets"

# Constraints again with the tree in place: propagated clocks and port
# budgets from the mean register arrival, which the wire parasitics move
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc report_tree {label} {
  global block dbu
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set area 0.0
  set cells 0
  set slvt 0
  set clock_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      incr clock_cells
    }
  }
  puts [format "%s: cells %d (%d clock buffers), SLVT %.1f%%, utilization %.2f%%" $label $cells \
    $clock_cells [expr {100.0 * $slvt / $cells}] [expr {100.0 * $area / $core_area}]]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps, TNS %.1f ps (fast), hold WNS %.1f ps (slow)" $label \
    [sta::worst_slack -max -corner slow] \
    [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] \
    [sta::total_negative_slack -min -corner fast] \
    [sta::worst_slack -min -corner slow]]
}
report_tree tree

repair_timing -setup -setup_margin $cts_setup_margin -verbose
detailed_placement
source $::env(FLOW_DIR)/buffer_chains.tcl
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $cts_setup_margin -verbose
  detailed_placement
}
estimate_parasitics -placement
report_tree setup_repair

source $::env(FLOW_DIR)/hold_repair.tcl
repair_hold $cts_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tree hold_repair

# Tree figures
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
set latencies {}
foreach pin [all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend latencies [get_property $pin arrival_max_rise]
  }
}
set latencies [lsort -real $latencies]
puts [format "register clock arrival at SS: %.1f to %.1f ps, skew %.1f ps, over %d registers" \
  [lindex $latencies 0] [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}] [llength $latencies]]
foreach corner {slow fast} {
  puts [format "cts: mean register clock arrival %.1f ps (%s)" [mean_clock_arrival core_clk $corner] $corner]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $::env(REPORTS)/cts_setup_endpoints.rpt
report_checks -path_delay max -corner slow -digits 1 > $::env(REPORTS)/cts_setup_worst.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $::env(REPORTS)/cts_hold_endpoints.rpt
report_checks -path_delay min -corner fast -digits 1 > $::env(REPORTS)/cts_hold_worst.rpt

write_db $::env(OUTPUT)
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
