Hand-off views read back
========================

The hand-off views were rebuilt from the final database of the working
build, whose DEF and netlist are byte for byte those of the signed-off
build (run record Sign-off from a clean checkout), and then read back as
the NIC top reads them. The working build is older than the checkout, so
the views were rebuilt with ``make THREADS=4 -o
build/flow/final/route_computer.odb views``, which writes the views alone
(about 3.5 minutes). ``make views-readback`` then links a top with two
instances of ``route_computer`` (tests/cases/nic_top.v) from the technology
LEF, the cell LEFs and the block's abstract, times it with each timing
model in each mode with the handed-off SDC moved onto the top's ports,
times the block's netlist flat with its SPEF and the same SDC in OpenSTA,
and opens the GDS in KLayout. It takes about 2 minutes.

What was wrong
--------------

The first read of the existing views found six faults, all in the
generator, flow/views.tcl, and its Makefile rules.

=====================================  ====================================================  ====================================================
view                                   before                                                after
=====================================  ====================================================  ====================================================
SDC                                    one file, ``func`` only, written at SS alone          route_computer_func.sdc and route_computer_shift.sdc,
                                                                                             each in a session with SS and FF loaded
timing models, ``scan_en``             no arc: the ``func`` constraints hold it at 0         setup 1386.8 ps and hold 92.2 ps at SS, 905.1 and
                                                                                             72.4 ps at FF; the top holds it by mode
timing models, supplies                ``VDD`` and ``VSS`` as signal inputs                  ``pg_pin`` with a ``voltage_map``
timing models, area                    14,685.338 um2 (the cells), no semicolon              25,962.839 um2, the footprint
timing models, budget reference        not given                                             comment with the mean register arrival, 206.0 ps at
                                                                                             SS and 128.2 ps at FF
model constraints                      both corners' sessions wrote one                      one file for each corner
                                       route_computer_model.sdc, a race under ``make -j``
=====================================  ====================================================  ====================================================

The port budgets in the SDC count from the clock arrival at one register
near the mean (``-reference_pin``). A timing model folds that arrival into
its arcs, so without the figure the top could not apply the specification's
budgets to the models at all. The models now carry it in their ``comment``.

The other faults that were looked for were absent. The abstract came out byte for byte the same as before, with
every pin on its edge and layer (M4 west and east, M5 north and south). The
fast model carries fast delays: its clock tree path is 164.6 ps against the
slow model's 263.8 ps, and it is written at 0.77 V. No driving cell is
counted into the arcs, since the models' mean arrival (206.0 ps at SS) lies
about 40 ps under sign-off's (246.8 ps), which has a BUFx2 driving
``core_clk``. The RVT fast library was read twice, because its 211120 file
is a link to the 250407 file; it is now read once, which changed no figure.

One fault was found and not fixed, because it lies in
``write_timing_model``. The setup and hold arcs of the models carry no
on-chip variation. Timed without derates from an ideal edge, the netlist
asks exactly the models' arcs, and with the sign-off derates it asks more:

=================  =====  ================  ================  ==============
pin                model  arc               netlist, no OCV   netlist, OCV
=================  =====  ================  ================  ==============
``fb_dest[6]``     slow   hold 143.1        143.1             158.4
``fb_dest[6]``     slow   setup -76.2       -76.2             -61.6
``req_dest[0]``    slow   hold 80.0         80.0              98.5
``resp_ready``     slow   setup 150.3       150.3             166.3
``fb_dest[6]``     fast   hold 90.3         90.3              100.4
=================  =====  ================  ================  ==============

This is why a model written with the clock derates swapped gave the same
arcs to the last digit. The figures come from OpenSTA on the netlist and
SPEF with ``set_input_delay 0`` on the port and no driving cell, once
before and once after the derates of constants/func.sdc. The clock-to-output
arcs are written the same way, but the top can derate those (below).

Read-back
---------

