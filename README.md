# Oughterard-RC route computer

`route_computer` is the adaptive route computer of a Slim Fly and 2-D HyperX
NIC, one instance per 400 Gb/s fabric port. For each route request it reads
the 16 candidate paths of the destination router from six 256x128 SRAMs,
prices every healthy candidate by first-hop load, path congestion and hop
count in 16 lanes, and returns the cheapest one, one route per cycle. It is
a flat ASAP7 macro with one clock, `core_clk`, at 889 ps (1.125 GHz) at SS,
with full scan.

![Placed lane quads](doc/placement_quads.png)

The cells of release 1.4's final database (commit da8d84f), drawn by `make
placement-groups`, with the six SRAMs in one row on the north edge, P0 C0
P1 P2 C1 P3 from west to east. The four lane quads lie in columns below
their path banks, with one copy of the health bitmap between the two quads
of each half, and the request parser and update unit sit in the strip below
the macros, next to their pins. doc/route_computer_1_4.png is release 1.4's
routed block (`make layout-picture`), doc/route_computer_1_3.png release
1.3's, doc/route_computer_1_2.png release 1.2's, doc/route_computer_1_1.png
release 1.1's and doc/route_computer.png
release 1.0's.

## Status

**Release 1.4, commit da8d84f, is the current release. It passes sign-off
and every own check, meets every limit of the specification and every
project goal, and is signed off.** In a fresh clone with an empty build
folder, `make signoff RECORD=--record` passed every stage, the sign-off run
and every own check, `views-clock` among them, and `signoff run
signoff/route_computer.toml --release` then gave `SIGNOFF PASS
route_computer: 29 passed` (run record Release 1.4 builds, section Release
build). Nothing stands in signoff/pending. The commits after da8d84f
change the records, the input of `views-clock-bad` and the form of one
tree-stage step that did not act in release 1.4. It has the RTL and constraints
of release 1.2, whose table macros stay disabled from a scan shift until
the block reset holds (Route computer interface, section Scan). Its clock
tree shares the crowded second-level net with a twin buffer, delays only
groups that are a whole step early, and is trimmed on the routed database
(Route computer design, section Clocking). `make check-clocks` reads
37.0 ps of skew at SS and 36.9 ps at FF against the project's 40 ps, and
`make views-clock` a mean flop insertion delay at SS of 154.1 ps against
the goal of 164.5 ps. Release 1.3 (commit 1b92abd) missed that goal with
167.7 ps, release 1.2 (commit 7373cbd) the skew bound with 59.9 ps, and
release 1.1 (commit 995f13d) overwrote table entries in a scan shift.

## Targets

Measured figures are from the release 1.4 build of commit da8d84f (`make
signoff RECORD=--record`, then `signoff run signoff/route_computer.toml
--release` at commit 1e3f67d, which changes only the pending list and the
recorded figures; run record Release 1.4 builds, section Release build;
the recorded figures in runs/signoff.csv). Release 1.3's figure (commit
1b92abd) stands in brackets where it differs.

| target | specification or goal | measured, release 1.4 (release 1.3) | check |
|---|---|---|---|
| clock `core_clk` at SS | 889 ps | setup WNS +20.1 ps, func and shift, SS, TT and FF | sign-off `slack` |
| setup goal | at least +9.4 ps | +20.1 ps, met | sign-off `goals` |
| hold at SS, TT and FF | 10 ps uncertainty; goal at least +6.5 ps | hold WNS +12.6 ps (+8.9 ps) at FF, met | sign-off `slack`, `goals` |
| placed cells | about 50,000 (ceiling 100,000); goal at most 44,000 | 43,604 (43,748), met; 36,451 with buffers and ties aside (sign-off's count) | sign-off `size`, `goals` |
| logic power on the workload at TT | goal at most 24.0 mW | 22.44 mW (22.49 mW), met | sign-off `power`, `goals` |
| skew over flops and SRAM clock pins | project's 40 ps at SS and FF | 37.0 ps at SS (34.0 ps) and 36.9 ps at FF (34.2 ps), met | `make check-clocks` |
| mean flop insertion delay at SS | 20% below release 1.0, at most 164.5 ps | 154.1 ps (167.7 ps), met | `make views-clock` |
| hold cells | reported, with the reason for those left | 1,777 (1,770): 912 on scan inputs, 865 on functional pins | `make cell-classes` |
| tables across a scan shift and the reset after it | keep their contents (interface, section Scan) | 0 words changed in 5 random shift rounds on the final netlist; 6 forced rounds on the RTL | `make check-scan-tables`, `make check-scan-reset` |
| sustained workload | matches the reference model | 3,003 responses compared, 0 mismatches, on the RTL | `make bench-workload` |
| route rate, one update per 16 cycles | at least 0.875 | 0.8753 | sign-off `goals`, bench `+test=workload` |
| latency without back-pressure | at most 12 cycles | 12 (10 with no table cycle) | sign-off `goals`, bench `+test=workload` |
| starting utilization | 56% | 55.71%, counted after the synthesis buffers are removed | `make check-floorplan` |
| outline, frozen | die area 25,962 to 25,963 um2 | die 131.544 x 197.370 um, core 129.060 x 193.590 um | sign-off `goals` |
| SLVT share | at most 28% of cells | 3.9% (3.7%) | `make check-vt` |
| clock slew at TT | at most 60 ps (sign-off's ASAP7 bar) | 42.2 ps (40.8 ps) | sign-off `clocks` |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | sign-off `routing` |
| static IR drop | 2% per rail | 1.01% on VDD and 1.11% on VSS | sign-off `ir` |
| scan | full scan, 8 chains | 8 chains of 662 flops | `make check-scan` |
| mutants | sign-off's bars | 27 of 30 and 20 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches | 99.3% and 99.1% | sign-off `coverage` |

The bench rows come from sign-off's bench in the same release run and
from CI on commit 843816a, whose RTL and bench are those of da8d84f.

## Closed and open

Closed:
- The interface specification, the reference model and the plan, with
  three reviews and the tests that cover their findings (doc/).
- The RTL at full size (`LANES` = 16), with the health bitmap kept once for
  each half of the lanes since the RTL freeze (Route computer design,
  section RTL freeze), and the testbench written from the specification: all 12 runs
  pass, with coverage of 99.3% of lines and 99.1% of branches (the clear of
  the table enable flop by `scan_en` is the part that no bench run reaches).
- The table enable: the SRAMs see no enable from a scan shift until the
  block reset holds, checked on the final netlist with random shifts
  (`make check-scan-tables`) and on the RTL with a forced shifted state
  (`make check-scan-reset`), each with targets that must fail on the
  broken input.
- The whole flow from synthesis to GDS and hand-off views (flow/), with the
  lane quads and health copies fenced in columns for the first placement,
  an SLVT clock tree with leaves sized for their registers, a twin for
  the crowded second-level buffer and alignment on a global route, a clock
  trim by flavor swaps on the routed database, the hold
  touch-up routing the block again from its guides and placing its buffers
  on gate inputs with setup room, the global-route hold repair held to
  20 ps of setup, and the Vt recovery held to its floor.
- Release 1.4: every sign-off check at the release bars, the four goals
  of release 1.1 and every own check, among them `check-clocks` (37.0 ps
  at SS, 36.9 ps at FF) and `views-clock` (154.1 ps at SS against the goal
  of 164.5 ps; `views-clock-bad` fails with 204.1 ps).
- The hand-off views, read back in a two-instance top by `make
  views-readback`, with timing models that read no port more than 1 ps
  better than flat timing with the derates (Route computer integration,
  in doc/).
- CI (`make ci`): model tests, the lock, design, bench, mutants and
  coverage checks, the flow through placement with the tables-across-scan
  check on its netlist and the floorplan and scan check, the early
  sign-off of the placed database, the bench runs on the RTL with the stall
  and health copies assertions and the replay, and the RTL check of the
  tables across a shift.

Open:
- The clock trim can only slow groups down, or speed up cells that are not
  SLVT already, so a group that is late by wire under SLVT cells sets the
  top of its window. Its 37 ps window leaves 3 ps of the 40 ps skew bound
  for the hold touch-up and the Vt recovery after the trim, which moved it
  by 0.3 ps at SS and 0.1 ps at FF in release 1.4 (36.7 and 36.8 ps after
  the trim, 37.0 and 36.9 ps on the final database).
- A late clock gate with at most 24 registers drives them itself in the
  tree stage's later passes, but in release 1.4 no gate was still late
  then, so that step did not act in the release build. It acted on seven
  gates in trial D of the run record Release 1.4 builds.
- The net from the `core_clk` port to the root buffer keeps the default
  routing rule, since its pin stands 0.024 um from the `scan_en` pin and
  the trunk rule's spacing there gave a router violation.
- Mutants: three of 30 survive in sign-off's draw. A stuck bit 8 of the
  register address in the health word decode survives because no bench
  run writes a register address with bit 8 set. `table_armed` never set
  again, and the path bank enables without the table enable, survive
  because no bench run raises `scan_en`. `make check-scan-reset` kills the
  last two on the RTL, but every killing test needs a change to the locked
  testbench to count in sign-off, so none is in it.
- No bench run holds a health write at S4 or cuts it by a reset on purpose
  (design review finding DR25). The copies are held equal by an assertion
  in make's own RTL runs only, which none of sign-off's runs carries, and
  the same goes for the stall copies.
- The ECO cannot keep a routed database's wires on this placement: a
  detailed route in a session of its own stops with DRT-1231 on a health
  flop's SE pin even with nothing changed, so the hold touch-up routes the
  whole block again (28 minutes in the release 1.4 build).
- 1,777 hold cells stay, 912 of them on scan inputs: the ECO rounds that
  removed the hold cells which the routed wires no longer need are out of
  the chain since the placement columns. They draw 0.38 mW and are not
  needed for any goal.
- The table checks use one seed each, zero-delay simulation, and our own
  SRAM model. The gate-level check shifts the longest chain in two rounds
  of five; the RTL check forces one chosen state. The registers after a
  shift are not compared (design review finding DR27).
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
| `make ci` | the test command: model tests and directed cases, `signoff run signoff/route_computer.toml --only lock,design,bench,mutants,coverage`, the flow through placement with the tables-across-scan check on its netlist, the floorplan and scan check, `signoff --early` on the placed database, and `make ci-bench`; ends with a count of passed and failed steps |
| `make ci-bench` | sign-off's twelve bench runs in Verilator on the RTL with the stall copies and health copies assertions bound in, each run's transactions replayed through the reference model, the workload alone, and `check-scan-reset`; `bench-workload-bad`, `bench-stall-copies-bad`, `bench-health-copies-bad` and `bench-reset-write-bad` must fail |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `gds`, `views` | the flow stages, each saving a database under build/flow/ |
| `make signoff` | every stage that is out of date, the whole sign-off run, the floorplan check, the own checks, the views read-back and `views-clock`; `RECORD=--record` rewrites runs/signoff.csv |
| `make views-readback` | the abstract, both timing models in both modes, the netlist with its SPEF and the GDS, read back in a two-instance top; fails where a model reads more than 1 ps better than flat timing; `views-readback-bad` and `views-readback-optimistic-bad` must fail |
| `make views-clock` | clock insertion delay at the flops and SRAM clock pins on the final database, at SS and FF; fails when the mean flop insertion delay at SS is over 164.5 ps; `views-clock-bad` adds 50 ps of source latency and must fail |
| `make placement-groups`, `macro-channels`, `cell-classes`, `group-paths` | where each unit is placed (each quad under its banks, neighbouring quads apart), where the SRAM inputs are driven from, where the placed cells come from, and the worst paths of the lane groups, on the final database; each has a `-bad` target that must fail, and `group-paths-placed` times the same groups after the tree |
| `make power-split` | sign-off's per-instance power on the workload summed by cell class and flavor; `power-split-bad` must fail |
| `make layout-picture` | doc/route_computer_1_4.png from the final stage's picture |
| `make own-checks` | `check-scan` (scan shift through all 8 chains in Icarus), `check-scan-tables` (every SRAM word of the netlist across five random scan shifts, each ended with a reset, and port writes and an update after each), `check-scan-reset` (the same on the RTL with a forced shifted state; `check-scan-reset-armed-bad` and `check-scan-reset-enable-bad` apply the two mutants that sign-off's bench lets survive), `check-xprop` (four-state reset run), `check-vt` (SLVT share) and `check-clocks` (tree, skew and SRAM clock offset), each with a `-bad` target that must fail |

build/ is scratch and never committed. runs/runs.rst lists every run that
decided something, and runs/ keeps a record of each. runs/tools holds the
clock analysis scripts that the run records quote, and runs/trials the
tree-stage patches of trials that did not go into the flow, each applying
to the commit that its run record names (71894a1 for trials A to C of
release 1.4, 79bf896 for trial E's twin). Neither is part of the build or
CI.
