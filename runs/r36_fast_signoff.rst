r36: the grade's whole sign-off and project checks
==================================================

``make fast-signoff-run`` ran sign-off on the grade's layout of commit
fef86d7 (early SRAM clocks without buffers in series), with its hand-off
views rebuilt and committed to ``views/122m88/``. It took 66 min 32 s at
``-j 8`` beside the grade's project checks and a CI run whose two routing
tiles the kernel stopped for memory (that CI run was repeated). 31 checks passed, ``levels`` and ``faults`` had nothing to judge, and
``record`` failed because ``runs/signoff.csv`` has no row for the grade
yet, which only a run with ``--record`` writes. That run is the record run
of release 1.4 (``make signoff SIGNOFF_RECORD=--record``), which was not
made here, so the grade is not signed off yet.

::

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 296 s
   PASS  slack        39 of 39 items passed, 511 s
   PASS  frozen       5 of 5 items passed, 771 s
   PASS  lvs          11 of 11 items passed, 2339 s
   PASS  power        4 of 4 items passed, 2487 s
   PASS  routing      6 of 6 items passed, 2663 s
   PASS  drc          3 of 3 items passed, 2960 s
   PASS  ir           2 of 2 items passed, 3198 s
   PASS  mutants      2 of 2 items passed, 3477 s
   PASS  rtl          7 of 7 items passed, 3970 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL foa_fast (not signed off): 31 passed; failed: record; not applicable: levels, faults

.. table:: The grade's figures (sign-off, run r36)

   ==================================== ==============================
   Figure                               Value
   ==================================== ==============================
   setup, slow corner, 5% OCV, 8.138 ns +0.140 ns
   hold, fast corner, both modes        +0.066 ns
   static IR drop                       0.029% (0.344 mV)
   coverage, lines and branches         99.4% and 98.4%
   mutants caught, all and control      90% and 85%
   DRC and LVS with the kit's decks     clean
   power, workload, typical corner      26.76 mW (5.72 mW in SRAMs)
   synthesized cells                    97,701
   ==================================== ==============================

``make fast-path-classes`` on the same layout, with extraction and one
corner a session:

.. table:: Setup slack by class at 8.138 ns, slow corner (ns)

   ============================== =======
   Class                          r36
   ============================== =======
   SRAM 1024x64 read to capture   +0.143
   SRAM 1024x64 inputs            +0.977
   SRAM 64x64 read to capture     +1.327
   engine datapath                +0.682
   multiplier operands            +0.817
   band accumulate                +0.981
   clock gate enables             +1.315
   port sample inputs             +1.268
   port sample outputs            +2.792
   port result inputs             +0.642
   port result outputs            +1.940
   ============================== =======

``frozen`` held the grade's pins, pin order, outline and TopMetal2 to the
base's final DEF, and ``rebuilt`` its committed views to the ones just
built.

``make fast-checks`` ran the project's checks on the same layout: unit
placement, spare reach (147 um at the farthest point), the clock report
(leads 0.368 to 0.504 ns at the slow corner, spread 0.338 ns), gated share
99.70%, scan shift through every chain, feed points, the hand-off LEF and
Liberty against the block (slow: setup -2.8 ps, hold +3.0 ps,
clock-to-output +2.9 ps; fast: within 1.4 ps), TopMetal2, the keep-out,
density, the four-state runs on RTL and netlist, the grade's place against
the base's floorplan with its planted fault, the main resets in every cycle
of a status transfer at 8.138 ns, the SRAM read nets, all twelve bench runs
at 8.138 ns, the staggered run and its fault. They took 40 min 24 s.

``make fast-power`` ran the three workloads of the grade's own bench (2,400
cycles a sample, 8.138 ns) with the layout's extracted parasitics, in three
sign-off power runs at the typical corner:

.. table:: Standard-cell power at 122.88 MHz against 110.592 MHz (mW)

   ==================== ============ ============== ===============
   Workload             122.88 MHz   110.592 MHz    estimate at
                        (r36)        (r28, ECO'd)   122.88 MHz
   ==================== ============ ============== ===============
   full load            21.034       20.814         21.1
   idle                 0.922        0.864          0.93
   two channels         1.414        1.358          1.42
   idle against full    4.38%        4.15%          --
   two channels against 6.72%        6.52%          --
   ==================== ============ ============== ===============

Both ratios hold (at most 15% and 30%). The release 1.1 milliwatt targets
bind the 110.592 MHz grade only; against them the grade's 0.922, 1.414 and
21.034 mW would also pass (1.00, 1.75 and 22.37 mW). The clock tree from
the pin to the unit gates takes 0.438 mW at idle, against about 0.40 mW
at 110.592 MHz, as the estimate expected: only the free-running part of
``clk`` runs faster for the same work.

Not run: the kit's extra DRC rules to the end (started beside this run,
stopped for memory after about an hour), the record run and the release
runs.
