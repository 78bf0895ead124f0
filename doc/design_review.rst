Design review
=============

The plan was reviewed three times, each time against the requirements alone, and
the signed-off block was read through once more. Each finding below came
with a concrete case that fails. DR1 to DR13 come from the review of the
architecture and DR14 to DR17 from the review of the design specification
that followed, and each of them was settled in the plan or in the Route
computer interface before design work went on. DR18 to DR22 come from a
read-through of the signed-off block's documents, scripts and run records
against what its final database and bench show. DR23 to DR35 come from a
review of the changed plan, for the second health bitmap copy and the
placement columns, made from the requirements and the plan alone.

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

Review of the health copies and placement columns
-------------------------------------------------

The second copy of the health bitmap, the six columns of the first global
placement and the cell count with the copy were reviewed from the
requirements and the plan alone. DR23 and DR24 record cases that were worked
through and found sound, and DR25 to DR35 are the faults found, each with the
case that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR23
     - Checked and sound. A health write to word 2 between two routes whose
       candidates 3 and 12 both pass through router 40. The route ahead reads
       the old word in both halves at its S4, both copies load the new word
       at the edge that moves the token to S5, and the route behind reads the
       new word in both halves. With a path write or an update holding S1,
       the token is already past S1 and lands at its own S4 edge, and a token
       still in S1 waits there in order.
     - none
     - None needed. One enable per word drives both copies, so they change
       at the same edge.
     - Not covered by a run that the plan names (see DR25).
   * - DR24
     - Checked and sound. A health write held at S4 by back-pressure writes
       neither copy until the edge where the token leaves S4. With
       ``core_rst_n`` falling while the token is at S4, the write may still
       land at edge 1 or 2 in both copies, and both load all ones from
       edge 3. After the release the token valid bits are clear, so no
       write lands at the first edges.
     - none
     - None needed. This matches the Route computer interface, section
       Reset.
     - Not covered by a run that the plan names (see DR25).
   * - DR25
     - No run exercises the copies apart. An RTL fault confined to copy 1,
       such as its word w gated by the enable of word w + 1, changes only
       routes whose candidates in lanes 8 to 15 name a router in a word
       written to a value other than all ones. The plan says the testbench
       passes without a change and names no run that does this.
     - medium
     - An assertion in the project's own RTL runs holds the two copies
       equal at every edge after the first reset (tb/health_copies_check.sv),
       and ``make bench-health-copies-bad`` gates copy 1's words by the next
       word's enable and fails on it. The example case is weaker than stated:
       the testbench alone fails on that fault in 7 of its 12 runs, though
       not in the workload run. The directed run is not added, because the
       testbench files are locked.
     - ``make bench-rtl`` and ``make bench-workload``, the assertion on
       1,732 to 28,733 edges a run, and ``bench-health-copies-bad``. No run
       holds a health write at S4 or cuts it by reset on purpose.
   * - DR26
     - The plan defines ``write_s4`` as the S4 token ANDed with the
       pipeline's advance, but the block has two advance signals. If it took
       the next-state function, as S1 does, then when ``resp_ready`` falls
       the stall registers still let the token leave S4 at the edge that
       ends that cycle while the next-state value already says hold. Neither
       copy is written, and every later route sees the old word in both
       halves.
     - low
     - The plan now states that ``write_s4`` is the token ANDed with the
       inverse of the middle stall register, which also enables the token's
       own register, so the token cannot leave S4 unwritten.
     - ``+test=backpressure`` with the health copies assertion in ``make
       bench-rtl``. No run holds a health write at S4 on purpose.
   * - DR27
     - After a scan load, copy 0 word 2 holds 0x0000 and copy 1 word 2
       holds 0xFFFF. A route whose candidates 3 and 12 both pass through
       router 40 finds lane 3 unhealthy and lane 12 healthy, a response that
       no single bitmap gives. The plan allows a reset or a write of every
       word, but a write leaves the stall copies, weight copies and valid
       bits as shifted, and the Route computer interface, section Scan, does
       not say what must follow a shift.
     - low
     - The Route computer interface, section Scan, and the plan now require
       a reset before functional traffic after a shift, and the option of
       writing every word is dropped.
     - Not covered for the registers. ``make check-scan`` only shifts the
       chains, and ``make check-scan-tables`` compares only the table
       contents across a shift and the reset after it. The four-state
       Icarus run starts every flop unknown and checks the control outputs
       after reset, which is the nearest check.
   * - DR28
     - The plan disagrees with itself on the synthesis buffers. The Size
       section keeps all 3,817 and counts 57.01%, which fails the floorplan
       check of 56% plus or minus one point, and offers their removal as a
       possible fix. The Floorplan section says they are already removed
       before the cells are counted. Removed, they take at least 278 um2
       (3,817 BUFx2 at 0.0729 um2) off, so the check reads at most 55.90%
       and passes, yet repair puts back about 3,412 of them, 0.81 points
       more at the end by the plan's own trial. The 6% of added cells that
       sizes the columns also comes from a build that kept them, and with
       the buffers put back the quads reach about 0.57 rather than 0.53.
     - medium
     - Make the Size and Floorplan sections describe one flow. Count the
       starting utilization on the netlist that sign-off counts, say which
       one it is, and give the margin of the columns with the buffers that
       repair puts back. Removing buffers only before the count does not
       make the design smaller.
     - The floorplan check in CI on the first placement with the copy, and
       ``make cell-classes``.
   * - DR29
     - With the buffers kept, the copy leaves 129 cells under the goal of
       44,000 (42,908 plus 963 is 43,871). At the third build's rate of 286
       scan hold cells on 4,784 flops the 512 new flops need about 31, and
       up to 32 BUFx2 go in front of the new word gates if they come out
       early (section Clocking). That leaves about 66 cells for repair on
       1,024 health nets of fanout 8, so one buffer on 7% of them misses the
       goal. With the buffers removed as DR28 describes, the plan's trial
       (3,817 out, 3,412 back) puts the count near 43,470 instead.
     - medium
     - Settle DR28, then count the first placement and the routed database
       with the copy before the change lands. No logic is added or taken
       out to meet the count.
     - ``make cell-classes`` on the first placement and on the routed
       database, and sign-off's size figure.
   * - DR30
     - The groups leave out cells that must sit with the lanes. The band
       below the columns is to hold the weights and the minimum tree. Each
       lane's weight copy is listed under Registers, and the level 1 and 2
       comparators are fed by the lanes rather than feeding them, so by the
       group rule neither joins a quad. A lane at the top of quad 0
       (y about 100 um) with its weight copy in the band (y under 34.68 um)
       gets at least 65 um of wire in front of S5, the tightest stage. At
       the 0.21 to 0.27 ps/um that the health paths showed, that is 14 to
       18 ps on the same wire whose 18.8 ps miss the copies were added to
       remove. S7, which the plan places inside each quad, gets the same
       distance.
     - medium
     - Each lane's weight copy and each quad's first two minimum levels
       joined the quad's group (flow/unit_groups.tcl), which took a quad
       from about 956 to 1,034 um2 and the columns from 65.5 to 70.3 um.
       A trial without them had missed setup at global route by 18.8 ps on
       quad 0's minimum levels.
     - ``make placement-groups`` on the final database, and routed timing
       at SS (run record Release 1.1 builds).
   * - DR31
     - For the first placement the script cuts the core to the rows, 108.27
       um tall instead of the frozen 193.59 um, and the plan says that the
       domains, groups and regions are taken away before repair but not
       that the core is put back. Left cut, the macros lie outside the core,
       and the abstract and the utilization are taken from the wrong
       outline.
     - low
     - The plan now states that the script restores the frozen core before
       repair. The floorplan check already compares the placed core with the
       frozen outline.
     - ``make check-floorplan``, in CI on every placement (``pass: core
       129.060 x 193.590 um``).
   * - DR32
     - The response pins sit at y 62.4 to 66.1 um on the east edge, where
       quad 3's column now reaches the edge, and the plan puts the response
       register in the band below 34.68 um. The Pins table still says the
       pins are next to the response register. The 28 um or more between
       them costs about 22 ps at 0.8 ps/um, within the 392 ps left on the
       ``resp_*`` outputs and the 157 ps left on ``resp_ready``.
     - low
     - None in the design, since the budgets hold. Correct the Pins table
       and give the distance.
     - Port budgets in timing of ``func`` at SS on the routed database.
   * - DR33
     - Each health column is as tall as the quads (65.5 um), so every
       lane's 512-to-1 select spans that height wherever the lane lies. A
       lane at the south-west corner of quad 2 (66, 36 um) reaches the top
       of copy 1 (96, 100 um) over 94 um each way, 188 um in all, inside
       the 176 to 217 um that carried 37 to 58 ps with one bitmap. A lane at
       mid-height in the middle of its quad needs about 98 um. The plan
       gives no estimate of the new S4 wire, and lane 9 must gain 7.6 ps to
       reach the goal of +9.4 ps.
     - low
     - State the estimate in the plan and measure the S4 health paths of
       the lanes at the top and bottom of each quad. If the stacked lanes
       keep more than about 45 ps of wire, place each lane as a full-height
       strip in its quad, which bounds the path near 120 um.
     - ``make group-paths`` on the first placement, and routed timing at
       SS.
   * - DR34
     - The macro table still gives the estimate on a 131.06 um core, so P3
       ends past the frozen core edge and the columns, which are in die
       coordinates, cannot be checked against it. On the frozen core (9.58
       um channels) the path-bank pin edges lie at x = 17.96, 60.98, 70.56
       and 113.58 um, each inside its quad's column, and C0 and C1 lie over
       health copies 0 and 1, so the alignment itself is sound.
     - low
     - The macro table now gives the frozen positions in die coordinates.
     - ``make check-floorplan`` (macro order, orientation, channels) and
       the bank table of ``make placement-groups``.
   * - DR35
     - Checked and sound. The strip above the columns (1,290 um2) takes
       about 630 um2, a density of 0.49, with 144 um2 left below 0.6. The
       band (4,230 um2) takes about 700 um2. Each health column holds 195
       um2 in 390 um2, with 39 um2 (535 BUFx2) left for scan hold and tree
       cells below 0.6. Each quad has about 190 um2 left. The load array in the
       band is at most about 150 um from a lane, but its 32-to-1 select is
       four levels shallower than the health select. The outline, pins,
       macro row and channels are unchanged, since the columns stop 10 um
       below the top row.
     - none
     - None needed.
     - ``make placement-groups`` on the first placement.
