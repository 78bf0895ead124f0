# Clock insertion delay of the final database with its SPEF, one corner

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]

read_db $::env(INPUT)
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    if {[string match *_250407.* $lib]} continue
    read_liberty $lib
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_spef $::env(SPEF)

# Measured from an ideal edge at core_clk, as the timing models count it:
# the functional constraints without the driving cells and derates
set sdc_in [open $::env(SDC)]
set sdc_out [open $::env(OUT)/clock_$corner.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set clock_tree_built 1
read_sdc $::env(OUT)/clock_$corner.sdc
unset_timing_derate
# A broken input from tests/cases, for the check's own test
if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
  source $::env(BREAK)
}

set arrivals [dict create flop {} sram {}]
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(SDF|DFF)} $master]} {
    set kind flop
  } elseif {$master eq "fakeram_256x128"} {
    set kind sram
  } else {
    continue
  }
  foreach side {max min} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value]} {
      puts "readback clock $corner: FAIL: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    dict lappend arrivals $kind $value
  }
}

set all {}
foreach kind {flop sram} {
  set values [dict get $arrivals $kind]
  if {![llength $values]} {
    puts "readback clock $corner: FAIL: no $kind clock pins"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "readback clock %s: %s insertion delay min %.1f, max %.1f, mean %.1f ps over %d pins" \
    $corner $kind [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean [expr {[llength $values] / 2}]]
  lappend all {*}$values
}
puts [format "readback clock %s: skew %.1f ps over every flop and SRAM clock pin" \
  $corner [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

# The goal on the mean flop insertion delay, where one is given for this corner
if {[info exists ::env(FLOP_MEAN_GOAL)] && $::env(FLOP_MEAN_GOAL) ne ""} {
  set values [dict get $arrivals flop]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  if {![string is double -strict $::env(FLOP_MEAN_GOAL)]} {
    puts "readback clock $corner: FAIL: goal '$::env(FLOP_MEAN_GOAL)' is not a number"
    exit 1
  }
  if {$mean > $::env(FLOP_MEAN_GOAL)} {
    puts [format "readback clock %s: FAIL: mean flop insertion delay %.1f ps, over the goal of %.1f ps" \
      $corner $mean $::env(FLOP_MEAN_GOAL)]
    exit 1
  }
  puts [format "readback clock %s: pass: mean flop insertion delay %.1f ps, at most %.1f ps" \
    $corner $mean $::env(FLOP_MEAN_GOAL)]
}
