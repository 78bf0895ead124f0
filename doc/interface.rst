Route computer interface
========================

The route computer takes route requests and table writes on its request port,
answers each route on its response port in request order, and takes congestion
samples on its feedback port. Everything here is seen at the ports, and it is
what the testbench and the reference model check. The block has one clock,
``core_clk``, and every port is sampled or driven on its rising edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - south
     - clock, 1.125 GHz in functional mode, 100 MHz in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - south
     - asynchronous reset, active low
   * - ``req_valid``
     - in
     - 1
     - west
     - request valid
   * - ``req_ready``
     - out
     - 1
     - west
     - request ready
   * - ``req_op``
     - in
     - 2
     - west
     - operation (see below)
   * - ``req_dest``
     - in
     - 9
     - west
     - destination router, or register address
   * - ``req_index``
     - in
     - 4
     - west
     - flow hash, or candidate index
   * - ``req_data``
     - in
     - 16
     - west
     - table entry or register value
   * - ``resp_valid``
     - out
     - 1
     - east
     - response valid
   * - ``resp_ready``
     - in
     - 1
     - east
     - response ready
   * - ``resp_none``
     - out
     - 1
     - east
     - every evaluated candidate is unhealthy
   * - ``resp_index``
     - out
     - 4
     - east
     - chosen candidate index
   * - ``resp_router``
     - out
     - 9
     - east
     - intermediate router of the chosen candidate
   * - ``resp_port``
     - out
     - 5
     - east
     - first-hop port of the chosen candidate
   * - ``resp_hops``
     - out
     - 3
     - east
     - hop count used in the cost (1 to 4)
   * - ``resp_cost``
     - out
     - 16
     - east
     - cost of the chosen candidate, u12.4
   * - ``fb_valid``
     - in
     - 1
     - north
     - congestion sample valid
   * - ``fb_dest``
     - in
     - 9
     - north
     - destination router of the sampled path
   * - ``fb_index``
     - in
     - 4
     - north
     - candidate index of the sampled path
   * - ``fb_sample``
     - in
     - 8
     - north
     - congestion sample
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs

Request and response follow the usual valid/ready rule. A transfer happens at
a rising edge where valid and ready are both high, and a sender holds its valid
and fields stable until then. The block never makes ``req_ready`` depend on
``req_valid`` in the same cycle. Feedback has no ready: a sample is taken at
every rising edge where ``fb_valid`` is high.

Requests
--------

.. list-table::
   :header-rows: 1

   * - ``req_op``
     - Operation
     - ``req_dest``
     - ``req_index``
     - ``req_data``
     - Response
   * - 0
     - route
     - destination router
     - flow hash
     - not used
     - one
   * - 1
     - path-table write
     - destination router
     - candidate
     - path entry
     - none
   * - 2
     - congestion-table write
     - destination router
     - candidate
     - congestion entry in bits 7:0, bits 15:8 ignored
     - none
   * - 3
     - register write
     - register address
     - not used
     - register value
     - none

A path entry is ``{router[8:0], port[4:0], hops_minus_one[1:0]}``, so bits
15:7 name the intermediate router, bits 6:2 the first-hop port and bits 1:0
the table's hop count less one. A congestion entry is an unsigned 8-bit
estimate. Every destination has 16 candidates in both tables, whatever the
number of lanes that the block evaluates.

The tables are not reset and hold unknown values until written. A route to a
destination with an unwritten entry among its evaluated candidates has an
undefined response, but it is still answered, in order.

Registers
---------

A register write changes one register. Addresses that are not listed are
ignored. Bits of ``req_data`` above a register's width are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset value
   * - 0x000 to 0x01F
     - health bitmap, word w
     - 15:0, bit j is router 16w + j (1 = healthy)
     - 0xFFFF
   * - 0x020 to 0x03F
     - load of first-hop port (address - 0x020)
     - 7:0, unsigned
     - 0x00
   * - 0x040
     - port weight
     - 5:0, u2.4
     - 0x10 (1.0)
   * - 0x041
     - path weight
     - 5:0, u2.4
     - 0x10 (1.0)
   * - 0x042
     - non-minimal bias
     - 15:0, u12.4
     - 0x0000
   * - 0x043
     - own router ID
     - 8:0
     - 0x000
   * - 0x044
     - topology
     - bit 4 HyperX (0 = Slim Fly), bits 3:0 X-field width k
     - 0x00

