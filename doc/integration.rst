Route computer integration
==========================

The NIC top carries two instances of ``route_computer``, one for each 400
Gb/s fabric port. Each is a flat ASAP7 macro with one clock, ``core_clk``,
and the same GDS, abstract, timing models, parasitics, netlist and SDC serve
both. These notes give what the top needs to place, power, clock and time
them. The figures come from the fresh-clone build of the release 1.1 flow
at commit 90c57e5 (run record Release 1.1 builds, section Third build),
from its final database and the views that ``make views`` writes from it.
Release 1.0 stays the signed-off design. Both sign-off runs of this
build, in ``make signoff`` and with ``--release``, ended in SIGNOFF FAIL,
because its setup slack (1.8 ps) and logic power (24.3 mW) miss the
release 1.1 goals of 9.4 ps and 24.0 mW, and because three rows of the
pending list no longer fail. Its abstract is byte for byte release 1.0's.
Each figure names the target that made it. The SRAMs' views are typical
only, so every figure that rests on an SRAM (its power, its clock pin, the
paths through it) is an estimate.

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

On the sustained workload at TT the block draws 62.8 mW (internal 32.3 mW,
switching 11.7 mW, leakage 0.8 mW, the clock network 6.9 mW, and the six
SRAMs at the 3 mW each that the specification gives), which is 90 mA at
0.7 V for each instance (``make signoff``, sign-off's power check, test
``workload``). Its static drop, with ideal supplies on its six M9 straps of
each net, is 1.00% on VDD (7.0 mV) and 1.10% on VSS (7.7 mV) (``make
signoff``, sign-off's IR check). The specification's 2% holds for each rail
from the top's supply to the cells, and the top's own drop to the block's
M9 straps adds to the block's. That leaves the top 1.00% (7.0 mV) on VDD
and 0.90% (6.3 mV) on VSS at each instance.

Clock
-----

``core_clk`` enters on M5 at x 65.772 um on the south edge. Its pin is 12.5
fF at SS and 13.4 fF at FF (the timing models). The insertion delay below
runs from an ideal edge at the pin, on the final database with its SPEF,
one corner a session, without derates (``make views-clock``).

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
     - 174.2
     - 234.7
     - 197.1
     - 157.5
     - 180.7
     - 77.2
   * - FF
     - 105.8
     - 145.5
     - 121.8
     - 101.6
     - 112.6
     - 43.9

The timing models assume a source latency of 0 and an ideal edge at the
pin, and fold the insertion delay into every arc. They also give the tree
as ``min_clock_tree_path`` and ``max_clock_tree_path`` (157.5 and 234.7 ps
at SS, 101.6 and 145.5 ps at FF, rising edge), and state in their
``comment`` the mean register arrival that the port budgets count from
(197.4 ps at SS, 122.0 ps at FF, from an ideal edge at the pin and without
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

    set_input_delay  -max [expr {360 + 1.05 * 197.4}] -clock core_clk \
        -reference_pin [get_pins u_rc0/core_clk] [get_ports rc0_req_dest*]
    set_input_delay  -min [expr {0.95 * 197.4}] -clock core_clk \
        -reference_pin [get_pins u_rc0/core_clk] [get_ports rc0_req_dest*]
    set_output_delay -max [expr {400 - 1.05 * 197.4}] -clock core_clk \
        -reference_pin [get_pins u_rc0/core_clk] [get_ports rc0_req_ready]
    set_output_delay -min [expr {-0.95 * 197.4}] -clock core_clk \
        -reference_pin [get_pins u_rc0/core_clk] [get_ports rc0_req_ready]

The top also keeps the 5% cell derate on the models, which scales their
clock-to-output arcs as the flat run scales the netlist's paths.
flow/readback_top.tcl writes the top's SDC this way, and in ``shift`` it
leaves ``scan_en`` free, as the flat run does (Scan and modes).

``write_timing_model`` sets the SDC's derates aside while it times the
arcs, and it times them from an ideal clock edge. The models that it
writes read up to 45 ps of setup and 28 ps of hold better than the flat
netlist at the inputs at SS, and up to 131 ps of hold better at the
outputs, whose single arc is the latest path. ``make views`` therefore
times the two-instance top with those models and the netlist flat, in both
modes and corners, and flow/model_margins.py adds to each port's arcs how
much better the model read there, the worst of the two modes. An output
that read better for hold gets a second, earlier clock-to-output arc
(``sdf_cond : "early"``), which OpenSTA uses for hold only. The margins
are listed in build/flow/views/model_margins.tsv. ``make views-readback``
fails wherever a model reads more than 1 ps better than the flat netlist,
at any port, in either mode or corner.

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
     - 204.5
     - 96.0
     - 80.6
     - 79.8
     - 81.1 / 81.1
     - 24.3 / 24.3
   * - ``resp_ready``
     - func
     - 400
     - 462
     - 221.9
     - 106.8
     - 114.6
     - 74.4
     - 23.5 / 23.5
     - 29.6 / 29.6
   * - ``fb_*``
     - func
     - 490
     - 372
     - 93.4
     - 120.0
     - 53.3
     - 84.0
     - 21.0 / 21.0
     - 31.9 / 31.9
   * - ``scan_en``
     - shift
     - 2000
     - 7973
     - 1567.7
     - 96.3
     - 1005.8
     - 69.5
     - 6188.9 / 6188.9
     - 34.6 / 34.6
   * - ``scan_in``
     - shift
     - 2000
     - 7973
     - 22.8
     - 120.7
     - -13.5
     - 86.4
     - 7734.1 / 7739.2
     - 17.7 / 25.2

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
     - 629.7 / 442.1
     - 329.8 / 242.7
     - 6.4 / 26.7
     - 105.2 / 112.7
   * - ``resp_*``
     - func
     - 360
     - 502
     - 600.4 / 298.3
     - 328.2 / 165.7
     - 77.8 / 97.1
     - 31.9 / 39.5
   * - ``scan_out``
     - shift
     - 2000
     - 7973
     - 471.7 / 349.0
     - 254.8 / 191.9
     - 7684.1 / 7698.6
     - 56.9 / 56.9

The clock to output is taken at 4 fF without derate, the late figure the
largest of the group and the early one the smallest. The flat run gives
sign-off's figures within 0.1 ps: setup 1.8 ps at SS and hold 12.1 ps at FF
inside the block, and 26.7 ps of output setup and 89.2 ps of output hold
at SS at the ports, against sign-off's 26.7 and 89.1 ps.

With the margins, no port reads better with the models than flat, in
either mode or corner. Some ports still read worse, and the table gives the
largest such pessimism in each group, the worst of the two modes, from
``make views-readback`` on the third build of the release 1.1 flow (commit
90c57e5), with its views rewritten by the current flow/views.tcl and
flow/model_margins.py (run record Timing models with the derates).

.. list-table:: Pessimism left, model slack below flat slack (ps)
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``req_*`` inputs
     - 5.1
     - 2.5
     - 5.0
     - 7.6
   * - ``resp_ready``
     - 5.1
     - 2.5
     - 5.0
     - 7.5
   * - ``fb_*`` inputs
     - 5.1
     - 2.5
     - 5.0
     - 7.6
   * - ``core_rst_n``
     - 5.0
     - no check
     - 5.0
     - no check
   * - ``scan_en`` (shift)
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``scan_in``
     - 5.1
     - 2.5
     - 5.0
     - 7.6
   * - ``req_ready``
     - 20.3
     - 2.4
     - 13.8
     - 7.5
   * - ``resp_*`` outputs
     - 21.8
     - 2.5
     - 15.0
     - 7.6
   * - ``scan_out``
     - 21.8
     - 2.5
     - 15.0
     - 7.6

Most of what is left comes from one model serving both modes. The two SDCs
count their budgets from different reference registers, so a port's
difference moves by 2 to 8 ps between ``func`` and ``shift``, and the
margin takes the larger. At the outputs, setup stays 14 to 22 ps
pessimistic, because the flat run's reference register arrives later than
the derated mean that the top uses.

The margins hold for the conditions of the read-back: a BUFx2 on every
input and on ``core_clk``, which drives both instances, and 4 fF on every
output. They contain the derates and the difference between the models'
ideal clock edge and the BUFx2 edge (about 74 ps of slew at the clock pin).
A top that gives the block's clock pin or inputs slower edges should keep
a few ps of margin of its own at the inputs, or time the boundary flat.
``core_rst_n`` carries a margin of 181.8 ps at SS, because its one-period
bound ignores clock latency (Reset), so a top that times the reset as an
ordinary synchronous input will find it pessimistic by about that much.

Reset
-----

``core_rst_n`` is asynchronous and active low. It clears a two-flop
synchronizer at once, so ``req_ready`` and ``resp_valid`` fall as soon as it
falls and no feedback sample is taken while it is low. The release passes
the synchronizer and two more flops, and ``req_ready`` rises within 6
cycles after ``core_rst_n`` rises. A request accepted in the first cycle
of ``req_ready`` is handled normally. The minimum reset is ``core_rst_n``
low across two rising edges of ``core_clk``. Both SDCs bound the reset
input to one period at the synchronizer's clear pins and give it no hold
check; sign-off's recovery slack there is 259 ps at SS (``make signoff``).
The top may share one reset between the two instances or give each its
own, and the interface specification, section Reset, gives what a reset
does at the ports.

Scan and modes
--------------

Each instance has 8 scan chains of 598 SDFH flops, 4,784 flops in all
(``make check-scan`` on the final database). Every flop inverts, because
SDFH has only an inverted output, and 598 is even, so a bit leaves
``scan_out[c]`` with the polarity it entered ``scan_in[c]``. The two
reset synchronizer flops and the SRAMs are not on the chains. One load
takes 598 cycles, 5.98 us at the 100 MHz shift clock. The top can join the
chains of the two instances, ``scan_out[c]`` of one instance to
``scan_in[c]`` of the other, for 8 chains of 1,196 flops. At FF that hop
has at least 191.9 ps of clock to output against at most 86.4 ps of hold, so with both pins
clocked at the same time it needs no hold buffer.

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
clock gate, and needs 1,567.7 ps of setup at SS before the clock at the
pin (the model with its margin), so it may change only between shift cycles. The models carry its arcs
and the top holds it by mode. Both SDCs are written out from the
constraints that sign-off read, with their budgets counted from one
register's clock pin (``gen_lane[6].u_lane.s4_congestion[7]`` in
``func``, and ``u_reset_sync.stage1_n`` in ``shift``, where the gated flops
have no clock in OpenSTA). They suit the block's netlist. With the
models, the top counts them from the instance's clock pin as given under
Port timing. With ``scan_en`` held high, OpenSTA passes no edge through
the clock gates and leaves 7,667 endpoints unclocked, so in OpenSTA the top
times shift with ``scan_en`` free, as flow/readback_flat.tcl does.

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
  Samples faster than one every three cycles hold back routes and table
  writes for as long as the burst lasts.
* The block holds up to three finished responses after ``resp_ready``
  falls and keeps later routes in its pipeline, so no response is lost or
  repeated. A receiver may wait for ``resp_valid`` before it raises
  ``resp_ready``. ``req_ready`` falls once the pipeline and the input
  buffer are full. The response fields other than ``resp_valid`` are
  meaningful only while ``resp_valid`` is high.
