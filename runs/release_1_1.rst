Release 1.1 builds
==================

Release 1.1 was to take back power and area from release 1.0 with every
limit held. Four builds of its first flow ran, each in a fresh clone with
an empty build folder under ``make signoff RECORD=--record``. None signs
off, since the release's goals for logic power and setup are missed, so
release 1.0 (commit 8635b6d) stays the signed-off design. The third build
(commit 90c57e5) is the last that reached sign-off: it meets every limit of
the specification, and runs/signoff.csv holds its figures. Those four
builds reuse release 1.0's placement.

The fifth build is the first on the placement columns and the RTL with two
health copies (run record Placement along the data flow). It met setup by
29.0 ps on its routed database, but its ECO did not finish. The sixth build
is the first of that flow to reach sign-off: every check passes, and so do
the goals on placed cells, setup and hold, but logic power stays at
24.25 mW against the goal of 24.0 mW, so its verdict is SIGNOFF OPEN and no
release is made from it.

Sixth build
-----------

The first build of the flow on the placement columns that reached
sign-off. A clone of commit 46989a5 with an empty build folder, started at
14:54 on 8 threads, built the routed database (``make route``). The stages
from the tree on were then built again at commit 10221d3 and the ECO's
power step at commit 87e7d11, in the same clone; no commit between them
changed an input of synthesis, floorplan or placement, and the stages
that were kept are those that a fresh clone of commit 772a112 builds. Up
to the routed database it repeats the fifth build's figures (the flow is
deterministic at a fixed thread count).

Three faults of the flow stopped it on the way, and each was mended in a
commit of its own:

- The ECO's detailed route. A trial on the fifth build's routed database,
  with nothing changed (``read_db``, then ``detailed_route -droute_end_iter
  2`` on 4 threads), stopped after about 10% of the first pass with the
  same ``[ERROR DRT-1231] Pin
  u_config.g_health_copy\[1\].g_word\[15\].value\[5\]$_DFF_P_/SE does not
  have access point``, so no detailed route in a session of its own can
  keep this placement's wires. A second trial on the same database, with
  every signal wire taken out and the clock wires kept, passed that point
  and was stopped in its second pass (3,011 violations), since the build
  below ran the same route. Commit b0e51b7 puts the hold touch-up first,
  on the routed database: when it adds a buffer it takes out every signal
  wire and routes the block again from the stored guides, with the clock
  wires kept. The Vt recovery follows, timed on the touched-up database's
  own extraction, and keeps every wire, so the final database is timed on
  the wires that the recovery saw. At commit b0e51b7 the touch-up placed
  72 buffers, its route ended with 0 violations after 30 minutes, and the
  Vt recovery read +18.9 ps setup and +13.4 ps hold.
- Three clock buffers without sinks. The tree's far-sink step had moved
  every sink of three leaves of the SRAM staging clocks
  (``clkbuf_3_1_0_u_bank_p0.staging_clock``,
  ``clkbuf_3_2_0_u_bank_p3.staging_clock`` and
  ``clkbuf_3_3_0_u_bank_p3.staging_clock``) to buffers of their own, and
  the old leaves stayed, driving nets with one pin and no wire. The flat
  read-back of the views failed on them (``readback flat slow func: FAIL:
  parasitics incomplete: Found 3 unannotated drivers.``) and the views
  stage stopped. Commit 10221d3 removes such a buffer with its net, and the
  build ran again from the tree (821 clock buffers where there were 824).
- The Vt recovery under its floor. On the new routed database its 80 ps
  pass left the setup WNS at 8.7 ps against the 20 ps floor, since each
  swapped cell's own slack is read while the rest of the pass is still
  being timed. Sign-off of that database (commit 10221d3, ``make signoff
  RECORD=--record``) passed every check but the goals, with setup at
  +8.7 ps against the goal of +9.4 ps and logic power at 24.24 mW
  (``SIGNOFF OPEN route_computer (not signed off): 27 passed; open:
  goals``). Commit 87e7d11 puts back every swapped cell on a path under the
  floor or loading one of its nets: 196 cells, after which the flow read
  +20.0 ps.

