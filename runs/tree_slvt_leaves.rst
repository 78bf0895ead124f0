Clock tree with sized leaves, an SLVT trunk and one stage fewer
===============================================================

The sixth release 1.1 build missed the logic power goal by 0.25 mW (24.25
against 24.0 mW) and both clock targets: 55.3 ps of skew at SS over flops
and SRAM clock pins (``make check-clocks``, limit 40 ps) and 222.3 ps of
mean flop insertion delay at SS (``make views-clock``, target 164.5 ps).
This record gives the reading of that build's power and tree, and the tree
trials that followed, all on its placement.

What the power went to
----------------------

The per-instance table of the sixth build's sign-off power run
(build/signoff/route_computer/power/instances.tsv, workload at TT) was
summed by cell. 683 clock buffers were BUFx16f in LVT and drew 4.83 mW,
7.1 uW each, more than the 5,296 flops' clock-driven internal power would
suggest for their loads. 624 of them were leaves that drive only registers,
7.4 flops on average: the builder puts its root master on every leaf.

A what-if on the sixth build's final database (``replace_cell`` on the
leaves, the sign-off run's TT SPEF and switching activity read as it reads
them, logic power summed over every instance but the SRAMs):

================================================  ==============  ================
leaves / other clock buffers / clock gates        logic power     mean late flop
                                                  at TT (mW)      arrival, SS (ps)
================================================  ==============  ================
BUFx16f LVT / LVT / LVT (sixth build)             24.249          228.9
BUFx12 LVT / LVT / LVT                            23.366          227.2
BUFx8 LVT / LVT / LVT                             22.581          226.7
BUFx4 LVT / LVT / LVT                             21.851          230.3
BUFx8 LVT / SLVT / LVT                            22.942          202.4
BUFx8 LVT / SLVT / SLVT                           23.020          196.8
BUFx8 SLVT / SLVT / SLVT                          23.496          192.8
BUFx4 SLVT / SLVT / SLVT                          22.474          195.7
================================================  ==============  ================

The arrival column is timed at SS on the final SPEF without the driving
cell or derates, like ``make views-clock``, but over the late arrival only,
so it reads about 6 ps above that target's mean of early and late. Small
leaves pay for the SLVT flavor above them: BUFx4 leaves in SLVT with every
other clock cell in SLVT draw 1.8 mW less than the sixth build and bring
the clock 33 ps sooner. The rest of the trials build the tree that way.

Tree trials
-----------

Each trial ran flow/cts.tcl on the sixth build's place.odb (3 to 7
threads; the tree stage gave the same figures at 7 and 8 threads). "flow"
is the stage's own mean register arrival at SS (placement parasitics,
driving cell and derates) and the register skew it reports. "ideal" is the
same database timed like ``make views-clock`` (no driving cell or derates,
mean of early and late flop arrivals), and "all pins" the spread of late
arrivals over flops and SRAM clock pins, as ``make check-clocks`` takes it.
On the sixth build the ideal mean read 227.4 ps at the tree and 222.3 ps
on the final SPEF, and the all-pin spread 59.9 and 55.3 ps.

====  ============================================  =====  ========  =====  ========  ======  =====
run   change (each on the row named)                flow   register  ideal  all pins  cells   setup
                                                    mean   skew      mean   spread            WNS
====  ============================================  =====  ========  =====  ========  ======  =====
6th   sixth build's tree                            303.5  41.2      227.4  59.9      43,018  14.2
A     SLVT, leaves BUFx4 up to 12 flops, else       262.6  38.4      194.4  50.4      42,947  15.1
      BUFx8
B     A, all 51 builder delay buffers out           252.8  53.1      181.8  61.6      42,899  15.2
C     B, staging gate one leaf level deep           252.3  61.4      181.3  67.6      42,876  15.8
D     A, topmost delay buffer of each path out,     245.8  43.9      178.1  58.6      42,867  15.7
      late groups up one level
