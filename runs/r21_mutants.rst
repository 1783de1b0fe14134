r21: the mutant survivors and the unit benches
==============================================

The sign-off command's mutant check on the RTL of 00c8829 (release 1.2)
gave the figures of r18 again, with the same six survivors, in 495 s at
four threads:

::

   PASS  mutants  90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
                  85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   survivors 0, 6, 28 (all), 91, 94, 108 (control)

The patches in ``tests/cases/mutants/`` keep the numbers of r11's draw,
which counted from one for the first mutants. ``m001`` is survivor 0 and
``m007`` is survivor 6, and the other four carry their numbers. Two patches
are wider than the mutant that they stand for: ``m028`` clears
``select_swap`` in both engines and ``m094`` sets the band count bit in
both band units, where the draw changes engine 1 and band unit 0 alone.

Why survivor 28 moved
---------------------

The command shows a mutant equal by following its difference through a
model of the whole design, and the model checker gets a fixed CPU limit
(29 s for a model of this size). Patience does not reach that limit. It
multiplies only the wall-clock time-outs of the tools. A second run with
patience 12 (519 s) gave the same verdict for every mutant, and its proof
of survivor 28 stalled at the same frame of the model checker as the first.

Between r16 and r18 only ``rtl/foa_regs.sv`` changed (the status compare).
The engine is the same, but the model of the whole design is not. A third
run of the same command on the RTL of r16 (f1bf130), on the same machine,
proved survivor 28 equal again in 5.75 s and gave 93.3%, as in r16. The
verdict therefore follows the RTL and not the machine's load, as r18
supposed. Run outside the command for about 460 s, sixteen times its
limit, the proof of the HEAD model was still at the same frame with a
growing clause count when we stopped it. No raise of patience can bring
the proof back, so patience stays at 3.

Outcome of each survivor
------------------------

None of the six was caught by a bench of the top, so each has a listed
reason. The top bench already has twelve runs, the command's limit, so a
new run of it cannot be added, and no extra bench of the top was written.

.. table:: Survivors of r21

   ===== ==================================== ============================================
   No.   Change                               Run that decided it
   ===== ==================================== ============================================
   0     the averager's store ignores         ``make formal-mutants``: ``m001`` proved
         ``rec_ready``                        (abc pdr, 1,351 s) after its check on a
                                              free ``rec_ready`` failed at step 4
   6     line 14 closes as soon as its job    the command's 12 runs; the decimator unit
         is pending                           bench with its default seed and 2 to 13
   28    engine 1 clears ``select_swap``      ``make formal-mutants``: ``m028`` proved
         without a capture                    (abc pdr, 1 s) after its inverted check
                                              failed at step 282; the command proves it
                                              on r16's RTL (5.75 s)
   91    any finished job clears line 31's    the command's 12 runs, which hold no stage
         pending flag                         4 write; the decimator unit bench fails
                                              with seed 11
   94    band unit 0's band count bit 3       the port comparison of ``m094``: state
         stuck at 1                           reached in 11 of 12 runs, every port equal
                                              in every cycle
   108   a disable in a stage 4 job's         the command's 12 runs; the decimator unit
         commit cycle still ends the job      bench with its default seed and 2 to 13
   ===== ==================================== ============================================

Survivor 0 drops ``!rec_valid || rec_ready`` from ``store_done``. The
averager starts a record only when the output FIFO has room for all of it,
so ``rec_ready`` is never low while a record word is offered and the term
is always true. The ``m001`` proof shows exactly that on the averager and
the output FIFO together. Outside the command its own model of the mutant
ran into a 1,500 s CPU limit without a verdict.

Survivor 6 makes a pending line 14 (channel 1, stage 3 to 4, filter A)
refuse the one more sample that the design lets in before its job runs.
That changes anything only while line 14's own job cannot start, which
needs line 15 closed behind a full stage 4 write register for as long as
two line 14 jobs take, which r11 put above 1,000 cycles. r11 put the
longest hold at the top at one load (about 132 cycles), and in the top
bench's runs no stage 4 write waited more than 2 cycles (survivor 91
below). The decimator unit bench, whose frame buffer model held a stage 4
write for up to 292 cycles with its default seed and 344 with seed 11, did
not catch the patch either.