=======================================  ==============  ==============  ==========
stage                                    setup WNS (SS)  hold WNS (FF)   cells
=======================================  ==============  ==============  ==========
placement, after repair                  +0.1 ps         --              40,424
tree, after repair                       +14.2 ps        +14.5 ps        43,018
global route, first                      -13.3 ps        +1.5 ps         43,018
global route, after repair (no           +20.2 ps        +8.9 ps         43,487
overflow, 595,718 um)
detailed route (0 violations),           +27.2 ps        +2.5 ps         --
extracted
hold touch-up (40 buffers, block         +29.0 ps        +7.6 ps         --
routed again, 0 violations), extracted
Vt recovery (33,166 cells slower)        +8.7 ps         +14.6 ps        --
196 cells back to the floor              +20.0 ps        +14.6 ps        --
sign-off                                 +20.0 ps         +14.6 ps          43,527
=======================================  ==============  ==============  ==========

``signoff run signoff/route_computer.toml -j 6 --record`` on the final
database, in the clone at commit 772a112, ended at 18:58 with the goal on
logic power open and everything else passed (runs/signoff.csv holds its
figures)::

    OPEN  goals        7 of 8 items passed, 0 s
            fail logic_power_mw: 24.249 (at most 24) [open: ...]
    SIGNOFF OPEN route_computer (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

LVS, routing (0 violations), DRC, equivalence, the gate-level bench, IR
drop and the mutant bars (29 of 30 and 20 of 20) passed with the rest. So
did the floorplan check, check-scan, check-xprop, check-vt, the views
read-back (every port of both models within 1 ps of flat timing, or more
pessimistic) and the flow's own reports below. check-clocks failed at SS
only, as its pending row says. The PIN sections of the abstract equal
release 1.0's (``diff`` of the two LEFs' PIN sections is empty). No
``--release`` run was made, since the open goal fails it by definition.

The worst setup path is the S4 health lookup of lane 0, from
``gen_lane[0].u_lane.input_router[1]`` to ``gen_lane[0].u_lane.s4_unhealthy``,
at +20.0 ps at SS: every S4 lookup now stands at the Vt recovery's floor
(``make group-paths``: +20.0 to +20.3 ps in the four quads, with 27 to 48 ps
of wire on 83 to 173 um), so the lookups are no longer the block's weak
point but the place where the recovery stopped. The worst hold path runs
inside lane 7, from ``gen_lane[7].u_lane.s4_unhealthy`` to
``gen_lane[7].u_lane.s4_router[7]``, at +14.6 ps at FF.

Against release 1.0 and the third build:

==========================================  =============  =============  =============  ==============
figure                                      release 1.0    third build    sixth build    target
==========================================  =============  =============  =============  ==============
placed cells (sign-off)                     48,019         42,908         43,527         at most 44,000
logic power, workload at TT                 26.64 mW       24.30 mW       24.25 mW       at most 24.0 mW
clock network power                         7.49 mW        6.90 mW        6.83 mW        --
sequential power                            7.21 mW        7.22 mW        7.51 mW        --
combinational power                         11.94 mW       10.17 mW       9.91 mW        --
leakage                                     0.86 mW        0.81 mW        0.80 mW        --
power on the workload, SRAMs included       65.20 mW       62.85 mW       62.99 mW       --
setup WNS at SS (sign-off)                  +9.4 ps        +1.8 ps        +20.0 ps       at least +9.4 ps
hold WNS at FF (sign-off)                   +6.5 ps        +12.1 ps       +14.6 ps       at least +6.5 ps
skew at SS, flops and SRAM pins             64.9 ps        69.1 ps        55.3 ps        at most 40 ps
(``check-clocks``)
skew at FF, flops and SRAM pins             44.3 ps        39.2 ps        33.5 ps        at most 40 ps
mean flop insertion delay at SS             205.6 ps       197.1 ps       222.3 ps       20% lower
(``views-clock``)
mean flop insertion delay at FF             128.0 ps       121.8 ps       139.4 ps       --
(``views-clock``)
hold cells (``cell-classes``)               5,674          563            1,685          reported
cell area (sign-off)                        6,429 um2      6,035 um2      6,357 um2      --
wire length (sign-off)                      495,749 um     506,113 um     502,311 um     --
IR drop, VSS / VDD (sign-off)               1.10 / 1.04%   1.10 / 1.00%   1.11 / 1.01%   at most 2%
SLVT share (``check-vt``)                   5.7%           3.9%           0.8%           at most 28%
==========================================  =============  =============  =============  ==============

The 512 flops of the second health copy raise the sequential power by
0.29 mW, and the combinational power is 0.26 mW lower. The clock tree spans the six columns now:
its mean flop arrival at SS is 25 ps later than the third build's, its
skew 14 ps lower. The per-class power split of the third build was not
made for this build.

``make cell-classes`` on the final database (43,527 placed cells):

