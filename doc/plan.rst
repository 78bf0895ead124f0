Route computer design
=====================

The route computer picks an adaptive route for each packet that the NIC sends
into a Slim Fly or 2-D HyperX fabric. A request names the destination router
and carries a flow hash. The block reads the 16 candidate paths of that
destination and their congestion estimates from on-chip tables, prices every
healthy candidate by first-hop load, path congestion and hop count, and answers
with the cheapest one. The NIC carries two instances, one for each fabric port.
Each is a flat ASAP7 macro named ``route_computer`` with one clock,
``core_clk``, at 1.125 GHz (889 ps) at SS, 0.63 V and 100 C.

In normal operation the NIC issues one route request per cycle and the block
answers each in request order, ten cycles after it was accepted. Table writes
and register writes arrive on the same request port, in band, so they are
ordered with the routes around them. Congestion samples from the receive path
arrive on a separate feedback port, wait in an 8-entry queue and are folded
into the congestion table as a running average. What is seen at the ports is
given in the Route computer interface. This document covers how the block
implements it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Request input
     - Input register and 2-entry skid buffer at the west edge, ``req_ready``
       from a flop
   * - Decode
     - Splits routes, table writes and register writes, and turns a register
       write into a token that travels down the pipeline
   * - Table sequencer
     - Owns the address, data and enables of the six SRAM banks, and grants
       the table port to updates, writes and lookups
   * - Table banks
     - Six ``fakeram_256x128`` macros behind the table wrapper, with a 64-bit
       staging register for each bank
   * - Registers
     - Health bitmap (512 bits, one copy for each half of the lanes), load
       array (32 x 8 bits), port and path weights (one copy for each lane),
       non-minimal bias, own router ID, topology
   * - Candidate lanes
     - ``LANES`` copies (16 planned). Each lane prices one candidate
   * - Minimum tree
     - Four levels of 2-way comparison on the key ``{unhealthy, cost,
       rotated}``
   * - Response output
     - Response register and 2-entry hold buffer at the east edge
   * - Feedback and update
     - North-edge input register, 8-entry queue, and the update datapath with
       its own 128-bit word register
   * - Stall control
     - One next-state function and six parallel stall registers
   * - Reset synchronizer
     - Asynchronous-assertion synchronizer followed by two plain flops

Tables
------

The path table and the congestion table each hold 16 candidates for each of
512 destinations. A lookup reads all six banks in the same cycle at address
``dest[8:1]``, and ``dest[0]`` picks the 64-bit half. Each lane then receives
its 16-bit path entry and its 8-bit congestion entry, 384 bits in all.

.. list-table::
   :header-rows: 1

   * - Bank
     - Holds
     - Bits 63:0
     - Bits 127:64
     - Entry width
   * - P0 to P3
     - path entries of candidates 4b to 4b+3
     - even destination
     - odd destination
     - 16
   * - C0, C1
     - congestion entries of candidates 8c to 8c+7
     - even destination
     - odd destination
     - 8

Candidate i sits at bits 16(i mod 4) + 15 to 16(i mod 4) of its half in bank
P(i div 4), and at bits 8(i mod 8) + 7 to 8(i mod 8) of its half in bank
C(i div 8). The macros have no write mask, so every write and every update is
a read-modify-write of a whole 128-bit word. The tables are not reset. Their
entry formats are given in the Route computer interface, section Requests.

The platform's SRAM model drives ``rd_out`` to X whenever ``ce_in`` is low, so
read data is used only in the cycle after the read. A lookup captures it into
the bank's staging register, and an update into the update unit's own
register. The SRAM Liberty is typical only, so every SRAM figure below is an
estimate with the sign-off 10% derate applied (218 ps read becomes 240 ps, and
50 ps setup and hold become 55 ps).

Pipeline
--------

Cycle 0 ends with the edge at which a request is accepted. Each stage works in
its cycle and loads its register at the edge that ends it, so the response
register is loaded at the end of cycle 9 and ``resp_valid`` rises in cycle 10.
That leaves two cycles of the 12-cycle bound for retiming.

.. list-table::
   :header-rows: 1
   :widths: 8 8 56 14 14

   * - Stage
     - Cycle
     - Work
     - Path (ps)
     - Slack (ps)
   * - A
     - 0
     - request into the input register at the west edge
     - 470
     - 392
   * - S1
     - 1
     - decode, sequencer grant, SRAM address and enable
     - 560
     - 302
   * - S2
     - 2
     - SRAM read, half select, staging register
     - 330
     - 532
   * - S3
     - 3
     - 24 table bits and the request fields to each lane's input register
     - 390
     - 472
   * - S4
     - 4
     - health mux (512 to 1), load mux (32 to 1), HyperX hop count, minimal flag
     - 650
     - 212
   * - S5
     - 5
     - both 8 x 6 products and their sum, one compressor tree and one
       carry-propagate adder
     - 740
     - 122
   * - S6
     - 6
     - scaling by hops in carry-save form with the bias, 18-bit adder,
       saturation, tie key
     - 550
     - 312
   * - S7
     - 7
     - minimum levels 1 and 2, inside each quad
     - 700
     - 162
   * - S8
     - 8
     - minimum level 3
     - 430
     - 432
   * - S9
     - 9
     - minimum level 4, run to the east edge, response register
     - 525
     - 337

The path column is the estimated slow-corner path with the 5% late derate
applied, from clock to setup, and the slack is taken against 862 ps (889 ps
less 27 ps of setup uncertainty). Stage A counts the 360 ps input delay. These
are estimates made before synthesis, and the placed figures are to be measured.

The estimates use a few round numbers for the slow corner. A flop costs about
65 ps from clock to output and 25 ps of setup. A gate at fanout two with a
short wire costs 30 to 45 ps, and buffered wire about 0.8 ps/um. The budget for
logic and wire between two flops is therefore 862 / 1.05 - 65 - 25 = 731 ps,
which is about 18 gate levels at 40 ps.

