r38: the grade's sign-off with its figures recorded
===================================================

``make fast-signoff-run SIGNOFF_RECORD=--record`` ran sign-off once more on
the same layout as r36 (commit fef86d7's flow, checked out as 6f27a69,
whose later commits change no layout script), with ``--record``, so that
the grade's figures are written to ``runs/signoff.csv``. It took 62 min
41 s at ``-j 8`` with nothing else running.

::

   PASS  slack        39 of 39 items passed
   PASS  frozen       5 of 5 items passed, 623 s
   PASS  drc          3 of 3 items passed, 2177 s
   PASS  power        4 of 4 items passed, 2184 s
   PASS  routing      6 of 6 items passed, 2562 s
   PASS  mutants      2 of 2 items passed, 3191 s
   PASS  rtl          7 of 7 items passed, 3740 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS foa_fast: 31 passed; not applicable: levels, faults, record

The figures equal r36's: setup +0.140 ns and hold +0.066 ns at 8.138 ns,
97,701 synthesized cells, 26.76 mW of power at full load in sign-off's own
workload run. So the 122.88 MHz grade gives SIGNOFF PASS on its own
configuration, and a later sign-off of it compares with these figures.

This is not the record run of release 1.4. That is one ``make signoff
SIGNOFF_RECORD=--record`` on a clean clone, which rebuilds and signs off the
base (with the DEF comparison), the ECO'd block and the grade in one go,
and then ``--release`` for each. Neither was run.
