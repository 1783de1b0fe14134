r25: record run of release 1.3
==============================

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit
a709b41, with the port boxes' modules left without flops after r24. It
rebuilt the base to the filled GDS and its hand-off set, and the sign-off
command gave SIGNOFF PASS for the base with 29 checks (frozen, rebuilt,
levels, faults and record not applicable) in 85 minutes, with the kit's
density rules passing beside it.

The next step ran the base's own checks and the ECO's sign-off command side
by side, as commit a709b41 had it, and it failed in two ways. The base's
checks inherited make's two job slots, so ``power-targets`` read the power
runs while ``power-ratios`` was still writing them::

   power_targets: can't read build/signoff/power/workload/report.json

and the ECO's sign-off run was killed by the kernel when the machine ran out
of memory, with the base's power runs, a release run of the base and the
kit's extra DRC rules running at the same time::

   Out of memory: Killed process 12111 (python3) ... anon-rss:17977960kB

Commit 60f29b4 runs the base's checks one at a time. On the same build we
then ran the rest of ``make signoff`` by hand, in its order: the ECO's
sign-off command with ``--record`` (``make signoff-eco-run``), the base's
checks (``make -j 1 signoff-base-checks``) beside it, and the ECO's checks
(``make -j 1 eco-checks``). The extra DRC run and the base's release run
were stopped to leave the memory to these. Both parts ran on the build of
a709b41, whose recipes differ from 60f29b4 only in the ``-j 1``.

.. table:: r25 against r18 (release 1.2)

   =================================== ================== ================== ============
   Figure                              r25 base           r25 ECO            r18
   =================================== ================== ================== ============
   sign-off                            PASS, 29 checks    PASS, 31 checks    PASS, 30
   setup, slow corner (ns)             +0.728             +0.728             +0.712
   hold, worst mode and corner (ns)    +0.016             +0.016             +0.077
   IR drop, VDD and VSS (%)            0.023, 0.033       0.023, 0.033       0.021, 0.025
   cells at idle (mW)                  0.862              0.863              0.876
   cells, two channels (mW)            1.356              1.357              1.367
   cells, full load (mW)               20.812             20.812             20.722
   idle and two channels of full (%)   4.14, 6.52         4.14, 6.52         4.23, 6.60
   Liberty, worst slow and fast (ps)   +3.0, +0.8         +2.9, -1.3         5.2, 1.7
   clock spread, slow (ns)             0.333              0.333              0.322
   flops behind gates                  99.71%             99.71%             99.72%
   =================================== ================== ================== ============

The worst hold is ``scan_en`` into a decimator flop's SCE in the shift mode
at the fast corner, +16 ps; in the functional mode it is +71 ps. The clock
spread of 0.333 ns is 17 ps inside the project's own guard of 0.35 ns.

On the same build the ECO's sign-off command with ``--record`` gave SIGNOFF
PASS with 31 checks in 48 minutes: frozen (base layers, pins, pin order,
outline, clock tree and TopVia1 and up unchanged, 79 nets rerouted, no
cell added, removed, moved or resized), equivalence and the RTL check
against the patched RTL, the patched bench on the RTL and both netlists,
coverage and mutants on the patched RTL (99.3%, 98.2%; 90% and 85%), and
the committed views rebuilt. The base's checks passed in 24 minutes, one
at a time, and the ECO's in 29: the clock report, gate share, scan shift
through every chain, feed points, SRAM read nets, LEF, Liberty and SDC of
the ECO'd block's hand-off set, TopMetal2, keep-out and density, the
four-state run on the ECO's netlist, ``make status-reset`` on the patched
RTL, the address error run and its planted fault, the project's
equivalence proofs (patched RTL to its synthesis, and that to the layout),
and the power ratios and targets from the ECO's own power runs.

``make stability`` ran on commit 60f29b4 (setup at global route +0.455,
+0.200 and +0.190 ns for the RTL of 1.1, the base and the averager change;
every unit at 87.8% or more inside its area). An earlier run at 2362bc0,
with flops in the port boxes, read -0.674 ns for the 1.1 RTL at global
route and +0.232 ns on its finished route.
