r28: record run of release 1.3, make signoff in one piece
=========================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran on a clean clone of
commit 10f7082 (the held-wiring ECO of run r27 and the spare count fix) with
an empty build folder, and ended with exit 0 after 8,262 s. It is the first
run of release 1.3 in which ``make signoff`` went through without a stop:
in run r25 the part after the base's sign-off had to be finished by hand.
The kit's extra DRC rules ran on the ECO's GDS beside it (run r30), and the
machine's used memory peaked at 39.3 GB while the ECO's sign-off, the
base's power runs and those rules overlapped.

The run rebuilt the base from synthesis to GDS with its hand-off set, ran
the sign-off command on it with the kit's density rules beside it, then the
base's own checks beside the ECO's layout and sign-off, and last the ECO's
own checks.

::

   SIGNOFF PASS foa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS foa_eco: 31 passed; not applicable: levels, faults, record
   PASS  frozen       9 of 9 items passed
   PASS  goals        8 of 8 items passed, 0 s
   gated_share: PASS, 99.71% of flops are gated, the target is 90.0%
   15695 flops in the netlist, 15695 in 8 chains
   scan-shift: PASS
   FIGURE idle_power_pct 4.15
   FIGURE two_channels_power_pct 6.52
   power_targets: PASS
   eco-bench-fault: PASS ("BENCH FAIL: address error: reg_irq low with the reg_ack of a write to unused address 3c")
   Verdict: EQUIVALENT (exit 0)

Every project check of the base and of the ECO passed, and every planted
fault was caught. ``signoff/pending`` is empty. The ECO's goals now include
``nets_rerouted`` at most 68, and the run measured 68.

Figures
-------

The base's sign-off figures repeat those of r25 to the last digit, and its
final DEF, database and netlist matched, byte for byte, a build of the base
made before the ECO's change. The ECO's figures move a little with its new
routing.

.. table:: Figures of r25 and r28

   ====================================== ================== ==================
   Figure                                 r25 (a709b41)      r28 (10f7082)
   ====================================== ================== ==================
   setup, base / ECO'd block              +0.7277 / +0.7278  +0.7277 / +0.7279
   hold, base / ECO'd block               +0.0164 / +0.0164  +0.0164 / +0.0164
   shift setup, ECO'd block (ns)          +5.91              +5.90
   power at full load, ECO'd block (mW)   27.051             27.052
   cells at idle, base / ECO (mW)         0.862 / 0.863      0.862 / 0.864
   cells, two channels, base / ECO (mW)   1.356 / 1.357      1.356 / 1.358
   idle and two-channel ratios, ECO       4.14% and 6.52%    4.15% and 6.52%
   wire length, ECO'd block (um)          8,013,830          8,017,134
   nets rerouted by the ECO               79                 68
   Liberty, ECO'd block, slow / fast      +2.9 / -1.3 ps     +3.0 / -1.3 ps
   clock spread ``clk``, slow             0.333 ns           0.333 ns
   ====================================== ================== ==================

The ECO adds 8,470 um of wire to the base (r25: 5,166 um), because its nets
now stay on Metal2 and Metal3 round wires that they may not move, and some
spares under other nets' Metal2 were passed over. The new registers run on
``clk_reg`` at 48 MHz, and the ECO's own paths keep over 14 ns of setup
slack. ``clk_reg``'s spread at the slow corner went from 0.060 to 0.064 ns
with the ECO, from coupling to the new wires in the register block; no
clock net was rerouted.

Not run here: ``signoff run --release`` (run r29) and the kit's extra DRC
rules on the ECO's GDS (run r30).