S5 is the tightest stage. Its two products have six partial-product rows each,
and the twelve rows reduce to two in five carry-save levels before a 15-bit
adder. S7 is next, with two levels that each compare a 21-bit key and select
it with the 38 response bits. If either misses at placement, the spare cycle
goes there and the latency becomes 11.

Two more paths must close in one cycle. The update datapath runs from its word
register through a 16-to-1 byte select, the 9-bit subtraction, the add and the
merge into the SRAM's write data (about 765 ps, 97 ps slack, SRAM setup
estimated). The stall next-state function runs from the east-edge ready flop
to the SRAM enables and S1 (65 ps, 100 ps of logic, 300 um of wire at 0.8
ps/um, 55 ps of SRAM setup, derated to about 480 ps, 380 ps slack).

.. list-table:: Port budgets (functional mode)
   :header-rows: 1

   * - Ports
     - Edge
     - External delay (ps)
     - Left inside (ps)
     - Estimated path (ps)
   * - ``req_*`` inputs
     - west
     - 360
     - 502
     - 110 to the input register
   * - ``req_ready``
     - west
     - 400
     - 462
     - 110 from its flop
   * - ``resp_*`` outputs
     - east
     - 360
     - 502
     - 110 from the response register
   * - ``resp_ready``
     - east
     - 400
     - 462
     - 305 to the ready flop and the hold-buffer select
   * - ``fb_*``
     - north
     - 490
     - 372
     - 100 to the feedback register

Stall and flow control
----------------------

The stall is decided by free space at the output, not by ``resp_ready``
alone. ``resp_ready`` is registered at the east edge, and one next-state
function of that ready flop, the occupancy of the response register and hold
buffer, and the valid bits of S8 and S9 decides whether the pipeline holds in
the next cycle. The function counts the free places in the response register
and the hold buffer as if no response left, and counts the routes that can
still reach the response register before a stall could take effect. The
pipeline advances whenever the free places cover those routes, even with
``resp_ready`` low. A receiver that waits for ``resp_valid`` before it raises
``resp_ready`` is therefore answered, and with ``resp_ready`` held high the
pipeline never stalls for output space.

The next-state value is loaded into six parallel stall registers, one for each
quad of lanes and one each for the middle (staging and S3) and the back (S8,
S9) of the pipeline. Each copy drives the clock-gate enables of its own region,
so the stall acts at the edge that ends the second cycle after ``resp_ready``
falls. The responses that arrive in those two cycles go to the hold buffer,
which together with the response register holds the three responses allowed by
the Route computer interface, section Timing at the ports.

The input register, S1 and the SRAM enables of a lookup do not use a stall
register. They use the next-state function directly, combined with the
sequencer's hold. A lookup reads the SRAMs, and leaves S1, only when its
staging capture in the next cycle is certain to advance, so a route never
leaves S1 without its own read. Stage valid bits are ordinary flops behind the
same gates, so a held stage keeps both its data and its valid bit.

``req_ready`` comes from a flop. The skid buffer takes the request that may
arrive in the cycle in which ``req_ready`` falls, and ``req_ready`` falls once
the pipeline and the input buffer are full. With ``resp_ready`` high and one
feedback sample every 16 cycles, the only lost cycles are the two table cycles
of each update, so the block accepts 14 routes in every 16 cycles (7/8).

Table sequencer
---------------

The sequencer owns the macros' address, data and enables, and it lies outside
every stall region. In each cycle it grants the table port in this order:

1. the second cycle of a write or update already in progress,
2. the update at the head of the feedback queue, unless a write to the same
   word is still pending,
3. the request in S1, subject to the stall rule above.

A granted operation always completes its table cycles whatever the stall
does, and the stall only blocks new grants. This keeps a write from being
split by back-pressure or by an update.

.. list-table::
   :header-rows: 1

   * - Operation
     - Edge k
     - Edge k+1
     - Edge k+2
     - Table cycles
   * - lookup
     - read all six banks
     - staging capture
     -
     - 1
   * - path or congestion write
     - read the word
     - write the merged word
     -
     - 2
   * - feedback update
     - read the word
     - capture in the update register (the port is free for a lookup)
     - write the updated word
     - 2

A request-port write merges its new entry straight from ``rd_out``, because
the entry is already known. A feedback update needs a full cycle for its
arithmetic, so it captures the word at k+1 and writes at k+2. A lookup granted
at k+1 reads the old word, which is allowed because the update is not yet
visible. An update or write to a word with a write still pending waits until
that write is done.

Updates follow each other at most every third edge. A sample with seven others
ahead of it is therefore read within 1 + 7 x 3 + 2 = 24 cycles of its arrival,
counting two cycles for a request write already in progress, and written two
edges later. The update delay ``D`` of 32 cycles and the drop rule (Route
computer interface, section Order of operations) rest on this figure, with six
cycles of margin. Register writes do not use the table port. Their token
lands at the stage that reads the register, the health bitmap, load array,
own router ID and topology at S4, the weights at S5 and the bias at S6, so a
route sees exactly the register writes accepted before it.

Each lane has its own copy of the two weights, written together from the S5
token. With a single pair of weight registers, every weight bit fanned out to
the 96 product rows of all the lanes, and after routing the S5 sums of the
farthest lanes missed setup by up to 18.8 ps at SS on that wire alone (run
record Sign-off on the routed database after the ECO). The copies cost 192
flops and 32 clock gates.

