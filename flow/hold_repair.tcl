# Hold repair with the kit's hold cells
# At FF an HB4xp67 gives about 33 ps for 0.10 um2, a BUFx2 14 ps for 0.07
# um2, so hold repair takes the hold cells. DONT_USE_CELLS bars them (they
# match *xp*) from every other repair, which would take the smallest one
# as a cheap buffer, so they are freed only for the length of this step.
proc repair_hold {margin} {
  set cells [get_lib_cells $::hold_cells]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin -verbose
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
  # Cells that drive a clock net keep their flavor: the tree's arrivals were
  # balanced with them.
  set clock_cells [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_cells [[$iterm getInst] getName] 1
      }
    }
  }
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
