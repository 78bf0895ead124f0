# Rebuffer chains
# repair_timing can string dozens of rebuffer cells in series on a side
# path, such as a scan input that shares a critical driver, and then miss
# on that path. One placement run left 37 BUFx2 in a row ahead of a scan
# input, 35 ps short of setup. Every run of four or more rebuffers that each
# drive one cell is taken out again; the timing repair that follows buffers
# those nets afresh.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set removed {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]] && [$input getITermCount] == 2} {
      continue
    }
    set chain [list [$inst getName]]
    set current $inst
    while {1} {
      set output [[$current findITerm Y] getNet]
      if {[$output getITermCount] != 2} break
      set next {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq {} || ![string match rebuffer* [$next getName]]} break
      lappend chain [$next getName]
      set current $next
    }
    if {[llength $chain] >= 4} {
      puts "buffer chains: [llength $chain] rebuffers from [lindex $chain 0]"
      lappend removed {*}$chain
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  return [llength $removed]
}
