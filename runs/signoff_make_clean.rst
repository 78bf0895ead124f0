Sign-off from a clean checkout
==============================

``make signoff RECORD=--record`` ran in a fresh clone of the repository with
an empty build folder. The RTL and flow were those of commit 0841f06 (RTL
frozen at c552643), and the pending list that of df27db6, which emptied it
before the sign-off command ran. Every stage ran from its Makefile target,
then ``signoff run signoff/route_computer.toml -j 6 --record`` and the own
checks. The whole target took 136 minutes on 8 threads, with another flow
sharing the machine for its first hour. Each stage's figures equalled those
of the same flow run stage by stage in the working build (run record Frozen
RTL: lane weight copies, far clock sinks and slew margin), and the layout
picture was the same file byte for byte.

The verdict::

    PASS  electrical   13 of 13 items passed, 198 s
    PASS  slack        42 of 42 items passed, 198 s
    PASS  clocks       10 of 10 items passed, 388 s
    PASS  ir           2 of 2 items passed, 591 s
    PASS  gatesim      24 of 24 items passed, 632 s
    PASS  drc          3 of 3 items passed, 724 s
    PASS  mutants      2 of 2 items passed, 728 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=25963 core_area_um2=24985 cell_area_um2=6429.2 wire_length_um=4.9575e+05 power_mw=65.196 period_ns=0.889 setup_slack_ns=0.009364 hold_slack_ns=0.006497 ...
    SIGNOFF PASS route_computer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_floorplan: all passed
    check-scan: pass
    check-xprop: pass
    check-vt: pass
    check-clocks: pass

Not applicable, as sign-off states: ``antenna`` (the kit has no antenna
rules), ``levels`` (no hardened block inside), ``frozen``, ``rebuilt`` and
``faults`` (nothing listed), and ``record`` on the run that wrote the file.
A second ``signoff run`` on the same build after runs/signoff.csv was
committed compares the figures with it (section Record check below).

Worst setup path
----------------

The S4 health lookup of lane 1 (SS, func), from the lane's input register
through the router decode and the AND-OR select of the health bitmap::

     2    1.6411    0.0336    0.0673    0.3560 v gen_lane[1].u_lane.input_router[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    10   18.6900    0.0825    0.0486    0.4047 v _50086_/Y (BUFx2_ASAP7_75t_SL)
    10   20.0003    0.1307    0.0768    0.6027 ^ _65962_/Y (BUFx2_ASAP7_75t_L)
    10   15.8278    0.1049    0.0855    0.6881 ^ _65963_/Y (BUFx2_ASAP7_75t_L)
     1    8.8532    0.0951    0.1045    0.9188 v _66386_/Y (OR5x1_ASAP7_75t_L)
     1   10.0429    0.1329    0.0654    1.0454 ^ _66388_/Y (OAI22x1_ASAP7_75t_L)
                    0.1338    0.0067    1.0521 ^ gen_lane[1].u_lane.s4_unhealthy$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                        1.0614   data required time
                                        0.0094   slack (MET)

Worst hold path
---------------

A scan shift path at FF, from lane 12 to lane 14 through one hold buffer::

     2    0.9949    0.0126    0.0287    0.1663 v gen_lane[12].u_lane.s4_hash[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.8149    0.0055    0.0142    0.1805 v hold3322/Y (BUFx2_ASAP7_75t_R)
                    0.0055    0.0001    0.1806 v gen_lane[14].u_lane.s4_congestion[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.1741   data required time
                                        0.0065   slack (MET)

Congestion
----------

Global route ended with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              334097        121870           36.48%             0 /  0 /  0
    M3              465651        221359           47.54%             0 /  0 /  0
    M4              463878        140954           30.39%             0 /  0 /  0
    M5              542575        199866           36.84%             0 /  0 /  0
    M6              481412         88072           18.29%             0 /  0 /  0
    M7              489324         92719           18.95%             0 /  0 /  0

doc/congestion.png is the global router's congestion map, scaled to 320
pixels wide. The macro row is blocked on M1 to M4 and shows as full. Below
it, the two densest patches lie in the south-west and in the middle of the
cell region, and no layer reaches overflow there.

IR drop
-------

Static drop with each SRAM at 3 mW and the cells' power from the workload
run (65.2 mW in all at TT)::

    ir drop/VDD pass 1.0414 % (at most 2), 7.29 mV at clkbuf_2_1__f_gen_lane[7].u_lane.s5_clk (64.854, 39.96)
    ir drop/VSS pass 1.1046 % (at most 2), 7.73 mV at u_bank_p3.u_ram.u_ram (121.942, 153.576)

Record check
------------

With runs/signoff.csv committed (17c1ec4), ``signoff run
signoff/route_computer.toml -j 6`` ran again on the same build, at that
commit, in 11 minutes::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS route_computer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst paths and the IR figures above are from this second run's
reports, which equal the first run's figures.
