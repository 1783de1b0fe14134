r39: repairs of the frame counts, dispatch, averager order and hand-off SDC, and new layouts
=============================================================================================

Four faults of the function and one of the 122.88 MHz grade's hand-off were
mended together, so that each configuration is laid out once more. The
function faults lay in the committed RTL and so in every configuration.

Faults, causes and repairs
--------------------------

.. table:: Faults

   ===================================== ============================================= ==========================================
   Fault                                 Cause                                         Repair
   ===================================== ============================================= ==========================================
   staggered enables lose their relative the counts were loaded from P at the enable,  counts and the decimator's sample indices
   hop phase, frames drop at the rated   and whether the channel's next sample came in from the period of the channel's first
   load                                  that period or the next depended on where the sample (commit 1cb0cbd), loaded when the
                                         enable landed; the decimator numbered samples decimator aligns the channel's lines
                                         from the enable                               (d38abc9)
   frames drop with samples late in the  a free engine took a stage 2 or 3 frame while the lowest stage with a request holds
   period (found by the review of the    the stage 0 frame buffer loaded, once the     the engines while its frame buffer loads
   repair above)                         stages of a channel met in one period         (d38abc9)
   a disable and enable during a record  the new enable's history clear took the port  the history holds a channel's clear
   reads cleared averages, FRAMES misses ahead of the record's reads; frame_valid was  during a record walk of it, and a
   such a record                         raised only for a frame that was not stale    completed record counts (02dd484)
   frames of a (channel, stage) averaged the averager took held frames round robin     a queue of engines in dispatch order,
   out of order after a long stall                                                     2 x ENGINES deep (02dd484)
   the grade's hand-off SDC has the      the views script read constraints/foa_MODE    the SDC comes from the layout's own
   110.592 MHz clock                     whatever the layout                           SDC_FILE (c29f0b7)
   ===================================== ============================================= ==========================================

Tests, before and after
-----------------------

A testbench of the project's own, ``tb/foa_sequence_tb.sv``, reuses the
locked bench's sample source and record checker and adds six runs, whose
cases the generator makes for both cadences. On the RTL before the repairs
(commit 6aefa2f, its ``rtl/`` copied out and given to ``make
sequence-bench`` as ``DESIGN_FILES``) every run failed on its fault::

   enable_phase_spread    BENCH FAIL: DROPS0 reads 3, but no frame may drop in this run
   enable_phase_bunched   BENCH FAIL: DROPS0 reads 6, but no frame may drop in this run
   enable_phase_directed  BENCH FAIL: ch 1 stage 0 record 0 word 1 (linear band 0): got 0000000000000001 expected 0000000000001a48
   reenable_in_record     BENCH FAIL: ch 6 stage 0 record 11 word 14 (exponential band 5): got 00000000005c8a08 expected 0000000001185bad
                          BENCH FAIL: FRAMES0 reads 21, the records carried 24 frames of stage 0
   disable_in_record      BENCH FAIL: FRAMES0 reads 17, the records carried 20 frames of stage 0
   stall_order            BENCH FAIL: ch 6 stage 0 record 4 word 1 (linear band 0): got 00000000004cb1a2 expected 0000000000113da4

With the repairs all six pass at 2,160 and at 2,400 cycles a sample (``make
sequence-bench``, ``make sequence-bench-grade``), and so do the locked
bench's twelve runs, on regenerated cases whose stimulus and checks are as
before: config, extremes, resets, fast_input and staggered changed, because
their first samples fall in a later period than the enable or their filters
start at a non-zero index. The unit benches check each repair on its own:
the frame buffer's count load from the aligned period, the scheduler's
stage 1 held behind stage 0's load, and the averager's release order and
clear hold (408 record mismatches and 384 releases out of order on the old
averager). The scheduler's event model, with arrivals early and late in the
period, spread and back to back::

   busy rule       drops over 24 cases x 11 arrival offsets, 1,100 periods
   pass (old)      52
   hold (new)      0

``make model-checks`` holds both rules with planted cases: counts loaded at
the enable put four stage 0 requests into one period, and the old dispatch
rule drops frames in the late case.

Review
------

The changed specification was reviewed by a reader who had only the
requirements, the specification and the interface. Its first finding, the
drops with late arrival, led to the dispatch repair. The others are
answered in the design review (F1 to F9). The epoch aliasing after an even
number of enables while a frame is in flight (F4) is older than these
repairs and is left open.

Layouts
-------

The base was laid out on the new RTL several times while the repairs went
in. Three findings came from the paths:

