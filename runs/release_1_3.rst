Release 1.3 builds
==================

Release 1.2 met every limit of the specification, but its clock tree missed
the project's skew bound: ``make check-clocks`` read 59.9 ps at SS and
49.2 ps at FF against 40 ps. Release 1.3 has the RTL and constraints of
release 1.2 and a new tree and clock trim in the flow. The work below was
done on release 1.2's placement, which a clone of 8b89350 rebuilt on 8
threads with the figures of the release 1.2 build up to its detailed route
(global route -20.6 ps of setup and -13.0 ps of hold before repair, +14.1
and +2.1 ps after it).

Cause
-----

All figures in this section are late rising arrivals at the flop and SRAM
clock pins without derates, as ``check-clocks`` takes them. At the tree
stage the alignment passes time the tree on placement estimates, which
take every clock net as a Steiner tree with M5's resistance. The same tree
read three ways:

=========================================  =============  ===========  ===========
parasitics                                 earliest (ps)  latest (ps)  skew (ps)
=========================================  =============  ===========  ===========
placement estimate, tree stage database    200.3          238.1        37.8
global route, global route database        204.6          260.7        56.1
extraction, detailed route database        195.7          254.5        58.8
=========================================  =============  ===========  ===========

Every sink later than 240 ps at SS on the extraction, 127 of them, lies
below ``clkbuf_2_0_0_core_clk`` and its load ``clkbuf_leaf_24_core_clk``.
The placement estimate has the input of that leaf at 123.2 ps and the
global route at 145.5 ps. The latest twelve groups are ``u_config`` load
and weight gates behind BUFx2 delay cells that the alignment had put in
front of them, because the estimate had them early. The global route sees
the slow trunk net, so its spread is within 3 ps of the extraction's, but
single groups still move by -3 to -18 ps between the global route and the
extraction.

Trials
------

Each trial ran on release 1.2's placement, with the stage named.

A. Alignment timed on a global route (commit da007d6). The tree stage
routes the whole block globally before its alignment passes, times them on
global-route parasitics, and routes each pass's changes again (tree and
global route on 4 threads, detailed route on 8).

   ===========================================  ==============  =============  ===========
   figure                                       release 1.2     trial A        check
   ===========================================  ==============  =============  ===========
   tree stage setup / hold after repair         -11.7 / +14.5   -2.7 / +14.6   flow
   global route setup / hold before repair      -20.6 / -13.0   -22.2 / +3.4   flow
   global route setup / hold after repair       +14.1 / +2.1    +13.0 / +10.0  flow
   skew at SS on the routed extraction          58.8 ps         45.7 ps        clock check
   skew at FF on the routed extraction          48.7 ps         39.3 ps        clock check
   mean flop insertion delay at SS              163.6 ps        166.6 ps       views measure
   ===========================================  ==============  =============  ===========

   The global route at the tree stage and the one of the global route
   stage, which follows the tree stage's repairs and the trunk's spacing
   rule, differ by -13 to +15 ps on single groups, so the alignment cannot
   settle the routed skew alone.

B. Trunk buffers moved to the centroid of their loads, at the tree stage.
   The builder's four second-level buffers stand in one row with the root
   buffer and drive loads up to 85 um away; moved 17 to 30 um to their loads,
   they lengthened the root net, and the alignment ended with a register
   mean of 251.6 ps (trial A: 232.5 ps, flow timing) and late groups at
   280.8 ps. Dropped at the tree stage.

C. Clock trim by flavor swaps on release 1.2's routed database. Clock
   buffers and gates move between SLVT, LVT and RVT, which share footprint
   and pins, so the extraction stays exact. Timed at SS alone from the root
   down, the trim read 32.8 ps at SS, but 38.7 ps at FF and a mean flop
   arrival 13.9 ps later, since a swap high in the tree lifts whole
   quadrants. Timed at both corners from the sinks up, so that each group
   is lifted by about what it lacks: 33.9 ps at SS, 36.7 ps at FF, mean
   4.6 ps later. The swaps lifted the earliest sinks at SS about twice as
   far as at FF (195.7 to 215.1 ps against 119.6 to 129.5 ps), while the
   late subtree is late by its wire at both corners.

D. Leaf buffers of BUFx8 from 9 (or 5) registers up, in place of 13, at
   the tree stage with trial A: the mean register arrival at the tree stage
   rose from 213.7 to 215.5 (215.0) ps, because the larger leaves load the
   gates. Dropped.

E. Trial A with the trim of trial C on its routed database: 34.0 ps at SS,
   33.9 ps at FF, 54 cells swapped, mean flop arrival 0.7 ps later.

The release flow is E: the alignment of trial A and the trim, as a stage
between the detailed route and the hold touch-up (commit 1b92abd), so that
the touch-up sees the trimmed clocks.

Release build
-------------

A fresh clone of commit 1b92abd with an empty build folder ran ``make
signoff RECORD=--record`` on 8 threads from 13:45 to 15:36 (exit 0) and
then ``signoff run signoff/route_computer.toml --release`` (exit 0 at
15:44). Up to the trim it repeats trial E figure for figure, though that
trial's tree and global route ran on 4 threads.

=======================================  ==============  ==============  ==========
stage                                    setup WNS (SS)  hold WNS (FF)   cells
=======================================  ==============  ==============  ==========
placement, after repair                  +0.7 ps         --              40,577
tree, after repair                       -2.7 ps         +14.6 ps        43,235
global route, first                      -22.2 ps        +3.4 ps         43,235
global route, after repair (no           +13.0 ps        +10.0 ps        43,743
overflow, 590,496 um first)
detailed route (0 violations) and        +11.7 ps        +6.1 ps         --
clock trim (54 cells), extracted
hold touch-up (5 buffers; block routed   +14.7 ps        +7.8 ps         --
again, 0 violations), extracted
Vt recovery (33,599 cells slower, 117    +20.1 ps        +8.9 ps         --
back to the floor, 1 faster)
sign-off                                 +20.1 ps        +8.9 ps         43,748
=======================================  ==============  ==============  ==========