The health bitmap is kept twice for the same reason. Lanes 0 to 7 read copy
0 and lanes 8 to 15 read copy 1, so each copy can sit between the two quads
that read it. With one bitmap, every lane's 512-to-1 health select ran from
the lane's router register to the bitmap and back. After routing those paths
carried 37 to 58 ps of wire on 176 to 217 um, and lane 9's was the worst
setup path of the block (section RTL freeze). One enable per word, decoded
once from the S4 token, opens the word's gate in both copies, so both copies
take every write at the same edge and reset to all ones together. Each word
of each copy has its own gate, which also keeps synthesis from merging the
two copies. They cost 512 flops and 32 clock gates.

Every lane evaluates the same route in the same cycle, and the copies never
differ in functional mode, so a route sees one bitmap in both halves. The
cases below follow from ``write_s4``, which is the S4 token ANDed with the
inverse of the middle stall register. That register also enables the
token's own register, so the token leaves S4 exactly at the edge where both
copies load its word.

.. list-table:: Health writes at the two copies
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A health write whose word holds the candidate router of lane 3 and of
       lane 12, with one route just ahead of the write and one just behind it
     - The token occupies S4, so no route looks up health in that cycle. The
       route ahead did its S4 lookup one cycle earlier and sees the old word
       in both halves. Both copies load the new word at the edge that moves
       the token to S5 and the route behind it into S4, which then sees the
       new word in both halves.
   * - A health write while a table write or an update holds S1
     - The table stall holds only the input register and S1. The token is
       past S1 and moves on, and the write lands at its S4 edge as usual,
       followed by bubbles.
   * - A health write held at S4 by back-pressure
     - ``write_s4`` is low while the pipeline holds, so neither copy is
       written. Both are written at the edge where the token leaves S4.
   * - The block reset asserting with a health write at S4
     - The reset is ORed into every gate enable of both copies, and the reset
       value takes priority over the write data, so both copies load all ones
       at that edge and at every later reset edge. The reset also clears the
       token, and the write is never seen after reset.
   * - Scan shift
     - The copies lie on the chains like any other flops and may hold
       different values after a load. Functional traffic after a shift
       starts with a reset, as the Route computer interface requires
       (section Scan), which loads both copies with all ones.

Congestion update
-----------------

Feedback is registered at the north edge and written into the 8-entry queue
(21 bits for destination, candidate and sample). The update unit takes
the head of the queue, reads the congestion word through the sequencer,
selects the byte at ``{dest[0], index[2:0]}`` within bank C(``index[3]``),
forms the 9-bit two's-complement difference ``sample - old``, shifts it right
arithmetically by three and adds it to ``old``. The result always lies between
``old`` and ``sample``, so it fits in eight bits without saturation. The
merged word is written back at k+2. The arithmetic itself is given in the
Route computer interface, section Congestion update.

Updates use the table while the pipeline is held by back-pressure, so the queue
drains under any ``resp_ready`` pattern. The update register is separate from
the lookup staging registers, so a lookup held by back-pressure keeps its data.

Clocking
--------

``core_clk`` enters at the middle of the south edge and is the only clock, in
both the functional mode and scan shift (100 MHz). Every clock gate is an
ASAP7 ICG cell behind the clock-gate wrapper, with its test enable tied to
``scan_en``. There is one gate for each pipeline stage of each lane, one for
each stage of the minimum tree and the staging registers, and one for each
wide register group (a health word of each copy, a load entry, each lane's
copy of each weight, the bias), 230 in all. The SRAM clock pins hang on the same tree as the registers.

The tree is built to the sign-off clock slew limit at the slow corner. Port
budgets count from the mean clock arrival at the registers, so the port
registers at each edge are kept within the sign-off skew limit of that mean.

The tree is built in flow/cts.tcl. The SRAM clock pins are taken off before
the tree builder runs, so that it does not build a macro tree of their own.
The builder then balances the 230 gates, which it clusters by eight, and
the 32 ungated flops, with SLVT buffers (BUFx4 to BUFx12, a BUFx16f root).
The flow then reshapes what the builder left, in this order:

- Leaves. The builder puts its root master, a BUFx16f, on every leaf; in
  LVT those 624 leaves drew 4.8 mW of the sixth release 1.1 build's 24.25
  mW of logic power. A leaf that drives only registers becomes a BUFx4 (up
  to 12 registers) or a BUFx8.
- Delay buffers. The builder holds every branch back by one or more of its
  delay buffers to match its deepest gated subtrees; the topmost one on
  each register's path is taken out, so every path loses a stage.
- Trunk. Buffers that drive only buffers, and those that drive gates, take
  the BUFx16f master.
- Gate roots. The builder starts every gated net with a root buffer of its
  own that only repeats the gate's output; that root goes, and the gate,
  now an ICGx5 in SLVT, drives the buffers below it. An ICGx5 has the
  ICGx1's clock pin (2.1 fF), so the gate, whose clock pin toggles at every
  edge, costs no more power.
- Deep gated nets. A gated net that the builder made more than one level
  deep (an SRAM staging gate, whose registers lie in two rows 70 um apart)
  gets one level of leaves, one for each cluster of at most 8 registers
  within 20 um.
- Alignment. A register group (the registers behind one gate or leaf
  buffer) that is early by more than a whole delay step (30 ps) gets a
  BUFx2 in front of its gate or leaf buffer. A group less early is left to
  the trim below, which lifts it by what it lacks, where a BUFx2 would
  have made it up to 15 ps late. A late group loses a delay buffer above
  it that drives nothing else; failing that, it moves up one level in the
  first pass, and in later passes its gate's BUFx4 leaves become BUFx8,
  and then a gate with at most 24 registers drives them itself. The
  passes are timed on a global route of the whole block, which each pass
  updates. Placement estimates take every clock net as a Steiner tree on
  M5 and missed trunk nets routed round their neighbours by up to 20 ps.
- Crowded second-level nets. The builder's four second-level buffers
  stand in one row beside the root buffer, and the groups moved up in the
  first pass load their nets. After that pass, a net on the root net with
  more than 10 loads gets a BUFx16f beside its driver, fed from the root
  net. The twin takes the farther half of the loads, and no level is
  added.
