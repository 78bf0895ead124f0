# Global and detailed routing of route_computer

source $::env(FLOW_DIR)/settings.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(FLOW_DIR)/corners.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $::env(REPORTS)

# The port budgets count from the register nearest the mean clock arrival,
# so the constraints are read once the wires are known.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}

proc report_route {label} {
  global block dbu
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
  }
  puts [format "%s: cells %d, utilization %.2f%%" $label $cells [expr {100.0 * $area / $core_area}]]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps, TNS %.1f ps (fast), hold WNS %.1f ps (slow)" $label \
    [sta::worst_slack -max -corner slow] \
    [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] \
    [sta::total_negative_slack -min -corner fast] \
    [sta::worst_slack -min -corner slow]]
}

proc write_paths {label} {
  global reports
  report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/${label}_setup_endpoints.rpt
  report_checks -path_delay max -corner slow -digits 1 -fields {cap slew fanout} > $reports/${label}_setup_worst.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -format end > $reports/${label}_hold_endpoints.rpt
  report_checks -path_delay min -corner fast -digits 1 > $reports/${label}_hold_worst.rpt
}

proc save_stage {path} {
  write_db $path
  puts "route: wrote $path"
}

if {$::env(STEP) eq "global"} {
  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
  save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Routing Congestion} true} $::env(CONGESTION_PICTURE)
  estimate_parasitics -global_routing
  read_constraints
  report_route global_route
  write_paths global_route
  save_stage $::env(STAGE_PREFIX)_initial.odb

  # Slew, capacitance and fanout with routed wire, then timing
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
  estimate_parasitics -global_routing
  report_route repair_design
  save_stage $::env(STAGE_PREFIX)_repair_design.odb

  repair_timing -setup -setup_margin $route_setup_margin -verbose
  source $::env(FLOW_DIR)/buffer_chains.tcl
  if {[remove_rebuffer_chains]} {
    repair_timing -setup -setup_margin $route_setup_margin -verbose
  }
  source $::env(FLOW_DIR)/hold_repair.tcl
  repair_hold $route_hold_margin $route_hold_setup_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing
  report_route repair_timing
  write_paths repair_timing
  save_stage $::env(STAGE_PREFIX)_repair_timing.odb

  # The ASAP7 technology LEF has no antenna rules and the platform no diode
  # cell, so check_antennas can only confirm that nothing is found.
  check_antennas -report_file $reports/global_route_antennas.rpt
  report_clock_skew -setup -digits 1
  report_clock_latency -digits 1
  write_db $::env(OUTPUT)
} else {
  if {![grt::have_routes]} {
    error "route: $::env(INPUT) has no global route"
  }
  estimate_parasitics -global_routing
  read_constraints
  report_route global_route
  set setup_wns [sta::worst_slack -max -corner slow]
  set hold_wns [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow])}]
  set gate $::env(ROUTE_GATE)
  if {$setup_wns < -$gate || $hold_wns < -$gate} {
    error [format "route: setup %.1f ps and hold %.1f ps at global route, beyond the %s ps allowed before detailed routing" \
      $setup_wns $hold_wns $gate]
  }

  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
  check_antennas -report_file $reports/route_antennas.rpt
  set violations 0
  if {[file exists $reports/route_drc.rpt]} {
    set file [open $reports/route_drc.rpt]
    foreach line [split [read $file] \n] {
      if {[string match "violation type*" $line]} {
        incr violations
      }
    }
    close $file
  }
  puts "route: $violations router violations"
  write_db $::env(OUTPUT)
}
