Release 1.2 builds
==================

Release 1.2 carries one RTL change: the table macros stay disabled from a
scan shift until the block reset holds (commit 9ecc06d). Every SRAM enable
of release 1.1 was the inverted block reset ANDed with terms from scan
flops, and the block reset is itself a scan flop. A shift therefore drove
the enables, write enables, address and data from chain data, and the one
or two functional edges between the fall of ``scan_en`` and the edge at
which the block reset asserts wrote from the state that the shift left. A
table write, a shift and a minimum reset left 0x5a5a in bank P0 word 2,
where 0x028c had been written, so a route that took that candidate was
answered with router 0x0b4, port 22 and three hops in place of router
0x005, port 3 and one hop.

rc_reset_sync now holds ``table_armed``, a flop that ``scan_en`` clears
asynchronously and that is set at an edge where the block reset holds.
Its clear keeps it off the chains (it maps to DFFASRHQN, like the
synchronizer), so no shift can set it. Its AND with the inverted block
reset replaces the block reset in every macro enable of the sequencer.

The check
---------

``make check-scan-tables`` (commit 63d332b) simulates the stitched netlist
of a database in Icarus with the kit's cell functions and the project's
clock gate and SRAM models. It preloads every SRAM word, makes 48 port
writes, and then runs five shift rounds, each ended by a reset with
``core_rst_n`` low across two edges with ``scan_en`` low: with ``scan_en``,
1, 2 or 3 edges after it, or falling inside the shift. Two rounds shift
the longest chain and a few cycles more, three shift 1 or 2 cycles. After
each round every word of the six SRAMs is compared with what it held, and
a write, three routes held by ``resp_ready`` and an update must land.

=============================================  ======================================================
database                                       result
=============================================  ======================================================
placed, commit 72b933a (before the change)     FAIL, 1,830 words changed by the 5 rounds, 868 shift
                                               edges with an SRAM enabled
placed, commit 9ecc06d                         PASS, 0 words changed, 0 shift edges with an SRAM
                                               enabled
placed, 9ecc06d, ``table_armed`` tied at its   FAIL, 1,653 words changed, 606 shift edges with an
armed value (``check-scan-tables-bad``)        SRAM enabled
=============================================  ======================================================

In the first failing round every word turns unknown, because that shift
starts from the unknown power-up state and an unknown enable spoils the
model's array. Each run takes about two minutes on one core. The check
covers the tables only, with one seed, in zero-delay simulation.

First build
-----------

A fresh clone of commit 9ecc06d with an empty build folder ran ``make
signoff RECORD=--record`` on 8 threads from 06:44. The RTL change gave a
new synthesis netlist and so a new placement (40,577 cells, +0.7 ps of
setup), and the tree stage ended at -11.7 ps of setup after repair, on the
update unit's path into the write data of bank C0, against +14.8 ps in
release 1.1. Global route repaired setup to +14.4 ps; its hold repair then
put 33 delay cells on the D pins of the min tree's quad 1 winner registers,
whose long compare paths and short data paths meet in one gate ahead of
D, and left +1.1 ps. OpenROAD lets a hold buffer use setup slack down to
the setup margin it is given, 0 by default. The detailed route ended with
0 violations and read +17.6 ps of setup and -1.5 ps of hold on its
extraction. Its hold touch-up placed 13 buffers on endpoint pins, 8 of
them at winner registers, and the build was stopped at 08:15, in the
touch-up's route, once the second build had reached detailed routing.

Three trials on its databases, each in a session of its own:

- Hold repair with a setup margin of 20 ps, on the database before the
  global-route hold repair (4 threads, so its setup repair reached only
  +9.1 ps): 77 hold buffers in place of 33, hold at +10.0 ps, and setup
  left at +9.1 ps.
- Vt speed-up on the global-route database: the cells on paths under
  20 ps moved to the next faster flavor took setup from +1.1 to +25.1 ps on
  the estimate, limited then by the update path into C0. Hold read
  +2.0 ps after it against +8.6 ps before, with none of the swapped cells
  on or loading a hold path under 8 ps; the global-route parasitics of the
  nets at the swapped cells are estimated again after a swap, which
  changed the hold path's load and clock slew. The power stage, where the
  speed-up runs, times on the extraction and estimates nothing.
- The hold touch-up's new choice of pin on the routed database put 11 of
  its 13 buffers on a gate input of the hold path, all eight at winner
  registers among them; the two on scan inputs stay on the endpoint.