================================  ============  ============  ============
class                             release 1.0   third build   sixth build
================================  ============  ============  ============
hold (tree, global route)         5,668         563           1,645
hold touch-up                     6             0             40
placement buffers kept            --            --            2,906
rebuffer, split and clone         652           704           570
wire and slew repair              902           1,014         420
port buffers                      113           113           113
clock tree                        896           696           793
SRAM clock buffers and delays     19            14            9
far-sink clock buffers            3             3             8
clock alignment delays            --            41            11
placed less synthesized logic     12,077        6,966         6,516
================================  ============  ============  ============

The synthesis buffers (3,761) are removed before placement, and the
timing-driven placement's repair keeps 2,906 buffers of its own. Of the
1,685 hold cells, 811 feed only scan inputs (534 between flops on one clock
leaf, 269 on different leaves, 8 behind the ``scan_in`` ports) and 874
reach functional pins. The third build's ECO rounds removed the hold cells
that the routed wires no longer needed (1,724 of them); since those rounds
are out of the chain, this build keeps every hold cell that the tree and
global-route stages placed, and the 40 of the touch-up, all on the
feedback queue's inputs from the ``fb_`` ports, whose flops are clocked
about 30 ps after the register that the port budgets count from. Hold
cells draw about 0.3 mW a thousand at TT (third build), so they are where
the open 0.25 mW of logic power lies nearest.

A trial on a branch (commit 837a167, not on main) let the hold touch-up
also remove the hold cells that the routed wires no longer need, with the
repair rounds' rule (``recover_hold_cells``, 12 ps), on a copy of this
build's routed database. Its first pass chose 610 cells, and the removal
stopped the session inside the incremental global route with ``[ERROR
GRT-0703] No segment was found in the routing that connects to the pin
position.``: the joined nets keep the routed database's guides, which the
global router cannot extend. The repair rounds avoid that by taking every
signal wire aside and routing the block globally anew, which the hold
touch-up, routing the block again anyway, could do too; that was not
tried.

Times: routed database at 15:45 (51 minutes from the clone); the tree to
the routed database again in 36 minutes (detailed route 26 minutes), the
hold touch-up with its route of the whole block 36 minutes, the Vt
recovery 6 minutes, final database, GDS and views 7 minutes, sign-off
10 minutes, on 8 threads.

Fifth build
-----------

A fresh clone of commit bf117f2 with an empty build folder, started at
10:47 on 8 threads under ``make signoff RECORD=--record``. It did not reach
sign-off. It is the first
build on the placement columns and the RTL with two health copies (run
record Placement along the data flow). Up to the Vt recovery it ran
through, and it stopped twice in the ECO's repair rounds, so it was resumed
in the same clone three times, each time after a commit that changed the
ECO alone. Every earlier stage was kept, since no commit changed its
inputs.

=======================================  ==============  ==============  ==========
stage                                    setup WNS (SS)  hold WNS (FF)   cells
=======================================  ==============  ==============  ==========
placement, after repair                  +0.1 ps         --              40,424
tree, after repair                       +14.2 ps        +14.5 ps        43,019
global route, first                      -12.7 ps        +4.2 ps         43,019
global route, after repair (no           +22.1 ps        +6.7 ps         43,486
overflow)
detailed route (0 violations),           +29.0 ps        -3.1 ps         --
extracted
Vt recovery (33,076 cells slower)        +9.9 ps         +4.9 ps         --
hold touch-up, estimate (4 buffers)      +9.9 ps         +8.0 ps         --
=======================================  ==============  ==============  ==========

The repair rounds did not serve this placement. Round 1 (commit bf117f2)
stopped in its detailed route with ``[ERROR DRT-1231] Pin
u_config.g_health_copy\[1\].g_word\[15\].value\[5\]$_DFF_P_/SE does not
have access point``, on the scan enable net, which the round routed again
among kept wires. Commit 96d071a made the route take the wires of every net
near such a pin and run again, but read the pin from the stage log, which
is not flushed at that point, and commit 620d18f reads the router's own
output instead. With that, round 1 routed (99 nets near the pin taken
out), and came out of extraction at -30.3 ps where its estimate read
+20.0 ps, on a broadcast of ``u_config.own_router`` to lane 15's S4. Round
2 stopped on DRT-1231 again (83 nets taken out) and then kept 394 router
violations, mostly shorts and spacing against kept clock wires, through
its cleanup. Since the routed database had met setup by 29.0 ps and read
+9.9 ps after the Vt recovery, commit 59f1647 takes the rounds out of the
chain (``make eco-rounds`` still runs them) and puts the hold touch-up on
the Vt-recovered database with the routed extraction.

