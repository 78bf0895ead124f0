# Hold repair with the kit's hold cells
# At FF an HB4xp67 gives about 33 ps for 0.10 um2, a BUFx2 14 ps for 0.07
# um2, so hold repair takes the hold cells. DONT_USE_CELLS bars them (they
# match *xp*) from every other repair, which would take the smallest one
# as a cheap buffer, so they are freed only for the length of this step.
# A hold buffer may use setup slack down to setup_margin.
proc repair_hold {margin {setup_margin 0}} {
  set cells [get_lib_cells $::hold_cells]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
  set_dont_use $cells
}

# Hold cells that the routed wires no longer need. A hold cell goes when the
# hold slack at its output, less its own delay at FF, stays at least floor
# ps. Hold repair at the tree works to a 15 ps margin, and an HB4xp67 adds
# 33 to 45 ps, so a path that lay at 12 to 14 ps without it (most of the
# scan hold cells of the first release 1.1 flow) got one cell and has
# 45 to 60 ps, far more than the sign-off goal asks. Neighbours in a chain
# of hold cells never go in the same pass, since each one's estimate counts
# on the other.
#
# Hold slack at the output of a hold cell, less the cell's delay, for the
# rising and the falling edge; the lesser of the two
proc hold_cell_surplus {name} {
  set surplus 1e30
  foreach edge {rise fall} {
    set slack [get_property [get_pins $name/Y] slack_min_$edge]
    set in [get_property [get_pins $name/A] arrival_min_$edge]
    set out [get_property [get_pins $name/Y] arrival_min_$edge]
    foreach value [list $slack $in $out] {
      if {$value eq "" || abs($value) > 1e9} {
        return ""
      }
    }
    set surplus [expr {min($surplus, $slack - ($out - $in))}]
  }
  return $surplus
}

proc recover_hold_cells {floor} {
  set block [ord::get_db_block]
  set total 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set chosen {}
    set near [dict create]
    foreach inst [get_cells -quiet -filter "ref_name =~ HB*"] {
      set name [get_full_name $inst]
      if {[dict exists $near $name]} continue
      set surplus [hold_cell_surplus $name]
      if {$surplus eq "" || $surplus < $floor} continue
      lappend chosen $inst
      set db_inst [$block findInst $name]
      foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
          dict set near [[$other getInst] getName] 1
        }
      }
    }
    puts "recover_hold_cells: pass $pass removes [llength $chosen] hold cells"
    if {![llength $chosen]} break
    # remove_buffers with no argument strips every buffer, so it is called
    # only with a list that is not empty
    remove_buffers {*}$chosen
    incr total [llength $chosen]
  }
  return $total
}

# Vt recovery on the routed database. A data cell whose worst setup slack
# at SS is at least the threshold moves to the next slower flavor (SLVT to
# LVT, LVT to RVT): at TT an RVT flop's clock pin draws about 7% less
# internal power than an LVT one, and an SLVT cell about 1.2 to 1.5 times an
# LVT one. The flavors share their footprint and pins and differ only in
# the Vt layer, so the wires stay as they are. Thresholds fall from pass to
# pass, and a swapped cell whose slack then lies below floor goes back.
proc vt_flavor_slower {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavor]} {
    return [expr {$flavor eq "SL" ? "${base}L" : "${base}R"}]
  }
  return ""
}

proc vt_flavor_faster {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavor]} {
    return [expr {$flavor eq "R" ? "${base}L" : "${base}SL"}]
  }
  return ""
}

# Instances that drive a clock net: the tree's arrivals were balanced with
# them, so they keep their flavor
proc clock_driver_names {} {
  set names [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set names [[$iterm getInst] getName] 1
      }
    }
  }
  return $names
}

# Database names of the cells on the worst path of each endpoint under a
# slack, and with loads, of the cells that those cells drive. The database
# escapes the brackets that OpenSTA's names carry bare.
proc cells_on_paths {path_delay corner slack_max {loads 0}} {
  set names [dict create]
  foreach path [find_timing_paths -path_delay $path_delay -corner $corner -slack_max $slack_max \
      -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cells [get_cells -quiet -of_objects $pin]
      if {$loads && [get_property $pin direction] eq "output"} {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
          lappend cells {*}[get_cells -quiet -of_objects $load]
        }
      }
      foreach cell $cells {
        dict set names [[sta::sta_to_db_inst $cell] getName] 1
      }
    }
  }
  return $names
}

# Vt speed-up on the routed database, for paths that detailed routing left
# under the recovery's floor: their data cells move to the next faster
# flavor, a pass at a time. A swap that takes a hold path at FF under
# hold_floor goes back. Returns the count of cells kept faster.
proc speed_up_vt {floor hold_floor} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set clock_cells [clock_driver_names]
  set faster [dict create]
  set held [dict create]
  for {set pass 0} {$pass < 4 && [sta::worst_slack -max -corner slow] < $floor} {incr pass} {
    set swapped 0
    foreach name [dict keys [cells_on_paths max slow $floor]] {
      if {[dict exists $clock_cells $name] || [dict exists $faster $name] || [dict exists $held $name]} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
      set faster_master [$db findMaster [vt_flavor_faster [[$inst getMaster] getName]]]
      if {$faster_master eq "NULL"} continue
      dict set faster $name [$inst getMaster]
      $inst swapMaster $faster_master
      incr swapped
    }
    sta::arrivals_invalid
    set back 0
    foreach name [dict keys [cells_on_paths min fast $hold_floor 1]] {
      if {![dict exists $faster $name]} continue
      [$block findInst $name] swapMaster [dict get $faster $name]
      dict unset faster $name
      dict set held $name 1
      incr back
    }
    sta::arrivals_invalid
    puts [format "speed_up_vt: pass %d, %d cells to a faster flavor, %d of them back; setup WNS %.1f ps, hold WNS %.1f ps" \
      $pass $swapped $back [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
    if {!$swapped} break
  }
  return [dict size $faster]
}

proc inst_setup_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Worst slew over the pins that an instance drives
proc inst_load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc recover_vt {thresholds floor slew_ceiling} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set clock_cells [clock_driver_names]
  set kept 0
  foreach threshold $thresholds {
    set swapped {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      set slower [vt_flavor_slower $master]
      if {$slower eq "" || [dict exists $clock_cells [$inst getName]]} continue
      if {[[$inst getMaster] getType] ne "CORE" || [string match TAPCELL* $master]} continue
      set slower_master [$db findMaster $slower]
      if {$slower_master eq "NULL"} continue
      if {[inst_setup_slack $inst] < $threshold} continue
      lappend swapped [list $inst [$inst getMaster] $slower_master]
    }
    foreach entry $swapped {
      lassign $entry inst master slower_master
      $inst swapMaster $slower_master
    }
    set back 0
    foreach entry $swapped {
      lassign $entry inst master slower_master
      if {[inst_setup_slack $inst] < $floor || [inst_load_slew $inst] > $slew_ceiling} {
        $inst swapMaster $master
        incr back
      }
    }
    incr kept [expr {[llength $swapped] - $back}]
    # After many swaps the incremental worst-slack figure can go stale (it
    # read -976.5 ps where a fresh session read -5.6), so the pass ends with
    # full timing update.
    sta::arrivals_invalid
    puts [format "recover_vt: slack %s ps and more, %d cells to a slower flavor, %d of them back; setup WNS %.1f ps" \
      $threshold [llength $swapped] $back [sta::worst_slack -max -corner slow]]
  }
  return $kept
}
