# Run-record analysis, outside the flow and CI: the clock tree from core_clk
# down to DEPTH levels (3 by default), each buffer or gate with its input
# and output arrival at SS without derates, location, fanout, load box, and
# the count, mean and latest arrival of the register pins below it.
#   ROOT=<checkout> INPUT=<db> [SPEF=<spef> | GR=1] OUT=<file> [DEPTH=n] \
#     openroad -exit -no_init -threads 4 runs/tools/clock_tree_walk.tcl
source [file join [file dirname [info script]] clock_session.tcl]
set dbu [$block getDefUnits]
set out [open $::env(OUT) w]
proc arr {iterm} {
  set p [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $p] arrival_max_rise]
}
# returns list: nsinks sum max lines
proc walk {net depth maxdepth} {
  global dbu
  set n 0; set s 0.0; set mx 0.0; set lines {}
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    set m [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|fakeram)} $m]} {
      set a [arr $it]; incr n; set s [expr {$s+$a}]; set mx [expr {max($mx,$a)}]
    } else {
      set o [$inst findITerm Y]; if {$o eq "NULL"} { set o [$inst findITerm GCLK] }
      set onet [$o getNet]
      lassign [walk $onet [expr {$depth+1}] $maxdepth] cn cs cm clines
      lassign [$inst getLocation] x y
      if {$cn && $depth < $maxdepth} {
        set bb [$onet getTermBBox]
        lappend lines [format "%s%s %s in %.1f out %.1f at (%.1f,%.1f) fanout %d bbox %.0fx%.0f sinks %d mean %.1f max %.1f" [string repeat "  " $depth] [$inst getName] $m [arr $it] [arr $o] [expr {$x/double($dbu)}] [expr {$y/double($dbu)}] [expr {[$onet getITermCount]-1}] [expr {[$bb dx]/double($dbu)}] [expr {[$bb dy]/double($dbu)}] $cn [expr {$cs/$cn}] $cm]
        lappend lines {*}$clines
      }
      incr n $cn; set s [expr {$s+$cs}]; set mx [expr {max($mx,$cm)}]
    }
  }
  return [list $n $s $mx $lines]
}
set clock_net [[$block findBTerm core_clk] getNet]
puts $out [join [lindex [walk $clock_net 0 [expr {[info exists ::env(DEPTH)] ? $::env(DEPTH) : 3}]] 3] "\n"]
close $out
