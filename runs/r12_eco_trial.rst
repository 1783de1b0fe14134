r12: the ECO stage exercised on the routed block
================================================

Until commit 2550fb4 the ECO stage wrote its files into ``build/foa/eco/``
while sign-off read ``final.def`` and ``final.gds`` of the finish stage, so
an ECO that changed anything would have been handed over without being
signed off. The stage is now the last link of the flow. ``finish`` writes
``6_final.odb`` and its extraction, and ``eco`` reads them and writes
``7_eco.odb`` and, from that database, ``final.def``, ``final.v``,
``final.sdc``, ``final.spef``, the final reports, the GDS and the hand-off
set. With no edit script in ``eco/`` the database passes on unchanged. The
whole flow of commit 2550fb4 gave a final DEF identical to r11's (md5
be72f93c) in 4 min 22 s.

To see the stage work on a real edit we ran it once in a build folder of its
own (``build/eco_trial``, a copy of that flow's database) with the scripted
edit ``tests/cases/eco/resize_worst_setup.tcl``. The script takes the worst
setup path, finds the cell whose output arc adds the most delay (clock tree
and macros aside) and gives it the next drive strength of its kind::

   ECO trial: worst setup slack 0.458 ns, rebuffer28288 (sg13g2_buf_1, 0.108 ns) becomes sg13g2_buf_2
   [INFO RSZ-0032] Inserted 20 hold buffers.
   ECO: 42 nets to route again

The repair that follows every edit padded 20 hold endpoints that met hold by
too little for its margin, and the incremental route rewired 42 nets with no
violation (``eco_drc_filled.rpt`` empty, no antenna). Sign-off's timing,
routing and deck checks on the result
(``signoff run --only timing,routing,decks``) all passed:

.. table:: The trial against the database it started from

   ================================ ============= ===========
   Figure                           r11           r12 trial
   ================================ ============= ===========
   setup, router (ns)               +0.458        +0.447
   setup, sign-off, slow (ns)       +0.525        +0.514
   hold, sign-off, fast (ns)        +0.070        +0.070
   scan_en setup / hold, shift (ns) not timed     +12.279 / +0.176
   DRC, LVS, routing                clean         clean
   ================================ ============= ===========

The worst path stayed the same, from the stage 1 frame buffer's ``A_DOUT[0]``
to its capture flop, and lost 11 ps, because the larger buffer loads the
macro pin more than it saves. The edit gains nothing, so it was not kept and
``eco/`` stays empty.

The trial also showed what the worst path is. A buffer between a 1024x64
SRAM's read pin and its capture flop breaks the rule of the specification
(Frame buffers, read capture) that nothing stands there. Eight of the 384
read nets had one, all put in by the timing-driven global placement, which
ran before the flow marked those nets as not to be touched. Commit 02dd5f8
marks them before global placement (next run).

The sign-off run of the trial was also the first with ``scan_en`` timed in
the shift mode (commit b98ec85): its worst setup is +12.279 ns at the slow
corner and its worst hold +0.176 ns at the fast corner, so the shift and
capture edges of the tester meet the 40% port budget.
