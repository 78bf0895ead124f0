# Read-back of the netlist, SPEF and mode SDC in OpenSTA, one corner and mode

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS)
set label "$corner $mode"
set process [dict get {slow SS fast FF} $corner]

foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    if {[string match *_250407.* $lib]} continue
    read_liberty $lib
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_verilog $views/route_computer.v
link_design route_computer
read_spef $views/route_computer_$corner.spef
read_sdc $views/route_computer_$mode.sdc

# With scan_en held at 1, OpenSTA passes no edge through the clock gates and
# leaves the gated flops unclocked, so shift is timed with scan_en free. That
# also times the functional paths at the shift period, which only adds paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set failures 0
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found 0 unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  puts "readback flat $label: FAIL: parasitics incomplete: [string trim $annotation]"
  incr failures
}
with_output_to_variable problems {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -loops -generated_clocks
}
if {[string trim $problems] ne ""} {
  puts "readback flat $label: FAIL: check_setup: [string range [string trim $problems] 0 400]"
  incr failures
}
puts [format "readback flat %s: setup WNS %.1f ps, hold WNS %.1f ps" $label [sta::worst_slack -max] [sta::worst_slack -min]]
set table [open $::env(OUT)/flat_slack_${corner}_$mode.tsv w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "core_clk"} continue
  set max [get_property $port slack_max]
  set min [get_property $port slack_min]
  if {[string is double -strict $max] && [string is double -strict $min] && abs($max) < 1e20} {
    puts $table [format "%s\t%s\t%.1f\t%.1f" $name [get_property $port direction] $max $min]
  }
}
close $table

if {$failures} {
  puts "readback flat $label: $failures failed"
  exit 1
}
puts "readback flat $label: PASS"
