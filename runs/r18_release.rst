r18: the record run of release 1.2
==================================

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit 6e14484
built the block from the RTL to the filled GDS and the hand-off set and ran
the whole sign-off command with the kit's density rules beside it. The
layout is the first with unit areas (run r17) and with the register side's
status compare. Its final DEF is identical to that of the trial built in the
working tree before the commit (md5 e0338fe8), and the hand-off views equal
the committed ones.

::

   record run (6e14484):   SIGNOFF PASS foa: 30 passed; not applicable: frozen, levels, faults, record
   release run (8686237):  PASS  record       23 of 23 items passed
                           SIGNOFF PASS foa: 31 passed; not applicable: frozen, levels, faults

After the sign-off command, ``make signoff`` passed the floorplan check, the
unit placement (every unit at 89% or more inside its area), the clock report
(spread 0.322 ns at the slow corner), the gate share (99.72%), the
four-state run on the RTL, the main resets of ``make status-reset`` (199
positions), the scan shift through all eight chains, the feed points, the
SRAM read nets and the LEF check. The Liberty check then failed at the slow
corner, and ``make signoff`` stopped there after 3,388 s:

::

   FAIL reg_ack clock-to-output: model 1.8360 ns against the block's 1.8310 ns, +0.0050 ns, more than the 0.0050 ns allowed
   FAIL reg_rdata[5] clock-to-output: model 1.7703 ns against the block's 1.7651 ns, +0.0052 ns, more than the 0.0050 ns allowed
   (7 of 340 arcs, all clock-to-output of reg_* ports, +0.0050 to +0.0052 ns)

The model is 5.0 to 5.2 ps later than the block on seven register port
outputs, where the check allows 5 ps (Muroran-FOA specification, Hand-off
views). The placement held the port buffers inside the register block's
area, about 400 um from their pins, so each of these outputs drives a long
wire inside the macro. Two trials looked at that. Leaving the port buffers
out of the regions put them at their pins but moved the worst setup slack
at global route from +0.451 to -0.699 ns, on the history SRAM's capture
flops to the averager. An ECO trial on r18's routed database
(``tests/cases/eco/port_buffers_at_pins.tcl``, run with ``ECO_SCRIPTS``)
moved the 53 output port buffers that stood over 50 um from their pins
next to them. It routed with no violation, and the Liberty check then
passed at both corners, but the worst clock-to-output arc was still
+5.0 ps (``reg_rdata[6]``), at the limit. The buffers' place therefore
explains only about 0.2 ps. The rest is the model's own error on these
arcs, more than twice the 2.2 ps of interpolation that the specification
estimated when it set the 5 ps, and that estimate is open again. Neither
change went into this release. The check stays as it is, and the miss is
listed in the README. The seven arcs are pessimistic for the chip's setup,
by 0.06% of the 9.4 ns budget.

The sign-off command cannot record and apply the release bars in one run,
so ``signoff run --release`` ran again on the same layout at commit 8686237,
which adds only ``runs/signoff.csv``, and took 53 minutes. ``make ci`` on a
clean clone of 8686237 passed all 16 steps in 24 minutes beside it.

The checks after the Liberty check were run by hand on the same build, and all passed:
the fast corner's Liberty check (340 arcs within 1.7 ps), the stand-alone
SDC files, the models written again byte for byte, TopMetal2, the keep-out,
the power ratios (idle 4.23%, two channels 6.60%), the power targets (all
four met), the four-state runs on both netlists, and the planted faults of
the project's checks and of the GDS and view checks (``make check-faults
gds-faults check-views-faults power-table-cases``). ``make clock-typical``
and ``make path-classes`` ran on the same build as well.

.. table:: r18 against r16

   ==================================== =============== ===============
   Figure                               r16             r18
   ==================================== =============== ===============
   synthesized cells                    93,704          96,499
   setup, slow corner (ns)              +0.791          +0.712
   hold, fast corner (ns)               +0.057          +0.077
   setup and hold, router (ns)          +0.351, +0.067  +0.464, +0.042
   ``scan_en`` setup, shift (ns)        +11.85          +6.42
   clock spread, slow corner (ns)       0.316           0.322
   mean clock insertion, slow (ns)      2.19            2.27
   static IR drop, VDD and VSS          0.036%, 0.040%  0.021%, 0.025%
   coverage, lines and branches         99.3%, 98.2%    99.3%, 98.2%
   mutants caught, all and control      93.3%, 85%      90%, 85%
   flops behind clock gates             99.73%          99.72%
   cells at idle (mW)                   1.077           0.876
   SRAMs at idle (mW)                   0.005           0.005
   cells, two channels (mW)             1.598           1.367
   cells at full load (mW)              22.345          20.722
   whole block at full load (mW)        28.58           26.96
   wire length (m)                      7.06            8.10
   ==================================== =============== ===============

The mutant figure moved with survivor 28 (an engine's ``select_swap``),
which sign-off's own proof had shown equal in r16 and left surviving here;
the survivors are 0, 6, 28, 91, 94 and 108. The wire length grew by 15%,
because the units now stand where the floorplan puts them rather than where
the placer's wire length is least. Standard-cell power at full load still
fell by 1.6 mW: 0.87 mW in the gated clock branches below the gate group
and 0.72 mW in logic and repair buffers (``runs/power_breakdown_r18.rst``).

Not run: the kit's extra DRC rules (last run on r16's GDS), glitch power.
