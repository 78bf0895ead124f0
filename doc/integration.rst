Route computer integration
==========================

The NIC top carries two instances of ``route_computer``, one for each 400
Gb/s fabric port. Each is a flat ASAP7 macro with one clock, ``core_clk``,
and the same GDS, abstract, timing models, parasitics, netlist and SDC serve
both. These notes give what the top needs to place, power, clock and time
them. The figures come from release 1.4 (commit da8d84f, run record Release
1.4 builds), from its final database and the views that ``make views``
writes from it. That build started with a fresh clone and an empty build
folder and ran ``make signoff RECORD=--record`` on 8 threads from 19:47 to
21:17 UTC on 2026-12-27. Within it the sign-off run ended in ``SIGNOFF PASS
route_computer: 28 passed``, the project's own checks after it all passed
(``check-floorplan``, ``check-scan``, ``check-scan-tables``,
``check-scan-reset``, ``check-xprop``, ``check-vt``, ``check-clocks``,
``views-readback`` and ``views-clock``), and ``make signoff`` ended
without an error. ``signoff run signoff/route_computer.toml --release``
then ran in the same clone on the same database, at commit 1e3f67d, which
differs only in the emptied pending list of the sign-off configuration and
the recorded figures. It ended in ``SIGNOFF PASS route_computer: 29
passed`` at 21:24. Nothing is pending and no goal is missed, so release 1.4
is signed off. Release 1.4 is the current release, and release 1.3 (commit
1b92abd) is the one before it. Release 1.4's abstract was compared byte for
byte with release 1.3's (``cmp`` of the two route_computer.lef files), and
the two files are identical. Each figure names the target that made it.
The SRAMs' views are typical only, so every figure that rests on an SRAM
(its power, its clock pin, the paths through it) is an estimate.

Views
-----

``make views`` writes the views into build/flow/views/ from
build/flow/final/route_computer.odb, each timing model in an OpenROAD
session of its own. With a build older than the checkout,
``make -o build/flow/final/route_computer.odb views`` rebuilds the views
alone. ``make views-readback`` reads every view back as the top does (run
record Hand-off views read back).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
     - Corner or mode
     - Rests on
   * - Layout
     - build/flow/final/route_computer.gds
     - ``make gds``
     - all
     - final database; the six ``fakeram_256x128`` cells are empty and
       take the SRAM layout from the top's merge
   * - Abstract
     - route_computer.lef
     - ``make views``
     - all
     - final database
   * - Timing model
     - route_computer_slow.lib
     - ``make views``
     - SS, 0.63 V, 100 C
     - final database, its extraction, the ``func`` constraints with
       ``scan_en`` free; SRAM arcs from the typical view; a margin on each
       port's arcs from flat timing (Port timing)
   * - Timing model
     - route_computer_fast.lib
     - ``make views``
     - FF, 0.77 V, 0 C
     - as the slow model
   * - Parasitics
     - route_computer_slow.spef, route_computer_fast.spef
     - ``make views``
     - SS, FF
     - one extraction with the kit's single rule file, so the two files
       differ only in the date of their header
   * - Netlist
     - route_computer.v
     - ``make views``
     - all
     - final database, scan stitched, no supply ports
   * - Constraints
     - route_computer_func.sdc
     - ``make views``
     - ``func``
     - constraints/func.sdc, written out with its reference register
   * - Constraints
     - route_computer_shift.sdc
     - ``make views``
     - ``shift``
     - constraints/shift.sdc, written out with its reference register

Abstract
--------

The block is 131.544 x 197.370 um with its origin at the lower left corner,
and the core is 129.060 x 193.590 um from (1.242, 1.890) um. No cell of the
block lies in the ring between the core and the die edge. Every signal pin
is one rectangle of 0.024 x 0.084 um at the die edge (``core_clk`` is 0.3
um deep).

.. list-table:: Pins (``make views``, route_computer.lef)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - west
     - M4
     - ``req_*``, 33 pins
     - y 97.116 to 100.188
   * - east
     - M4
     - ``resp_*``, 40 pins
     - y 62.364 to 66.108
   * - north
     - M5
     - ``fb_*``, 22 pins
     - x 64.764 to 66.780
   * - south
     - M5
     - ``core_clk`` (x 65.772), ``core_rst_n``, ``scan_en``,
       ``scan_out[7:0]`` (x 65.340 to 66.204), ``scan_in[7:0]`` (x 55.836
       to 56.508)
     - x 55.836 to 66.204