Every check passes on the rebuilt views::

    readback slow func: pass: 114 model signal pins and 114 abstract signal pins; model lacks {}, abstract lacks {}
    readback slow func: pass: top links with 2 instances of route_computer
    readback slow func: pass: u_rc0 has 114 signal pins, 0 unconnected
    readback slow func: derates early 0.9500, late 1.0500 (route_computer_func.sdc)
    readback slow func: 226 port delays moved from the reference register to each instance's clock pin
    readback slow func: pass: check_setup: clean
    readback slow func: top setup WNS 34.0 ps, hold WNS 56.0 ps
    readback slow func: PASS
    readback flat slow func: setup WNS 9.4 ps, hold WNS 31.7 ps
    readback fast func: top setup WNS 175.3 ps, hold WNS 23.6 ps
    readback flat fast func: setup WNS 166.2 ps, hold WNS 6.5 ps
    readback gds: pass: die area 131.544 x 197.370 um from (0.000, 0.000), abstract 131.544 x 197.370 um
    readback gds: pass: 6 references to fakeram_256x128 (expected 6)
    readback gds: note: fakeram_256x128 is an empty cell in the GDS
    readback gds: pass: 116 of 116 abstract pins labelled in the GDS on their layer; missing [], labels without a pin []
    readback ports: PASS

The flat run equals sign-off (setup 9.4 ps at SS, hold 6.5 ps at FF), so
the netlist, SPEF and SDC views reproduce the signed-off timing.

The first read-back had the models read 45 to 59 ps better than the
netlist at the inputs at SS. Most of that was the top's SDC. The flat SDC
counts each budget from the reference register ``u_bank_p1.staging[24]``,
and OpenSTA takes that register's late arrival for a ``-max`` delay and its
early arrival for a ``-min`` delay, each with the BUFx2 on ``core_clk`` and
the 5% derate (269.2 and 224.3 ps at SS). The top dropped the BUFx2 and
added the plain mean, 206.0 ps, to both. At ``fb_dest[6]`` at SS the two
runs compare as follows (ps, ``report_checks -format full_clock_expanded``):

========================================  =======  =============  =============
term                                      flat     top, before    top, after
========================================  =======  =============  =============
clock at the block's ``core_clk``, late   36.4     0.0            62.0
clock at the block's ``core_clk``, early  29.4     0.0            56.1
budget reference, setup (late)            269.2    206.0          278.3
budget reference, hold (early)            224.3    206.0          251.8
input delay applied, setup / hold         490 / 0  696.0 / 206.0  706.3 / 195.7
hold requirement at the block's pin       209.9    143.1          205.1
setup slack                               174.0    216.4          200.2
hold slack                                31.7     72.2           56.0
========================================  =======  =============  =============

The top now keeps the BUFx2 on ``core_clk``, counts each delay from
``u_rc0/core_clk`` or ``u_rc1/core_clk`` with ``-reference_pin``, and adds
the mean arrival times 1.05 to a ``-max`` delay and times 0.95 to a
``-min`` delay. It also leaves the models under the 5% cell derate, which
scales their clock-to-output arcs as the flat run scales the netlist. Its
clock port drives both instances, 22.5 fF against the flat run's 11.3 fF, so
the edge at the pin is later (62.0 against 36.4 ps), but that arrival now
appears on both sides of every check. At ``fb_dest[6]`` the hold reference
from the pin, 195.7 ps, is within 0.8 ps of the flat run's (194.9 ps),
and what remains is the hold arc itself: 30.4 ps, of which the missing
derate is 15.3 ps. The rest comes from the arcs being single values for an
ideal clock edge and a sharp input, where the flat run has the BUFx2 edges
(74 ps of slew at the clock pin), less 8.0 ps of the data port's BUFx2
driving the block's own port wire. We did not separate these two further.

The differences left, model slack less flat slack, worst port of each
group, before and after:

======  ==================  ===============  ===============  ===============  ===============
corner  group               setup, before    setup, after     hold, before     hold, after
======  ==================  ===============  ===============  ===============  ===============
SS      ``req_*`` inputs    50.6             34.3             47.1             30.9
SS      ``resp_ready``      45.1             28.9             43.5             27.3
SS      ``fb_*``            58.6             42.4             49.0             32.8
SS      ``req_ready``       -1.7             -19.1            not comparable   not comparable
SS      ``resp_*`` outputs  -0.9             -18.5            not comparable   not comparable
FF      ``req_*`` inputs    27.3             18.0             26.4             17.1
FF      ``resp_ready``      25.8             16.4             24.9             15.6
FF      ``fb_*``            26.6             17.2             31.8             22.5
FF      ``req_ready``       0.8              -8.8             not comparable   not comparable
FF      ``resp_*`` outputs  1.3              -8.7             not comparable   not comparable
======  ==================  ===============  ===============  ===============  ===============

