r30: the kit's extra DRC rules on the ECO'd block
=================================================

``make drc-extra BUILD_DIR=build/foa_eco`` ran the kit's DRC runner on the
filled GDS of the ECO'd block, with every table but density and the
off-grid check and with the extra deck (``sg13g2_maximal``) on a core of
its own, as in run r16. It started at 21:18, beside the whole of run r28,
and ended at 00:03 after 9,870 s (2 h 45 min); the extra deck alone took
9,866 s and 4.2 GB, the angle table 1,387 s and 8.5 GB.

The GDS was the working tree's build of commit f57a224's ECO. Its DEF is
byte for byte the DEF of r28's ECO'd block, and the two GDS files agree
once the dates in their library and cell headers are set aside, so the
result holds for the block that r28 signed off and ``make handoff``
delivers.

::

   Total DRC Run time: 9870.54 seconds (including execution, analysis, and reporting)
   drc_extra: 669 rules in build/foa_eco/drc_extra/final_foa_full.lyrdb
   drc_extra: PASS, no markers

No rule of the main tables or of the extra deck marked anything, so the
ECO's new wiring and the spare modules of release 1.3 add no fault that
these rules see. Density (``make density-check``, in ``make signoff``) and
the off-grid check, which marks only Metal1 pin shapes inside the kit's
SRAMs (run r16), were left out as before.

An earlier start of the same target on the GDS of run r25's ECO (the
routing of run r23) was stopped, because that layout was
no longer the one to be delivered. It had run for about 25 minutes.