The block uses M1 to M7 for its signals and M8 and M9 for its supply, and
the abstract obstructs M1 to M9 over the whole die. The top therefore
routes nothing over the block below the Pad layer, and its wires reach
the pins from outside the die edge on M4 (west and east) and M5 (north and
south). We suggest a placement halo of 1.08 um (four rows), the halo that
the block keeps around its own SRAMs, so that the top's cells and taps keep
clear of the pin mouths.

Power
-----

The supply pins are the block's top straps, at 1.6 um width and a pitch of
21.6 um for each net on both layers (flow/pdn.tcl, offset 2.0 um from the
core edge, 1.6 um between VDD and VSS). The positions below are strap
centres in block coordinates, read from route_computer.lef.

.. list-table:: Supply pins (``make views``)
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - First centre (um)
     - Straps
     - Extent (um)
   * - VSS
     - M9
     - vertical
     - x 3.242
     - 6
     - y 1.881 to 195.489
   * - VDD
     - M9
     - vertical
     - x 6.442
     - 6
     - y 1.881 to 195.489
   * - VSS
     - M8
     - horizontal
     - y 3.890
     - 9
     - x 1.242 to 130.302
   * - VDD
     - M8
     - horizontal
     - y 7.090
     - 9
     - x 1.242 to 130.302

The straps stop at the core edge, so the top cannot join them by abutment.
It lands on the M9 straps from above, through V9 from Pad straps that cross
them, or with straps of its own placed exactly on the pins, which needs the
top's M9 pitch and offset to match the table.

On the sustained workload at TT the block draws 61.16 mW, which is 87 mA at
0.7 V for each instance (``signoff run``, power check, test ``workload``).
The six SRAMs take 38.71 mW of it, sign-off's macro power with the 3 mW
each that the specification gives counted in. The logic takes the other
22.44 mW: 4.71 mW in the clock network, 7.52 mW in the registers and
10.21 mW in the combinational cells. These figures include leakage, which
comes to 0.82 mW for the whole block.

The block's static drop, with ideal supplies on its six M9 straps of each
net, is 1.01% on VDD (7.04 mV) and 1.11% on VSS (7.75 mV), both worst at
the SRAM of bank P3 (``u_bank_p3.u_ram.u_ram``) in the north-east corner
(``signoff run``, IR check). The specification's 2% holds for each rail
from the top's supply to the cells, and the top's own drop to the block's
M9 straps adds to the block's. That leaves the top 0.99% (6.96 mV) on VDD
and 0.89% (6.25 mV) on VSS at each instance.

Clock
-----

``core_clk`` enters on M5 at x 65.772 um on the south edge. Its pin is 14.8
fF at SS and 15.8 fF at FF (the timing models). The insertion delay below
runs from an ideal edge at the pin, on the final database with its SPEF,
one corner a session, without derates (``make views-clock``). It takes the
early and the late arrival at every pin, so its skew column is wider than
the clock check's below, which takes the late arrival alone.

.. list-table:: Insertion delay (ps)
   :header-rows: 1

   * - Corner
     - Flops min
     - Flops max
     - Flops mean
     - SRAM clk min
     - SRAM clk max
     - Skew, all sinks
   * - SS
     - 135.5
     - 182.0
     - 154.1
     - 140.4
     - 152.3
     - 46.4
   * - FF
     - 91.1
     - 133.5
     - 108.0
     - 99.7
     - 110.1
     - 42.4

The project's goal is a mean flop insertion delay at SS of at most
164.5 ps, 20% below release 1.0's 205.6 ps (run record Hand-off views read
back), and ``make views-clock`` fails above it. Release 1.4 reads 154.1 ps,
10.4 ps below the goal.

The tree is built of SLVT buffers, with a BUFx16f trunk and leaf buffers
sized for their registers (BUFx4 or BUFx8), and the builder's topmost delay
buffer on each register's path is taken out, so every register's clock
passes one stage fewer. A second-level net with more than 10 loads gets a
BUFx16f twin beside its driver, fed from the root net, which takes the
farther half of the loads without adding a level. The register groups are
aligned with timing on a global route of the whole block, and only a group
that is early by a whole delay step (30 ps) gets a BUFx2 delay cell. After
the detailed route the routed tree is trimmed on its extraction at SS and
FF to a window of 37 ps below the latest clock pin, by moving clock buffers
and gates between Vt flavors, which keeps every wire (Route computer
design, section Clocking). In the release build one second-level net got a
twin that took 10 of its 20 loads, and the alignment put in one BUFx2
(``make cts``). The trim (``make eco``) moved 51 SLVT buffers and gates to
LVT (37) or RVT (14) and none to a faster flavor. Its own report gives a
skew of 36.7 ps at SS and 36.8 ps at FF after the trim, against 50.5 and
43.4 ps before it. Each SRAM clock has a buffer of its own with one BUFx2
delay cell and is set to lead the flop mean by about 10 ps. The six SRAM
pins arrive 7.5 ps ahead of the flop mean on average at SS, from 13.7 to
1.8 ps ahead, and at FF 3.1 ps ahead on average, from 8.3 ps ahead to
2.1 ps behind.

