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

One fault was found and not fixed. The input arcs of
``write_timing_model`` are more optimistic than the netlist: at
``fb_dest[6]`` the SS model asks 143.1 ps of hold, where the netlist under
the same conditions (ideal edges, the derates, no driving cell) asks 158.3
ps. We took this for the capture clock's on-chip variation, but a second
model written with the clock derates swapped gave the same arcs to the last
digit, so the cause is not known. That attempt was removed, and the
difference is measured instead (below) and given to the top in the
integration notes.

Read-back
---------

Every check passes on the rebuilt views::

    readback slow func: pass: 114 model signal pins and 114 abstract signal pins; model lacks {}, abstract lacks {}
    readback slow func: pass: top links with 2 instances of route_computer
    readback slow func: pass: u_rc0 has 114 signal pins, 0 unconnected
    readback slow func: 226 port delays moved from the reference register to the clock pin
    readback slow func: pass: check_setup: clean
    readback slow func: top setup WNS 50.2 ps, hold WNS 72.2 ps
    readback slow func: PASS
    readback flat slow func: setup WNS 9.4 ps, hold WNS 31.7 ps
    readback fast func: top setup WNS 184.7 ps, hold WNS 32.9 ps
    readback flat fast func: setup WNS 166.2 ps, hold WNS 6.5 ps
    readback gds: pass: die area 131.544 x 197.370 um from (0.000, 0.000), abstract 131.544 x 197.370 um
    readback gds: pass: 6 references to fakeram_256x128 (expected 6)
    readback gds: note: fakeram_256x128 is an empty cell in the GDS
    readback gds: pass: 116 of 116 abstract pins labelled in the GDS on their layer; missing [], labels without a pin []
    readback ports: PASS

The flat run equals sign-off (setup 9.4 ps at SS, hold 6.5 ps at FF), so
the netlist, SPEF and SDC views reproduce the signed-off timing. The models
in the top agree with the flat netlist at the outputs' setup within 2 ps.
At the inputs they read better than the netlist, port by port:

======  ================  ====================  ===================
corner  group             setup, models better  hold, models better
======  ================  ====================  ===================
SS      ``req_*``         50.6 ps               47.1 ps
SS      ``resp_ready``    45.1 ps               43.5 ps
SS      ``fb_*``          58.6 ps               49.0 ps
FF      ``req_*``         27.3 ps               26.4 ps
FF      ``resp_ready``    25.8 ps               24.9 ps
FF      ``fb_*``          26.6 ps               31.8 ps
======  ================  ====================  ===================

Part of this is the reference. The flat SDC counts the external delays from
one register's arrival on the early or late side that each check takes
(224.3 ps early for the hold at ``fb_dest[6]`` at SS, with the BUFx2 on the
clock), where the top counts them from the mean. The rest is the input
arcs' optimism above. A model has one clock-to-output table, the late one, so output
hold cannot be read from it at all. The integration notes give the top the
flat figures and these differences as margins.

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
    make: *** [Makefile:369: views-readback-bad] Error 1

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