The resumed build of commit 59f1647 placed 4 hold buffers at 4.9 to 8.0 ps
(``hold: u_update_unit.u_feedback_queue.gen_entry[3].entry[18]$_DFF_P_/D at
4.9 ps, 1 buffers``), and its detailed route of them stopped on DRT-1231 at
the same SE pin again. The retry, with 99 nets taken out, started from
20,951 violations, as round 2's had, and it had not finished when this
record was written at 14:40, so the build has no final database and no
sign-off figures. DRT-1231 on that pin came in every incremental detailed
route of this database, even for 4 buffers, so the retry's way of taking
out wires near the pin is not the cause's cure. The pin's access with the
kept wires around it is the open item of the flow.

Figures that the build did reach, against the third build:

==========================================  ==============  ==============
figure                                      third build     fifth build
==========================================  ==============  ==============
synthesized cells (buffers and ties aside)  35,942          37,011
cells after placement repair                40,412          40,424
cells after the tree                        43,727          43,019
cells after global-route repair             44,430          43,486
clock tree buffers after the tree           754             824
setup after global-route repair (SS)        +6.5 ps         +22.1 ps
global-route wirelength                     595,834 um      596,473 um  
routed, extracted, setup at SS              -7.0 ps         +29.0 ps
routed, extracted, hold at FF               +10.1 ps        -3.1 ps
after Vt recovery, setup at SS              -5.6 ps         +9.9 ps
after Vt recovery, hold at FF               +11.9 ps        +4.9 ps
cells moved to a slower flavor              34,490          33,076
==========================================  ==============  ==============

On the routed database, timed with its extraction at SS before the Vt
recovery (``flow/group_paths.tcl``), the S4 health lookups kept +29.0 to
+129.4 ps, with 28 to 58 ps of wire on 104 to 176 um of path, where the
third build's worst was +1.8 ps after its ECO and release 1.0's +9.4 ps
(run record Placement of the units, SRAM input buffers and cell origins)::

    group                          slack  arrival  cells   wire  wire um
    S4 health, quad 0               103.5   1007.4  560.3   38.4    154.1
    S4 health, quad 1                29.0   1060.0  536.9   57.7    176.0
    S4 health, quad 2                92.4    999.4  555.7   27.7    138.2
    S4 health, quad 3               129.4    972.4  517.6   36.7    104.0

``flow/placement_groups.tcl`` on the same database passed, with every
quad's centroid within the span of its banks and neighbouring quads apart
(doc/placement_quads.png is drawn from it)::

    quad  banks   bank span x (um)  centroid x  x 10-90%
    0     P0,C0     1.24-44.26        16.0         4.5-27.7
    1     P1,C0    27.54-60.98        50.9        39.4-62.1
    2     P2,C1    70.56-104.00       80.6        69.4-91.9
    3     P3,C1    87.28-130.30      115.7       103.8-126.7

Not measured on this build: power, skew, insertion delay, port timing, IR
drop, DRC, LVS, the own checks and the views. The placed-cell goal is met
up to global routing (43,486 against at most 44,000), but no final count
exists.

Builds stopped before sign-off
------------------------------

Two builds of the placement columns stopped early. A fresh clone of commit
bd3d64e was stopped after its tree, where the feedback inputs missed setup
at the update unit's clock gates by 86.4 ps (run record Placement along
the data flow). A fresh clone of commit ce71d6d, on a branch that put the
clock tree, the gates and the clock delay cells in RVT, stopped at its own
route gate::

    route: setup -22.0 ps and hold 11.3 ps at global route, beyond the 10 ps allowed before detailed routing

Its tree came 78 ps later at SS (register mean 382.1 against 303.6 ps
after the tree) and took 8 more buffers, and the feedback queue's gates
missed setup by 22.9 ps after the tree, since the gates are clocked further
ahead of their registers in RVT. The branch did not go to main, and the
tree stays LVT. Its power was not measured.

Third build
-----------