Route result
------------

The block evaluates candidates 0 to LANES - 1 of the destination, where LANES
is the parameter ``LANES`` of the design (12 to 16). Candidates from LANES to
15 are stored but never evaluated. For candidate i with path entry
``{router, port, hops_minus_one}`` and congestion entry ``congestion``:

1. ``unhealthy`` is set when the health bit of ``router`` is 0.
2. The hop count and the minimal flag depend on the topology.

   * Slim Fly: ``hops = hops_minus_one + 1`` and the path is non-minimal when
     ``router`` differs from the destination.
   * HyperX: a router ID is ``{y, x}`` with ``x`` in the low k bits (all nine
     bits when k is 9 or more, and no bits when k is 0). Let ``d(a, b)`` be the
     number of the two coordinates in which routers a and b differ (0, 1 or 2).
     The raw sum is ``s = d(own, router) + d(router, dest)``, the hop count is
     ``max(s, 1)``, and the path is non-minimal when ``s > d(own, dest)``.
     The table's hop count is not used.

3. The cost, in u12.4, is::

      sum  = load[port] * port_weight + congestion * path_weight     (u11.4)
      raw  = sum * hops + (non_minimal ? bias : 0)                    (18 bits)
      cost = raw > 0xFFFF ? 0xFFFF : raw

4. The chosen candidate has the smallest key ``{unhealthy, cost, rotated}``,
   where ``rotated = (i - hash) mod LANES`` and ``hash`` is the request's
   ``req_index``. Equal costs therefore go to the candidate that comes first
   counting from ``hash mod LANES`` upwards.

The response carries the chosen candidate's ``i``, ``router``, ``port``, hop
count and cost. ``resp_none`` is 1 when every evaluated candidate is unhealthy.
The other fields then still describe the candidate that the same key picks.

Example (Slim Fly, weights 1.0, bias 2.0): candidate 3 with load 5,
congestion 10 and two hops, router not the destination, costs
``(5 + 10) * 2 + 2 = 32``, which is ``resp_cost = 0x0200``.

A HyperX example with k = 4: own router 0x000 ({y 0, x 0}), destination 0x053
({y 5, x 3}). Candidate 0 through 0x003 ({y 0, x 3}) has s = 1 + 1 = 2, equal
to d(own, dest) = 2, so it is minimal and pays no bias. Candidate 1 through
0x053 has s = 2 + 0 and is minimal too. Candidate 2 through 0x010 ({y 1, x 0})
has s = 1 + 2 = 3 and pays the bias. Every 2-D HyperX of up to 512 routers has
power-of-two sides that fit this numbering. A fabric with other side lengths
is numbered with gaps (a 3 x 5 fabric uses k = 2 and x from 0 to 2). Sides that
need more than nine bits in all, such as 20 x 20, cannot be numbered.

Timing at the ports
-------------------

Cycle 0 is the cycle that ends with the edge at which a request is accepted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - route latency, no back-pressure, no table cycles pending
     - ``resp_valid`` with the response from cycle 10
   * - longest latency of a route that met no back-pressure and at most one
       table write or update while in flight
     - 12 cycles
   * - routes accepted per cycle, ``req_valid`` and ``resp_ready`` high
     - 1
   * - the same, with one feedback sample every 16 cycles
     - at least 7/8
   * - table cycles taken by a path or congestion write, or by an update
     - 2
   * - responses held after ``resp_ready`` falls
     - up to 3, none lost
   * - feedback queue
     - 8 samples
   * - longest update delay, ``D``
     - 32 cycles

Back-pressure is an edge at which a presented response is not taken. The
latency figures apply to a route with no such edge from 14 cycles before its
acceptance until its response is presented, so ``resp_ready`` low while no
response is presented does not count.

The response fields other than ``resp_valid`` are meaningful only while
``resp_valid`` is high, and may be unknown at other times.

Feedback updates take the table before requests, and samples beyond the queue
are dropped. The NIC sends at most one sample every 16 cycles.

A route is answered even while ``resp_ready`` is low, as long as the block can
hold the response, so a receiver may wait for ``resp_valid`` before it raises
``resp_ready``. The block holds up to three finished responses at the port and
keeps later routes in its pipeline, and ``req_ready`` falls once the pipeline
and the input buffer are full. No response is lost or repeated.

