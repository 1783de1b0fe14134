r06: capture flops at their SRAM pins
=====================================

Sign-off's electrical check of r05b's layout (identical to the 8-thread run
of b21649d, byte for byte) failed on one pin::

   capacitance/func/slow_1p08V_125C: 1 pins over;
   worst u_history.u_history_sram.u_macro/A_DOUT[3] 75.63 fF (at most 64)

The read nets of the 1024x64 SRAMs are kept free of repair, because nothing
may stand between the macro pin and its capture flop, and the placer had put
that capture flop about 400 um from its pin. The detailed placement stage
now puts every 1024x64 capture flop at its read pin, just outside the
macro's halo on the pin's side, before legalizing. No read net is then over
its limit in the router's report, and the block still closes. Global
routing left 19 gcell edges short of physical tracks (22 in r05b), which
detailed routing cleared with no violation.

.. table:: Before and after

   ====================== ============ ======== ======== ===== ===================
   Run                    Global route Final    Hold     DRC   Worst read-net load
   ====================== ============ ======== ======== ===== ===================
   r05b (b21649d)         +0.481       +0.495   +0.046   0     75.6 fF
   r06 (capture placed)   +0.318       +0.421   +0.055   0     under 64 fF
   ====================== ============ ======== ======== ===== ===================

The sign-off run on r06 is ``build/signoff/full3``; its figures are in the
README and ``runs/signoff.csv``.