A fresh clone of commit 90c57e5, started at 06:27 and ended at 08:09 (101
minutes on 8 threads; the machine also ran a 6-thread trial of the same ECO
until 07:50 and the fourth build from 07:28). Its flow is the second
build's up to the routed database, which it rebuilt byte for byte, followed
by the ECO of runs/eco_kept_wires.rst: Vt recovery on the extraction, then
two repair rounds that keep the wires of unchanged nets, remove the hold
cells that the routed wires no longer need, and repair to 20 ps. It ended
in SIGNOFF FAIL on the goals alone; the failures under ``slack`` and
``electrical`` are pending rows under which nothing failed any more::

    FAIL  electrical   13 of 14 items passed, 174 s
            fail pending/slew/*/SS: nothing fails under the pending row route_computer:electrical:slew/*/SS: remove the row
    FAIL  slack        42 of 43 items passed, 175 s
            fail pending/setup/*/SS: nothing fails under the pending row route_computer:slack:setup/*/SS: remove the row
    FAIL  goals        6 of 9 items passed, 0 s
            fail pending/placed_cells: nothing fails under the pending row route_computer:goals:placed_cells: remove the row
            fail logic_power_mw: 24.297 (at most 24)
            fail setup_slack_ns: 0.001802 (at least 0.0094)
    SIGNOFF FAIL route_computer (not signed off): 25 passed; failed: slack, electrical, goals; ...

Those three rows are now gone from signoff/pending, and the two goals stand
there with their figures. Every other check passed, LVS, routing, DRC,
equivalence and the gate-level bench included, and so did the floorplan
check, check-scan, check-xprop, check-vt and the views read-back.
check-clocks failed at SS (below). The PIN sections of the abstract equal
release 1.0's (``diff`` of the two LEFs' PIN sections is empty).
``signoff run signoff/route_computer.toml -j 6 --release`` on the same
build, from 09:03 in the clone, took 12 min 21 s and failed on the same
three checks, with ``record`` now passing against the figures that the
first run had written (``SIGNOFF FAIL route_computer (not signed off): 26
passed; failed: slack, electrical, goals``), so no release was made from
it.

The worst setup path is the S4 health lookup of lane 9, from
``gen_lane[9].u_lane.input_router[3]`` to ``gen_lane[9].u_lane.s4_unhealthy``,
at +1.8 ps. Its repair in each ECO round read about +20 ps on the global
route's estimate of the nets it changed and came out of detailed routing
about 18 ps lower. The worst hold path is a shift path inside lane 5,
from ``gen_lane[5].u_lane.input_router[2]`` QN to
``gen_lane[5].u_lane.input_router[6]`` SI, at +12.1 ps at FF. Output setup
at SS is now 26.7 ps (``req_ready`` from the reset synchronizer), against
114.2 ps at release 1.0, since the Vt recovery slowed the output paths
that had slack to spare; every port still meets the specification's
budgets (doc/integration.rst, section Port timing).

==========================================  ==============  ==============  ==========
stage                                       setup WNS (SS)  hold WNS (FF)   cells
==========================================  ==============  ==============  ==========
routed database, extracted                  -7.0 ps         +10.1 ps        44,558
Vt recovery (34,490 cells slower)           -5.6 ps         +11.9 ps        44,558
round 1, 1,724 hold cells out (estimate)    -5.6 ps         +2.1 ps         --
round 1, repaired (estimate)                +20.1 ps        +8.1 ps         --
round 1, extracted (2,099 nets rerouted)    -0.6 ps         +12.1 ps        --
round 2, repaired (estimate)                +20.0 ps        +8.1 ps         --
round 2, extracted (22 nets rerouted)       +1.8 ps         +12.1 ps        42,908
sign-off                                    +1.8 ps         +12.1 ps        42,908
==========================================  ==============  ==============  ==========

Against release 1.0:

==========================================  =============  =============  =============
figure                                      release 1.0    third build    target
==========================================  =============  =============  =============
placed cells (sign-off)                     48,019         42,908         at most 44,000
logic power, workload at TT                 26.64 mW       24.30 mW       at most 24.0 mW
clock network power                         7.49 mW        6.90 mW        --
sequential power                            7.21 mW        7.22 mW        --
combinational power                         11.94 mW       10.17 mW       --
leakage                                     0.86 mW        0.81 mW        --
power on the workload, SRAMs included       65.20 mW       62.85 mW       --
setup WNS at SS (sign-off)                  +9.4 ps        +1.8 ps        at least +9.4 ps
hold WNS at FF (sign-off)                   +6.5 ps        +12.1 ps       at least +6.5 ps
skew at SS, flops and SRAM pins             64.9 ps        69.1 ps        at most 40 ps
(``check-clocks``)
skew at SS, flops alone (``check-clocks``)  59.8 ps        48.0 ps        --
skew at FF, flops and SRAM pins             44.3 ps        39.2 ps        at most 40 ps
mean flop insertion delay at SS             205.6 ps       197.1 ps       20% lower
(``views-clock``)
mean flop insertion delay at FF             128.0 ps       121.8 ps       --
(``views-clock``)
hold cells (``cell-classes``)               5,674          563            reported
cell area (sign-off)                        6,429 um2      6,035 um2      --
wire length (sign-off)                      495,749 um     506,113 um     --
==========================================  =============  =============  =============

