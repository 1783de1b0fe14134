r45: record run of the chain count rule and the idle power gates
================================================================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`` ran on a clean
clone of commit ee32412, with the views of run r44's layouts committed
first. It ran for 7,724 s and stopped in its third step, when the grade's
project checks failed on one bound of the project's own::

   gates          56      1132.2      1373.6       991.9       81.57       85.0   below
   unit_placement: FAIL, gates has 81.57% of its cell area inside its boxes, the bound is 85.0%

The miss went into ``signoff/pending`` with its cause (commit 3131cf3), the
clone took that commit, and the remaining steps of ``make signoff`` ran by
hand in their order in the same clone: ``make -j 2 fast-checks
signoff-eco-run`` and then ``make eco-checks``. So this again is not one
uninterrupted ``make signoff``.

Cause of the miss
-----------------

The cells of the group outside its box are repair buffers (18 of them,
buf_1 to inv_8) and three ``scan_en`` tree buffers at the box's edge. The
unit measure gives a cell without a unit to the unit of its loads, so the
buffers on the enable routes of the decimator's gates, whose loads are the
gates at the core's centre, count to the group, while they stand along the
0.9 mm route from the decimator in the south band (y = 217 to 263 um and
637 to 645 um). The port control gate of this tree adds one such route. The
base kept 85.24%, the bound's edge.

Results
-------

.. table:: Sign-off of r45 (slow corner setup, worst hold of both corners, ns)

   ===================== ================= ======== ======== ============ ======= =========
   Configuration         verdict           setup    hold     shift setup  IR drop cells
   ===================== ================= ======== ======== ============ ======= =========
   base                  SIGNOFF PASS, 28  +0.715   +0.078   +15.93       0.025%  98,234
   122.88 MHz grade      SIGNOFF PASS, 30  +0.312   +0.043   +15.59       0.038%  99,765
   address error block   SIGNOFF PASS, 30  +0.734   +0.071   +15.17       0.030%  97,971
   ===================== ================= ======== ======== ============ ======= =========

Every configuration: DRC and LVS clean, coverage 99.3% and 98.3%, mutants
90% and 85%, bench 16 of 16 runs with the sequence runs, the chain runs
among them. Clock spread at the slow corner: base 0.307 ns, grade 0.259 ns,
block 0.300 ns. The grade's early SRAM clocks lead by 0.522 to 0.576 ns at the
slow corner and 0.228 to 0.249 ns at the fast.

.. table:: Power runs (standard cells, mW, and ratios to full load)

   ===================== ======= ============ ========== ====== ============
   Configuration         idle    two channels full load  idle   two channels
   ===================== ======= ============ ========== ====== ============
   base                  0.977   1.507        22.094     4.42%  6.82%
   122.88 MHz grade      1.291   1.865        23.719     5.44%  7.86%
   address error block   0.795   1.322        21.394     3.72%  6.18%
   ===================== ======= ============ ========== ====== ============

Free clock gate group inside its box: base 85.24%, grade 81.57% (open),
block 85.11%.

The address error block's own checks (``make eco-checks``) stopped at the
Liberty check of its hand-off models::

   setup             61 arcs, worst +0.0053 ns at smp_data[25] (block 1.7962, model 1.8015)
   FAIL smp_data[24] setup: model 1.7435 ns against the block's 1.7382 ns, +0.0053 ns, more than the 0.0050 ns allowed
   FAIL smp_data[25] setup: model 1.8015 ns against the block's 1.7962 ns, +0.0053 ns, more than the 0.0050 ns allowed

The model is 0.3 ps beyond the tolerance on its pessimistic side. The flow
fills each model's clock-to-output tables from the block's own arrivals,
but not its setup and hold tables; that is the fix, not yet made, and the
miss is listed in ``signoff/pending``. The rest of ``eco-checks`` then ran
with ``make -k`` in the same clone: the unit placement, spares, clock report, gated share,
scan shift, power sources, SRAM reads, LEF, TopMetal2, keep-out and density
checks passed, and by hand the rest of its steps: both four-state
simulations, same place, floorplan check, status reset, the block's bench
and planted fault, equivalence, and its power runs and targets, all of
which passed.

Base checks (``signoff-base-checks``) passed, among them power targets::

   FIGURE idle_cells_mw 0.977 (target at most 1.00)
   FIGURE idle_srams_mw 0.005 (target at most 0.05)
   FIGURE two_channels_cells_mw 1.507 (target at most 1.75)
   FIGURE full_cells_mw 22.094 (target at most 22.37)
   power_targets: PASS

The idle figure equals that of run r44's layout to the last digit
(0.98235 mW with SRAMs), so the flow repeated the layout at ``THREADS=8``.
The grade's ``rebuilt`` check passed against the views committed from r44.

Not run: ``--release``, the kit's extra DRC rules, ``make stability``.
