Placement of the units, SRAM input buffers and cell origins
===========================================================

We measured where the flow put each unit, where the SRAM inputs are driven
from, and what the placed cells beyond the synthesized logic are. Every
figure here is from the final database of the sign-off run (flow of commit
0841f06, build/flow/final/route_computer.odb; its DEF and netlist equal
those of the clean-checkout build byte for byte), with these targets:

========================  ==============================  =========================================
target                    script                          result
========================  ==============================  =========================================
``placement-groups``      flow/placement_groups.tcl       pass, every group matched; picture
                                                          doc/placement_quads.png
``placement-groups-bad``  the same, with                  fails as it must: ``FAIL: group lane16
                          tests/cases/                    matches no instance``, exit 1
                          placement_groups_lane16.tcl
``macro-channels``        flow/macro_channels.tcl         pass, all 828 SRAM inputs traced
``macro-channels-bad``    the same, with P0's             fails as it must: ``FAIL: P0/addr_in[0]
                          ``addr_in[0]`` disconnected     has no driver``
``cell-classes``          flow/cell_classes.tcl           pass, every placed cell classed
``cell-classes-bad``      the same, with a placed         fails as it must: ``FAIL: 1 cells of no
                          ``stray_buffer`` added          class: stray_buffer``
``group-paths``           flow/group_paths.tcl            pass, SS, func.sdc, final SPEF
``group-paths-bad``       the same, with a group for      fails as it must: ``FAIL: S4 health,
                          lane 16                         lane 16 names no pin or cell``
========================  ==============================  =========================================

Synthesis is flat, so only registers, clock gates and a few named cells keep
their hierarchy (4,984 cells). The script puts an unnamed cell into a group
when everything its outputs reach, up to the first named cell, belongs to
that group. Cells that feed several groups, only scan inputs, only SRAM
inputs or only ports are counted apart, and so is the clock tree.

Where the lanes are
-------------------

Coordinates are cell centres in um from the die origin. The macro band
starts at y = 111.48 um.

=========  =====  =====  ===============  ===========  ============  ============
group      named  all    centroid (x, y)  box x        x, 10 to 90%  y, 10 to 90%
=========  =====  =====  ===============  ===========  ============  ============
quad 0       624  7,767  56.3, 46.2       11.9-83.8    29.5-76.0     9.6-81.9
quad 1       624  7,921  67.6, 42.0       15.4-110.9   33.1-92.2     15.3-82.5
quad 2       624  7,866  80.5, 72.9       22.8-121.7   33.9-113.8    40.1-100.6
quad 3       624  8,054  83.5, 47.4       15.2-121.7   23.3-116.6    15.8-93.0
staging      390  1,241  70.4, 99.4       17.6-114.6   20.9-110.0    88.4-106.5
health       544    663  41.0, 35.3       21.6-51.9    27.5-50.2     3.6-70.6
load         288    348  73.0, 67.2       50.9-79.7    68.7-76.9     51.4-83.6
min_tree     248  2,252  90.3, 43.3       52.4-114.6   67.6-110.1    29.8-60.6
update       345  1,064  53.6, 92.6       14.1-83.3    27.0-77.8     84.4-100.6
response     120    508  115.4, 52.2      58.2-129.9   104.0-126.0   45.8-60.3
request      100    433  20.6, 100.2      1.5-46.3     1.8-35.3      96.5-104.4
=========  =====  =====  ===============  ===========  ============  ============

Each lane has 156 named cells and 1,904 to 2,047 cells in all. Lane
centroids lie between x = 50.6 and 87.1 um and y = 31.8 and 79.9 um. The
middle 80% of a single lane spans 38 to 96 um in x and 35 to 85 um in y.
Of the other cells, 1,546 feed lanes of more than one quad (the request
field and weight broadcast), 364 feed several units, 2,393 feed only SRAM
inputs, 3,791 only scan inputs, 97 only ports, and 918 are clock tree.

====  ======  ================  ========  ==========================================
bank  orient  x (um)            pin edge  lanes fed by its staging register (traced)
====  ======  ================  ========  ==========================================
P0    R180    1.24 to 17.96     east      0 to 3
C0    MX      27.54 to 44.26    west      0 to 7
P1    R180    44.26 to 60.98    east      4 to 7
P2    MX      70.56 to 87.28    west      8 to 11
C1    R180    87.28 to 104.00   east      8 to 15
P3    MX      113.58 to 130.30  west      12 to 15
====  ======  ================  ========  ==========================================

The quads do not lie under their banks. Quad 0's centroid is 47 um east of
P0's centre (9.6 um) and quad 3's is 38 um west of P3's (121.9 um), and all
four quads overlap across the middle of the cell region, 40 to 70 um below
the macro band. The health bitmap sits in the south-west (centroid 41.0,
35.3), and the lanes' health selects sit around it, which is the south-west
dense patch of doc/congestion.png. The load array, the update unit and the
staging registers make the middle one. The placer had no region or group to
follow, and it clustered each lane's logic by its widest connection, the
512-bit health bitmap and the broadcast request fields, not by its 24 table
bits.

What that costs on the worst paths (SS, func, extracted, 5% derate in the
delays; ``group-paths``)::

    group                          slack  arrival  cells   wire  wire um
    S4 health, quad 0                9.4   1052.1  640.8   55.2    193.4
    S4 health, quad 1               23.0   1034.3  649.5   49.0    175.8
    S4 health, quad 2               12.1   1069.0  702.7   36.9    182.2
    S4 health, quad 3               14.6   1059.4  646.3   58.3    217.4
    S2 P0 read to staging          498.2    587.8   63.1   38.7    105.0
    S3 P0 staging to lanes         635.2    429.0   62.6    9.1     57.0
    S3 C0 staging to lanes         593.1    492.4  162.9    0.6      7.7
    S3 P3 staging to lanes         608.6    464.8   49.6   14.5     61.3
    SRAM write data                 34.0    991.1  501.6  113.8    353.6