The project's clock check (``make check-clocks``) keeps the SDC's BUFx2 on
``core_clk`` and reads later arrivals than the table, with a flop mean of
207.0 ps at SS and 131.5 ps at FF. It reads a skew of 37.0 ps at SS and
36.9 ps at FF over every flop and SRAM clock pin, within the project's
limit of 40 ps, and every SRAM clock pin is within 9.1 ps (SS) and 6.5 ps
(FF) of the flop mean, against its limit of 44.5 ps. It passes at both
corners.

The timing models assume a source latency of 0 and an ideal edge at the
pin, and fold the insertion delay into every arc. They also give the tree
as ``min_clock_tree_path`` and ``max_clock_tree_path`` (135.5 and 182.0 ps
at SS, 91.1 and 133.5 ps at FF, rising edge), and state in their
``comment`` the mean register arrival that the port budgets count from
(154.4 ps at SS, 108.2 ps at FF, from an ideal edge at the pin and without
derates). The top balances its own registers at the block's ports to that
mean, counted from the clock's arrival at the instance's ``core_clk`` pin.

Port timing
-----------

The tables give each port group's arcs from the timing models, relative to
the clock at the block's pin, beside the specification's budgets
(Route computer design, section Pipeline, table Port budgets).
Beside them stands the worst slack of the group in the same run, once from
the two-instance top timed with the models and the handed-off SDC, and
once from the block's netlist timed flat with its SPEF and the same SDC,
which is how sign-off times it. Both have the SDC's BUFx2 on every input,
``core_clk`` included, and 4 fF on every output. All figures are in ps
(``make views-readback``).

The handed-off SDC counts each budget from one register's clock pin
(``-reference_pin``), and OpenSTA takes that register's late arrival for
``-max`` delays and its early arrival for ``-min`` delays. With the models
the top keeps the driving cell on ``core_clk``, moves the reference to the
instance's clock pin and adds the mean register arrival with the derate of
that side. For ``u_rc0`` at SS, for example::

    set_input_delay  -max [expr {360 + 1.05 * 154.4}] -clock core_clk \
        -reference_pin [get_pins u_rc0/core_clk] [get_ports rc0_req_dest*]
    set_input_delay  -min [expr {0.95 * 154.4}] -clock core_clk \
        -reference_pin [get_pins u_rc0/core_clk] [get_ports rc0_req_dest*]
    set_output_delay -max [expr {400 - 1.05 * 154.4}] -clock core_clk \
        -reference_pin [get_pins u_rc0/core_clk] [get_ports rc0_req_ready]
    set_output_delay -min [expr {-0.95 * 154.4}] -clock core_clk \
        -reference_pin [get_pins u_rc0/core_clk] [get_ports rc0_req_ready]

The top also keeps the 5% cell derate on the models, which scales their
clock-to-output arcs as the flat run scales the netlist's paths.
flow/readback_top.tcl writes the top's SDC this way, and in ``shift`` it
leaves ``scan_en`` free, as the flat run does (Scan and modes).

``write_timing_model`` sets the SDC's derates aside while it times the arcs,
and it times them from an ideal clock edge. The models that it writes read
up to 46.1 ps of setup (137.3 ps at ``scan_en``) and 34.3 ps of hold better
than the flat netlist at the inputs at SS, and up to 156.2 ps of hold better
at the outputs, whose single arc is the latest path. ``make views``
therefore times the two-instance top with those models and the netlist
flat, in both modes and corners, and flow/model_margins.py adds to each
port's arcs how much better the model read there, the worst of the two
modes. An output that read
better for hold gets a second, earlier clock-to-output arc
(``sdf_cond : "early"``), which OpenSTA uses for hold only. The margins are
listed in build/flow/views/model_margins.tsv. ``make views-readback`` fails
wherever a model reads more than 1 ps better than the flat netlist, at any
port, in either mode or corner.

