r37: staggered enables at 2,400 cycles, and the spare access measure
====================================================================

Staggered enables
-----------------

The grade's bench (the locked bench with the ECO's patches and
``fast/bench.patch``) ran ``staggered_rated``: two engines, a hop of 4,
channels 0 and 1 enabled at cycle 0, 2 and 3 at 21,600, 4 and 5 at 43,200
and 6 and 7 at 64,800, the eight channels' samples back to back every
2,400 cycles, the case made by ``model/gen_cases.py --cadence 2400``. On
the grade's RTL (``make fast-stagger``)::

   bench: mean frame time 1081 cycles over 202 frames
   FIGURE dropped_frames 0
   bench: run staggered_rated: 126 records checked, 620 samples taken, 0 errors, 1776 us simulated
   BENCH PASS

The same run on the grade's RTL with ``PERIOD_CYCLES`` left at 2,160
(``make fast-stagger-fault``) dropped 41 stage 0 frames::

   BENCH FAIL: drops in stage 0: register 28 reads 00000029, expected 00000000

The scheduler's event model agrees: at 2,400 cycles a sample with a
2,160-cycle counter, two engines at a hop of 4 drop 1,024 frames with the
samples back to back and 4 with them spread evenly over the period
(``model/sched_model.py --period-cycles 2400 --counter-cycles 2160``), and
none with a 2,400-cycle counter. Even arrival under staggered enables is
therefore not a good planted fault and was not made a bench run.

Spare access
------------

``make spare-access`` judges a spare cell reachable when every open output
and every tied input has a Via1 landing on the Metal2 track grid that no
other net, obstruction or cell covers within the kit's spacing. On release
1.3's base DEF (r28) it counted 1,076 of 1,439 free spares (74.8%). All
363 misses are gate outputs (inv_1 184, o21ai_1 80, mux2_1 50, xor2_1 29,
a22oi_1 9, nand2_1 7, nor2_1 4), 176 of them covered only by the spare
modules' own tie nets. Release 1.3's own rule (any other net's Metal2 over
a pin's bounding box) shut 513 of the 1,345 spares that it looked at; 150
of those still have a legal landing, mostly where Metal2 crosses only part
of an L-shaped output.

Obstructing whole pins, grown by the spacing, gave 7,665 router violations
against the obstructions on a trial reroute of the base, because the tie
nets of the neighbouring inputs had no room. One Metal2 strip over one
landing of each open output gave none, and 1,439 of 1,439 reachable on
the same trial (75.2% without). On the routed grade (r35, r36) the check
found 1,439 of 1,439, and ``make spare-access-fault`` covered 360 spares
and saw the count fall by exactly that (1,079 of 1,439).

Not checked: whether an ECO's wire can leave each pin among held wires.
