Frozen RTL: lane weight copies, far clock sinks and slew margin
===============================================================

The sign-off run after the first ECO (run record Sign-off on the routed
database after the ECO) left three timing items open: setup at SS on 11
endpoints fed by the weight broadcast, slew over 320 ps on 128 broadcast
pins, and 63.6 ps of clock-pin slew at TT on one leaf. This run took the
frozen RTL (commit c552643) and the flow of commit 0841f06 from an empty
build folder through every stage with the Makefile's targets, then ran the
whole sign-off (``signoff run signoff/route_computer.toml -j 6 --out
build/signoff/run4``, 12 minutes).

Changes and their reasons
-------------------------

- RTL: each lane has its own copy of the port and path weights. Before, one
  pair of registers drove the 96 product rows of all the lanes, and the S5
  sums of lanes 6, 10, 13 and 15 missed setup on that wire alone.
- Placement: ``repair_timing`` had strung 37 BUFx2 in series ahead of a scan
  input that shares a driver with the minimum tree (setup -34.9 ps after
  placement). Runs of four or more single-load rebuffers are now removed and
  repair runs again, at placement, at the tree and at global route.
- Clock tree: registers more than 45 um from their trunk buffer get a buffer
  beside them, fed from the trunk buffer's input. The failing leaf drove
  ten registers 60 um away, and 47 of its 64 ps of slew came from the wire
  (16.7 ps at the driver). A first form hung the new buffer below the trunk
  buffer and made those registers 25 to 35 ps late, and placed an SRAM
  clock buffer on a second-level net 66 ps after the register mean. The form
  kept feeds the new buffer from the trunk buffer's input and keeps SRAM
  clock buffers off it.
- Global route and ECO: ``repair_design -slew_margin 20 -cap_margin 10``.

Stage figures
-------------

::

    floorplan: core 129.060 x 193.590 um, 717 rows, start utilization 56.05%
    buffer chains: 37 rebuffers from rebuffer636
    place: setup WNS 0.0 ps, TNS 0.0 ps (slow), hold WNS -0.0 ps (fast)
    cts: far_sinks_0 drives 2 sinks of clknet_2_0_0_core_clk_regs, spread 0.4 x 0.5 um
    hold_repair: setup WNS 1.9 ps, TNS 0.0 ps (slow), hold WNS 14.8 ps, TNS 0.0 ps (fast), hold WNS 30.6 ps (slow)
    register clock arrival at SS: 263.4 to 311.3 ps, skew 47.9 ps, over 4786 registers
    global_route: setup WNS -52.4 ps, TNS -2242.0 ps (slow), hold WNS -7.4 ps, TNS -48.4 ps (fast), hold WNS 19.8 ps (slow)
    repair_timing: setup WNS 22.3 ps, TNS 0.0 ps (slow), hold WNS 9.2 ps, TNS 0.0 ps (fast), hold WNS 30.5 ps (slow)
    route: 0 router violations
    extracted: setup WNS -2.1 ps, TNS -2.7 ps (slow), hold WNS 6.1 ps, TNS 0.0 ps (fast), hold WNS 27.4 ps (slow)
    eco: 158 new or resized cells
    hold: setup WNS 9.4 ps (slow), hold WNS -15.9 ps (fast)
    hold: 6 buffers
    final: setup WNS 9.4 ps, TNS 0.0 ps (slow), hold WNS 6.5 ps, TNS 0.0 ps (fast), hold WNS 31.7 ps (slow)

Global route had no overflow (M3 the busiest layer at 47.5%)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              334097        121870           36.48%             0 /  0 /  0
    M3              465651        221359           47.54%             0 /  0 /  0
    M4              463878        140954           30.39%             0 /  0 /  0
    M5              542575        199866           36.84%             0 /  0 /  0
    M6              481412         88072           18.29%             0 /  0 /  0
    M7              489324         92719           18.95%             0 /  0 /  0

The stages took 1.5 minutes for synthesis, 3.8 for placement, 5.0 for the
tree, 9.3 for global route, 37 for detailed route, 59 for the ECO and its
hold touch-up (with a second flow sharing the cores) and 4 for the final
database, GDS and views.

Sign-off
--------

::

    PASS  slack        42 of 43 items passed
            fail pending/setup/func/SS: nothing fails under the pending row route_computer:slack:setup/func/SS: remove the row
    PASS  clocks ... slew/func/TT pass 45.828 ps (at most 60), gen_lane[9].u_lane.s5_hops[0]$_DFF_P_/CLK; 0 of 4786 pins over
    electrical slew/func/SS pass 0 pins over; worst _54158_/Y 0.3108 ns (at most 0.32)
    slack setup/func/SS pass 0.009364 ns (at least 0), gen_lane[1].u_lane.input_router[1]$_DFF_P_/QN to gen_lane[1].u_lane.s4_unhealthy$_DFF_P_/D
    slack hold/func/FF pass 0.006497 ns (at least 0), gen_lane[12].u_lane.s4_hash[0]$_DFF_P_/QN to gen_lane[14].u_lane.s4_congestion[3]$_DFF_P_/SI
    ir drop/VDD pass 1.0414 % (at most 2), 7.29 mV at clkbuf_2_1__f_gen_lane[7].u_lane.s5_clk (64.854, 39.96)
    ir drop/VSS pass 1.1046 % (at most 2), 7.73 mV at u_bank_p3.u_ram.u_ram (121.942, 153.576)
    power total pass 65.2 mW on the run test=workload, mode func, corner TT
    SIGNOFF FAIL route_computer (not signed off): 25 passed; failed: slack, clocks, electrical; open: record

Every check passed on its own items. Slack, clocks and electrical failed only
on their pending rows, which sign-off refuses once nothing fails under them,
and record was open because runs/signoff.csv had no row. The rows were
removed for the next whole run. The worst setup path is now the S4 health
lookup of lane 1, with the launch on the lane's input gate 5 ps later than
the capture gate's clock; the worst hold is a scan input at FF.

The project's own checks passed on this database: scan shift through all
8 chains of 598 flops, the four-state run (223 cycles), SLVT at 5.7% of
48,019 cells, and the clock tree (skew 61.7 ps at SS and 42.4 ps at FF
over 4,792 pins, SRAM clock pins within 30.6 and 19.6 ps of the flop mean).

=================================  ==================  ==============
figure                             after first ECO     this run
=================================  ==================  ==============
extracted setup WNS before ECO     -44.4 ps            -2.1 ps
setup WNS at sign-off (SS)         -18.8 ps            +9.4 ps
hold WNS at sign-off (FF)          +5.6 ps             +6.5 ps
pins over 320 ps slew (SS)         128                 0
clock-pin slew at TT               63.6 ps             45.8 ps
power on the workload (TT)         64.8 mW             65.2 mW
=================================  ==================  ==============
