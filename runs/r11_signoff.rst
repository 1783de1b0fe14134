r11: whole sign-off of the frozen RTL
=====================================

``make signoff SIGNOFF_RECORD=--record`` on commit a5a552b rebuilt the
layout from synthesis to GDS (byte for byte the DEF of r08), ran the ECO
stage (empty), wrote the views at three corners, ran the whole sign-off
command and then the project's own checks. The sign-off command ended in
SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels, faults and record
had nothing to judge, since this run wrote the record). An excerpt::

   PASS  bench        16 of 16 items passed, 36 s
   PASS  crossings    8 of 8 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  electrical   19 of 19 items passed, 291 s
   PASS  slack        39 of 39 items passed, 295 s
   PASS  clocks       16 of 16 items passed, 471 s
   PASS  drc          3 of 3 items passed, 1252 s
   PASS  power        4 of 4 items passed, 1383 s
   PASS  lvs          11 of 11 items passed, 1411 s
   PASS  routing      6 of 6 items passed, 1925 s
   PASS  ir           2 of 2 items passed, 2193 s
   PASS  gatesim      24 of 24 items passed, 2322 s
   PASS  mutants      2 of 2 items passed, 2413 s
   PASS  rtl          7 of 7 items passed, 2785 s
   SIGNOFF PASS foa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks that followed on the same layout::

   clk      slow    14949    10   2.155   2.313   2.457   0.303   0.105   0.155
   PASS clock trees within their limits
   gated_share: PASS, 99.60% of flops are gated, the target is 90.0%
   xstate: PASS
   xstate-netlist: PASS
   scan-shift: PASS
   FIGURE idle_power_pct 9.28
   FIGURE two_channels_power_pct 11.45

.. table:: Before and after

   ============================ ================ ================
   Figure                       r07 (on r06)     r11
   ============================ ================ ================
   setup, slow corner           +0.533 ns        +0.525 ns
   hold, fast corner            +0.062 ns        +0.070 ns
   synthesized cells            94,817           93,958
   die                          2804.6 x 2158.4  2800.3 x 2154.6
   workload power, all          38.77 mW         31.21 mW
   of it in the SRAMs           8.68 mW          8.67 mW
   IR drop, VDD and VSS         0.04%, 0.03%     0.03%, 0.03%
   idle against full load       34.6%            9.28%
   two channels against full    36.1%            11.45%
   ============================ ================ ================

An earlier whole run of the same layout (commit 18ef8ac) failed three
checks, none of them in the design. Its gate-level simulation compiled the
bench while a trial phase was being added to the bench files, and the run
``fast_input`` failed on that phase alone. The IR check stopped on a feed
point at y = 2125 um, which the smaller die had left off the VDD straps,
so ``signoff/foa_power.toml`` was generated again from the routed DEF. The
record check failed because the figures had moved from r07's. This run was
made on unchanged bench files, with the new feed points, and recorded.

Six mutants of the draw survive the bench (27 of 30 and 17 of 20 caught).
Each was worked through against the specification. Five are argued to
change nothing at the ports, and none of these arguments was shown by a run
of the mutant in the state that it needs:

.. table:: Surviving mutants

   ===== ======================================= ==========================================
   No.   Change                                  Why the bench does not see it
   ===== ======================================= ==========================================
   1     averager store ignores ``rec_ready``    a record starts only with room for a whole
                                                 record, so ``rec_ready`` is never low while
                                                 a record word is offered
   7     one delay line closed while its job     needs a stage 4 write held for over 1,000
         waits                                   cycles; a write waits at most one load
   28    engine 1 operand swap not held          the register is read only in the cycle
                                                 after a capture, which loads it
   91    line 31's pending flag cleared by any   could lose a stage 4 sample if a write were
         finished job                            held about 168 cycles; the longest hold is
                                                 about 132, and eight stimuli did not reach
                                                 it (a test gap, not shown unobservable)
   94    band count bit 3 stuck at 1             only accumulators above the stage's bands
                                                 pick up shares, and the averager never
                                                 reads them
   108   a disable during a job still ends a     writes one stage 4 sample of a disabled
         stage 3 to 4 job                        channel, which the scheduler ignores and
                                                 the next enable clears
   ===== ======================================= ==========================================

Not run: the kit's extra DRC rules (left out above 10,000 cells) and its
density rules. Power comes from activity of runs without cell delays, so
glitch power is left out.