The SRAMs' power differs from release 1.0's (38.55 mW against 38.56) by
less than 0.1 mW, so the logic carries the whole saving. Sign-off's power
per instance, by class, on this build:

=====================  ======  ======  =============  ==============  ==========
class                  flavor  cells   internal (mW)  switching (mW)  total (mW)
=====================  ======  ======  =============  ==============  ==========
clock tree buffers     LVT     754     3.57           2.39            5.96
flops                  RVT     4,011   4.86           0.86            5.72
flops                  LVT     775     1.27           0.24            1.51
logic                  RVT     22,227  2.47           2.64            5.12
logic                  LVT     4,157   0.68           0.56            1.25
logic                  SLVT    1,128   0.23           0.18            0.43
buffers and inverters  RVT     7,410   0.47           1.58            2.04
buffers and inverters  LVT     1,136   0.15           0.63            0.78
buffers and inverters  SLVT    549     0.13           0.29            0.43
clock gates (ICGx5)    LVT     198     0.24           0.71            0.94
hold cells (HB4xp67)   RVT     563     0.06           0.07            0.13
=====================  ======  ======  =============  ==============  ==========

The clock tree is now the largest part, and its buffers stay LVT. The
first build's SLVT tree met the insertion-delay cut and drew 1.5 mW more;
an RVT tree would draw less and be later still, so the power goal and the
insertion-delay target pull against each other here (runs/eco_kept_wires.rst
gives the Liberty ratios).

``make cell-classes`` (with the script of commit 31a0d05, which also
classes the resizer's one ``split`` cell that the script of the build
commit failed as a cell of no class):

================================  ============  ============  ============
class                             release 1.0   second build  third build
================================  ============  ============  ============
hold (tree, global route, ECO)    5,668         2,293         563
hold touch-up                     6             0             0
rebuffer, split and clone         652           703           704
wire and slew repair              902           935           1,014
port buffers                      113           113           113
clock tree                        896           696           696
SRAM clock buffers and delays     19            14            14
far-sink clock buffers            3             3             3
clock alignment delays            --            41            41
placed less synthesized logic     12,077        8,616         6,966
================================  ============  ============  ============

Of the 563 hold cells, 286 feed only scan inputs: 264 between flops on
different clock leaves, whose skew they cover, 8 behind the ``scan_in``
ports, and 14 between flops on one leaf. The other 277 reach functional
pins, 273 flop D pins among them. For each of them the ECO's estimate of
the hold slack at FF without it lay under 12 ps, so it stayed.
The 3,817 synthesis buffers are still placed.

``make check-vt``: SLVT 3.9%, LVT 16.4%, RVT 79.7% of 42,908 cells.

Fourth build
------------

A fresh clone of commit befed23, which repairs to 40 ps in both ECO rounds
and keeps 40 ps in the Vt recovery (last threshold 60 ps). The recovery
moved 33,062 cells; the first round's repair stopped at +24.7 ps on its
estimate and read +21.7 ps after extraction, but the second round (12 cells
changed, 10 pin swaps, 52 nets routed again) read +24.8 ps on its estimate
and -4.0 ps after extraction, on the S4 health lookup of lane 10 (one
endpoint). Its ``make signoff`` failed setup at SS by 0.004 ns (``SIGNOFF FAIL ... failed: electrical, goals; open: slack``), with 42,904 placed cells, 24.34 mW of logic power and +12.1 ps of hold at FF.
The flow went back to 20 ps (commit 3fec3a2), so it rebuilds the third
build.

Second build
------------

The second build started from commit 67d0b61 (LVT tree, LVT ICGx5 gates,
ECO hold margin 8 ps, reroute of router violations). While detailed routing
ran, the clone was brought to 8cdb274, whose only change is in flow/eco.tcl,
which no stage before the ECO reads. ``make signoff RECORD=--record`` ran
about 100 minutes on 8 threads and ended in SIGNOFF FAIL::

    FAIL  electrical   11 of 13 items passed, 226 s
    FAIL  slack        41 of 42 items passed, 226 s
    FAIL  goals        5 of 8 items passed, 0 s
    SIGNOFF FAIL route_computer (not signed off): 25 passed; failed: slack, electrical, goals; ...

    slack setup/func/SS: -0.00583 ns (at least 0), gen_lane[9].u_lane.input_router[0]$_DFF_P_/QN
        to gen_lane[9].u_lane.s4_unhealthy$_DFF_P_/D; 2 of 10595 endpoints miss, by 0.005873 ns in all
    electrical slew/func/SS: 1 pins over; worst _55107_/Y 0.3243 ns (at most 0.32)
    goals placed_cells: 44558 (at most 44000)
    goals logic_power_mw: 25.391 (at most 24)
    goals setup_slack_ns: -0.00583 (at least 0.0094)

