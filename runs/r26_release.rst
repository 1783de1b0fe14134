r26: release run of release 1.3
===============================

``signoff run signoff/foa_eco.toml --release`` ran on the layouts of r25
(the base and the ECO'd block built from a709b41) at commit 67a4765, which
adds only the recorded figures to 60f29b4, in 47 minutes at 8 jobs. It gave
SIGNOFF PASS with 32 checks, levels and faults not applicable:

::

   PASS  frozen       9 of 9 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS foa_eco: 32 passed; not applicable: levels, faults

The ECO'd block is the one handed over, and its views are those in
``views/``. The base's own release run, ``signoff run signoff/foa.toml
--release`` at 9a487dc on the same base layout, gave SIGNOFF PASS with 30
checks (record 23 of 23) in 48 minutes, on its third start: the first two
were stopped to leave memory to the ECO's runs.
