ECO with kept wires, hold-cell removal and Vt recovery
======================================================

These trials ran on the routed database of the second release 1.1 build
(commit 8cdb274, run record Release 1.1 builds), which the flow rebuilds byte for
byte up to ``route.odb`` from any later commit that leaves the stages before
the ECO alone. Each trial started from that database and its extraction
(setup WNS -7.0 ps at SS, hold WNS +10.1 ps at FF, 44,311 routed signal
nets), on 8 threads unless noted.

Kept wires
----------

The ECO of the second build removed every signal wire, gave the resizer a
fresh global route, and then routed every signal net again. Its repair read
+20.7 ps, and the next extraction -5.8 ps, because the long broadcast wires
came out of the new detailed route other than before. A second round by
hand did the same and went to -37.3 ps.

flow/eco.tcl now detaches the signal wires instead (``dbWire detach``), so
that they stay in the block while the resizer works on a fresh global route,
and after the repair gives each net its own wire back when its pins, their
cells' footprints, places and orientations are unchanged. Only the other
nets are routed again. The same repair as the second build's (128 slew
buffers, 19 resized cells, setup to +20.7 ps on the estimate) then left::

    eco: 156 new or resized cells
    eco: 44139 signal wires kept, 172 nets with changed pins routed again
    route_clean: 0 router violations after round 0
    hold: setup WNS 1.9 ps (slow), hold WNS 10.1 ps (fast)

in 16 minutes for the whole stage instead of about 50. The worst path is
still the S4 health lookup of lane 9. Its repair added a BUFx2 behind a
NAND2x1 that now drives 16.2 fF with a 213 ps slew on the new wires, so
the nets that were routed again still lose about 19 ps against their
global-route estimate. The flow therefore runs a second repair round on the
first round's extraction, in which only the nets that the second round
changes are routed again.

Hold cells
----------

Sign-off's hold goal is 6.5 ps, the flow's hold margins are 15 ps at the
tree and 8 ps in the ECO, and an HB4xp67 adds 33 to 45 ps at FF. For each of
the 2,293 hold cells we took the hold slack at its output, less its own
delay, for each edge (the lesser of the two), on the extracted database:

=====================================  ======
hold slack without the cell, at least  cells
=====================================  ======
8 ps                                   1,449
10 ps                                  1,301
12 ps                                  1,077
14 ps                                  305
16 ps                                  40
=====================================  ======

772 of them lie between 12 and 14 ps: paths that the tree stage found just
under its 15 ps margin and that took one cell each. The ECO removes a hold
cell that keeps at least 12 ps without it (``eco_hold_recovery``), never
two neighbours in one pass, and repairs hold to 8 ps afterwards. Taking the
rising edge alone had given 1,358 cells at 12 ps, since the cells' falling
delay (45 ps median) exceeds their rising delay (38 ps).

Vt recovery
-----------

The kit's TT Liberty gives RVT cells about 24% less internal power than LVT
ones for logic (median over the SIMPLE, AO and OA cells), 47% less for
buffers and inverters, and 16% less for flops. SLVT draws 1.4 to 2.2 times
LVT. Sign-off's power per instance on the second build put 23.4 mW of the
25.4 mW of logic power in LVT cells, the clock tree's buffers and gates
included. ``recover_vt`` moves each data cell
whose worst setup slack at SS is at least a threshold to the next slower
flavor, for thresholds of 200, 120, 80 and 50 ps, and sets back every cell
of a pass whose slack then lies below 20 ps. Cells that drive a clock net
keep their flavor. The flavors differ only in their Vt layer in the LEF, so
no wire changes.

Run without the global router on the extracted database::

    recover_vt: slack 200 ps and more, 19068 cells to a slower flavor, 2 of them back; setup WNS -6.7 ps
    recover_vt: slack 120 ps and more, 9784 cells to a slower flavor, 513 of them back; setup WNS -6.4 ps
    recover_vt: slack 80 ps and more, 5231 cells to a slower flavor, 878 of them back; setup WNS -6.1 ps
    recover_vt: slack 50 ps and more, 2999 cells to a slower flavor, 1199 of them back; setup WNS -5.6 ps
    power: 34490 cells to a slower flavor, setup WNS -5.6 ps (slow), hold WNS 11.9 ps (fast)

A fresh session that read the written database and the same extraction
read -5.6 ps too. Within the pass loop OpenSTA's incremental worst slack
once read -976.5 ps where path enumeration and the fresh session read
-5.6 ps, so each pass now ends by invalidating all arrivals.

The first form ran the recovery inside the ECO's repair session, after the
repair and with the incremental global route open. It read +18.5 ps there
(34,658 cells swapped, 1,075 hold cells removed), but the first round's
extraction read -48.4 ps on 120 endpoints, the S4 health lookups of lanes
whose cells had gone to RVT. In that session the swapped cells' nets were
timed with estimates rather than the extraction. The recovery is therefore
a stage of its own (``power.odb``), ahead of the repair rounds and without
the global router, and the rounds' hold-cell removal counts on the slower
cells.

Both rounds, on 6 threads
-------------------------

The whole ECO in its second form (Vt recovery, then two rounds with a 20 ps
setup margin and hold-cell removal at 12 ps) ran from that routed database
through finish, GDS, views and ``signoff run``, on 6 threads, so its
detailed routes need not equal those of an 8-thread build:

==========================================  ==============  =============  ==========================
step                                        setup WNS (SS)  hold WNS (FF)  changes
==========================================  ==============  =============  ==========================
routed database, extracted                  -7.0 ps         +10.1 ps       --
Vt recovery                                 -5.6 ps         +11.9 ps       34,490 cells slower
round 1: hold cells removed (estimate)      -5.6 ps         +2.1 ps        1,724 hold cells
round 1: repaired (estimate)                +20.1 ps        +8.1 ps        206 slew buffers, 6 hold
round 1: extracted                          -0.6 ps         +12.1 ps       2,099 nets routed again
round 2: repaired (estimate)                +20.0 ps        +8.1 ps        14 hold cells out, 2 in
round 2: extracted, and sign-off            +1.8 ps         +12.1 ps       22 nets routed again
==========================================  ==============  =============  ==========================

Sign-off read every limit as met: its only failures were the pending rows
for setup and slew, under which nothing failed any more, and three goals::

    fail logic_power_mw: 24.297 (at most 24)
    fail setup_slack_ns: 0.001802 (at least 0.0094)
    figures: placed_cells 42,908; clock 6.90, sequential 7.22, combinational 10.17,
             leakage 0.81 mW; hold_slack_ns 0.012109

Both rounds left the S4 health lookup of lane 9 about 18 ps below their
estimate. The fourth release 1.1 build therefore repaired to 40 ps
(``eco_setup_margin``), with the Vt recovery keeping 40 ps too
(``eco_vt_floor``, last threshold 60 ps). Its first round came out at
+21.7 ps, but its second round took the lane 10 lookup to -4.0 ps
(run record Release 1.1 builds, section Fourth build), so the flow keeps 20 ps. A
fresh clone of the 20 ps flow, on 8 threads, gave exactly the figures
above (the third build). The 206 slew buffers of the first round came from
cells that the recovery had made slower: the repair before the recovery,
on the same database, found 94 slew violations and added 128 buffers.
