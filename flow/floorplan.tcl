# Floorplan of route_computer

source $::env(FLOW_DIR)/settings.tcl
if {[info exists ::env(SETTINGS_OVERRIDE)] && $::env(SETTINGS_OVERRIDE) ne ""} {
  source $::env(SETTINGS_OVERRIDE)
}

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $macro_lef
read_verilog $::env(NETLIST)
link_design route_computer

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Synthesis buffers go before the cells are counted and placed, so that
# repair buffers only the nets that the placement makes long
source $::env(FLOW_DIR)/corners.tcl
set cell_count [llength [$block getInsts]]
remove_buffers
puts "floorplan: [expr {$cell_count - [llength [$block getInsts]]}] synthesis buffers removed"

# Macros by master and name
set macros {}
foreach name $macro_order {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master && [string match "${name}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $macro_master match $name"
  }
  lappend macros [lindex $found 0]
}
set macro_master_db [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]

# Cell area after scan insertion. Each functional flop becomes the scan flop
# of the same drive (DFFHQNx1 0.292 um2 to SDFHx1 0.365 um2), so the growth
# factor is (cells + flops x area step) / cells, taken from this netlist.
set swap [dict create {*}$scan_swap]
set cell_area 0.0
set scan_step 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> base flavor]} {
    set scan_master [[ord::get_db] findMaster "[dict get $swap $base]_ASAP7_75t_$flavor"]
    set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu) / $dbu}]
    set scan_step [expr {$scan_step + $scan_area - $area}]
    incr flops
  }
}
set scan_growth [expr {($cell_area + $scan_step) / $cell_area}]
set macro_area [expr {6 * $macro_width * $macro_height}]

# Core outline. Utilization counts cells after scan, taps and macros over the
# core. Taps are about five a row (two end caps and one every 50 um of a
# row), on the rows below the macro band, so the core follows from
#   core = (cells x scan_growth + taps + macros) / utilization
# by a few fixed-point steps, with height = aspect x width on whole rows.
set tap_master_db [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[$tap_master_db getWidth] * [$tap_master_db getHeight] / double($dbu) / $dbu}]
set width_step [expr {2 * $site_width * 5}]
set tap_total 0.0
for {set step 0} {$step < 4} {incr step} {
  set core_area [expr {($cell_area * $scan_growth + $tap_total + $macro_area) / $core_utilization}]
  set core_width [expr {$width_step * round(sqrt($core_area / $core_aspect) / $width_step)}]
  set core_height [expr {$core_width * $core_aspect}]
  set cell_rows [expr {int(($core_height - $macro_height - $macro_halo) / $row_height)}]
  set tap_total [expr {$cell_rows * (2 + ceil($core_width / (2.0 * $tap_distance))) * $tap_area}]
}
if {[info exists core_width_override]} {
  set core_width $core_width_override
  set core_height [expr {$core_width * $core_aspect}]
}
set core_rows [expr {round($core_height / $row_height)}]
puts [format "floorplan: cells %.1f um2 (%d flops), scan growth %.4f, taps %.1f um2, macros %.1f um2" \
  $cell_area $flops $scan_growth $tap_total $macro_area]
puts [format "floorplan: core %.3f x %.3f um, %d rows, start utilization %.2f%%" \
  $core_width $core_height $core_rows \
  [expr {100.0 * ($cell_area * $scan_growth + $tap_total + $macro_area) / ($core_width * $core_height)}]]

# Die margin. A flipped fakeram has its pins on M4 tracks (pitch 0.048 um,
# offset 0.012 um) only when the core top lies 0.024 um above a multiple of
# 0.048 um, which holds for a whole number of rows that is 4 modulo 8.
set margin_rows 4
while {($margin_rows + $core_rows) % 8 != 4} {
  incr margin_rows
}
set margin_y [expr {$margin_rows * $row_height}]
set margin_x [expr {$site_width * round($margin_y / $core_aspect / $site_width)}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Macro row along the north edge. Pin edges face each other in pairs across
# three equal channels, and the pin edges' south ends hold clk, ce, we and addr.
set channel [expr {($core_width - 6 * $macro_width) / 3.0}]
puts [format "floorplan: channel width %.3f um" $channel]
if {$channel < $channel_min} {
  error [format "floorplan: channel %.3f um is below %.1f um" $channel $channel_min]
}
set macro_y [expr {$core_ury - $macro_height}]
set x $core_llx
foreach inst $macros index {0 1 2 3 4 5} {
  if {$index % 2 == 0} {
    set orientation R180
  } else {
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation -exact
  set x [expr {$x + $macro_width}]
  if {$index % 2 == 0} {
    set x [expr {$x + $channel}]
  }
}

foreach inst $macros {
  set box [$inst getBBox]
  set clk_y [expr {([[[$inst findITerm clk] getBBox] yMin] + [[[$inst findITerm clk] getBBox] yMax]) / 2}]
  if {($clk_y - 12) % 48 != 0} {
    error "floorplan: [$inst getName] pins are off the M4 tracks"
  }
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Rows only below the macro band, so the channels hold pin wires alone
set band_bottom [expr {round(($macro_y - $macro_halo) * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $band_bottom} {
    odb::dbRow_destroy $row
  }
}
set blockage [odb::dbBlockage_create $block \
  [expr {round($core_llx * $dbu)}] $band_bottom \
  [expr {round($core_urx * $dbu)}] [expr {round($core_ury * $dbu)}]]

# Pins by interface
set die_width [expr {$core_urx + $margin_x}]
set die_height [expr {$core_ury + $margin_y}]
set macro_bottom [expr {$macro_y - $macro_halo}]
set request_top [expr {$macro_bottom - 1.0}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$request_top - $pin_band}] $request_top] \
  -pin_names {req_valid req_ready req_op* req_dest* req_index* req_data*}

set response_middle [expr {($core_lly + $macro_bottom) / 2}]
set_io_pin_constraint -region [format "right:%.3f-%.3f" \
  [expr {$response_middle - $pin_band / 2}] [expr {$response_middle + $pin_band / 2}]] \
  -pin_names {resp_*}

set p1_box [[lindex $macros 2] getBBox]
set p2_box [[lindex $macros 3] getBBox]
set feedback_left [expr {[$p1_box xMax] / double($dbu) + 1.0}]
set feedback_right [expr {[$p2_box xMin] / double($dbu) - 1.0}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $feedback_left $feedback_right] \
  -pin_names {fb_*}

set clock_x [expr {$site_width * round($die_width / 2 / $site_width)}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $clock_x 0] \
  -pin_size {0.024 0.3} -force_to_die_boundary
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" \
  [expr {$clock_x - $pin_band / 2}] [expr {$clock_x + $pin_band / 2}]] \
  -pin_names {core_rst_n scan_en scan_in* scan_out*}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance_in_tracks -min_distance 2

write_db $::env(OUTPUT)
