# Hand-off views of route_computer, one corner a session

source $::env(FLOW_DIR)/settings.tcl

read_db $::env(INPUT)
set views $::env(VIEWS)
set view $::env(VIEW)

# Cell libraries of one process corner. The later copy of the RVT fast
# library is left out, as in flow/corners.tcl.
proc read_cell_libraries {process {corner ""}} {
  global platform_dir macro_lib
  set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
      if {[string match *_250407.* $lib]} continue
      read_liberty {*}$where $lib
    }
  }
  read_liberty {*}$where $macro_lib
}

# Abstract and netlist
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/route_computer.lef
  file copy -force $::env(NETLIST) $views/route_computer.v
  exit
}

# Mode SDC, written out from the sign-off constraints. The ports' budgets
# count from the register nearest the mean clock arrival, and with both
# corners loaded that register is the nearest at SS and FF alike.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  define_corners slow fast
  read_cell_libraries SS slow
  read_cell_libraries FF fast
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  write_sdc -no_timestamp $views/route_computer_$mode.sdc
  exit
}

set process [dict get {slow SS fast FF} $view]
read_cell_libraries $process

# The timing model counts the clock port's driving cell into every arc, so
# these views are written from the functional constraints without it.
set sdc_in [open $::env(SDC)]
set sdc_out [open $views/$view.model.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

# ASAP7 has one set of extraction rules, so both corners' SPEF come from the
# same extraction and differ only in the corner that reads them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/route_computer_$view.spef
read_spef $views/route_computer_$view.spef
set ::clock_tree_built 1
read_sdc $views/$view.model.sdc

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]

# The functional constraints hold scan_en low, which leaves it without an
# arc. Freed here, it gets its setup and hold at the scan flops and clock
# gates, and the top holds it by mode instead.
unset_case_analysis [get_ports scan_en]

# The port budgets count from the mean register clock arrival, which the
# model folds into its arcs, so the top needs that figure to apply them.
set arrival [mean_clock_arrival core_clk]
set_clock_latency -source 0 [all_clocks]

# write_timing_model sets the derates aside while it times the arcs, so
# this model is optimistic against the flat netlist. flow/model_margins.py
# adds the margins from flat timing and writes the hand-off model.
file mkdir $views/no_margin
set model $views/no_margin/route_computer_$view.lib
write_timing_model -library_name route_computer_$view -cell_name route_computer $model

set library [open $model]
set text [read $library]
close $library

# The model as written gives the cells' area rather than the footprint,
# and lists the supplies as signal inputs.
proc edit_model {pattern replacement} {
  global text model
  if {[regsub $pattern $text $replacement text] != 1} {
    puts "views: $model has no match for $pattern"
    exit 1
  }
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set footprint [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]
set note [format "core_clk mean register arrival %.1f ps" $arrival]
edit_model {comment\s*:\s*"";} "comment : \"$note\";"
edit_model {(nom_voltage\s*:\s*([0-9.]+);)} "\\1\n  voltage_map (VDD, \\2);\n  voltage_map (VSS, 0.0);"
edit_model {area : [0-9.]+ *\n} [format "area : %.3f;\n" $footprint]
foreach {net type} {VDD primary_power VSS primary_ground} {
  edit_model "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" \
    "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
}
set library [open $model w]
puts -nonewline $library $text
close $library
puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps (func), %s" $view $setup $hold $note]