- Trunk rule. Nets that drive clock buffers keep twice the spacing on M4
  to M7. The net from the ``core_clk`` port to the root buffer keeps the
  default rule, because its pin stands 0.024 um from the ``scan_en`` pin
  and the router reads the trunk rule's spacing there as a violation that
  it cannot clear.
- SRAMs. Each SRAM gets a buffer of its own beside the nearest leaf, with
  BUFx2 delay cells that bring it to about 10 ps ahead of the mean register
  arrival; the early clock takes part of the SRAM inputs' hold off the
  hold buffers.

The global route of the tree stage is not the one that the block is
routed on, and single groups still move by 10 to 15 ps between the two,
so the routed tree is trimmed before the hold touch-up (flow/eco.tcl, step
``clock``). The trim times every flop and SRAM clock pin on the routed
extraction at SS and at FF, without derates, as the clock check does.
Clock cells above the latest pins first take faster flavors where that
keeps their subtree inside the window. Then, from the sinks up, a cell
whose pins lie more than 37 ps below the latest takes the fastest slower
flavor (LVT, then RVT) that lifts them into the window without passing the
latest pin or a clock slew of 60 ps at SS. Flavors share footprint and
pins, so the trim keeps every wire and the extraction stays exact. The
3 ps left of the bound cover the touch-up's new signal wires beside the
kept clock wires, which moved it by 0.3 ps at SS and 0.1 ps at FF in
release 1.4.

SLVT clock buffers and gates draw about 1.5 to 1.8 times the internal power
of LVT ones on every edge, so the first release 1.1 build's SLVT tree, with
BUFx16f leaves, drew more logic power than release 1.0. With leaves sized
for their registers the SLVT tree draws less than the LVT one did (run
record Clock tree with sized leaves, an SLVT trunk and one stage fewer,
which gives the trials behind these steps; the run record Clock tree, scan
order and hold cells for release 1.1 gives the earlier ones). The figures
that the tree reaches on the final database are in the run record Release
1.1 builds.

The specification gives no skew figure, so the clock check (``make
check-clocks``) applies the project's own limits at SS and FF. The skew over
every flop and SRAM clock pin must be at most 40 ps, and each SRAM clock pin
must lie within 44.5 ps (a twentieth of the period) of the mean flop
arrival. Release 1.0 allowed 88.9 ps of skew, a tenth of the period, and
read 64.9 ps at SS and 44.3 ps at FF. The project also aims at a mean flop
insertion delay at SS 20% below release 1.0's 205.6 ps, at most 164.5 ps
(``make views-clock``, which fails over it). Release 1.4 reads 37.0 ps of
skew at SS and 36.9 ps at FF, with its SRAM pins within 9.1 and 6.5 ps of
the flop mean, and a mean flop insertion delay at SS of 154.1 ps (run
record Release 1.4 builds).

Reset
-----

``core_rst_n`` is asynchronous and active low. It clears a two-flop
synchronizer at once. Two plain flops follow, and the block reset is taken from
the last one, so the block reset asserts and releases at a clock edge and every
flop sees it at the same edge. The synchronized reset acts synchronously,
because no ASAP7 scan flop has an asynchronous reset, and it is ORed into every
clock-gate enable so that flops behind a closed gate are reset too.

A separate port enable is the AND of the second synchronizer flop and the last
plain flop. It falls as soon as ``core_rst_n`` falls and rises with the
release of the block reset. It forces ``req_ready`` and ``resp_valid`` low and
blocks the feedback capture, so no port takes a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Edge
     - After ``core_rst_n`` falls
     - After ``core_rst_n`` rises
   * - at once
     - port enable low
     -
   * - 1
     - first plain flop low
     - first synchronizer flop high
   * - 2
     - block reset asserted
     - second synchronizer flop high
   * - 3
     - every valid bit, queue, buffer and register cleared
     - first plain flop high
   * - 4
     -
     - block reset released, port enable and ``req_ready`` high

Asserting the block reset at an edge is what protects the tables. The SRAM
enables are forced low while the block reset is high, so a write or update
whose write edge comes after the reset is dropped whole, and one whose write
edge came before is complete. An asynchronous assertion could instead clear the
address and data registers in the middle of a write cycle. The two plain flops,
rather than one, resolve the asynchronous change of the synchronizer before
the reset fans out.

A shift leaves the sequencer's flops, and the two plain reset flops, in any
state, so in the edges after a shift the sequencer could write before the
block reset holds. A third flop off the chains therefore also gates the SRAM
enables. ``scan_en`` clears it asynchronously, and it is set at an edge where
the block reset holds, which is also the edge that clears the sequencer. The
SRAMs thus see no enable from the first shift edge until the block reset has
been applied, and the tables keep their contents through a shift and the reset
after it.

The minimum reset is two rising edges of ``core_clk`` with ``core_rst_n`` low.
The block reset is then high at four edges or more. One edge would be enough,
because the reset also opens every clock gate. The reset behaviour at the
ports is given in the Route computer interface, section Reset.

Scan
----

Full scan uses 8 chains of SDFH flops. SDFH has only an inverted output, so
each chain inverts at every flop. The two synchronizer flops and the table
enable flop (section Reset) have an asynchronous clear and are kept off the
chains, and the SRAMs are not scanned.
The 5,296 scan flops make 8 chains of 662, and one load takes about 7 us at
100 MHz. The chain length follows from the flop count, so no script holds
it.

