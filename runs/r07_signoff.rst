r07: whole sign-off run on r06
==============================

``signoff run signoff/foa.toml --record`` on the layout of r06 (commit
701450a) ran every check of the block, in the functional and scan shift
modes, at the slow, typical and fast corners, and ended in SIGNOFF PASS
(29 checks passed; frozen, rebuilt, levels, faults and record had nothing to
judge). The worst setup slack was +0.533 ns and the worst hold slack
+0.062 ns. An excerpt::

   PASS  bench        16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed

The IR drop was 0.04% on VDD and 0.03% on VSS, fed at the 1,500 and 1,521
points where the chip's TopMetal2 straps cross the block's TopMetal1 straps,
and the workload drew 38.77 mW, of which 8.68 mW in the SRAMs. The kit's
extra DRC rules and its density rules were not run.

Two more power runs of the same layout, with the idle and two-channel bench
runs as workloads, drew 10.71 and 11.36 mW. Their standard-cell power is
34.6% and 36.1% of the workload's 30.10 mW, against the specification's 15%
and 30%, so both ratios stay open. At idle the clock trees take 7.5 mW,
because they still run to every clock gate. Gating the trees near their
roots per unit is the next step.
