# Run-record analysis, outside the flow and CI: late rising clock arrival
# at SS without derates (check-clocks' timing) for every clock net that
# drives registers, with its driver and loads.
#   ROOT=<checkout> INPUT=<db> [SPEF=<spef> | GR=1] OUT=<file> \
#     openroad -exit -no_init -threads 4 runs/tools/clock_groups.tcl
# SPEF reads an extraction, GR=1 routes the database globally first, and
# neither takes placement estimates. Lines: NET name drv pin master arr ps
# fanout_regs n [reg_min reg_max reg_mean ps] at x y, then one per load.
source [file join [file dirname [info script]] clock_session.tcl]
set out [open $::env(OUT) w]
# every clock net: driver, arrival at driver output, sinks' arrival
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set drv [$net getFirstOutput]
  if {$drv eq "NULL"} continue
  set dname [[$drv getInst] getName]/[[$drv getMTerm] getName]
  set darr [get_property [get_pins [string map {\\ {}} $dname]] arrival_max_rise]
  set regs {}
  set bufs {}
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    set m [[$inst getMaster] getName]
    set p [string map {\\ {}} [$inst getName]]/[[$it getMTerm] getName]
    set a [get_property [get_pins $p] arrival_max_rise]
    if {[regexp {^(SDF|DFF|fakeram)} $m]} { lappend regs $a } else { lappend bufs [list [$inst getName] $m $a] }
  }
  set line [format "NET %s drv %s %s arr %.1f fanout_regs %d" [$net getName] $dname [[[$drv getInst] getMaster] getName] $darr [llength $regs]]
  if {[llength $regs]} {
    set s 0; foreach a $regs { set s [expr {$s+$a}] }
    append line [format " reg_min %.1f reg_max %.1f reg_mean %.1f" [tcl::mathfunc::min {*}$regs] [tcl::mathfunc::max {*}$regs] [expr {$s/[llength $regs]}]]
  }
  lassign [[$drv getInst] getLocation] x y
  append line [format " at %.1f %.1f" [expr {$x/1000.0}] [expr {$y/1000.0}]]
  puts $out $line
  foreach b $bufs { puts $out [format "  load %s %s %.1f" {*}$b] }
}
close $out