* The count load first sat on the frame buffer's write acceptance, and the
  shadow ``cfg_chan_en`` in the register block reached a frame buffer
  SRAM's address across the die through ``enable_rise``: -0.315 ns at global
  route on the block with the address error. Each unit now takes the
  enables from a register of its own, and the counts load at the
  decimator's align, off the write path.
* The base then read -0.453 ns at global route (``u_history.clear_pending``
  to ``u_decimator.in_valid``, through an inverter driving 0.37 pF) and
  stopped at the floor of -0.3 ns. Routed anyway, it came out at +0.320 ns
  once repaired on extracted wires, so the floor is now -0.6 ns.
* The metal-only ECO of the address error could not run on the new base: it
  found ``reg_irq``'s enable by its synthesized cells, and the resynthesized
  register block has a nand2 where it expects an o21ai. That block is now
  laid out from its patched sources in the base's place.

.. table:: Layouts of commit 4400494 (the router's figures at the slow corner)

   ======================= ===================== =========== =========== ====== =========
   Layout                  Stage reached         GR setup    Setup       Hold   Spread
   ======================= ===================== =========== =========== ====== =========
   base                    finish                -0.453      +0.320      +0.048 0.326 ns
   address error block     finish                +0.477      +0.504      +0.066 0.353 ns
   122.88 MHz grade        clock tree (stopped)  --          --          --     --
   ======================= ===================== =========== =========== ====== =========

The sign-off command's layout checks on the address error block
(``make eco-signoff-layout``) passed, with setup +0.604 ns in the
functional mode and +0.293 ns in the shift mode at the slow corner, and
hold +0.036 ns (shift, fast). Its frozen, early and equivalence checks
passed. Its clock spread of 0.353 ns is 3 ps over the project's own guard
(``signoff/pending``). The shift mode's setup was +5.9 ns in release 1.3
and has not been looked into.

The grade
---------

The grade's early SRAM clocks need a net in the frame buffers' tree that
leads each 1024x64 SRAM's capture flops by 0.35 ns. In the new tree the nets
high enough lie far from the FB2 and FB3 gates, whose wire then loads them
past the guards::

   early SRAM clocks: pass 1, ...g_port[2]...u_sram_gate.u_cell on clknet_3_2__f_u_framebuf__0323_
     would lead by 0.415 ns, but its other loads would arrive 0.045 ns later with a slew of 0.165 ns
   early SRAM clocks: pass 1, ...g_port[3]...u_sram_gate.u_cell on clknet_2_1__f_u_framebuf__0323_
     would lead by 0.446 ns, but its other loads would arrive 0.065 ns later with a slew of 0.305 ns

Tries: a delay guard of 60 and 100 ps and a load slew of 0.18 and 0.20 ns
(the clock report's limit) moved the stop from FB2 to FB3; a buffer at the
tapped net's driver left 0.28 to 0.48 ns of slew at the gate; a branch of
its own (a strong buffer at the driver, one at the gate) gives FB2 0.351 ns
from the frame buffers' root buffer, but FB3 0.196 ns at most, and only the
unit gate's own net, where the branch would slow the unit's tree to 0.30 ns,
leads it enough. The branch stays in the script; the guards are as before.
The grade therefore has no routed layout on this tree, and its views in
``views/122m88`` are still release 1.4's. ``signoff/pending`` lists it, and
CI runs the grade's benches and placement checks and fails on any other
stop.

Sign-off of the address error block
-----------------------------------

``make signoff-eco-run SIGNOFF_JOBS=4`` on the main build of commit 38635b6
(the layout of the table above, its hand-off set remade and equal to the
committed ``views/110m592``), beside CI, in 79 min::

   PASS  rebuilt      6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  record       21 of 23 items passed
           fail excepted_endpoints: 50900, recorded as 50664 (within 0.02)
           fail setup_slack_ns: 0.29264, recorded as 0.72788 (within 0.181)
   SIGNOFF FAIL foa_eco (not signed off): 31 passed; failed: record

Every check but the record passed: DRC with 590 rules and LVS clean, IR drop
0.022% (VDD) and 0.025% (VSS), 27.36 mW at full load in sign-off's own
workload run (6.24 mW of it in SRAMs), 97,327 synthesized cells, setup
+0.293 ns (shift mode, slow corner) and hold +0.036 ns. The record check
compares with the figures that release 1.3's record run wrote, and this
layout differs from that one; only a ``--record`` run writes new ones, and
none was made. The shift mode's setup, +5.9 ns in release 1.3, was not
looked into.

Not run
-------

No ``make signoff`` of the present tree and no ``--release``. The base has
had no whole sign-off run, and the project's power runs (the ratios, idle
and two channels) have not run on this tree. The grade's layout, sign-off
and views wait for its clock tree.
