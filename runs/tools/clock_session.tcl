# Run-record analysis session shared by clock_groups.tcl and
# clock_tree_walk.tcl: the database, SS libraries, the functional SDC with
# the tree built and no derates, and parasitics from SPEF, a global route
# (GR=1) or placement
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set root $::env(ROOT)
read_db $::env(INPUT)
set block [ord::get_db_block]
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] { read_liberty $lib }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
set clock_tree_built 1
read_sdc $root/constraints/func.sdc
unset_timing_derate
source $root/flow/settings.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} { read_spef $::env(SPEF) } elseif {[info exists ::env(GR)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
} else { estimate_parasitics -placement }