Every other check passed, LVS and routing included, and so did the
floorplan check, check-scan, check-xprop, check-vt and the views read-back.
The PIN sections of the abstract equal those of release 1.0's LEF, so a top
built for 1.0 would take this block's views unchanged. check-clocks failed
at SS (below). ``signoff run signoff/route_computer.toml -j 6 --release``
on the same build took 11 min 46 s and failed on the same three checks
(``SIGNOFF FAIL route_computer (not signed off): 26 passed; failed: slack,
electrical, goals``), so no release was made from it.

The setup miss is the S4 health lookup of lane 9, the path that bounded
release 1.0 at +9.4 ps. The ECO repaired setup to +20.7 ps on its own
extraction, with the rerouted nets estimated from the global route, and the
reroute of every signal net then took 26 ps off it (``hold: setup WNS -5.8
ps (slow)`` on the next extraction). The first build, with the faster SLVT
tree, lost 9 ps in the same step. The slew miss is one pin 4 ps over,
also left by that reroute.

A second ECO round was run by hand on this build's final database, with
the committed flow/eco.tcl outside the Makefile. It repaired setup to +11.4
ps on its own extraction and left no router violation, but after its
reroute of every signal net the next extraction read -37.3 ps of setup
(``hold: setup WNS -37.3 ps (slow), hold WNS 9.8 ps (fast)``). Repeating
the full reroute does not converge. The next step is an ECO that keeps the
wires of the nets it does not change.

==============================  ==============  ==============  ==============
stage                           setup WNS (SS)  hold WNS (FF)   cells
==============================  ==============  ==============  ==============
tree, after repair              +9.0 ps         +14.5 ps        43,727
global route, after repair      +6.5 ps         +10.4 ps        44,430
ECO, extracted                  -7.0 ps         +10.1 ps        --
ECO, repaired (estimate)        +20.7 ps        +10.1 ps        --
after the ECO's reroute         -5.8 ps         +9.3 ps         44,558
sign-off                        -5.8 ps         +9.3 ps         44,558
==============================  ==============  ==============  ==============

Against release 1.0:

==========================================  =============  =============  =============
figure                                      release 1.0    second build   target
==========================================  =============  =============  =============
placed cells (sign-off)                     48,019         44,558         at most 44,000
logic power, workload at TT                 26.64 mW       25.39 mW       at most 24.0 mW
clock network power                         7.49 mW        6.94 mW        --
sequential power                            7.21 mW        7.43 mW        --
combinational power                         11.94 mW       11.03 mW       --
leakage                                     0.86 mW        0.86 mW        --
setup WNS at SS (sign-off)                  +9.4 ps        -5.8 ps        at least +9.4 ps
hold WNS at FF (sign-off)                   +6.5 ps        +9.3 ps        at least +6.5 ps
skew at SS, flops and SRAM pins             64.9 ps        69.0 ps        at most 40 ps
(``check-clocks``)
skew at SS, flops alone (``check-clocks``)  59.8 ps        47.8 ps        --
skew at FF, flops and SRAM pins             44.3 ps        39.2 ps        at most 40 ps
mean flop insertion delay at SS             205.6 ps       196.1 ps       20% lower
(``views-clock``)
hold cells (``cell-classes``)               5,674          2,293          reported
==========================================  =============  =============  =============