Two flow commits followed: 407bc16 (hold repair at global route keeps
20 ps of setup, Vt speed-up ahead of the recovery, and database names in
the recovery's restore step, which had skipped every cell whose name
holds brackets) and 7373cbd (the touch-up's pin choice).

Release build
-------------

A fresh clone of commit 407bc16 with an empty build folder, started at
07:26 on 8 threads, ran ``make signoff RECORD=--record`` (exit 2 at 09:34,
from ``check-clocks`` alone, below) and then ``signoff run
signoff/route_computer.toml --release`` (exit 0 at 09:42). During its
detailed route the clone was moved to commit 7373cbd, which changes only
the hold touch-up (flow/eco.tcl, and one new variable in
flow/settings.tcl), before any stage that reads them began; the date of
flow/settings.tcl was set back to the clone's, so that make would not
build again the stages whose inputs had not changed. Every stage of the
build is therefore the one that a fresh clone of 7373cbd builds. Up to the
global route's setup repair it repeats the first build's figures.

=======================================  ==============  ==============  ==========
stage                                    setup WNS (SS)  hold WNS (FF)   cells
=======================================  ==============  ==============  ==========
placement, after repair                  +0.7 ps         --              40,577
tree, after repair                       -11.7 ps        +14.5 ps        43,233
global route, first                      -20.6 ps        -13.0 ps        43,233
global route, after repair (no           +14.1 ps        +2.1 ps         43,686
overflow, 590,318 um first)
detailed route (0 violations),           +19.0 ps        -1.5 ps         --
extracted
hold touch-up (21 buffers, 19 of them    +21.6 ps        +7.7 ps         --
on gate inputs; block routed again, 0
violations), extracted
Vt recovery (33,652 cells slower, 46     +20.0 ps        +9.6 ps         --
back to the floor; no speed-up needed)
sign-off                                 +20.0 ps        +9.6 ps         43,707
=======================================  ==============  ==============  ==========

The global route's hold repair, now held to 20 ps of setup, put 4 hold
buffers and left +2.1 ps of hold, where the first build's put 33 and left
+1.1 ps of setup. The touch-up then took 18 endpoints under its 8 ps
margin, 14 of them winner registers, and put their buffers on the short
branch, so setup rose from +19.0 to +21.6 ps. The Vt speed-up found no
path under the 20 ps floor and did nothing.

The verdict of the release run::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       20 of 20 items passed
    figures: bench_measure_start_ns=1378.8 bench_measure_end_ns=4224.5 bench_route_rate=0.8753
      bench_latency_cycles=12 synth_cells=40623 die_area_um2=25963 core_area_um2=24985 cell_area_um2=6161
      wire_length_um=4.9824e+05 power_mw=61.211 period_ns=0.889 setup_slack_ns=0.020013
      hold_slack_ns=0.009571 timed_endpoints=23404 exceptions=6 excepted_endpoints=8 max_delays_ns=10.889
      logic_power_mw=22.503
    SIGNOFF PASS route_computer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(lines of the log, with its other PASS lines and its N/A lines left out).
The record run before it ended in ``SIGNOFF PASS route_computer: 28
passed`` with the same figures and wrote runs/signoff.csv.

Coverage reads 99.3% of lines and 99.1% of branches: sign-off's bench
never raises ``scan_en``, so the clear of ``table_armed`` (rtl/rc_reset_sync.sv,
lines 43 and 44) is not reached. The mutant bars pass at 27 of 30 and 20 of
20. Besides the stuck bit 8 of the register address of release 1.1, two
mutants of the table enable survive the same bench for the same reason:
``table_armed`` never set again, and the path bank enables without
``table_enable``. ``make check-scan-reset`` (commit 662d3b4) kills both on
the RTL (``check-scan-reset-armed-bad`` and ``check-scan-reset-enable-bad``),
but sign-off's bench is locked and does not run it.

The own checks and read-back, from the same ``make signoff``::

    check_floorplan: all passed
    check-scan: pass         (8 chains of 662 flops shifted)
    check-scan-tables: pass  (0 words changed by 5 shift rounds)
    check-xprop: pass
    check-vt: pass           (SLVT 4.6% of cells)
    check-clocks: FAIL       (skew 59.9 ps at SS, 49.2 ps at FF, limit 40; SRAM pins within 10.7 and 8.7 ps)
    readback flat slow func: setup WNS 20.0 ps, hold WNS 39.1 ps
    readback flat fast func: setup WNS 163.4 ps, hold WNS 9.6 ps
    readback ports: PASS

``make check-scan-reset`` passes on the RTL of the release (it came after
the release commit, which has no such target, and was run on main).

The worst setup path at SS runs from ``u_config.g_weight[12].path_value[3]``
to ``gen_lane[12].u_lane.s5_sum[14]``, at +20.0 ps, the Vt recovery's
floor. The worst hold path at FF runs from ``gen_lane[4].u_lane.s5_hops[2]``
to the scan input of ``gen_lane[5].u_lane.s5_non_minimal``, at +9.6 ps.

Against release 1.1:

==========================================  ============  ============  ==============
figure                                      release 1.1   release 1.2   target
==========================================  ============  ============  ==============
placed cells (sign-off)                     43,316        43,707        at most 44,000
logic power, workload at TT                 21.97 mW      22.50 mW      at most 24.0 mW
clock network power                         4.68 mW       4.74 mW       --
power on the workload, SRAMs included       60.72 mW      61.21 mW      --
setup WNS at SS (sign-off)                  +19.7 ps      +20.0 ps      at least +9.4 ps
hold WNS at FF (sign-off)                   +12.3 ps      +9.6 ps       at least +6.5 ps
skew at SS, flops and SRAM pins             34.7 ps       59.9 ps       at most 40 ps
(``check-clocks``)
skew at FF, flops and SRAM pins             26.3 ps       49.2 ps       at most 40 ps
mean flop insertion delay at SS             161.5 ps      163.4 ps      at most 164.5 ps
(``views-clock``)
mean flop insertion delay at FF             114.2 ps      116.1 ps      --
(``views-clock``)
hold cells (``cell-classes``)               1,651         1,830         reported
IR drop, VSS / VDD (sign-off)               1.11 / 1.01%  1.11 / 1.01%  at most 2%
SLVT share (``check-vt``)                   2.6%          4.6%          at most 28%
clock slew at TT (sign-off)                 38.6 ps       38.4 ps       at most 60 ps
==========================================  ============  ============  ==============

The skew target of the project is missed, so release 1.2 is not signed
off: the sign-off command passes, but one of the project's own checks
fails, and the miss stands in signoff/pending with its figure. The tree script was tuned on
release 1.1's placement (run record Clock tree with sized leaves, an SLVT
trunk and one stage fewer), and on the new placement its flop arrivals at
SS spread from 195.4 to 255.3 ps, with the request parser's two gated
groups the latest at the tree stage (244.6 and 244.4 ps against a
register mean of 229.3 ps in the tree's own timing). The tree was not
tuned again for this build, since the change asked for was the table
enable alone. ``make views-clock`` reads a spread of 68.6 ps at SS by its
own measure.

The tree stage's own estimate did not show the miss. Timed like
``check-clocks`` (late rising arrival at SS, no derates) on the tree
stage's database with placement parasitics, the flops spread from 200.3
to 238.1 ps, 37.8 ps. On the final SPEF the late end moved about 27 ps
later, and it is one subtree: the ``u_config`` load and weight gates and
the min tree's quad 1 gate hang on ``clkbuf_leaf_24_core_clk``, and the
trunk net that feeds it, ``clknet_2_0_0_core_clk``, reads 53.5 ps from
``clkbuf_2_0_0_core_clk`` to that leaf's input on the final SPEF against
35.2 ps on the estimate, and the leaf stage 4.5 to 6.0 ps more. The next
alignment of the tree should therefore be timed on the routed (or
globally routed) clock wires, or mend that subtree on the routed
database.

Of the 1,830 hold cells, 938 feed only scan inputs and 892 reach
functional pins; 21 are the touch-up's BUFx2.

Times on 8 threads: synthesis, floorplan and placement 6 minutes, tree 4,
global route 10, detailed route 38, extraction and hold touch-up with its
route of the whole block 35, Vt recovery 7, final database, GDS and views
8, sign-off with ``--record``, own checks and read-back 20: 128 minutes for
``make signoff``, with the first build running beside it until 08:15. The
release run took 6.5 minutes.

Not done
--------

- The tree was not aligned again for the new placement, so the skew
  target stays missed.
- The abstract's PIN sections were not compared with release 1.1's, whose
  build folder was not kept. The floorplan script and its pin placement
  are unchanged.
- No ECO on release 1.1's routed database was tried; the change went
  through a new build.