.. list-table:: Inputs
   :header-rows: 1

   * - Group
     - Mode
     - External
     - Left inside
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - Setup slack at SS, models / flat
     - Hold slack at FF, models / flat
   * - ``req_*``
     - func
     - 360
     - 502
     - 292.3
     - 51.7
     - 114.6
     - 67.1
     - 37.5 / 37.5
     - 23.4 / 26.0
   * - ``resp_ready``
     - func
     - 400
     - 462
     - 267.2
     - 42.8
     - 120.3
     - 57.5
     - 22.4 / 22.4
     - 32.8 / 35.4
   * - ``fb_*``
     - func
     - 490
     - 372
     - 127.9
     - 35.7
     - 66.6
     - 60.4
     - 26.6 / 26.6
     - 37.6 / 40.3
   * - ``scan_en``
     - shift
     - 2000
     - 7973
     - 2606.0
     - 6.3
     - 1283.3
     - 34.2
     - 5189.9 / 5189.9
     - 58.1 / 58.1
   * - ``scan_in``
     - shift
     - 2000
     - 7973
     - 165.1
     - 56.7
     - 37.1
     - 78.1
     - 7635.5 / 7643.1
     - 12.2 / 12.2

.. list-table:: Outputs
   :header-rows: 1

   * - Group
     - Mode
     - External
     - Left inside
     - SS clock to output, late / early
     - FF clock to output, late / early
     - Setup slack at SS, models / flat
     - Hold slack at FF, models / flat
   * - ``req_ready``
     - func
     - 400
     - 462
     - 539.4 / 347.2
     - 294.7 / 198.9
     - 56.0 / 75.2
     - 76.8 / 76.8
   * - ``resp_*``
     - func
     - 360
     - 502
     - 515.8 / 323.3
     - 304.4 / 189.2
     - 121.1 / 140.1
     - 67.3 / 67.3
   * - ``scan_out``
     - shift
     - 2000
     - 7973
     - 422.6 / 340.2
     - 232.8 / 191.4
     - 7690.5 / 7704.6
     - 69.4 / 72.0

The clock to output is taken at 4 fF without derate, the late figure the
largest of the group and the early one the smallest. The flat run comes
within 0.5 ps of sign-off's figures. It reads 20.1 ps of setup at SS and
12.6 ps of hold at FF at the registers, against sign-off's 20.1 and 12.6
ps, and 75.2 ps of output setup and 151.3 ps of output hold at SS at the
ports, against sign-off's 74.8 and 150.9 ps.

With the margins, no port reads better with the models than flat, in
either mode or corner. Some ports still read worse, and the table gives the
largest such pessimism in each group, the worst of the two modes, from
``make views-readback`` on release 1.4.

.. list-table:: Pessimism left, model slack below flat slack (ps)
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``req_*`` inputs
     - 7.7
     - 0.9
     - 7.0
     - 2.7
   * - ``resp_ready``
     - 7.7
     - 0.8
     - 6.9
     - 2.6
   * - ``fb_*`` inputs
     - 7.7
     - 0.9
     - 6.9
     - 2.7
   * - ``core_rst_n``
     - 7.7
     - no check
     - 6.9
     - no check
   * - ``scan_en`` (shift)
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``scan_in``
     - 7.7
     - 0.9
     - 6.9
     - 2.7
   * - ``req_ready``
     - 19.2
     - 0.8
     - 9.7
     - 2.7
   * - ``resp_*`` outputs
     - 21.4
     - 0.9
     - 10.4
     - 2.7
   * - ``scan_out``
     - 21.8
     - 0.9
     - 10.5
     - 2.7

Most of what is left comes from one model serving both modes. The two SDCs
count their budgets from different reference registers, so a port's
difference moves by 0.8 to 7.7 ps between ``func`` and ``shift``, and the
margin takes the larger. The inputs read setup as flat in ``func`` and up
to 7.7 ps pessimistic in ``shift``, and hold as flat in ``shift`` and up
to 2.7 ps pessimistic in ``func``. At the outputs, setup stays 19.0 to
21.8 ps pessimistic at SS and 9.6 to 10.5 ps at FF in ``func``. One
possible reason, that the flat run's reference register arrives later than
the derated mean that the top uses, was not measured on release 1.4.

The margins hold for the conditions of the read-back: a BUFx2 on every
input and on ``core_clk``, which drives both instances, and 4 fF on every
output. They contain the derates and the difference between the models'
ideal clock edge and the BUFx2 edge. That edge had about 74 ps of slew at
the clock pin in the read-back of release 1.0's views (run record Hand-off
views read back), and the read-backs of releases 1.1 to 1.4 do not
report it. A top that gives the block's
clock pin or inputs slower edges than that BUFx2 should keep a few ps of
margin of its own at the inputs, or time the boundary flat.
``core_rst_n`` carries a margin of 124.7 ps at SS, because its one-period
bound ignores clock latency (Reset), so a top that times the reset as an
ordinary synchronous input will find it pessimistic by about that much.

