# Flow settings of route_computer, by stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Libraries
set vt_flavors {L R SL}
set macro_master fakeram_256x128
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib

# Floorplan
set core_utilization 0.56
set core_aspect 1.5
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set macro_order {u_bank_p0 u_bank_c0 u_bank_p1 u_bank_p2 u_bank_c1 u_bank_p3}
set macro_halo 1.08
set channel_min 5.0
# Outline frozen at RTL freeze: the width that the utilization rule gives
# for the frozen netlist, so later netlists keep the same core and die.
set core_width_override 129.060

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_band 20.0

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_access_layer M1
set power_layers {M8 M9}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Scan
set scan_chains 8
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Placement
set place_density 0.60
# Columns from west to east under the macro row, fenced for the first
# placement. Quad k holds lanes 4k to 4k + 3 below its path bank, and each
# health copy sits between the two quads that read it. The strip above the
# columns keeps the update unit, staging registers and request parser next
# to their pins.
set region_columns {quad0 health0 quad1 quad2 health1 quad3}
set region_density 0.50
set region_top_gap 10.0
set hold_margin 10
set setup_margin 0

# Clock tree
set clock_wire_layer M5
# The tree is SLVT and its leaves are sized for their registers. With the
# builder's BUFx16f on every leaf (624 of them, 7.4 flops each on average),
# the LVT tree drew 6.8 mW of the 24.2 mW of logic power at TT; leaves of
# BUFx4 and BUFx8 take about 1.8 mW of that off, which pays for the SLVT
# buffers and gates above them and for their 30 ps less insertion delay.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
# Leaf buffer by the number of registers it drives
set clock_leaf_masters {12 BUFx4_ASAP7_75t_SL 10000 BUFx8_ASAP7_75t_SL}
# Leaves of a gated net that the builder made more than one level deep:
# at most this many registers within this many um
set clock_leaf_cluster 8
set clock_leaf_diameter 20
# A late gate's leaves grow from one master to the other
set clock_late_leaf_from BUFx4_ASAP7_75t_SL
set clock_late_leaf_to BUFx8_ASAP7_75t_SL
# Clock gates in each of the builder's clusters, and the buffer that drives them
set clock_gate_cluster 8
set clock_gate_driver BUFx16f_ASAP7_75t_SL
set clock_ndr_spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
# Gates drive the buffers below their net's root themselves. An ICGx5 has
# the clock pin of an ICGx1 (2.1 fF, the same internal power).
set gate_masters {64 ICGx5_ASAP7_75t_SL}
# A BUFx2 in front of a clock gate or leaf buffer delays it by about 30 ps at SS
set clock_align_delay BUFx2_ASAP7_75t_L
set clock_align_step 30
# A late gate whose leaves are grown drives its registers itself when it has
# at most this many (the health word and feedback queue gates have 16 and 21)
set clock_direct_registers 24
# A net on the root net with more loads than this shares them with a twin
set clock_trunk_loads 10
set far_sink_distance 45
set far_sink_buffer BUFx8_ASAP7_75t_SL
# Each SRAM's clock leads the register mean by about 10 ps. With 30 ps, the
# SRAM pins set the skew's low end (55.3 ps at SS in the sixth release 1.1
# build against 36.6 ps over the flops), and their inputs kept 28 ps of
# hold slack at FF with the hold cells that they have.
set macro_clock_lead 10
set macro_clock_delay BUFx2_ASAP7_75t_L
set macro_clock_step 20
# Global-route wires cost the worst S5 paths about 20 ps against placement
# estimates, and repair is far cheaper at the tree than at global route.
set cts_setup_margin 15
set cts_hold_margin 15

# Global route
# M2 and M3 carried half of the first global route's demand while M6 and
# M7 stayed at 15%, so the lower layers keep more room for pin access.
set route_adjustments {M2 0.45 M3 0.4 M4 0.25 M5 0.25 M6 0.15 M7 0.15}
# Extracted wires cost the long broadcast paths (S5 weights, SRAM write
# data, S4 health) 35 to 50 ps against their global-route estimate.
set route_setup_margin 40
set route_hold_margin 10
# OpenROAD's hold repair lets a buffer take setup slack down to its setup
# margin, 0 by default. On the first release 1.2 build it took the min
# tree's winner registers from 14.4 to 1.1 ps, with a delay cell at each D
# pin. With 20 ps, the ECO's setup margin, a trial of the same repair put
# 77 buffers where setup had room, in place of 33, and left setup as the
# setup repair had it.
set route_hold_setup_margin 20
# The health bits and other broadcast nets came out of detailed routing up to
# 17% over Liberty's 320 ps slew at SS, so repair aims 20% below the limit.
set route_slew_margin 20
set route_cap_margin 10

# Detailed route. The first run reached 7 violations at its fifth pass and
# then repeated them, so the router stops after a dozen passes and the rest
# is left to the ECO stage.
set droute_end_iter 12

# Timing ECO on the routed database
# With the wires of unchanged nets kept, the nets that a repair changes
# still come out of detailed routing up to 26 ps slower than their
# global-route estimate on the S4 health lookups. A repair to 40 ps (the
# fourth release 1.1 build) reached 24.7 ps on the estimate and +21.7 ps
# after its first round, but its second round took the lane 10 lookup to
# -4.0 ps, against +1.8 ps with 20 ps in both rounds (runs/release_1_1.rst),
# so the margin stays at 20 ps.
set eco_setup_margin 20
# Sign-off's hold goal is 6.5 ps, and its extraction read 0.4 ps more hold
# than the flow's on release 1.0, so the ECO repairs hold to 8 ps.
set eco_hold_margin 8
# The wires of unchanged nets are kept through the ECO, so their extracted
# slews stand, and the margin covers only the nets that are routed again.
set eco_slew_margin 10
set eco_cap_margin 10
# Hold cells that the routed wires no longer need go when the hold slack at
# FF without them stays at least this (ps): the ECO's hold margin and 4 ps
# for the change from extracted to global-route parasitics on the joined
# net. The hold touch-up after the ECO's extraction mends any endpoint that
# still falls under the ECO's margin.
set eco_hold_recovery 12
# Vt recovery: data cells with at least this setup slack at SS (ps) move to
# the next slower flavor, the largest slacks first, and a cell whose slack
# then lies below the floor, or whose loads' slew then lies within the ECO's
# slew margin of the limit, goes back. The floor is the ECO's setup margin.
set eco_vt_thresholds {200 120 80 50}
set eco_vt_floor 20

# Clock trim: groups within clock_trim_late of the latest clock pin take
# faster flavors, then early groups come up to clock_trim_window below it,
# at SS and at FF. The window leaves 3 ps of the 40 ps skew bound for the
# touch-up's new signal wires beside the kept clock wires, which moved the
# skew by 0.3 ps at FF and none at SS in release 1.3. The slew bound at
# SS keeps a slower leaf well inside the 60 ps clock slew limit at TT.
set clock_trim_late 5
set clock_trim_window 37
set clock_trim_slew 60

# Hold repair cells, LVT and RVT
set hold_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}

# Hold touch-up: BUFx2 adds about 8 ps at FF
set hold_buffer BUFx2_ASAP7_75t_L
set hold_buffer_delay 8.0
# The same buffer at SS, as the hold touch-up counts its cost to setup
set hold_buffer_setup_delay 20.0

# Filler
set fill_masters {}
foreach flavor $vt_flavors {
  lappend fill_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