A table write needs two free table cycles in a row, and the cycle between an
update's read and write is not one. A write that meets an update therefore
also loses that cycle, and samples arriving one every three cycles or faster
hold back table writes, and the requests behind them, until the feedback
queue is empty. No other cycle of acceptance is lost without back-pressure.

Order of operations
-------------------

Requests take effect in the order they are accepted. A route sees every table
write and register write accepted before it, and none accepted after it.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - path or congestion write, then a route to that destination
     - the route sees the new entry, even in the next cycle
   * - register write between two routes
     - the first route sees the old value, the second the new
   * - two feedback samples to one word or one entry
     - applied in arrival order
   * - feedback sample and a route to the same destination
     - fixed outside the window below, free inside it
   * - congestion write accepted in cycle a, and a sample to the same entry
       taken in cycle f
     - the order is free when a - D < f < r - 10, where r is the first cycle
       in which the response to the first route accepted after the write is
       presented, and the entry then holds the result of one order or the
       other; otherwise the sample comes first when f <= a - D and last when
       f >= r - 10
   * - path write and a feedback sample to one word
     - independent, since they touch different tables
   * - two responses
     - in request order

A feedback sample taken at the edge that ends cycle f is applied to the table
by the end of cycle f + D, unless it was dropped. Samples that are kept are
applied in arrival order. For a route accepted in cycle a whose response is
first presented in cycle r:

* it sees every kept sample with f <= a - D,
* it sees no sample with f >= r - 10,
* between those, the route sees the samples up to some point in arrival
  order, and which point is free. A dropped sample is never seen.

A sample is dropped when it arrives with eight samples waiting. A sample waits
from the cycle after its arrival until its update has read the table. No
sample is dropped while at most eight arrive in any 32 consecutive cycles.
In a longer burst at least the first eight are kept.

Congestion update
-----------------

An update replaces the entry with ``old + ((sample - old) >>> 3)``. The
difference is a 9-bit two's-complement value and the shift rounds towards
minus infinity, so the result always lies between ``old`` and ``sample``. Old
100 and sample 0 give 87, and old 0 and sample 255 give 31.

Reset
-----

``core_rst_n`` may fall at any time. The minimum reset is ``core_rst_n`` low
across two rising edges of ``core_clk``.

* ``req_ready`` and ``resp_valid`` go low as soon as ``core_rst_n`` falls, and
  no feedback sample is taken at an edge where ``core_rst_n`` is low, so no
  port takes a transfer while the logic behind it is in reset. Samples may
  also be ignored after ``core_rst_n`` rises, until the first cycle in which
  ``req_ready`` is high. From that cycle on every sample is taken.
* Every request, response and sample in flight is discarded. A table write
  accepted before ``core_rst_n`` falls, or an update of a sample taken before
  it, is either made whole or not made at all, and which is free. This holds
  only for operations still in flight. A kept sample taken D or more cycles
  before the fall, and a table write followed by a route whose response was
  presented before the fall, are always made. Writes are made in acceptance
  order and updates in arrival order, so of those in flight, the ones made
  are the earliest of each. No other table entry changes, so the tables
  otherwise keep their contents.
* Registers take their reset values. A register write accepted before
  ``core_rst_n`` falls is never seen after the reset, however close to the
  fall it was accepted.
* ``req_ready`` rises at the fourth or fifth rising edge of ``core_clk`` after
  ``core_rst_n`` rises. A request accepted in the first cycle of ``req_ready``
  is handled normally.

Scan
----

With ``scan_en`` high, every scan flop shifts from ``scan_in[c]`` to
``scan_out[c]`` on chain c (0 to 7). The chains invert at every flop, because
the scan flop has only an inverted output. ``scan_en`` must be low in
functional mode. The scan chains are stitched after synthesis, so the RTL ties
``scan_out`` low. A shift leaves every register in an arbitrary state, the
copies of the stall and health registers included, so functional traffic
after a shift must start with a reset (section Reset). That reset counts only
rising edges at which ``scan_en`` is low, so ``core_rst_n`` must be low across
two such edges. It may fall before ``scan_en`` falls, with it or later.

The SRAMs are not on the chains and keep their contents through a shift. Their
enables are low while ``scan_en`` is high and stay low until an edge at which
the block reset holds, so a shift followed by the reset above leaves both
tables as they were written.
