# Oughterard-RC route computer

`route_computer` is the adaptive route computer of a Slim Fly and 2-D HyperX
NIC, one instance per 400 Gb/s fabric port. For each route request it reads
the 16 candidate paths of the destination router from six 256x128 SRAMs,
prices every healthy candidate by first-hop load, path congestion and hop
count in 16 lanes, and returns the cheapest one, one route per cycle. It is
a flat ASAP7 macro with one clock, `core_clk`, at 889 ps (1.125 GHz) at SS,
with full scan.

![Placed lane quads](doc/placement_quads.png)

The cells of the sixth release 1.1 build's final database (commit 772a112),
drawn by `make placement-groups`, with the six SRAMs in one row on the
north edge, P0 C0 P1 P2 C1 P3 from west to east. The four lane quads lie in
columns below their path banks, with one copy of the health bitmap between
the two quads of each half, and the request parser and update unit sit in
the strip below the macros, next to their pins. doc/route_computer_1_1.png
is the routed block of the third build, on release 1.0's placement, and
doc/route_computer.png release 1.0's.

## Status

**Release 1.0, commit 8635b6d, is the signed-off design.** In a fresh clone
with an empty build folder, `make signoff RECORD=--record` and then `signoff
run signoff/route_computer.toml --release` gave `SIGNOFF PASS
route_computer: 29 passed` (runs/release_1_0.rst).

**Release 1.1 is not made.** Its sixth build (commit 772a112,
runs/release_1_1.rst, section Sixth build) is the first on the placement
columns and the RTL with two health copies to reach sign-off. It passes
every check and the goals on placed cells, setup and hold, but draws
24.25 mW of logic power against the release's goal of 24.0 mW, so sign-off
ends in `SIGNOFF OPEN route_computer (not signed off): 27 passed; open:
goals`. The project's targets for skew and insertion delay at SS are
missed as well. All three stand in signoff/pending with their figures.

## Targets

Measured figures are from the sixth release 1.1 build, made in one clone
that started with an empty build folder at commit 46989a5 and was brought
to 772a112, each stage rebuilt when its inputs changed, under `make
signoff` and `signoff run signoff/route_computer.toml --record`
(runs/release_1_1.rst, section Sixth build; runs/signoff.csv). Release 1.0's figure (commit
8635b6d) stands in brackets where it differs.