The table-data paths from the SRAMs to the lanes keep 400 to 670 ps of
slack, so the distance from the banks costs them nothing that matters. The
S4 health selects carry 37 to 58 ps of wire on 176 to 217 um of path, from
the lane's router register to its select next to the bitmap and back. That
is four to six times the 9.4 ps of margin left on the worst one.

Estimate, not a trial: with one region per quad under its path bank, the
table data and the lane's own logic would sit together, but the health
bitmap, a single copy that every lane reads, would then be 30 to 65 um from
the two outer quads. We expect the S4 wire part to move by no more than
about 20 ps either way, and the table-data paths to gain only slack they do
not need. A real gain on S4 needs a copy of the bitmap per half, which the
frozen RTL does not have. No guided placement was run.

SRAM input buffers and drivers
------------------------------

The floorplan removes every row above y = 110.16 um and blocks the band,
so no standard cell sits in a channel (``standard cells above the top row:
0``). Each channel is 9.58 um wide and holds only pin wires. Tracing each
SRAM input back through its buffers to the first cell that is not a buffer
gives:

=====  =======  ====  =======  ====  ========  =============================  =================
bank   pins     pins  buffers  hold  chain     first buffer from the pin      driver from the
                                     (median)  dx, dy, distance (median) um   pin, median (max)
=====  =======  ====  =======  ====  ========  =============================  =================
P0     addr_in  8     22       6     3         9.4, 6.7, 16.2                 31.8 (34.3)
P1     addr_in  8     16       0     2         0.8, 6.5, 7.3                  35.7 (39.1)
P2     addr_in  8     16       0     2         0.8, 6.7, 7.7                  45.3 (48.7)
P3     addr_in  8     24       0     3         9.4, 6.7, 16.2                 88.3 (91.7)
C0     addr_in  8     14       6     2         10.5, 6.4, 16.8                22.2 (24.7)
C1     addr_in  8     16       0     2         13.1, 6.7, 19.7                78.7 (82.1)
P0-P3  wd_in    512   0        0     0         --                             31 to 33 (98.8)
C0     wd_in    128   81       0     0         5.4, 36.7, 43.1                78.6 (94.8)
C1     wd_in    128   28       0     0         7.3, 42.5, 49.8                64.9 (93.9)
=====  =======  ====  =======  ====  ========  =============================  =================

The enables take 0 to 2 buffers each. Of 828 SRAM inputs, only 12 have a
hold buffer in series (the addresses of P0 and C0), and the other 218
buffers on these nets are repair_design's (165 ``wire``, 53 ``load_slew``).
The address buffers sit in the top rows, 6 to 7 um below the address pins,
and 21 of 48 sit below a channel mouth. The plan expected 2 to 5 hold
buffers on most of the 828 inputs. We put the difference down to the SRAM
clock, which flow/cts.tcl brings about 30 ps ahead of the register mean, and
to the long wires from the drivers, but did not check it path by path.

Where the cells come from
-------------------------

Sign-off's size figure, 35,942, is the synthesized netlist (39,811 cells)
with its 3,867 buffers and 2 ties aside. The difference from the 48,019
placed cells is therefore what the flow kept of those buffers and ties and
what it added. A placed cell whose name is in the synthesized netlist is
counted as synthesized; every other one carries the name prefix of the
tool that made it (``cell-classes``):

==============================  ======  ===================================================
class                           cells   identified by
==============================  ======  ===================================================
synthesis buffers, kept         3,817   name in the synthesized netlist, BUF master (50
                                        of 3,867 removed by the flow)
synthesis tie, kept             1       TIEHIx1 (1 of 2 removed)
hold buffers                    5,674   ``hold*`` (repair_timing -hold, tree, global route
                                        and ECO), ``hold_eco_*`` (6, hold touch-up)
setup repair                    652     ``rebuffer*`` 641, ``clone*`` 11 (2 of them cloned
                                        gates)
slew, capacitance, long wires   902     ``wire*`` 517, ``load_slew*`` 385 (repair_design)
port buffers                    113     ``input*`` 65, ``output*`` 48 (buffer_ports)
clock tree buffers              918     ``clkbuf_*`` and ``delaybuf_*`` 896, SRAM clock
                                        ``clock_macro_*`` 19, ``far_sinks_*`` 3
total                           12,077  48,019 less 35,942
==============================  ======  ===================================================

Taps (1,809), filler (264,717) and the macros are in neither count. The
198 clock gates are synthesized cells and count in 35,942. Of the hold
buffers, 3,573 feed only scan inputs, 1,694 lane logic and 24 SRAM inputs
(``placement-groups``, units table).

Unit counts next to the plan's estimate (``placement-groups``; synthesized
cells include synthesis buffers):

===============================  ========  ===========  =========
unit                             plan      synthesized  flow adds
===============================  ========  ===========  =========
lanes, with the lane broadcast   30,000    30,762       2,392
minimum tree                     2,500     2,148        104
staging, bitmaps, registers      3,300     2,459        147
update unit, parser, interfaces  5,500     1,794        308
control                          1,500     325          114
SRAM inputs (address, data)      --        1,941        452
several units                    --        331          33
scan, clock tree                 --        0            4,709
===============================  ========  ===========  =========

Not done: no guided placement, and no run at FF for these groups.
