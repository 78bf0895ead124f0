Lane count from the trial placement
===================================

The plan sets ``LANES`` (12 to 16) to bring the placed cell count nearest
50,000, counted after the trial placement with hold repair.

The first synthesis with 16 lanes gave 39,141 cells with the six SRAMs (4,606
flops, 168 clock gates). The trial placement with scan flops, repair and the
trial hold repair gave 39,829 placed cells at 56.6% utilization (run
``synthesis_vt_mix``, LVT). One lane maps to about 1,850 cells, so 12 lanes
would give about 32,400.

================  ============  ===================
``LANES``         synthesized   placed, hold trial
================  ============  ===================
16 (measured)     39,141        39,829
12 (estimate)     about 31,700  about 32,400
================  ============  ===================

Sixteen is the largest count that the architecture accepts and the nearest to
50,000, so ``LANES`` stays at 16. The trial hold repair ran with ideal clocks,
so the clock tree and the hold buffers after it will add to the count. The
remaining gap to 50,000 is not filled: the estimate of the plan was high, and
no logic is added to reach a size.