The chains are stitched twice. After the first global placement each chain
takes one vertical strip of the core, north through its west half and back
south through its east half, so that it starts and ends near the scan pins
on the south edge, and the timing-driven placement sees the chain wires.
Once the tree is built, flow/scan_reorder.tcl restitches each chain with the
same flops and ends so that it visits the flops of one leaf net in a row,
the leaves in the order of their mean stitch position and each leaf's flops
from the latest clock arrival to the earliest. A shift path between two
flops of one leaf has only that leaf's skew, a few picoseconds, where one
between leaves had up to the tree's skew. The chains make 943 leaf runs, and
at the tree stage the scan inputs behind a hold cell fell from 3,565 to 2,145
(run record Clock tree, scan order and hold cells for release 1.1). Most of those left are between flops of
one leaf, where clock to QN at FF less the SI hold time and the 10 ps hold
uncertainty falls short of the tree stage's 15 ps hold margin. On the
routed wires they keep 12 to 14 ps without their cell, so the ECO removes
them (section Size): 14 same-leaf scan hold cells remain in the release 1.1
flow. ``make check-scan`` compares the chains with the stitch record of the database it
reads (placement's, or the reordered one from the tree on) and shifts
every chain.

Size
----

The number of lanes, ``LANES`` (12 to 16, planned 16), is the sizing
parameter. The tables always hold 16 candidates, and candidates from ``LANES``
to 15 are stored but not evaluated. The target counts placed cells, so the
estimate includes what the flow adds after synthesis.

.. list-table:: Cell estimate
   :header-rows: 1

   * - Unit
     - Cells
     - Basis
   * - Candidate lanes
     - 30,000
     - 1,875 a lane: two 8 x 6 multipliers, hop scaling and saturation,
       512-to-1 and 32-to-1 muxes, about 130 flops
   * - Minimum tree
     - 2,500
     - 15 comparisons of a 21-bit key, each selecting the key and the 38
       response bits
   * - Table staging and bitmaps
     - 3,300
     - 384 staging flops, 768 register flops and their write decode
   * - Update unit, parser and interfaces
     - 5,500
     - queue, 128-bit word register and merge, input and output buffers
   * - Control
     - 1,500
     - sequencer, stall, register-write tokens
   * - Added by the flow
     - 7,200
     - SRAM input hold buffers (2 to 5 on each of 828 inputs), scan hold
       buffers (about one for four flops), clock tree, repair
   * - Total
     - about 50,000
     -

.. list-table:: Flop estimate
   :header-rows: 1

   * - Unit
     - Flops
   * - Registers (health, loads, weights, bias, own ID, topology)
     - 990
   * - Request input, skid buffer and S1
     - 130
   * - Staging registers
     - 384
   * - Request fields and register tokens, S2 to S9
     - 320
   * - Lanes (16 x 130)
     - 2,080
   * - Minimum tree, response register and hold buffer
     - 340
   * - Feedback register, queue and update register
     - 340
   * - Sequencer, stall and control
     - 100
   * - Total
     - about 4,700

The area follows from the counts. The flops are SDFHx1 after scan insertion
(0.36 um2), and the other cells average about 0.095 um2, between a NAND2xp5
(0.058 um2) and an AO22x1 (0.131 um2). That gives 4,700 x 0.36 + 45,300 x
0.095, about 6,000 um2. A lane with its share of the minimum tree is about
2,000 cells, so each lane removed saves about 4% of the block. Cells are
counted at the first synthesis and again after a trial placement with hold
repair, and ``LANES`` is then set to bring the placed count nearest 50,000.

The final database has 48,019 placed cells, taps, filler and macros aside.
Sign-off's size figure, 35,942, is the synthesized netlist (39,811 cells)
with its buffers and ties aside, so the difference of 12,077 is the
synthesis buffers that the flow kept and the cells that it added. A placed
cell is counted as synthesized when its name is in the synthesized netlist,
and every other cell carries the name prefix of the tool that made it
(``make cell-classes``).

.. list-table:: Placed cells beyond sign-off's count (final database)
   :header-rows: 1

   * - Class
     - Cells
     - Identified by
   * - Synthesis buffers, kept
     - 3,817
     - name in the synthesized netlist, buffer master (50 of 3,867 removed)
   * - Synthesis tie, kept
     - 1
     - ``TIEHIx1`` (1 of 2 removed)
   * - Hold buffers
     - 5,674
     - ``hold*`` from hold repair at the tree, global route and ECO, and
       ``hold_eco_*`` (6) from the hold touch-up
   * - Setup repair
     - 652
     - ``rebuffer*`` (641) and ``clone*`` (11, two of them cloned gates)
   * - Slew, capacitance and long wires
     - 902
     - ``wire*`` (517) and ``load_slew*`` (385) from repair_design
   * - Port buffers
     - 113
     - ``input*`` (65) and ``output*`` (48)
   * - Clock tree
     - 918
     - ``clkbuf_*`` and ``delaybuf_*`` (896), SRAM clock buffers
       ``clock_macro_*`` (19), far-sink buffers ``far_sinks_*`` (3)
   * - Total
     - 12,077
     - 48,019 less 35,942

Of the hold buffers, 3,573 feed only scan inputs and 12 sit in series with
an SRAM input, far fewer there than the estimate above assumed.

The release 1.1 flow (run record Release 1.1 builds, third build) places 42,908
cells, 6,966 beyond sign-off's count. The chains are restitched by clock
leaf after the tree and hold repair may take the kit's hold cells, which
brought the hold cells from 5,674 BUFx2 to 2,293 HB4xp67 on the routed
database. Of those, most sat on paths that the tree stage found just under
its 15 ps hold margin, one cell each, and an HB4xp67 adds 33 to 45 ps. So
the ECO removes every hold cell whose path keeps at least 12 ps of hold
slack at FF without it, on the extracted wires and after the Vt recovery
has slowed the data cells, and repairs hold to 8 ps afterwards
(run record ECO with kept wires, hold-cell removal and Vt recovery). 563 remain: 286 on scan inputs, 264 of them
between clock leaves, and 277 on functional pins. The clock tree has 754
cells instead of 918, since the root buffer of each gated branch is taken
out (section Clocking). The 3,817 synthesis buffers stay: removing them
before placement brought back 3,412 buffers on the same 807 nets and cost
0.81 points of utilization (run record Clock tree, scan order and hold cells for release 1.1). The table
below is release 1.0's. Synthesis
is flat, so a unit's count is its named registers and clock gates plus the
unnamed cells that feed that unit alone (``make placement-groups``).

.. list-table:: Cells by unit, planned and measured (final database)
   :header-rows: 1

   * - Unit
     - Planned
     - Synthesized
     - Added by the flow
   * - Candidate lanes, with the lane broadcast
     - 30,000
     - 30,762
     - 2,392
   * - Minimum tree
     - 2,500
     - 2,148
     - 104
   * - Table staging, bitmaps and registers
     - 3,300
     - 2,459
     - 147
   * - Update unit, parser and interfaces
     - 5,500
     - 1,794
     - 308
   * - Control
     - 1,500
     - 325
     - 114
   * - SRAM address, data and enable logic
     - (in the rows above)
     - 1,941
     - 452
   * - Logic shared by several units
     -
     - 331
     - 33
   * - Scan path buffers and clock tree
     - 7,200 (all added cells)
     - 0
     - 4,709
   * - Total
     - about 50,000
     - 39,760
     - 8,259

The synthesized column includes the kept synthesis buffers. The lanes came
out as planned, and the rest of the block is smaller than its estimate, so
the placed count stays below 50,000.

The second health copy, which the estimates above leave out, takes the
synthesized netlist from 39,811 to 40,774 cells, 963 more. Of those, 512 are
flops and 32 clock gates, and the copy adds no logic of its own. The fan-in
of the 16 lanes' S4 health flops comes to 76 fewer cells (8,145 against
8,221), since each health bit now drives 8 lanes rather than 16. The other
495 come from ABC's different mapping of the rest of the block.

