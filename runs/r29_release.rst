r29: release runs of release 1.3
================================

``signoff run --release`` ran on the layouts of run r28 (the base and the
ECO'd block built from 10f7082) at commit 7be3316, which adds to 10f7082
only the ECO's record (run r27) and the figures that r28 recorded in
``runs/signoff.csv``. Both runs used 8 jobs, one after the other.

The ECO'd block, ``signoff/foa_eco.toml``, the one that is handed over and
whose views are those in ``views/``, passed in 3,318 s:

::

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  frozen       9 of 9 items passed, 675 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS foa_eco: 32 passed; not applicable: levels, faults

The base, ``signoff/foa.toml``, passed in 3,422 s, beside the landing
checks (``.ci/run``) on a clean clone:

::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS foa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars leave nothing open, so ``signoff/pending`` stays empty.
Both runs note that the kit's extra DRC rules are not run at this size;
run r30 ran them on the ECO'd block's GDS and found no marker. The ECO's
goals include the 68 rerouted nets of run r27.
