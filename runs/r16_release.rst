r16: the release run of release 1.1
===================================

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit f1bf130
built the block from the RTL to the filled GDS and the hand-off set, ran
the whole sign-off command with the kit's density rules beside it, and then
every check of the project's own. The layout is r15h's without the
register-side skip of the status copy: the SRAM clock gates, the gate group
at the core's centre, the event gate and the stale snapshot, the lower
banks at half the height between the strips, and the second setup repair at
global route. Its final DEF is identical to that of the trial built in the
working tree before the commit (md5 0e4ce3f6).

::

   record run (f1bf130):   SIGNOFF PASS foa: 30 passed; not applicable: frozen, levels, faults, record
   release run (278efe8):  PASS  record       23 of 23 items passed
                           SIGNOFF PASS foa: 31 passed; not applicable: frozen, levels, faults

After the sign-off command the record run's ``make signoff`` passed the
floorplan check, the clock report (spread 0.316 ns at the slow corner,
within the 0.35 ns guard again), the gate share (99.73%), the four-state
runs on the RTL and both netlists, the scan shift through all eight chains,
the feed points, the SRAM read nets, the view checks, TopMetal2, the
keep-out, the kit's density rules (TM2.c alone, the chip's), the power
ratios (idle 4.82%, two channels 7.15%) and release 1.1's power targets
with the idle target open, and the planted faults of the project's checks
and of the GDS and view checks. The whole run took 80 minutes (4,769 s).
The sign-off command cannot record and apply the release bars in one run,
so ``signoff run --release`` ran again on the same layout at commit
278efe8, which adds only ``runs/signoff.csv``, and took 52 minutes. The
row of the open idle target in ``signoff/pending`` is the project's own,
and the release bars passed with it. ``make ci`` on a clean clone of commit
35af4de, which adds only documents to 278efe8, passed all 14 steps in 21
minutes.

.. table:: r16 against r14

   ==================================== =============== ===============
   Figure                               r14             r16
   ==================================== =============== ===============
   synthesized cells                    93,264          93,704
   setup, slow corner (ns)              +0.570          +0.791
   hold, fast corner (ns)               +0.060          +0.057
   setup and hold, router (ns)          +0.159, +0.066  +0.351, +0.067
   ``scan_en`` setup, shift (ns)        +10.99          +11.85
   clock spread, slow corner (ns)       0.457           0.316
   mean clock insertion, slow (ns)      2.21            2.19
   static IR drop, VDD and VSS          0.026%, 0.026%  0.036%, 0.040%
   coverage, lines and branches         99.3%, 98.2%    99.3%, 98.2%
   mutants caught, all and control      90%, 85%        93.3%, 85%
   cells at idle (mW)                   2.008           1.077
   SRAMs at idle (mW)                   0.294           0.005
   cells with two channels (mW)         2.487           1.598
   cells at full load (mW)              21.933          22.345
   whole block at full load (mW)        30.60           28.58
   die area (um2, goal 6,040,000)       6,033,600       6,033,600
   ==================================== =============== ===============

The worst hold of the block is now the scan chains' tail into
``scan_out[0]`` in the shift mode (+0.046 ns on the router's extraction,
+0.057 ns at sign-off). The worst setup is still a frame buffer read into
its capture flop, +0.790 ns, with the SRAM clock now behind two gates: the
unit gate in the group and the SRAM's own gate at the macro.

Power by where it is spent
--------------------------

``runs/power_breakdown_r16.rst`` is the breakdown of r16's three power
runs, and ``runs/power_breakdown_r14.rst`` that of release 1.0. At idle the
free ``clk`` tree fell from 1.205 to 0.443 mW and the SRAMs from 0.294 to
0.005 mW. The register domain's clock and its copy of the status snapshot,
which the register side still loads on every exchange, now take 0.26 mW of
the 1.077 mW, and are what keeps the idle target open. At full load the
branches from the gate group to the units cost 4.29 mW against 3.46 mW
below the unit gates of r14, which the SRAM gates more than pay back in the
SRAMs (6.24 against 8.67 mW).

The kit's extra DRC rules
-------------------------

Sign-off runs the kit's DRC deck without its extra rules, as a release does
above 10,000 cells, so they had never run on this block. The kit's runner
has no switch for the extra deck alone: ``make drc-extra`` runs every rule
but density (``make density-check``) and the off-grid check, and the extra
deck (``sg13g2_maximal``, 272 rules, none of them in the main tables) on a
core of its own.

On r16's GDS (the working tree's build of the same DEF), started at 04:22
beside the release run with two workers, the whole run took 10,612 s (2 h
57 min, 9.2 GB), the extra deck alone 10,606 s on its core. The extra deck
found no marker. The 37 main tables found none of the block's own; this run
did not leave the off-grid check out, and its table marked 10,240 off-grid
Metal1 pin shapes, every one inside the bounding box of an SRAM macro (as on
release 1.0), which the block cannot change and sign-off reads as black
boxes. ``make drc-extra`` leaves that check out. Of the extra deck, the
rules that can fire on this block are those of NWell, Activ, GatPoly, pSD,
Cont, Metal1 to Metal5, Via1 to Via4, the fillers and latch-up, since the
GDS has no thick oxide, buried layer, salicide block, MIM, pads, seal ring,
TopMetal2 or slits.

::

   Total DRC Run time: 10612.53 seconds (including execution, analysis, and reporting)
   drc_extra: FAIL, 10240 markers of 1 rule: metal1_pin_Offgrid

Before this run, the extra deck on one placed copy of
every kit cell and SRAM that the block uses (516 s) broke only pSD.k, on a
lone sg13g2_fill_1 (0.22 um2 of pSD against 0.25), and pSD.k alone on the
release 1.0 GDS found nothing, because the neighbouring cells' pSD covers
it. A run of the whole deck on release 1.0's GDS with three workers was
stopped at 150 minutes without a result; its main tables found 10,240
off-grid Metal1 pin shapes, all inside the SRAM macros, which the block
cannot change and which sign-off reads as black boxes.

Not run
-------

``make path-classes`` ran on the working tree's identical layout with the
router's extraction, not on sign-off's parasitics. Glitch power is left
out, as before.