check-clocks measures from the port with the driving cell and derates, so
its insertion delay (245.9 ps mean at SS here, 255.8 at release 1.0) is
higher than that of ``views-clock``. The SRAM clock pins are kept 30 ps
ahead of the mean flop arrival on purpose (the plan's section Clocking), so
they stretch the skew over all sinks at SS by about 20 ps.

Cells beyond the synthesized logic
----------------------------------

``make cell-classes`` on the final database of each build:

================================  ============  ============
class                             release 1.0   second build
================================  ============  ============
hold (tree, global route, ECO)    5,668         2,293
hold touch-up                     6             0
rebuffer and clone (setup)        652           703
wire and slew repair              902           935
port buffers                      113           113
clock tree                        896           696
SRAM clock buffers and delays     19            14
far-sink clock buffers            3             3
clock alignment delays            --            41
placed less synthesized logic     12,077        8,616
================================  ============  ============

All 2,293 hold cells are HB4xp67 in RVT. 1,452 feed only scan inputs: 940
sit between two flops on one clock leaf, one cell each, 504 between
leaves, and 8 behind the ``scan_in`` ports. The other 841 reach functional
pins, 797 flop D pins among them, and two sit on the ``scan_en`` port net
ahead of every SE pin. A same-leaf shift path has a few picoseconds of skew, and clock to
QN at FF less the SI hold time and the 10 ps hold uncertainty stays below
the tree stage's 15 ps hold margin, so each takes one cell. The 3,817
synthesis buffers are still placed (runs/tree_scan_hold_recovery.rst).

The mean flop insertion delay at SS from ``views-clock`` fell from 205.6 to
196.1 ps (4.6%), with 77.0 ps of skew over flops and SRAM pins from an
ideal edge. At FF it is 121.1 ps against 128.0.

First build
-----------

The first build of the release 1.1 flow was a fresh clone of commit 96833b1
with an empty build folder, under ``make signoff RECORD=--record`` (110 min
on 8 threads, sharing the machine for part of the time), followed by
``signoff run signoff/route_computer.toml -j 6 --release``. Its tree was
SLVT, with ICGx5 and ICGx8DC gates in SLVT. It ended in SIGNOFF FAIL on
three checks::

    FAIL  lvs          6 of 7 items passed, 173 s
    FAIL  routing      4 of 6 items passed, 331 s
    FAIL  goals        6 of 8 items passed, 0 s
    SIGNOFF FAIL route_computer (not signed off): 26 passed; failed: routing, lvs, goals; ...

    routing shorts: 1 shorts: clknet_2_0__leaf_gen_lane[9].u_lane.input_clk to net4266 on M2 at 58.023 79.695 um
    goals placed_cells: 44540 (at most 44000)
    goals logic_power_mw: 26.91 (at most 24)

The short was left by the ECO's detailed route, which ended its twelfth
pass with one violation (``eco: 1 router violations``) and wrote the
database all the same. flow/eco.tcl now reroutes the signal nets of any
violation that detailed_route leaves, at most twice, and stops if one is
left. On this build's ECO database we tried that reroute by hand. The short
stayed at the same place after net4266 was rerouted, and again after the
clock net was rerouted with it, so it lies at the pins rather than in the
wires, and route_clean then stopped as it must (``route_clean: 1 router
violations left``). The release build below left no violation after its
ECO route (``route_clean: 0 router violations after round 0``).

Timing and the tree met their targets, but the power went the wrong way:

=====================================  ============  ==============
figure                                 release 1.0   first build
=====================================  ============  ==============
setup WNS (SS)                         +9.4 ps       +14.2 ps
hold WNS (FF)                          +6.5 ps       +7.6 ps
placed cells                           48,019        44,540
hold cells                             5,674         2,271
power on the workload (TT)             65.20 mW      65.48 mW
logic power (less the SRAMs)           26.64 mW      26.91 mW
clock network power                    7.49 mW       8.45 mW
sequential power                       7.21 mW       7.42 mW
combinational power                    11.94 mW      11.04 mW
leakage                                0.86 mW       0.91 mW
mean flop insertion delay, SS          205.6 ps      159.6 ps
(``views-clock``)
skew, flops and SRAM pins, SS          64.9 ps       61.6 ps
(``check-clocks``)
=====================================  ============  ==============

Sign-off's power per instance showed where. The 198 gates drew 1.287 mW
against 0.265 mW as ICGx1, and the 714 clock buffers 7.16 mW against 7.23
mW for 918 LVT ones. The kit's TT Liberty gives the cause. The internal
power on the clock pin of an SLVT ICGx5 is 1.8 times that of an LVT one, an
ICGx8DC's is twice an ICGx5's again, and an SLVT buffer draws 1.5 times the
internal power of the LVT one of the same size. Every one of these pins
toggles at every edge. Removing 3,400 hold cells saved 0.97 mW, and the
tree gave more than that back.

The flow of the release therefore has an LVT tree and LVT ICGx5 gates,
whose clock pin equals the ICGx1's. On the tree trial that mean register
arrival is 263.2 ps against 220.9 ps for the SLVT tree (placement
parasitics, ideal clock, runs/tree_scan_hold_recovery.rst), so most of the
insertion delay gain is given back. The ECO also repairs hold to 8 ps
instead of 5, to keep sign-off's reading above the 6.5 ps goal.