| target | specification or goal | measured, sixth release 1.1 build (release 1.0) | check |
|---|---|---|---|
| clock `core_clk` at SS | 889 ps | setup WNS +20.0 ps (+9.4 ps), func and shift, SS, TT and FF | sign-off `slack` |
| release 1.1 setup goal | at least +9.4 ps | +20.0 ps, met | sign-off `goals` |
| hold at SS, TT and FF | 10 ps uncertainty; release 1.1 goal at least +6.5 ps | hold WNS +14.6 ps (+6.5 ps) at FF, met | sign-off `slack`, `goals` |
| placed cells | about 50,000 (ceiling 100,000); release 1.1 goal at most 44,000 | 43,527 (48,019), met; 37,011 with buffers and ties aside (sign-off's count) | sign-off `size`, `goals` |
| logic power on the workload at TT | release 1.1 goal at most 24.0 mW | 24.25 mW (26.64 mW), missed | sign-off `power`, `goals` |
| skew at SS over flops and SRAM clock pins | project's 40 ps | 55.3 ps (64.9 ps), missed; 33.5 ps at FF | `make check-clocks` |
| mean flop insertion delay at SS | 20% below release 1.0, at most 164.5 ps | 222.3 ps (205.6 ps), missed | `make views-clock` |
| sustained workload | matches the reference model | 3,003 responses compared, 0 mismatches, on the RTL | `make bench-workload` |
| route rate, one update per 16 cycles | at least 0.875 | 0.8753 | sign-off `goals`, bench `+test=workload` |
| latency without back-pressure | at most 12 cycles | 12 (10 with no table cycle) | sign-off `goals`, bench `+test=workload` |
| starting utilization | 56% | 55.90% (56.05%), counted after the synthesis buffers are removed | `make check-floorplan` |
| outline, frozen | die area 25,962 to 25,963 um2 | die 131.544 x 197.370 um, core 129.060 x 193.590 um | sign-off `goals` |
| SLVT share | at most 28% of cells | 0.8% (5.7%) | `make check-vt` |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | sign-off `routing` |
| static IR drop | 2% per rail | 1.01% on VDD and 1.11% on VSS (1.04% and 1.10%) | sign-off `ir` |
| scan | full scan, 8 chains | 8 chains of 662 flops (598) | `make check-scan` |
| mutants | sign-off's bars | 29 of 30 and 20 of 20 (30 of 30 and 20 of 20) | sign-off `mutants` |
| coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage` |

The bench rows come from CI on commit 10221d3, whose RTL and bench are
those of 772a112.

## Closed and open

Closed:
- The interface specification, the reference model and the plan, with
  three reviews and the tests that cover their findings (doc/).
- The RTL at full size (`LANES` = 16), with the health bitmap kept once for
  each half of the lanes since the RTL freeze (doc/plan.rst, section RTL
  freeze), and the testbench written from the specification: all 12 runs
  pass with coverage of 100% of lines and branches.
- The whole flow from synthesis to GDS and hand-off views (flow/), with the
  lane quads and health copies fenced in columns for the first placement,
  the hold touch-up routing the block again from its guides, and the Vt
  recovery held to its floor.
- Every sign-off check at the release bars for release 1.0, and every check
  and the goals on placed cells, setup and hold for the sixth release 1.1
  build.
- The hand-off views, read back in a two-instance top by `make
  views-readback`, with timing models that read no port more than 1 ps
  better than flat timing with the derates (doc/integration.rst).
- CI (`make ci`): model tests, the lock, design, bench, mutants and
  coverage checks, the flow through placement with the floorplan and scan
  check, the early sign-off of the placed database, and the bench runs on
  the RTL with the stall and health copies assertions and the replay.

Open:
- Release 1.1 goals and targets (signoff/pending): logic power (24.25 mW
  against 24.0), skew at SS (55.3 ps against 40 ps) and the insertion-delay
  cut (222.3 ps against 164.5 ps). The 1,685 hold cells are the nearest
  part of the power miss: the ECO rounds that removed the hold cells which
  the routed wires no longer need are out of the chain since the placement
  columns. An SLVT tree met the insertion-delay cut once but drew 1.5 mW
  more, and an RVT tree, which would draw less, came 78 ps later and missed
  setup at global route, so the tree stays LVT.
- The ECO cannot keep a routed database's wires on this placement: a
  detailed route in a session of its own stops with DRT-1231 on a health
  flop's SE pin even with nothing changed, so the hold touch-up routes the
  whole block again (36 minutes).
- Mutants: one of 30 survives in sign-off's draw on the RTL with the health
  copies, a stuck bit 8 of the register address in the health word decode.
  No bench run writes a register address with bit 8 set. The test that
  kills it needs a change to the locked testbench, so it is not in.
- No bench run holds a health write at S4 or cuts it by a reset on purpose
  (design review finding DR25). The copies are held equal by an assertion
  in make's own RTL runs only, which none of sign-off's runs carries, and
  the same goes for the stall copies.
- Antenna rules are not checked, because the kit has none (sign-off reports
  the check as not applicable). The fakeram views are typical only, so
  SRAM paths and power are estimates.
- Known weaknesses of the bench: the reset test checks 64 of the 512 health
  bits of each lane in each pass; the HyperX width k cannot be seen at the
  ports after reset; the model accepts more outcomes than the hardware for
  samples that may be dropped; and the "met no stall" latency also counts
  routes slowed by one table cycle. When transactions are replayed across a
  reset, a table write counts as made once it is older than the bench's
  settling time, since the specification gives no bound.
- The model margins are taken in the read-back's own top, with a BUFx2 on
  every input and the clock, so a top with slower edges may read a port up
  to a few ps better than flat timing. The abstract was not tried in a
  placed and routed top.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this block, and OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`, asap7
platform), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3. Nothing else is fetched.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests and directed cases, `signoff run signoff/route_computer.toml --only lock,design,bench,mutants,coverage`, the flow through placement, the floorplan and scan check, `signoff --early` on the placed database, and `make ci-bench`; ends with a count of passed and failed steps |
| `make ci-bench` | sign-off's twelve bench runs in Verilator on the RTL with the stall copies and health copies assertions bound in, each run's transactions replayed through the reference model, and the workload alone; `bench-workload-bad`, `bench-stall-copies-bad`, `bench-health-copies-bad` and `bench-reset-write-bad` must fail |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `gds`, `views` | the flow stages, each saving a database under build/flow/ |
| `make signoff` | every stage that is out of date, the whole sign-off run, the floorplan check, the own checks and the views read-back; `RECORD=--record` rewrites runs/signoff.csv |
| `make views-readback` | the abstract, both timing models in both modes, the netlist with its SPEF and the GDS, read back in a two-instance top; fails where a model reads more than 1 ps better than flat timing; `views-readback-bad` and `views-readback-optimistic-bad` must fail |
| `make views-clock` | clock insertion delay at the flops and SRAM clock pins on the final database, at SS and FF |
| `make placement-groups`, `macro-channels`, `cell-classes`, `group-paths` | where each unit is placed (each quad under its banks, neighbouring quads apart), where the SRAM inputs are driven from, where the placed cells come from, and the worst paths of the lane groups, on the final database; each has a `-bad` target that must fail, and `group-paths-placed` times the same groups after the tree |
| `make own-checks` | `check-scan` (scan shift through all 8 chains in Icarus), `check-xprop` (four-state reset run), `check-vt` (SLVT share) and `check-clocks` (tree, skew and SRAM clock offset), each with a `-bad` target that must fail |

build/ is scratch and never committed. runs/runs.rst lists every run that
decided something, and runs/ keeps a record of each.
