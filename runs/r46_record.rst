r46: record run of the catch-up rule, the filled Liberty tables and the enable route measure
==========================================================================================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`` ran on a clean
clone of commit 1c9c0fb, with views committed first (ca82ba7). Its first
step gave SIGNOFF PASS for the base, its second passed the base's own checks
and 29 of the grade's 30 sign-off checks, and it stopped there, after
7,402 s, on the grade's ``rebuilt`` check::

   FAIL  rebuilt      0 of 6 items passed, 0 s
           fail views/122m88/foa.lef: differs from build/foa_fast/handoff/foa.lef
   SIGNOFF FAIL foa_fast (not signed off): 29 passed; failed: rebuilt

Cause: the grade's committed views were built in the working tree from a
grade build whose synthesized netlist and placement a plain ``make
unit-placement BUILD_DIR=build/foa_fast`` had rebuilt with the base's
settings. ``make views-commit`` then took that newer netlist as up to date.
The grade's build was removed, ``make views-commit`` rebuilt it from its
patched sources, and the six views it gave equal the hand-off of r46's
clone byte for byte (commit 5715aec). The flow repeats at ``THREADS=8``.

The clone then took 5715aec, which changes views, the event model, its
check, ``signoff/pending``, the documents and the run table but no source of
the layouts, and the remaining steps of ``make signoff`` ran by hand in it:
``signoff run signoff/foa_fast.toml --only rebuilt`` (PASS, 6 of 6), ``make
-j 2 fast-checks signoff-eco-run`` and ``make eco-checks``. So this is not
one uninterrupted ``make signoff``.

Results
-------

.. table:: Sign-off of r46 (slow corner setup, worst hold of both corners, ns)

   ===================== ==================== ======== ======== ============ ======= =========
   Configuration         verdict              setup    hold     shift setup  IR drop cells
   ===================== ==================== ======== ======== ============ ======= =========
   base                  SIGNOFF PASS, 28     +0.736   +0.077   +15.13       0.047%  99,132
   122.88 MHz grade      29 passed, rebuilt   +0.148   +0.059   +15.64       0.043%  101,163
   address error block   SIGNOFF PASS, 30     +0.586   +0.080   +14.28       0.027%  99,456
   ===================== ==================== ======== ======== ============ ======= =========

Base and grade: DRC and LVS clean, coverage 99.4% and 98.5%, mutants 90%
and 80% (survivors 0, 8, 29, 91, 93, 109), bench 16 of 16 runs with the
sequence runs, ``chain_hold``, ``chain_hold_long`` and
``chain_hold_overload`` among them.

.. table:: Power runs (standard cells, mW, and ratios to full load)

   ===================== ======= ============ ========== ====== ============
   Configuration         idle    two channels full load  idle   two channels
   ===================== ======= ============ ========== ====== ============
   base                  0.940   1.471        21.580     4.36%  6.82%
   122.88 MHz grade      1.157   1.694        22.029     5.25%  7.69%
   address error block   0.807   1.333        21.203     3.81%  6.29%
   ===================== ======= ============ ========== ====== ============

The base's idle power fell from 0.977 mW (r45) to 0.940 mW, 6% inside
release 1.1's target.

Free clock gate group inside its box, with the repeaters of the enable
routes counted to the units that drive them: base 97.57%, grade 98.09%,
block 97.18% (r45, with them counted to the group: 85.24%, 81.57%, 85.11%).
The Liberty check of the base's hand-off passed at both corners in the
base's checks (``check-views``), and so did the address error block's in ``eco-checks``. Clock spread at the
slow corner (project's report): base 0.309, grade 0.327, block 0.339 ns.
Every step of ``eco-checks`` passed (4,965 s for steps three and four).

Not run: ``--release``, the kit's extra DRC rules, ``make stability``.
