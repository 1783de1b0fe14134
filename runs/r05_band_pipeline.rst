r05: the band unit's extra pipeline stages undone
=================================================

Commit 298572d registered ``smp_ready`` and split the band unit's
four-operand share sum over two more pipeline stages, because the placer's
own timing had put that path at -2.2 ns. Routed at 8 threads from 5a64eff
(which also lowered the hold margin before routing to 0.03 ns), the extra
stages made timing worse, not better. Each ``power`` bit now fed four
partial products, so its net ran far, and global routing read -7.6 ns
before repair and -1.09 ns after::

   g_engine[0].u_band.weighted_hh[0] -> g_engine[0].u_band.pair_high[23]
      _086879_/Y (sg13g2_xnor2_1)   0.184 pF   3.781 ns
      slack -1.091 (VIOLATED)

Detailed routing then only went ahead with the slack floor lowered, and the
repair on extracted wires ended at +0.036 ns. The same commit with the band
unit as it was before 298572d (the registered ``smp_ready`` kept) routed at
+0.481 ns at global route and +0.495 ns at the end, so the band unit went
back to its earlier form.

.. table:: Before and after

   ================================ ============ ======== ======== ====== =====
   Band unit                        Global route Final    Hold     DRC    Util.
   ================================ ============ ======== ======== ====== =====
   two more stages (298572d)        -1.091       +0.036   +0.039   0      67%
   as before 298572d                +0.481       +0.495   +0.046   0      67%
   ================================ ============ ======== ======== ====== =====

The second row was run at 6 threads. The placer's pre-repair figure that
prompted the change is not a good guide at this size: repair after the
clock tree recovers it, and sign-off timed the earlier band unit as met.