The trim's own report, and the clock check on the final database::

    clock: before the trim, 5305 sinks, SS 196.4 to 242.2 ps (skew 45.7, mean 221.4), FF 124.1 to 163.4 ps (skew 39.3)
    clock: 54 cells to other flavors, 5305 sinks, SS 208.2 to 242.2 ps (skew 34.0, mean 222.1), FF 129.5 to 163.4 ps (skew 33.9)
    slow: pass: skew 34.0 ps over every flop and SRAM clock pin (at most 40.0)
    slow: pass: SRAM clk pins within 11.8 ps of the flop mean (at most 44.5)
    fast: pass: skew 34.2 ps over every flop and SRAM clock pin (at most 40.0)
    fast: pass: SRAM clk pins within 9.1 ps of the flop mean (at most 44.5)

The touch-up's new signal wires moved the FF skew by 0.3 ps and left the
SS skew as the trim had it.

The verdict of the release run::

    PASS  goals        8 of 8 items passed
    PASS  record       20 of 20 items passed
    figures: bench_measure_start_ns=1378.8 bench_measure_end_ns=4224.5 bench_route_rate=0.8753
      bench_latency_cycles=12 synth_cells=40623 die_area_um2=25963 core_area_um2=24985 cell_area_um2=6164.7
      wire_length_um=4.9873e+05 power_mw=61.196 period_ns=0.889 setup_slack_ns=0.020091
      hold_slack_ns=0.008949 timed_endpoints=23404 exceptions=6 excepted_endpoints=8 max_delays_ns=10.889
      logic_power_mw=22.487
    SIGNOFF PASS route_computer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(lines of the log, with its other PASS lines and its N/A lines left out).
The record run before it ended in ``SIGNOFF PASS route_computer: 28
passed`` with the same figures and wrote runs/signoff.csv. Coverage and
mutants read as in release 1.2: 99.3% of lines and 99.1% of branches, and
27 of 30 and 20 of 20, with the same three survivors.

The own checks and read-back, from the same ``make signoff``::

    check_floorplan: all passed
    check-scan: pass
    check-scan-tables: pass
    check-scan-reset: pass
    check-xprop: pass
    check-vt: pass           (SLVT 3.7% of cells)
    check-clocks: pass
    readback flat slow func: setup WNS 20.1 ps, hold WNS 34.2 ps
    readback flat fast func: setup WNS 161.5 ps, hold WNS 8.9 ps
    readback ports: PASS

Against release 1.2:

==========================================  ============  ============  ==============
figure                                      release 1.2   release 1.3   target
==========================================  ============  ============  ==============
placed cells (sign-off)                     43,707        43,748        at most 44,000
logic power, workload at TT                 22.50 mW      22.49 mW      at most 24.0 mW
power on the workload, SRAMs included       61.21 mW      61.20 mW      --
setup WNS at SS (sign-off)                  +20.0 ps      +20.1 ps      at least +9.4 ps
hold WNS at FF (sign-off)                   +9.6 ps       +8.9 ps       at least +6.5 ps
skew at SS, flops and SRAM pins             59.9 ps       34.0 ps       at most 40 ps
(``check-clocks``)
skew at FF, flops and SRAM pins             49.2 ps       34.2 ps       at most 40 ps
mean flop insertion delay at SS             163.4 ps      167.7 ps      at most 164.5 ps
(``views-clock``)
mean flop insertion delay at FF             116.1 ps      119.4 ps      --
(``views-clock``)
hold cells (``cell-classes``)               1,830         1,770         reported
IR drop, VSS / VDD (sign-off)               1.11 / 1.01%  1.11 / 1.01%  at most 2%
SLVT share (``check-vt``)                   4.6%          3.7%          at most 28%
clock slew at TT (sign-off)                 38.4 ps       40.8 ps       at most 60 ps
==========================================  ============  ============  ==============

The skew bound is met at both corners, and the design signs off: the
sign-off command passes and every own check passes. The mean flop
insertion delay misses the project's goal by 3.2 ps. Trial A's alignment
put 28 BUFx2 delay cells in the tree where release 1.2's put 21, since the
global route has the trunk later than the estimate did, and the routed
mean rose by 3.0 ps; the trim added 0.7 ps on its own timing. The goal
stands in signoff/pending with its figure. Of the 1,770 hold cells, 906
feed only scan inputs and 864 reach functional pins.

Times on 8 threads: synthesis, floorplan and placement 6 minutes, tree 4,
global route 9, detailed route 34, clock trim 1, hold touch-up with its
route of the whole block 31, Vt recovery 5, final database, GDS and views
12, sign-off with ``--record``, own checks and read-back 9: 111 minutes
for ``make signoff``. The release run took 6 minutes.

Not done
--------

- No tree met both the skew bound and the insertion-delay goal, so the
  goal stays missed by 3.2 ps. Trials B and D were judged at the tree
  stage only, and C on release 1.2's routed database; none went through a
  whole build.
- The trim can only slow groups down, or speed up cells that are not SLVT
  already. A late group that is late by wire, with SLVT cells above it,
  sets the top of the window.
- The check after the trim is the project's clock check at SS and FF; the
  TT clock slew is sign-off's (40.8 ps). The trim's 60 ps slew bound at SS
  was not seen to bind in the release build.
- The abstract was not compared with release 1.2's, whose build folder was
  not kept.
