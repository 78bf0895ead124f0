Sign-off with the frozen outline goal and the bench additions
=============================================================

The locked limits now hold the frozen outline as a goal on the die area,
between 25,962 and 25,963 um2. We ran the whole sign-off on the signed-off
build (the clean-checkout build of run record Sign-off from a clean checkout, flow of
commit 0841f06) with the checkout at commit 7d58d91, which adds the locked
goal and the bench changes: the register write test in run 6 and the
transaction log. No flow file changed, so the layout is the signed-off one.

::

    signoff run signoff/route_computer.toml -j 6 --out build/signoff/closure
    make own-checks

Both passed. Sign-off took 10 min 34 s and the own checks 2 min. The
figures equal those of runs/signoff.csv, so the record check passed and the
file was not rewritten.

::

    PASS  goals        4 of 4 items passed, 0 s
      bench_route_rate           0.8753 (at least 0.875)
      bench_max_latency_cycles   12 (at most 12)
      die_area_um2/min           25963 (at least 25962)
      die_area_um2/max           25963 (at most 25963)
    PASS  bench        15 of 15 items passed, 376 s
    PASS  gatesim      24 of 24 items passed, 456 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS route_computer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    check-scan: pass
    check-xprop: pass
    check-vt: pass
    check-clocks: pass

A first run at commit ac7c552, with the locked goal but before the bench
changes, gave the same verdict and figures (build/signoff/outline_goal).

=================  ================  ========
figure             runs/signoff.csv  this run
=================  ================  ========
setup slack (ns)   0.009364          0.009364
hold slack (ns)    0.006497          0.006497
power (mW)         65.1957           65.196
route rate         0.8753            0.8753
die area (um2)     25962.8           25963
=================  ================  ========

Not run here: the flow itself, which is unchanged since the signed-off
build. The stall copies assertion is not part of any sign-off run, since
sign-off's bench may not reach inside the design (``make bench-rtl`` runs
it).