The floorplan stage now removes the synthesis buffers (3,761 of this
netlist) before the cells are counted, where release 1.0 kept 3,817 of its
3,867 through placement. The starting utilization is
therefore counted on the netlist that sign-off's size figure also counts,
buffers and ties aside, with scan flops, taps and macros: 55.92% on the
frozen outline. With the buffers kept the copy would have raised it from
56.05% to 57.01%, outside the floorplan check's 56% plus or minus one
point. The timing-driven placement and repair put buffers back where wires
need them. The fifth release 1.1 build, the first with the copy, had
40,424 cells after placement repair, 43,019 after the tree and 43,486 after
global-route repair, against the goal of at most 44,000 placed cells. Its
ECO did not finish. The sixth build, the first on that flow to reach
sign-off, placed 43,527 cells, with the tree's 821 buffers among them.
Release 1.1, whose tree has sized leaves and one stage fewer, placed
43,316: 2,906 buffers that the timing-driven placement's repair keeps,
1,644 hold cells from the tree and global-route stages, 7 from the hold
touch-up, and the tree's 764 buffers among them (run record Release 1.1
builds, sections Sixth build and Release build). Its ECO keeps every hold
cell, since the rounds that removed the cells which the routed wires no
longer need are out of the chain. Release 1.4 placed 43,604, with 1,777
hold cells (run record Release 1.4 builds).

Floorplan
---------

The outline is a 1.5:1 rectangle, 1.5 times as tall as it is wide, with its
long edges west and east. The core fills the outline. Its area is set by the
starting utilization of 56%, counted as sign-off counts it (standard cells,
taps and macros over the core), and it is frozen at RTL freeze.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Macro area
     - 8,427 um2
     - 6 x 16.72 x 84 um
   * - Cell area
     - about 6,000 um2
     - Size section (estimate)
   * - Core area
     - about 25,760 um2
     - (6,000 + 8,427) / 0.56
   * - Width x height
     - about 131.06 x 196.83 um
     - sqrt(25,760 / 1.5), snapped to the 0.054 um site and 0.27 um row
   * - Channel width
     - about 10.25 um
     - (131.06 - 6 x 16.72) / 3
   * - Standard-cell region below the macros
     - about 14,750 um2
     - 131.06 x (196.83 - 84)
   * - Cell density in that region
     - about 41%
     - 6,000 / 14,750

The outline is taken from the measured cell area at the first placement. At
5,500 um2 the channels shrink to 9.5 um, and at 5,840 um2 they are 10 um. The
floorplan script fails if a channel comes out below 5 um.

The outline was frozen with the RTL at commit c552643. For that netlist the
rule gives the figures below, and the flow settings now fix the core width,
so a later netlist keeps the same core and die.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 131.544 x 197.370 um
   * - Core
     - 129.060 x 193.590 um (24,984.7 um2), 717 rows, from (1.242, 1.890) um
   * - Starting utilization
     - 56.05% (cells after scan, taps and macros over the core)
   * - Channel width
     - 9.58 um

The six macros form one row along the north edge, flush with it. None fits on
the west or east wall, because three stacked macros are 252 um tall. From west
to east the row is P0 C0 P1 P2 C1 P3. The pin edges face each other in pairs
across three channels (P0 and C0, P1 and P2, C1 and P3), the other edges abut,
and P0 and P3 touch the west and east core edges. In R0 the macro's pins are on
its west edge with ``clk``, ``ce_in``, ``we_in`` and ``addr_in`` at the north
end. Each macro is therefore placed in R180 (pins east) or MX (pins west), so
that the control and address pins sit at the south end of the pin edge, next
to the standard cells.

