Design review
=============

The plan was reviewed twice, each time against the requirements alone, and
the signed-off block was read through once more. Each finding below came
with a concrete case that fails. DR1 to DR13 come from the review of the
architecture and DR14 to DR17 from the review of the design specification
that followed, and each of them was settled in the plan or in the Route
computer interface before design work went on. DR18 to DR22 come from a
read-through of the signed-off block's documents, scripts and run records
against what its final database and bench show.

The last column names the check that covers each finding. Testbench runs are
given by their ``+test`` name, and every one of them passes on the current RTL.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - The SRAM enable followed the early stall value while S1 followed a
       copy one cycle later. At each stall edge one route left S1 with the
       next route's table words and was misrouted.
     - high
     - S1, the input register and the lookup's SRAM enables use the same
       signal, the stall next-state function with the sequencer's hold.
     - ``+test=backpressure``, ready dropped for one and several cycles in
       every phase, distinct destinations
   * - DR2
     - The stall went through the ready flop, a master stall flop and the
       region copies, so it acted three cycles after ready fell, and a
       fourth response overflowed the hold buffer.
     - medium
     - Parallel stall registers loaded from one next-state function act at
       the end of the second cycle. Response register plus a 2-entry hold
       buffer.
     - ``+test=backpressure``, assertion on the holding edge and a count of
       responses presented after ready falls
   * - DR3
     - The latency was counted as 9 cycles, but with a register at the end of
       every stage ``resp_valid`` rises in cycle 10.
     - low
     - Latency stated as 10 cycles, 2 left for retiming.
     - ``+test=workload``, figure ``bench_max_latency_cycles`` against the
       goal of 12
   * - DR4
     - An update during back-pressure used the staging register of a held
       lookup, so the lookup was priced with another destination's
       congestion, or the update merged X.
     - high
     - The update unit captures its word in its own 128-bit register.
     - ``+test=feedback_hold``, ready held low while feedback arrives for
       other and for the same destinations
   * - DR5
     - A write W read word 10, an update then took the port for word 100,
       and W wrote word 100's data back into word 10, destroying 15 entries.
     - high
     - The sequencer sits outside every stall region, a granted operation
       always completes, and the stall only blocks new grants.
     - ``+test=write_stall``, ready falling in each cycle around path and
       congestion writes with feedback pending, then every entry of the
       touched words routed
   * - DR6
     - With the pipeline stalled, a one-cycle synchronous reset missed the
       flops behind closed clock gates, so pre-reset responses came out after
       reset and gated registers kept their old values.
     - high
     - The synchronized reset is ORed into every clock-gate enable. Minimum
       reset of two cycles.
     - ``+test=reset_stalled``, full and stalled pipeline, minimum length, a
       request in the first cycle after reset, and the four-state Icarus run.
       ``reset_registers`` runs after it in the same run and checks, through
       route results in every lane, that each register and each lane's copy
       of the weights returns to its reset value.
   * - DR7
     - With a plain two-flop synchronizer ``req_ready`` stayed high for two
       cycles after ``core_rst_n`` fell, so a request was accepted in reset
       and lost.
     - medium
     - Asynchronous-assertion synchronizer (off the scan chains) gating
       ``req_ready``, ``resp_valid`` and the feedback capture.
     - ``+test=reset_transfer``, reset in each cycle of a request, a response
       and a feedback transfer
   * - DR8
     - A 20 x 20 HyperX (400 routers) needs 10 bits of ``{y, x}`` and cannot
       be numbered.
     - medium
     - None in the design. Every 2-D HyperX of up to 512 routers has
       power-of-two sides and fits. A general side length would need a
       division in every lane. The Route computer interface states the
       numbering and the limit.
     - ``+test=hyperx``, k at 1, 4, 5 and 8, own router as destination, a
       padded fabric, and ``+test=cases``
   * - DR9
     - An update from SRAM to SRAM between two edges came to 924 to 968 ps
       against 889, and its merge select failed hold at FF.
     - high
     - Read at edge k, capture at k+1, write at k+2. A lookup may use k+1 and
       sees the old word, and a second write to that word waits.
     - Placed timing at SS and FF. ``+test=update_order``, updates and
       lookups to one word in every relative cycle
   * - DR10
     - S6 held three carry-propagate additions and the saturation, about
       990 ps derated against 862.
     - high
     - S5 forms both products and their sum in one compressor tree. S6 scales
       and adds the bias in carry-save form with one 18-bit adder. One spare
       cycle is kept.
     - Placed timing at SS, worst S5 and S6 paths in the run record
   * - DR11
     - S8 held minimum levels 3 and 4 and the wire to the east edge, 832 to
       871 ps, with no margin.
     - medium
     - Level 4 and the run to the east edge move to S9.
     - Placed timing at SS of S7 to S9
   * - DR12
     - The lane count was set from the synthesized count, but the target is
       placed cells, which add scan and SRAM hold buffers, the tree and
       repair.
     - medium
     - ``LANES`` is set from the trial placement after hold repair.
     - Run record of the trial placement with both counts and the chosen
       ``LANES``
   * - DR13
     - The macro row with 10 um channels fits only if the cells reach
       5,840 um2. At 5,500 um2 the channels are 9.5 um.
     - low
     - The channels take whatever width the outline leaves, with a 5 um
       minimum checked by the floorplan script.
     - Floorplan target script in CI, seen to fail on a narrowed outline