E     D, staging gate one leaf level deep           245.1  38.1      177.4  46.5      42,926  15.1
F     E, gate drivers BUFx12                        244.1  35.4      176.5  46.4      42,924  15.2
G     F, BUFx4 leaves only up to 8 flops            242.3  34.9      174.9  46.9      42,840  15.1
H     F, BUFx4 leaves only up to 4 flops            241.3  37.0      173.9  47.5      42,830  0.7
I     F, gates clustered by 8                       237.2  48.1      169.7  61.7      42,779  15.2
J     F, gates clustered by 16                      315.9  143.8     227.6  137.9     44,038  1.4
K     F, trunk and gate drivers BUFx16f, a group    239.6  36.1      171.5  51.5      42,920  14.7
      moves up once
L     K, SRAM lead 15 ps                            239.5  36.1      171.4  41.1      42,927  14.7
M     L, gates clustered by 8                       229.0  48.9      161.3  52.5      42,833  13.9
N     L, gates clustered by 6                       249.7  83.8      181.5  108.5     43,686  10.2
O     M, SRAM lead 10 ps, staging leaves of 8,      229.0  43.6      161.3  41.5      42,830  13.9
      late gates' leaves BUFx8
P     O, leaves split at the box's middle within    229.2  37.5      161.4  36.7      42,872  14.8
      20 um, groups move up in the first pass only
====  ============================================  =====  ========  =====  ========  ======  =====

Figures are in ps, and cells are counted after the tree stage's hold repair.

What each step showed:

- A. Sized leaves and an SLVT tree: 33 ps off the ideal mean and 9.5 ps
  off the all-pin spread at the tree stage. This is the tree of commit
  1414f37.
- B, C. Every path had at least one of the builder's delay buffers except
  the 128 registers of two SRAM staging gates, whose gated nets the builder
  had made two and three levels deep. Removing all 51 delay buffers left
  those and other deep groups 35 ps late and the early ones 2 to 3 delay
  cells early, and the alignment put 84 cells back.
- D, E, F. Removing only the topmost delay buffer on each path takes one
  stage off every path that had one (8 cells), and the late groups that had
  none move up one level. Giving the staging gate one level of leaves
  brought the register skew back to 38 ps.
- G, H. Larger leaves load the gates: 1.6 and 2.6 ps for 0.3 and 0.6 mW
  more (what-if), and H lost setup. Not kept.
- I, J, N. The builder clusters the gates by four by default. By eight it
  saves a level of the register tree (36 leaf buffers for 65); by six and
  sixteen the alignment did not settle, since a group moved up loads the
  net above it and delays the groups there, which then move up in turn.
  So a group moves up once, and (P) only in the first pass.
- K. BUFx16f on the trunk and on the buffers that drive the gates: 5 ps.
  A what-if that swapped the final trunk of F after the alignment read 29
  ps, but that saving was not there once the alignment ran again.
- L, O. The SRAM lead sets the low end of the all-pin spread. The sixth
  build's SRAM inputs kept at least 28.4 ps of hold slack at FF on its
  final SPEF, so the lead was cut to 15 and then 10 ps; the tree stage's
  hold repair ended with 7 cells more and 3 fewer.
- O, P. With leaves of at most 8 registers, one staging leaf still spanned
  70 um, since that gate's registers lie in two rows 70 um apart with
  stragglers between them; splitting at the middle of the bounding box,
  within 20 um, gives the stragglers leaves of their own.

Tree P is the one taken on. The tree stage of the commit that carries it,
run from the committed files on 6 threads, gave P's figures exactly: ideal
mean 161.4 ps and an all-pin spread of 36.7 ps at the tree stage, against
targets of 164.5 and 40 ps on the final SPEF. On the sixth build the final
SPEF read 5.1 ps less ideal mean and 4.6 ps less spread than the tree
stage; that offset has not been measured for this tree, and its build is the test of it.

Power at the tree stage
-----------------------

Logic power was also estimated on the tree stage databases (placement
parasitics at TT, the sixth build's workload activity, whose names match
the unchanged nets): the sixth build's tree read 24.42 mW (24.25 mW at its
sign-off), A 22.58, F 22.56, F with BUFx8 leaves above 8 flops 22.87, L
22.84.

Not done
--------

The builder's own options for sink clustering size and diameter, and a
clustering of the gates by distance rather than count, were not tried. No
trial was routed; the figures above are placement-parasitic estimates.
