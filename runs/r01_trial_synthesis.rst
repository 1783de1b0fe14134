r01: trial synthesis and the engine count
=========================================

The first synthesis of the whole block, with two engines, gave 121,549 cells
and 15,644 registers, and no clock gate at all. Two things inflated it. The
averager and the decimator picked a unit in turn with a modulo on a loop
index, which synthesis first built as five 32-bit dividers (its rough count
put 18% of the gates there), and synthesis inferred no clock gate because
the resets sat under a delay bound in the constraints it read, so every
enable stayed a multiplexer in front of its register.

We replaced the modulo with a compare and subtract, and the synthesis script
now reads the constraints without the reset bounds (sign-off still gets
them). The same RTL then synthesized to 95,634 cells with 2,982 inferred
clock gates over 14,026 register bits::

   [SEQ-011] module foa: 2982 clock gates for 14026 bits, of which 0 keep a multiplexer
   [FLOW-040] 95634 cells, 15599 of them registers, area 3373418.6; the clock of 9.04 ns is met with 0.02 ns to spare

.. table:: Cells against the engine count

   ======== ================= =========================================
   ENGINES  Cells             Source
   ======== ================= =========================================
   1        about 63,000      95,634 less one engine and one band unit
   2        95,634            synthesis
   3        about 128,000     95,634 plus one engine and one band unit
   ======== ================= =========================================

One engine and its band unit came to about 32,300 cells in unit trials
(19,500 and 12,800). Two engines are nearest the planned 95,000 cells, so
``ENGINES`` stays at 2, which also keeps the rated hop of 4 (98.4% overlap).
The counts for one and three engines are estimates from the unit trials, not
synthesis runs.