At the inputs the models still read better, by the missing derate on their
arcs (15 to 20 ps at SS and about 10 ps at FF, from the table above) and
the ideal clock edge. At the outputs they now read worse. The derated
clock-to-output arc at ``req_ready`` is 582.9 ps against 585.6 ps in the
netlist from the pin, so the arc agrees within 2.7 ps, but the flat run's
reference register arrives 232.8 ps after the pin on its late side, 16.5
ps later than the derated mean. The earlier agreement within 2 ps was this
offset cancelling the missing derate of the arc. A model has one
clock-to-output table, the late one, so output hold cannot be read from it
at all. The integration notes give the top the flat figures and these
differences as margins.

Shift mode needed one change in the flat run. With ``scan_en`` held at 1,
OpenSTA passes no edge through the clock gates, and the first flat shift
run stopped on ``Warning: There are 7667 unconstrained endpoints.`` The
flat run now times shift with ``scan_en`` free, which adds the functional
paths at 10 ns. Its hold (32.9 ps at SS, 6.5 ps at FF) is within 1 ps of
sign-off's shift figures.

Seen failing
------------

``make views-readback-bad`` reads a copy of the abstract with the
``resp_ready`` pin removed (tests/cases/readback_drop_pin.sed) and fails::

    readback slow func: FAIL: 114 model signal pins and 113 abstract signal pins; model lacks {}, abstract lacks {resp_ready}
    readback slow func: FAIL: u_rc0 has 113 signal pins, 0 unconnected
    readback slow func: FAIL: u_rc1 has 113 signal pins, 0 unconnected
    readback slow func: FAIL: every port timed or held constant; untimed: {rc0_resp_ready rc1_resp_ready}
    readback slow func: 4 failed
    readback gds: FAIL: 115 of 115 abstract pins labelled in the GDS on their layer; missing [], labels without a pin ['resp_ready']
    readback ports: FAIL: 114 netlist ports and 113 abstract signal pins; netlist lacks [], abstract lacks ['resp_ready']
    readback ports: FAIL: slow model has 114 signal pins; lacks [], extra ['resp_ready']
    readback ports: FAIL: slow resp_ready: 0 top ports against 1 flat ports
    readback ports: 5 failed
    make: *** [Makefile:359: views-readback-bad] Error 1

Note that ``link_design`` linked the top without a word, although its
netlist connects ``resp_ready`` on both instances. The connection was
dropped silently, and only the pin counts and the untimed ports show it.

Clock
-----

``make views-clock`` reads the final database with its SPEF, one corner a
session, and measures the rising-edge insertion delay from an ideal edge at
``core_clk`` without derates::

    readback clock slow: flop insertion delay min 171.9, max 244.8, mean 205.6 ps over 4786 pins
    readback clock slow: sram insertion delay min 172.9, max 192.2, mean 184.6 ps over 6 pins
    readback clock slow: skew 72.9 ps over every flop and SRAM clock pin
    readback clock fast: flop insertion delay min 105.4, max 156.4, mean 128.0 ps over 4786 pins
    readback clock fast: sram insertion delay min 107.9, max 125.8, mean 116.6 ps over 6 pins
    readback clock fast: skew 51.0 ps over every flop and SRAM clock pin

The minimum and maximum equal the models' clock tree paths. The project's
own clock check (``make check-clocks``) reads 26 ps less at SS (mean 179.8
ps, skew 61.7 ps) from its own extraction. The cause was not looked into.

Not checked
-----------

The two instances were not timed flat together, only the block alone. The
abstract was not used in a placed and routed top, so the pin access on M4
and M5 and the landing on the M9 straps from the Pad layer are untried. The
GDS was compared with the abstract, not shape by shape with the signed-off
GDS. The two files differ in 576 bytes, which we take to be the time stamps
of their records; this was not verified.
