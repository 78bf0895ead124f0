# The table_armed flop's output driven by a tie at its armed value, so that
# the SRAM enables follow the block reset alone, as before table_armed
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match *table_armed* [$inst getName]] && [string match DFFASRHQN* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] != 1} {
  error "table_armed_tied: [llength $flops] table_armed flops in the database, expected one"
}
set flop [lindex $flops 0]

# The flop is cleared with scan_en high. With SETN tied off it holds 0 then,
# so armed is QN low; synthesis may instead store the inverse behind RESETN.
foreach pin {SETN RESETN} {
  set tied($pin) 0
  set net [[$flop findITerm $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set tied($pin) 1
    }
  }
}
if {$tied(SETN) && !$tied(RESETN)} {
  set master TIELOx1_ASAP7_75t_L
  set output L
} elseif {$tied(RESETN) && !$tied(SETN)} {
  set master TIEHIx1_ASAP7_75t_L
  set output H
} else {
  error "table_armed_tied: cannot tell the clear pin of [$flop getName]"
}

set armed [[$flop findITerm QN] getNet]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] table_armed_tie]
[$flop findITerm QN] disconnect
[$tie findITerm $output] connect $armed
puts "table_armed net [$armed getName] taken off [$flop getName] and driven by $master"