.. list-table:: Macro row on the frozen outline (x in die coordinates)
   :header-rows: 1

   * - Macro
     - x (um)
     - Orientation
     - Pin edge
   * - P0
     - 1.24 to 17.96
     - R180
     - east, into channel 1
   * - C0
     - 27.54 to 44.26
     - MX
     - west, into channel 1
   * - P1
     - 44.26 to 60.98
     - R180
     - east, into channel 2
   * - P2
     - 70.56 to 87.28
     - MX
     - west, into channel 2
   * - C1
     - 87.28 to 104.00
     - R180
     - east, into channel 3
   * - P3
     - 113.58 to 130.30
     - MX
     - west, into channel 3

Each channel carries the 534 pin wires of its two macros. The macros block only
M1 to M4, so the wires leave the channel on M5 and M7 over the macros as well
as on M3 in the channel. The vertical tracks in a channel and over half of each
neighbour are about 284 on M3, 560 on M5 and 420 on M7, so the pin wires take
under half of them even after the power straps. Across the whole width, the
1,602 macro wires meet about 5,600 vertical tracks below the row. The
floorplan removes every row that reaches into the macro band and its 1.08 um
halo, and puts a placement blockage over the whole band, channels included,
so that the channels keep their tracks for the pin wires. No standard cell
can be placed in a channel. The SRAM input buffers and the address and
write-data drivers sit in the top rows below the band. On the final
database 12 of the 828 SRAM inputs have a hold buffer in series (the
addresses of P0 and C0), the address buffers lie 6 to 7 um below the
address pins, 21 of 48 of them under a channel mouth, and the address
drivers are 22 to 88 um from the pins (``make macro-channels``, run record
Placement of the units, SRAM input buffers and cell origins).

The lanes are placed as quads under their path banks, so that a bank's 64
data bits drop straight into its quad, and each copy of the health bitmap
sits between the two quads that read it. The first global placement fences
six columns from west to east, quad 0, health copy 0, quad 1, quad 2,
health copy 1 and quad 3, with the same height (flow/place_regions.tcl).
A quad's group holds its lanes' named registers, each lane's copy of the
weights, the quad's first two minimum levels (S7) and every unnamed cell
whose logic feeds those alone, and a health group holds its copy's
registers and gates (flow/unit_groups.tcl). Two more fences sit in the
strip above the columns: the request parser at its west end, next to the
request pins, and the update unit in the middle, below the channel that
brings the feedback pins. Everything else places freely in that strip and
in a band below the columns.

Each column takes its group's cell area at a region density of 0.5, so
that the repair, hold and tree cells that the flow adds later, about 6% of
the cells in the third build of the release 1.1 flow, still leave the
quads below the placer's target density of 0.6. The health columns are as
narrow as that allows, and the quads share the rest of the core width. The
columns end 10 um below the top row. That strip of 1,290 um2 holds the
staging registers, the SRAM drivers, the update unit with the feedback
queue and the request parser (about 630 um2), next to the SRAM pins, the
feedback pins and the request pins. The request parser's and the update
unit's fences are as wide as their area at the region density needs over
the strip's height (10 um and 37 um). Both units take inputs whose
external delay leaves little time, and both feed clock gates with them,
which the tree clocks about 90 ps ahead of the registers. Left free, the
update unit went below the columns in one trial, 80 um south of the
channel that carries the feedback wires, and in another 22 um west of it,
and the feedback inputs missed setup at the queue's gates by 31 and 86 ps
after the tree (run record Placement along the data flow).

.. list-table:: Fences of the first placement (synthesized cells, scan flops swapped, fifth release 1.1 build)
   :header-rows: 1

   * - Group
     - Cells
     - Cell area (um2)
     - Width (um)
     - x and y (um)
   * - Quad 0 (lanes 0 to 3)
     - 7,455
     - 1,033.9
     - 29.49
     - 1.24 to 30.73, y 29.89 to 100.16
   * - Health copy 0
     - 544
     - 195.0
     - 5.55
     - 30.73 to 36.28, y 29.89 to 100.16
   * - Quad 1 (lanes 4 to 7)
     - 7,517
     - 1,036.1
     - 29.49
     - 36.28 to 65.77, y 29.89 to 100.16
   * - Quad 2 (lanes 8 to 11)
     - 7,420
     - 1,027.9
     - 29.49
     - 65.77 to 95.26, y 29.89 to 100.16
   * - Health copy 1
     - 544
     - 195.0
     - 5.55
     - 95.26 to 100.81, y 29.89 to 100.16
   * - Quad 3 (lanes 12 to 15)
     - 7,468
     - 1,033.0
     - 29.49
     - 100.81 to 130.30, y 29.89 to 100.16
   * - Request parser
     - 251
     - 50.1
     - 10.02
     - 1.24 to 11.26, y 100.16 to 110.16
   * - Update unit
     - 988
     - 182.6
     - 36.52
     - 47.51 to 84.03, y 100.16 to 110.16

The height follows from the total, (4 x 1,033 + 2 x 195) / 0.5 / 129.06 =
70.1 um (70.27 um with the largest quad), so the columns run from y = 29.89
to 100.16 um. The band below them (about 3,620 um2) holds the minimum
tree's last two levels, the response register, the load array and the
pipeline control, and the clock tree and hold cells that the tree stage
adds there.

The global placer takes a region only from a power domain's group, and it
counts every fixed object of the core into each region, so with the macro
band's blockage inside the core it diverged (GPL-0305). The script
therefore cuts the core to the rows for this one placement, then takes the
domains, groups and regions away and restores the frozen core before
repair, so that repair and legalization treat every cell alike. The
floorplan check compares the placed core with the frozen outline. A region made without a domain was
ignored (371 of 7,268 quad 0 cells inside it). The synthesis buffers are
removed in the floorplan stage, before the cells are counted, and the first
placement is timing-driven. The incremental timing-driven placement of
earlier builds did nothing (GPL-0156, every instance was already placed)
and is gone.

