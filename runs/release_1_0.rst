Release 1.0
===========

Release 1.0 is commit 8635b6d. We made a fresh clone of it with an empty
build folder and ran two commands. ``make signoff RECORD=--record`` rebuilt
every stage from the RTL to the GDS and the hand-off views, then ran the
whole sign-off, the floorplan check, the own checks and the views read-back.
``signoff run signoff/route_computer.toml -j 6 --release`` then ran on that
build. Both ended in SIGNOFF PASS. signoff/pending holds nothing, and there
is no tb/pending.

The flow came out exactly as before. The recorded figures equal
runs/signoff.csv, so the file was rewritten unchanged and nothing was
committed for it. The final DEF and the layout picture are byte for byte
those of the clean-checkout build in the run record Sign-off from a clean
checkout.

=====================================  ====================  ==============================
step                                   time, 8 threads       result
=====================================  ====================  ==============================
``make signoff RECORD=--record``       113 min               exit 0, SIGNOFF PASS, 28 passed
``signoff run ... --release``          9 min 19 s            exit 0, SIGNOFF PASS, 29 passed
=====================================  ====================  ==============================

Verdict of the release run
--------------------------

::

    signoff 1.6d: route_computer (block, asap7)
    PASS  lvs          7 of 7 items passed, 107 s
    PASS  slack        42 of 42 items passed, 142 s
    PASS  clocks       10 of 10 items passed, 253 s
    PASS  bench        15 of 15 items passed, 309 s
    PASS  ir           2 of 2 items passed, 469 s
    PASS  gatesim      24 of 24 items passed, 478 s
    PASS  drc          3 of 3 items passed, 548 s
    PASS  mutants      2 of 2 items passed, 553 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_route_rate=0.8753 bench_latency_cycles=12 synth_cells=39811 die_area_um2=25963
      core_area_um2=24985 cell_area_um2=6429.2 wire_length_um=4.9575e+05 power_mw=65.196
      period_ns=0.889 setup_slack_ns=0.009364 hold_slack_ns=0.006497 timed_endpoints=21290
    SIGNOFF PASS route_computer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off gives these checks as not applicable. ``antenna`` does not apply
because the kit has no antenna rules, and ``levels`` because the block
holds no hardened block. ``frozen``, ``rebuilt`` and ``faults`` do not
apply because nothing is listed for them.

Own checks and read-back, from the same ``make signoff``::

    check_floorplan: all passed
    check-scan: pass        (8 chains of 598 flops)
    check-xprop: pass
    check-vt: pass          (SLVT 5.7% of cells)
    check-clocks: pass      (skew 64.9 ps at SS, 44.3 ps at FF; SRAM pins within 33.2 and 20.0 ps)
    readback flat slow func: setup WNS 9.4 ps, hold WNS 31.7 ps
    readback flat fast func: setup WNS 166.2 ps, hold WNS 6.5 ps
    readback gds: pass: 6 references to fakeram_256x128 (expected 6)
    readback gds: pass: 116 of 116 abstract pins labelled in the GDS on their layer
    readback ports: PASS

Worst setup path
----------------

The worst setup path is the S4 health lookup of lane 1 at SS in ``func``::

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

The worst hold path is a scan shift path at FF, from lane 12 to lane 14::

     2    0.9949    0.0126    0.0287    0.1663 v gen_lane[12].u_lane.s4_hash[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.8149    0.0055    0.0142    0.1805 v hold3322/Y (BUFx2_ASAP7_75t_R)
                                        0.0065   slack (MET)

IR drop
-------

The static drop was computed with each SRAM at 3 mW and the cells at their
workload power, 65.2 mW in all at TT::

    ir drop/VDD pass 1.0414 % (at most 2), 7.29 mV at clkbuf_2_1__f_gen_lane[7].u_lane.s5_clk (64.854, 39.96)
    ir drop/VSS pass 1.1046 % (at most 2), 7.73 mV at u_bank_p3.u_ram.u_ram (121.942, 153.576)

Views built
-----------

``make views`` wrote these into build/flow/views/, and ``make gds`` wrote
the GDS into build/flow/final/:

==============================  ===========  =================================
file                            bytes        view
==============================  ===========  =================================
route_computer.gds              87,870,858   layout, SRAM cells empty
route_computer.lef              19,733       abstract
route_computer_slow.lib         94,429       timing model, SS
route_computer_fast.lib         94,229       timing model, FF
route_computer_slow.spef        98,412,040   parasitics, read at SS
route_computer_fast.spef        98,412,040   parasitics, read at FF
route_computer.v                5,758,333    netlist
route_computer_func.sdc         49,465       constraints, ``func``
route_computer_shift.sdc        50,034       constraints, ``shift``
==============================  ===========  =================================

Still open
----------

The margins are thin: 9.4 ps of setup and 6.5 ps of hold. The SRAM figures
rest on typical-only views. The timing models' setup and hold arcs carry
none of the on-chip variation derates (run record Hand-off views read
back). Antenna rules could not be checked, because the kit has none.
