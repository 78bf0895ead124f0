Placement along the data flow
=============================

Every build up to the third of the release 1.1 flow used one placement, in
which the four lane quads overlapped across the middle of the block and the
single health bitmap sat in the south-west (run record Placement of the
units, SRAM input buffers and cell origins). The S4 health lookups carried
37 to 58 ps of wire and bounded setup. This record follows the trials that
changed the placement, each judged after the tree and at global routing
before any detailed route was started.

Trials
------

Each trial ran ``make grt`` in its own build folder on 5 threads (the
buffers trial on 4, stopped after the tree), with the flow of its time and
the settings named below. These flows were working copies, not commits.

==========  =================================================================
trial       what changed against the placement before it
==========  =================================================================
before      the third build of the release 1.1 flow (commit 90c57e5), no
            region, synthesis buffers kept
buffers     synthesis buffers removed before the first placement, no region
frozen      columns for the quads and the single bitmap (quad 0, quad 1,
            bitmap, quad 2, quad 3), 4 um strip above them, frozen RTL
copy        the RTL with two bitmap copies, six columns, 4 um strip
strip       as copy, with a 10 um strip above the columns
==========  =================================================================

The global placer ignores a bare ``dbRegion``: after a placement with four
quad regions only 371 of quad 0's 7,268 cells lay inside its box. It reads
a region through a power domain's group, but then counts the macro band's
blockage into every region::

    [INFO GPL-0017] Fixed instances area:        11011.399 um^2
    [INFO GPL-0019] Utilization:                   -11.901 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

so flow/place_regions.tcl cuts the core to the rows for that one placement
and puts it back before repair. Seeding the groups into their columns and
letting an incremental placement settle them did not work either: with every
cell placed the incremental mode did nothing (``GPL-0156 Identified all
instances as placed. Skipping incremental mode``), which is also what the
flow's second, timing-driven placement had done in every earlier build, and
a full placement from the seeded positions pulled the quads back across the
middle.

Results
-------

Slack and wire of the S4 health groups are from ``make group-paths-placed``
(flow/group_paths.tcl on the database after the tree, wires estimated from
the placement, SS, ``func``). Setup is the flow's own figure at SS.

================================  ==========  =========  ==========  ==========  ==========
figure                            before      buffers    frozen      copy        strip
================================  ==========  =========  ==========  ==========  ==========
cells after placement repair      40,412      40,195     40,522      40,673      40,351
setup after placement repair      0.0 ps      -2.4 ps    +0.9 ps     +4.5 ps     +0.2 ps
cells after the tree              43,727      43,187     43,109      43,229      43,172
setup after the tree              +9.0 ps     -35.3 ps   -36.4 ps    -31.3 ps    +8.9 ps
S4 health slack, worst quad       +2.1 ps     --         +54.5 ps    +94.6 ps    +26.8 ps
S4 health wire, four quads        30-69 ps    --         5-43 ps     17-47 ps    98-123 ps
global-route overflow             0           --         0           0           0
global-route wirelength           595,834 um  --         632,686 um  629,325 um  627,222 um
setup at global route, first      -35.5 ps    --         -30.5 ps    -48.1 ps    -18.8 ps
setup after global-route repair   +6.5 ps     --         -30.0 ps    -7.7 ps     +14.2 ps
================================  ==========  =========  ==========  ==========  ==========

With the synthesis buffers removed, every trial with a 4 um strip missed
setup after the tree at the feedback queue's clock gates::

    u_update_unit.u_feedback_queue.gen_entry[3].u_entry_gate.u_icg/ENA (ICGx5_ASAP7_75t_L) 1019.93 1051.21  -31.28 (VIOLATED)

The ``fb_valid`` input arrives 490 ps after the reference register's clock
and the gates are clocked about 90 ps ahead of it, so the path has about
230 ps. The update unit had been pushed below the columns (centroid y =
31 um, 80 um south of the channel that carries the feedback wires). With a
10 um strip the update unit, the staging registers and the request parser
sit next to their pins, and the tree stage met setup again (+8.9 ps).

The columns took the S4 health lookups from +2.1 to +54.5 ps with the
frozen RTL, and to +94.6 ps with the two copies. In the strip trial the
worst S4 lookup kept +26.8 ps, but its wire grew to 98 to 123 ps: the
decoded router of each lane is buffered once and fans out to 32 select
gates spread over the 65 um height of the health column. The worst path at
global route of that trial was the minimum tree::

    u_min_tree.g_group[0].winner[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1100.84 1119.59  -18.76 (VIOLATED)

from ``u_min_tree.g_quad[0]``, the first two minimum levels of quad 0,
which no column held and which the placer had put in the band below.
The design review found the same for the lanes' weight copies (finding
DR30), so the groups now also hold each lane's weights and each quad's
first two minimum levels. A build from that flow (commit bd3d64e) was stopped
after its tree::

    u_update_unit.u_feedback_queue.gen_entry[3].u_entry_gate.u_icg/ENA (ICGx5_ASAP7_75t_L) 1030.69 1117.07  -86.38 (VIOLATED)
    u_request_parser.u_first_gate.u_icg/ENA (ICGx5_ASAP7_75t_L) 1003.55 1053.86  -50.31 (VIOLATED)

The taller quads (70.3 um) had moved the update unit 22 um west of the
feedback channel, and the request parser 20 um below the request pins. Both
units now have fences of their own in the strip (commit bf117f2), and a
trial of that flow from the same netlist and floorplan met setup after the
tree:

================================  ==================  ==================
figure                            bd3d64e, stopped    bf117f2, trial
================================  ==================  ==================
cells after placement repair      40,309              40,424
setup after placement repair      -12.2 ps            +0.1 ps
cells after the tree              43,286              43,019
clock buffers                     924                 824
setup after the tree              -86.4 ps            +14.2 ps
hold after the tree (FF)          +14.8 ps            +14.5 ps
================================  ==================  ==================

The release 1.1 build of run record Release 1.1 builds ran that flow.

Not checked
-----------

The trials ran no detailed route, extraction or sign-off. Placements with other region densities or strip
heights were not tried, and no trial measured power.