On the fifth release 1.1 build's routed database every quad's centroid lies
within the span of its banks (16.0, 50.9, 80.6 and 115.7 um for quads 0 to
3), the middle 80% of neighbouring quads are apart, and the S4 health
lookups keep +29.0 to +129.4 ps at SS with 28 to 58 ps of wire, before the
Vt recovery (``make placement-groups``, ``make group-paths``). With one
bitmap they kept +9.4 to +23.0 ps with 37 to 58 ps of wire at release 1.0.
The worst of them, quad 1's, still runs 176 um, because the select logic of
a lane spreads over the 70 um height of its health column.

.. list-table:: Pins
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - Position
   * - request
     - west
     - 33
     - y 97.1 to 100.2 um, at the top of the cell region and 11 um below
       P0, next to the request parser's fence at the west end of the strip
   * - response
     - east
     - 40
     - y 62.4 to 66.1 um, in the middle of the cell region, beside quad
       3's column. The response register lies in the band below the
       columns, its cells centred at (115.8, 24.1) um, about 40 um south of
       the pins
   * - feedback
     - north
     - 22
     - x 64.8 to 66.8 um, above channel 2, with the update unit's fence
       below the channel's mouth (the queue's cells centred at x 55.1 um)
   * - clock, reset, scan
     - south
     - 19
     - x 55.8 to 66.2 um, ``core_clk`` at x 65.8 um

The positions are those of the abstract (``make views``). Pins on the west
and east edges are on M4 and pins on the north and south edges on M5.

Power and layers
----------------

Signals use M2 to M7, with M1 for pin access. M8 and M9 carry only power.

.. list-table:: Power grid (starting values)
   :header-rows: 1

   * - Layer
     - Use
     - Direction
     - Width (um)
     - Pitch of each net (um)
   * - M1, M2
     - cell rails
     - horizontal
     - 0.018
     - 0.54
   * - M5
     - straps
     - vertical
     - 0.12
     - 10.8, and 21.6 over the macros
   * - M6
     - straps
     - horizontal
     - 0.288
     - 10.8
   * - M7
     - straps
     - vertical
     - 0.288
     - 21.6
   * - M8, M9
     - supply straps and block pins
     - horizontal, vertical
     - 1.0
     - 21.6

The macros' own supply is a set of M4 stripes across each macro. They join the
grid through the M5 straps over the macro, whose pitch is widened there so that
the pin wires can pass.

Static IR drop is at most 2% of the supply on each rail. At the typical corner
(0.7 V) that is 14 mV. The six SRAMs are counted at 3 mW each, 18 mW or 25.7
mA. The cell power is to be measured from the sustained-workload activity, and
the grid is planned for an allowance of 20 mW (28.6 mA). Spread over the
standard-cell region that is about 1.9 uA/um2, or 1.05 uA for each micrometre
of rail. With the platform's layer resistances (M1 70.4 and M2 46.2 ohm/um at
minimum width, 27.9 ohm/um together), a rail fed from both ends every 10.8 um
drops about 0.4 mV, and the via stack from M2 to M5 (about 46 ohm) about 0.5 mV.
The rails and their vias thus use about 1 mV of the 14 mV, and the rest is left
to the straps. The drop on each rail is to be measured by the sign-off IR run.

Synthesis maps to LVT first, so flops are LVT, and SLVT is used only where
repair needs it and in the clock tree (section Clocking). The project's own script holds SLVT to
28% of cells. In the kit's TT Liberty an RVT cell draws about 24% less
internal power than its LVT twin for logic, 47% less for buffers and
inverters and 16% less for flops, and the flavors share footprint and pins.
So the release 1.1 flow moves every data cell with setup slack to spare to
the next slower flavor on the routed database (flow/hold_repair.tcl,
``recover_vt``): cells with at least 200, then 120, 80 and 50 ps of setup
slack at SS, each pass setting back the cells whose slack then lies under
the 20 ps floor. Since the placement columns it runs last, after the hold
touch-up, which routes the block again when it adds a buffer, and a final
step puts back every swapped cell that lies on a path under the floor or
loads one of its nets (flow/eco.tcl). The clock tree's buffers and gates
keep the flavor that the clock trim left them, since the tree's arrivals
were balanced with them. No
wire changes, so the touched-up database's extraction times the result
(run record ECO with kept wires, hold-cell removal and Vt recovery; run record Release 1.1 builds, sections Sixth
build and Release build: 33,189 cells moved in release 1.1, and 33,873 in
release 1.4, run record Release 1.4 builds). Where a path lies under the floor before the recovery, its
data cells first move to the next faster flavor, and any that lie on or
load a hold path under 8 ps at FF go back (``speed_up_vt``).

Hold repair and setup share the short and long paths into the min tree's
winner registers, which meet in one gate ahead of D. OpenROAD's hold repair
lets a buffer take setup slack down to the setup margin it is given, so at
global route it is given 20 ps, and the hold touch-up puts each buffer on
the first input of the hold path that keeps 20 ps of setup with it, and
on the endpoint only where none does (run record Release 1.2 builds).

RTL freeze
----------

The RTL was frozen at commit c552643, after the first whole sign-off run
showed the weight broadcast to be the last timing problem that the RTL had
to solve. From then on an RTL change needs a reason from a report, a review
or a failing test, and that reason is written in the commit message and in
the run record of the change. The outline is frozen with it (section
Floorplan).

The first such change keeps a second copy of the health bitmap (section Table
sequencer). The S4 health lookups carry 37 to 58 ps of wire on 176 to 217 um
of path from each lane to the single bitmap and back (run record Placement of
the units, SRAM input buffers and cell origins), and the worst setup path of
the release 1.1 flow is lane 9's S4 health lookup, at +1.8 ps against a goal
of +9.4 ps (run record Release 1.1 builds, section Third build). Placement
regions alone would leave the outer quads 30 to 65 um from one bitmap. Ports,
latency, stall behaviour and every result are unchanged, and the testbench
passes without a change.