Design specification review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR14
     - HyperX, k = 4, own {y0, x0}, destination {y5, x3}, bias 16.0.
       Candidate 0 through {y0, x3} has a weighted sum of 10.0 and is
       minimal, but was charged the bias because its router is not the
       destination (36.0), so candidate 1, the destination itself with sum
       15.0 (30.0), won.
     - high
     - Fixed in the Route computer interface. A HyperX path is non-minimal
       only when its raw hop sum exceeds d(own, dest). Candidate 0 now costs
       20.0 and wins.
     - Reference model tests, ``+test=cases`` and ``+test=hyperx``
   * - DR15
     - The asynchronous clear of the synchronizer drove the synchronous reset
       directly, so reset could arrive in the middle of a table write cycle
       and clear the address and data registers before the write edge,
       writing a wrong word.
     - high
     - Two plain flops after the synchronizer, so the block reset asserts at
       a clock edge and the SRAM enables fall cleanly. The port gating stays
       asynchronous.
     - Timing in ``func`` at SS and FF, since the block reset now leaves a
       clocked flop and is timed like any data path. RTL simulation resets
       every flop at one edge and cannot show the hazard, so
       ``+test=reset_transfer`` and ``+test=reset_stalled`` cover only the
       behaviour at the ports.
   * - DR16
     - The pipeline stalled whenever ``resp_ready`` was low, even when it was
       empty. A receiver that waits for ``resp_valid`` before raising
       ``resp_ready`` never got a response.
     - high
     - Free-space stall. The pipeline advances whenever the response register
       and hold buffer can take every response that may still arrive.
     - ``+test=backpressure``, with ``resp_ready`` raised only after
       ``resp_valid``
   * - DR17
     - A feedback sample could not become visible a fixed number of cycles
       after ``fb_valid``, because its update waits behind the queue and
       request writes, so the testbench had no outcome to check.
     - medium
     - Fixed in the Route computer interface with a longest update delay
       D = 32 and a window in which the order is free. The reference model
       gives every response for a cut point anywhere in that window, and the
       testbench accepts any of them.
     - Reference model tests, ``+test=update_order`` and
       ``+test=feedback_hold``

Signed-off layout and bench
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR18
     - The plan and the README put each lane quad under its path bank, but
       the placement has no region or group. On the final database the quad
       centroids lie between x = 56 and 84 um, against banks centred at 9.6
       to 121.9 um, and the S4 health selects carry 37 to 58 ps of wire
       against the 9.4 ps left on the worst one.
     - medium
     - The plan's floorplan section and the README describe the placement
       as measured, with its cost. The table-data paths keep 400 to 670 ps
       of slack. Regions per quad are given as an estimate only, since a
       gain on S4 needs a bitmap copy per half, which the frozen RTL lacks.
     - ``make placement-groups`` and ``make group-paths`` on the final
       database, run record Placement of the units, SRAM input buffers and
       cell origins. ``make placement-groups-bad`` fails on a group that
       matches nothing.
   * - DR19
     - The plan said that the macro channels hold the SRAM input hold
       buffers behind a partial blockage, but the floorplan removes the rows
       of the macro band and blocks it whole, channels included.
     - low
     - The plan now says what the floorplan does and why (the channels keep
       their tracks for the pin wires). 12 of the 828 SRAM inputs have a
       hold buffer, and the address buffers sit 6 to 7 um below the pins.
     - ``make macro-channels``, same run record
   * - DR20
     - The 12,077 placed cells beyond sign-off's count of 35,942 were never
       split by origin, and the plan's 7,200 added cells were not measured.
     - low
     - The plan's size section splits them: 3,817 kept synthesis buffers,
       5,674 hold, 918 clock tree, 902 slew and wire repair, 652 setup
       repair, 113 port buffers and 1 tie, beside the planned and measured
       unit counts.
     - ``make cell-classes`` and ``make placement-groups``, same run record
   * - DR21
     - The stall registers of the four lane quads, the middle and the back
       are parallel copies of one next-state function, and only the bench's
       responses held them equal. A copy with an altered input fails only
       some runs.
     - medium
     - An assertion bound to the stall control holds every copy equal at
       every edge after reset. Sign-off's bench may not reach inside the
       design, so the assertion runs in the project's own RTL runs of every
       bench setting and in none of sign-off's runs. The netlists are
       checked through the bench's responses only.
     - ``make bench-rtl`` in CI. ``make bench-stall-copies-bad`` fails on a
       copy with an altered input.
   * - DR22
     - The specification did not say what becomes of a register write still
       in the pipeline when ``core_rst_n`` falls. RTL that keeps an S6 write
       through reset passes every earlier bench run.
     - medium
     - The Route computer interface, section Reset, states that such a write
       is never seen after the reset, which is what the RTL does, since
       reset clears the write valid bits of S2 to S6.
     - ``+test=reset_register_write`` in sign-off's run 6, five registers
       written 0 to 10 edges before the fall and read by a route after a
       minimum reset. ``make bench-reset-write-bad`` fails.