Reset
-----

``core_rst_n`` is asynchronous and active low. It clears a two-flop
synchronizer at once, so ``req_ready`` and ``resp_valid`` fall as soon as it
falls and no feedback sample is taken while it is low. The release passes
the synchronizer and two more flops, and ``req_ready`` rises at the fourth
or fifth rising edge of ``core_clk`` after ``core_rst_n`` rises. A request
accepted in the first cycle of ``req_ready`` is handled normally. The
minimum reset is ``core_rst_n`` low across two rising edges of
``core_clk``. Both SDCs bound the reset
input to one period at the synchronizer's clear pins and give it no hold
check; sign-off's recovery slack there is 307 ps at SS (``signoff run``).
The top may share one reset between the two instances or give each its
own, and the interface specification, section Reset, gives what a reset
does at the ports.

Scan and modes
--------------

Each instance has 8 scan chains of 662 SDFH flops, 5,296 flops in all
(``make check-scan`` on the final database). Every flop inverts, because
SDFH has only an inverted output, and 662 is even, so a bit leaves
``scan_out[c]`` with the polarity it entered ``scan_in[c]``. The two
reset synchronizer flops, the table enable flop and the SRAMs are not on
the chains. One load takes 662 cycles, 6.62 us at the 100 MHz shift clock.
The top can join the chains of the two instances, ``scan_out[c]`` of one
instance to ``scan_in[c]`` of the other, for 8 chains of 1,324 flops. At FF
that hop has at least 191.4 ps of clock to output against at most 78.1 ps
of hold, so with both pins clocked at the same time it needs no hold
buffer.

The SRAM enables are low while ``scan_en`` is high and stay low until an
edge at which the block reset holds, so the tables keep their contents
through a shift and the reset after it. That reset counts only rising
edges of ``core_clk`` at which ``scan_en`` is low. After a shift the top
must hold ``core_rst_n`` low across two such edges, and it may lower
``core_rst_n`` before, with or after ``scan_en``.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - SDC
     - ``core_clk``
     - ``scan_en``
     - Port budgets
   * - ``func``
     - route_computer_func.sdc
     - 889 ps
     - held low by case analysis
     - as in the port tables, from the mean register arrival
   * - ``shift``
     - route_computer_shift.sdc
     - 10 ns (100 MHz)
     - held high by case analysis
     - 2,000 ps on every port

``scan_en`` must be low in functional mode. It reaches every scan flop and
clock gate, and needs 2,606.0 ps of setup at SS before the clock at the
pin (the model with its margin), so it may change only between shift
cycles. The models carry its arcs and the top holds it by mode. Both SDCs
are written out from the constraints that sign-off read, with their
budgets counted from one register's clock pin
(``u_min_tree.g_quad[2].winner[18]`` in ``func``, and
``u_reset_sync.reset_n`` in ``shift``, where the gated flops have
no clock in OpenSTA). They suit the block's netlist. With the models, the
top counts them from the instance's clock pin as given under Port timing.
With ``scan_en`` held high, OpenSTA passes no edge through the clock gates
and leaves endpoints unclocked (7,667 of them in the read-back of release
1.0's views, run record Hand-off views read back, a figure not measured on
releases 1.1 to 1.4), so in OpenSTA the top times shift with
``scan_en`` free, as flow/readback_flat.tcl does.

Known limits
------------

These are given in full in the Route computer interface.

* HyperX router IDs are ``{y, x}`` with ``x`` in the low ``k`` bits of the
  topology register. Every 2-D HyperX of up to 512 routers has
  power-of-two sides and fits. A fabric with other side lengths is
  numbered with gaps (a 3 x 5 fabric uses ``k`` = 2), and one whose sides
  need more than nine bits, such as 20 x 20, cannot be numbered.
* A feedback sample that arrives while eight samples wait is dropped and
  never seen. No sample is dropped while at most eight arrive in any 32
  consecutive cycles, and the NIC sends at most one every 16 cycles.
* A table write needs two free table cycles in a row, and the cycle between
  an update's read and write is not one. A write that meets an update
  therefore also loses that cycle, and samples arriving one every three
  cycles or faster hold back table writes, and the requests behind them,
  until the feedback queue is empty. No other cycle of acceptance is lost
  without back-pressure.
* The block holds up to three finished responses after ``resp_ready``
  falls and keeps later routes in its pipeline, so no response is lost or
  repeated. A receiver may wait for ``resp_valid`` before it raises
  ``resp_ready``. ``req_ready`` falls once the pipeline and the input
  buffer are full. The response fields other than ``resp_valid`` are
  meaningful only while ``resp_valid`` is high.
