# Read-back of the hand-off views in a two-instance top, one corner and one mode

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS)
set out $::env(OUT)
set label "$corner $mode"

set failures 0
proc verdict {ok message} {
  global failures label
  if {$ok} {
    puts "readback $label: pass: $message"
  } else {
    puts "readback $label: FAIL: $message"
    incr failures
  }
}

proc finish {} {
  global failures label
  if {$failures} {
    puts "readback $label: $failures failed"
    exit 1
  }
  puts "readback $label: PASS"
  exit 0
}

# Technology, cells and the block's abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(LEF)

# Cell libraries for the top's drivers, and the block's model at this corner
set process [dict get {slow SS fast FF} $corner]
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    if {[string match *_250407.* $lib]} continue
    read_liberty $lib
  }
}
set models [expr {[info exists ::env(MODELS)] ? $::env(MODELS) : $views}]
set model $models/route_computer_$corner.lib
if {[catch {read_liberty $model} message]} {
  verdict 0 "model $model does not load: $message"
  finish
}
set library [get_libs route_computer_$corner]
verdict [expr {[llength $library] == 1}] "model $model loads as library route_computer_$corner"
if {![llength $library]} {
  finish
}
set model_cell [get_lib_cells route_computer_$corner/route_computer]

# The model's corner, from its operating voltage
set model_file [open $model]
set model_text [read $model_file]
close $model_file
set voltage [dict get {slow 0.63 fast 0.77} $corner]
verdict [regexp "nom_voltage\\s*:\\s*$voltage;" $model_text] "model written at the $process voltage of $voltage V"
if {![regexp {core_clk mean register arrival ([0-9.]+) ps} $model_text -> arrival]} {
  verdict 0 "model gives no mean register arrival of core_clk"
  finish
}
puts "readback $label: core_clk mean register arrival $arrival ps (model comment)"

# Abstract: size, pins by edge and layer, obstructions
set master [[ord::get_db] findMaster route_computer]
if {$master eq "NULL"} {
  verdict 0 "abstract has no macro route_computer"
  finish
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "readback %s: abstract %.3f x %.3f um, class %s" $label $width $height [$master getType]]
verdict [expr {[$master getType] eq "BLOCK"}] "abstract is a CLASS BLOCK macro"

set edges {req_ west resp_ east fb_ north core_ south scan_ south}
set pin_layers {west M4 east M4 north M5 south M5}
set lef_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend lef_pins $name
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$name in {VDD VSS}} {
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    verdict [expr {$layers eq {M8 M9}}] "$name has [llength $shapes] shapes on $layers"
    continue
  }
  set edge ""
  dict for {prefix side} $edges {
    if {[string match $prefix* $name]} {
      set edge $side
    }
  }
  if {[llength $shapes] != 1} {
    verdict 0 "$name has [llength $shapes] pin shapes"
    continue
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set touches [dict create west [expr {$x0 == 0}] east [expr {$x1 == [$master getWidth]}] \
    south [expr {$y0 == 0}] north [expr {$y1 == [$master getHeight]}]]
  if {$edge eq "" || ![dict get $touches $edge] || $layer ne [dict get $pin_layers $edge]} {
    verdict 0 "$name on $layer at ($x0 $y0 $x1 $y1), expected the $edge edge on [dict get $pin_layers $edge]"
  }
}
verdict 1 "[llength $lef_pins] abstract pins checked for edge and layer"

set blocked {}
foreach obstruction [$master getObstructions] {
  set layer [$obstruction getTechLayer]
  if {[$layer getType] ne "ROUTING"} continue
  if {[$obstruction xMin] == 0 && [$obstruction yMin] == 0 && \
      [$obstruction xMax] == [$master getWidth] && [$obstruction yMax] == [$master getHeight]} {
    lappend blocked [$layer getName]
  }
}
set blocked [lsort -unique $blocked]
verdict [expr {[llength [lsearch -all -inline -regexp $blocked {^M[1-7]$}]] == 7}] \
  "routing layers blocked over the whole block: $blocked"

# Model pins against the abstract, supplies apart
set model_pins {}
set model_supplies {}
set ports [$model_cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    lappend model_supplies [$port name]
  } elseif {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend model_pins [[$members next] name]
    }
    $members finish
  } else {
    lappend model_pins [$port name]
  }
}
$ports finish
verdict [expr {[lsort $model_supplies] eq {VDD VSS}}] "model supply pins: [lsort $model_supplies]"
set lef_signals [lmap pin $lef_pins {expr {$pin in {VDD VSS} ? [continue] : $pin}}]
set missing_in_model [lmap pin $lef_signals {expr {$pin in $model_pins ? [continue] : $pin}}]
set missing_in_lef [lmap pin $model_pins {expr {$pin in $lef_signals ? [continue] : $pin}}]
verdict [expr {![llength $missing_in_model] && ![llength $missing_in_lef]}] \
  "[llength $model_pins] model signal pins and [llength $lef_signals] abstract signal pins; model lacks {$missing_in_model}, abstract lacks {$missing_in_lef}"

