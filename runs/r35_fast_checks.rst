r35: the grade's landing checks on its first routed layout
==========================================================

``make fast-ci`` ran on r34's routed grade at commit 75a404f's scripts (the
route was made before, so the step only confirmed it). It passed 14 of 14
steps in 14 min 22 s, 10 min 14 s of it in the layout sign-off, whose
routing check alone took 614 s.

::

   same_place: PASS, outline, 194 pins, 10 SRAMs and 15 unit areas as in the base
   PASS  bench        16 of 16 items passed, 30 s
   fast-stagger-fault: PASS (41 frames dropped, "BENCH FAIL: drops in stage 0: register 28 reads 00000029, ...")
   PASS  frozen       5 of 5 items passed, 211 s
   PASS  slack        39 of 39 items passed, 213 s
   PASS  routing      6 of 6 items passed, 614 s
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...
   spare_access: PASS, 1439 of 1439 free spares reachable (100.00%), the limit is 95%
   spare-access-fault: PASS (exit 1, "spare_access: FAIL, 1079 of 1439 free spares reachable (74.98%)")
   sram_reads: PASS, 304 read pins of 6 SRAMs go straight to a capture flop's D (80 unused)
   fast-ci: 14 of 14 steps passed

Sign-off's layout groups (placement, macros, grid, routing, antennas,
corners, parasitics, slack, clocks, electrical, constraints, exceptions and
frozen) passed 14 checks. Its figures:

.. table:: The grade at 8.138 ns, sign-off's extraction

   ==================================== ==============================
   Figure                               Value
   ==================================== ==============================
   setup, func, slow corner, 5% OCV     +0.161 ns
   hold, both modes, fast corner        +0.062 ns
   setup, shift, slow corner            +4.865 ns
   clock latency, skew (sign-off's)     2.485 ns, 0.328 ns
   port skew                            0.200 ns
   utilisation                          67.2%
   wire                                 7.70 m
   ==================================== ==============================

The frozen check held the grade's pins, their order, the outline and
TopMetal2 to the base's final DEF. The project's own checks on the same
layout: gated share 99.70%, every unit 87.3% to 100% inside its area, every
point of every unit within 147.2 um of a spare module, the clock report
passed (spread 0.335 ns, early SRAM leads 0.389 to 0.469 ns at the slow
corner and 0.166 to 0.198 ns at the fast one), and the floorplan and scan
check passed 44 of 44 items.

The grade's worst hold, +0.062 ns at the fast corner in both modes, is
46 ps more than the base's (+0.016 ns on ``scan_en`` in r28). Its tree and
repair came out differently, and the endpoint was not looked up in
sign-off's report.

Not run here: power, IR drop, DRC and LVS with the kit's decks, coverage,
mutants, gate-level runs and the hand-off views, which the grade's whole
sign-off (``make fast-signoff-run fast-checks``) runs.
