# Placement of route_computer

source $::env(FLOW_DIR)/settings.tcl
if {[info exists ::env(SETTINGS_OVERRIDE)] && $::env(SETTINGS_OVERRIDE) ne ""} {
  source $::env(SETTINGS_OVERRIDE)
}

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Slow and fast corners, the SRAM's typical view in both
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $macro_lib
}

# A constraint that names no object stops the stage
rename sta::sta_warn sta::sta_warn_only
proc sta::sta_warn {id message} {
  if {[regexp {not found|no valid objects} $message]} {
    error "constraint matches nothing: $message"
  }
  sta::sta_warn_only $id $message
}
read_sdc $::env(SDC)

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# Macros stay legal: inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "place: macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: macros [$inst getName] and [$other getName] overlap"
    }
  }
  if {![$inst isFixed]} {
    error "place: macro [$inst getName] is not fixed"
  }
  lappend macros $inst
}

# Timing-driven placement with the quads and bitmaps in their columns, then
# the scan order by location
source $::env(FLOW_DIR)/place_regions.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

# Every endpoint timed, before and after repair
proc check_constrained {label} {
  set report $::env(REPORTS)/check_setup_$label.rpt
  check_setup -verbose > $report
  if {[file size $report] > 0} {
    error "place: check_setup reports problems $label, see $report"
  }
}
check_constrained stitched

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
source $::env(FLOW_DIR)/buffer_chains.tcl
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
}
check_placement -verbose
check_constrained repaired

# Supplies of every cell, new ones too
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

proc report_stage {label} {
  global block dbu
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  estimate_parasitics -placement
  puts [format "%s: cells %d, SLVT %.1f%%, utilization %.2f%%" $label $cells \
    [expr {100.0 * $slvt / $cells}] [expr {100.0 * $area / $core_area}]]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" $label \
    [sta::worst_slack -max -corner slow] \
    [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]
}
report_stage place
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $::env(REPORTS)/setup_endpoints.rpt
report_checks -path_delay max -corner slow -digits 1 > $::env(REPORTS)/setup_worst.rpt
write_db $::env(OUTPUT)
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)

# Trial hold repair at the fast corner, for the cell count only
repair_timing -hold -hold_margin $hold_margin
detailed_placement
report_stage hold_trial
write_db $::env(HOLD_TRIAL)
