# Units of route_computer by instance name, and the unnamed cells that feed one unit alone

# Groups by instance name. Synthesis is flat, so a name keeps its register
# or clock gate and hierarchy; the first pattern that matches wins.
# A lane's group holds its own copy of the weights, and a quad's minimum
# levels form a group of their own that counts with the quad.
set groups {}
for {set lane 0} {$lane < 16} {incr lane} {
  lappend groups lane$lane "^(gen_lane|u_config\\.g_weight)\\\[$lane\\\]\\."
}
for {set quad 0} {$quad < 4} {incr quad} {
  lappend groups quad_minimum$quad "^u_min_tree\\.g_quad\\\[$quad\\\]\\."
}
lappend groups \
  staging {^u_bank_[pc][0-9]\.} \
  health0 {^u_config\.g_health_copy\[0\]\.} \
  health1 {^u_config\.g_health_copy\[1\]\.} \
  load {^u_config\.g_load\[} \
  config {^u_config\.} \
  min_tree {^u_min_tree\.} \
  update {^u_update_unit\.} \
  response {^u_response_buffer\.} \
  request {^u_request_parser\.} \
  pipeline {^u_pipeline_registers\.} \
  sequencer {^u_table_sequencer\.} \
  stall {^u_stall_control\.} \
  reset {^u_reset_sync\.}
if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
  puts "note: $::env(BREAK) applied to the group list"
  source $::env(BREAK)
}
set names [dict keys $groups]
set quad_of [dict create]
for {set index 0} {$index < 20} {incr index} {
  dict set quad_of $index [expr {$index < 16 ? $index / 4 : $index - 16}]
}
set extra_bits [dict create sram [llength $names] port [expr {[llength $names] + 1}] scan [expr {[llength $names] + 2}]]

# Cells by name; macros, taps and filler aside
set group_of [dict create]
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  lappend cells $inst
  set name [string map {\\ {}} [$inst getName]]
  set index 0
  foreach {group pattern} $groups {
    if {[regexp $pattern $name]} {
      dict set group_of $inst $index
      break
    }
    incr index
  }
}

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Groups that a cell's outputs reach, as a bit mask, through unnamed logic up
# to the first named cell, macro pin or port. Scan inputs count apart, so a
# scan hold buffer is not taken for logic of the next chain's flop.
set reach [dict create]
proc reach_of {inst} {
  global reach group_of extra_bits
  set mask 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$net getBTermCount] > 0} {
      set mask [expr {$mask | (1 << [dict get $extra_bits port])}]
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set other [$sink getInst]
      if {[[$other getMaster] isBlock]} {
        set mask [expr {$mask | (1 << [dict get $extra_bits sram])}]
      } elseif {[dict exists $group_of $other]} {
        if {[[$sink getMTerm] getName] in {SI SE}} {
          set mask [expr {$mask | (1 << [dict get $extra_bits scan])}]
        } else {
          set mask [expr {$mask | (1 << [dict get $group_of $other])}]
        }
      } else {
        if {![dict exists $reach $other]} {
          dict set reach $other [reach_of $other]
        }
        set mask [expr {$mask | [dict get $reach $other]}]
      }
    }
  }
  return $mask
}
interp recursionlimit {} 20000

# Unnamed cells join a group when their logic feeds that group alone
set quad_mask [expr {(1 << [dict size $quad_of]) - 1}]
set class [dict create]
foreach inst $cells {
  if {[dict exists $group_of $inst]} {
    dict set class $inst [list named [dict get $group_of $inst]]
    continue
  }
  if {[is_clock_cell $inst]} {
    dict set class $inst {clock {}}
    continue
  }
  if {![dict exists $reach $inst]} {
    dict set reach $inst [reach_of $inst]
  }
  set mask [dict get $reach $inst]
  set logic [expr {$mask & ~(1 << [dict get $extra_bits scan])}]
  if {$logic == 0} {
    dict set class $inst [list [expr {$mask ? "scan" : "unloaded"}] {}]
  } elseif {($logic & ($logic - 1)) == 0} {
    set index 0
    while {!(($logic >> $index) & 1)} {
      incr index
    }
    if {$index < [llength $names]} {
      dict set class $inst [list cone $index]
    } else {
      dict set class $inst [list [lindex {sram port} [expr {$index - [llength $names]}]] {}]
    }
  } elseif {($logic & ~$quad_mask) == 0} {
    set quads {}
    dict for {index quad} $quad_of {
      if {($logic >> $index) & 1} {
        lappend quads $quad
      }
    }
    set quads [lsort -unique $quads]
    if {[llength $quads] == 1} {
      dict set class $inst [list quad_shared $quads]
    } else {
      dict set class $inst {lanes_shared {}}
    }
  } else {
    dict set class $inst {shared {}}
  }
}