Survivor 28 clears ``select_swap`` in every cycle without a capture. The
``m028`` proof shows that whenever ``operand_load`` is high the design's
``select_swap`` equals the mutant's, and only what ``operand_load`` loads
reads it (read from the code, not proved). ``make formal-mutants`` ran both
proofs and their checks on bad inputs in 2,260 s, most of it in the proof
of ``m001`` and in the trace of the check of ``m028``.

Survivor 91 loses one stage 4 sample of channel 3 when line 31's job waits
behind a full stage 4 write register while another job ends. The decimator
unit bench reaches that with seed 11, whose frame buffer model held a stage
4 write for up to 344 cycles:

::

   ERROR 31262275000: stage 4 channel 3: sample ffbd2a, expected 0005a5
   ERROR 36093690000: missing write stage 4 channel 3 sample 016fa7

That run is now part of ``make unit-bench``, and ``make
fault-unit-decimator`` holds it to the catch. The command counts only
benches of the top, so its figure does not move. The top bench writes few
stage 4 samples and holds none for long. A monitor bound into the
decimator in a private build counted 22 in ``fast_input`` and 53 in
``config``, none in the other ten runs, and no write waited more than 2
cycles. We also ran 400 seeds of ``backpressure`` on the command's mutated
bench (2 minutes 14 s at four threads), and all passed, but that run writes
no stage 4 sample and so says nothing about 91.

Survivor 94 lets the accumulators above a stage's band count take shares.
They are cleared with the others at the end of the frame, and the averager
reads only the stage's band count of words, so no output changes. The port
comparison confirms it on the patch, which is wider than the mutant.
Outside the command its own model ran 490 s of CPU without a verdict.

Survivor 108 needs a channel disabled in the one commit cycle of that
channel's stage 4 job. The mutant then writes that sample into the
disabled channel's stage 4 buffer, which the scheduler ignores and the
next enable clears, and the write register is busy for at least a cycle.
The top bench writes only 75 stage 4 samples in all its runs, so such a
disable is unlikely there. Over its default seed and seeds 2 to 13 the
decimator unit bench flushed 78 jobs, one of them in its commit cycle (of
any line), and every seed passed on the patch.

Unit benches in CI
------------------

``make unit-bench`` runs the eight unit benches of ``tb/unit`` on the RTL
in the simulator, ten runs in all: the averager on both of its vector files
and the decimator with its default seed and with seed 11. Each run passes
only when the simulator exits 0 and the log holds ``BENCH PASS`` and no
``BENCH FAIL``, and the target fails when any run fails. Every run passes
on the RTL of 00c8829, and the target took 13.6 and 18.6 s in two runs.
``make unit-bench-faults`` follows it in CI and takes about 10 s. Its
``fault-unit-regs`` leaves the clearing flags out of the status compare in
a copy of ``rtl/foa_regs.sv``, and ``fault-unit-decimator`` applies the
``m091`` patch to a copy of ``rtl/foa_decimator_lines.sv``. Each passes
only when its unit run fails with the expected message. With the first
fault in place the whole target failed:

::

   unit-regs: FAIL (exit 1, log build/mutants/unit_fault/regs/bench.log)
   unit-bench: FAIL
   fault-unit-regs: PASS (exit 2, "STATUS after a change of the clearing flags alone: address 24 read")
   fault-unit-decimator: PASS (exit 2, ": stage 4 channel 3: sample")

.. table:: Before and after

   ============================================ =============== ===============
   Figure                                       r18             r21
   ============================================ =============== ===============
   mutants caught, all and control              90%, 85%        90%, 85%
   survivors caught by a unit run               none            91
   unit bench runs in CI                        none            10
   planted faults of the unit runs in CI        none            2
   ============================================ =============== ===============

Not run or not checked: no bench of the top was written for survivors 6, 91
and 108, and no run showed that the longest hold of a stage 4 write at the
top is one load. The 132 cycles and the 1,000 cycles are r11's figures. The
decimator unit bench's frame buffer model is freer than the real frame
buffer, so its catch of survivor 91 does not show that the top can lose
that sample.
