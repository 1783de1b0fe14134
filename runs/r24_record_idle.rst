r24: first record run of release 1.3, idle power over its target
================================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit
2362bc0, the base with spare cells and port boxes and the address error
ECO on it. The sign-off command passed the base (SIGNOFF PASS, 29 checks;
setup +0.605 ns, hold +0.005 ns), and every project check of the base
passed up to the power targets, the Liberty check included (worst slow
clock-to-output arc +3.0 ps, fast +0.8 ps). The run then stopped:

::

   FIGURE idle_cells_mw 1.026 (target at most 1.00)
   power_targets: FAIL, idle_cells_mw 1.026 > 1.00

The power breakdown of the idle run against that of release 1.2 (r18)
put 0.15 mW of the rise in two places:

.. table:: Idle power that moved, typical corner, mW

   ================================ ===== =====
   Part                             r18   r24
   ================================ ===== =====
   clk tree, pin to unit gates      0.417 0.494
   clk_reg tree and gates           0.157 0.219
   free-running flops               0.158 0.166
   standard cells                   0.876 1.026
   ================================ ===== =====

The ``clk_reg`` tree of r24 had 51 buffers and 3,467 um of wire, where the
same flow without spares (r20g) had 15 and 2,358 um. Eight of the new
buffers stood between the register block and the register port's box,
whose spare flop sat on the free ``clk_reg`` next to the pin, 450 um above
the other sinks. We take it that balancing that one sink against the rest
cost the others, which was not traced buffer by buffer.
The port boxes' modules now have no flop (commit 75e8e03). The tree then
has 19 buffers and 2,367 um, and the idle run on the rebuilt base gives
0.867 mW in all, 0.005 mW of it in the SRAMs. The rise of the free ``clk``
tree was not traced; on the rebuilt base that tree came out at 42 buffers
and 4,883 um, against 49 and 5,139 in r24.

The ECO part of the run was not reached. The record was run again as r25.