# Top: two instances, every block port on a top port
read_verilog $::env(TOP)
if {[catch {link_design nic_top} message]} {
  verdict 0 "top does not link: $message"
  finish
}
set instances [get_cells -filter "ref_name == route_computer" *]
verdict [expr {[llength $instances] == 2}] "top links with [llength $instances] instances of route_computer"
foreach instance $instances {
  set name [get_full_name $instance]
  set pins [lmap pin [get_pins $name/*] {expr {[get_property $pin lib_pin_name] in {VDD VSS} ? [continue] : $pin}}]
  set unconnected 0
  foreach pin $pins {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      incr unconnected
    }
  }
  verdict [expr {$unconnected == 0 && [llength $pins] == [llength $model_pins]}] \
    "$name has [llength $pins] signal pins, $unconnected unconnected"
}

# The handed-off SDC on the top's ports. Each instance gets the block's
# constraints on its own ports, the BUFx2 on core_clk included. A delay
# counted from the block's reference register is counted from the instance's
# clock pin instead, plus the mean register arrival inside the block, which
# the model folds into its arcs. That arrival is the mean from an ideal edge
# without derates, so it gets the late derate where the flat run takes the
# reference register's late arrival (-max) and the early one where it takes
# the early arrival (-min).
set sdc_file [open $views/route_computer_$mode.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
regsub -all {\\\n\s*} $sdc_text " " sdc_text
if {![regexp -line {^set_timing_derate -early ([0-9.]+)$} $sdc_text -> early_derate] || \
    ![regexp -line {^set_timing_derate -late ([0-9.]+)$} $sdc_text -> late_derate]} {
  verdict 0 "no early and late set_timing_derate in route_computer_$mode.sdc"
  finish
}
puts "readback $label: derates early $early_derate, late $late_derate (route_computer_$mode.sdc)"
set top_sdc [open $out/top_${corner}_$mode.sdc w]
set referenced 0
set constants {}
foreach line [split $sdc_text \n] {
  if {$line eq "" || [string match #* $line] || [string match current_design* $line]} continue
  if {[string match *fakeram_256x128* $line]} continue
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{[^\}]*\}\] (.*)$} \
        $line -> command delay middle rest]} {
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    if {[regexp {(^| )-max( |$)} $middle]} {
      set derate $late_derate
    } elseif {[regexp {(^| )-min( |$)} $middle]} {
      set derate $early_derate
    } else {
      verdict 0 "delay with neither -min nor -max: $line"
      continue
    }
    set line [format "%s %.4f %s -reference_pin \[get_pins {u_rc@INDEX@/core_clk}\] %s" \
      $command [expr {$delay + $sign * $derate * $arrival}] $middle $rest]
    incr referenced
  }
  if {![regexp {get_ports} $line] || [regexp {\[get_ports \{core_clk\}\]} $line]} {
    puts $top_sdc $line
    continue
  }
  foreach index {0 1} {
    set mapped [string map [list @INDEX@ $index] $line]
    set start 0
    while {[regexp -start $start -indices {\[get_ports \{([^\}]*)\}\]} $mapped -> range]} {
      lassign $range first last
      set names [string range $mapped $first $last]
      set renamed [join [lmap port $names {expr {$port eq "core_clk" ? $port : "rc${index}_$port"}}]]
      set mapped [string replace $mapped $first $last $renamed]
      set start [expr {$first + [string length $renamed]}]
    }
    puts $top_sdc $mapped
    if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]*)\}\]} $mapped -> names]} {
      lappend constants {*}$names
    }
  }
}
close $top_sdc
puts "readback $label: $referenced port delays moved from the reference register to each instance's clock pin"
if {[catch {read_sdc $out/top_${corner}_$mode.sdc} message]} {
  verdict 0 "adapted SDC does not read: $message"
  finish
}

# Shift is timed with scan_en free, as in the flat run, so that its arcs
# are compared too
if {$mode eq "shift"} {
  foreach name $constants {
    if {[string match *scan_en $name]} {
      unset_case_analysis [get_ports $name]
    }
  }
  set constants [lsearch -all -inline -not $constants *scan_en]
}

# Every endpoint constrained, and the slack at every block pin
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -loops -generated_clocks
}
set report [string trim $report]
verdict [expr {$report eq ""}] "check_setup: [expr {$report eq {} ? {clean} : [string range $report 0 400]}]"

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "readback %s: top setup WNS %.1f ps, hold WNS %.1f ps" $label $setup $hold]
verdict [expr {$setup >= 0 && $hold >= 0}] "top timing met with the model"

set table [open $out/slack_${corner}_$mode.tsv w]
set untimed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "core_clk"} continue
  set direction [get_property $port direction]
  set pin [expr {$direction eq "input" ? [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] : $port}]
  if {$pin eq ""} {
    lappend untimed $name
    continue
  }
  set max [get_property $pin slack_max]
  set min [get_property $pin slack_min]
  if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e20} {
    if {$name ni $constants} {
      lappend untimed $name
    }
    continue
  }
  puts $table [format "%s\t%s\t%.1f\t%.1f" $name $direction $max $min]
}
close $table
verdict [expr {![llength $untimed]}] "every port timed or held constant; untimed: {[lrange $untimed 0 9]}"

finish
