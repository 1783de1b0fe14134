r32: setup spread of the three netlists at global route
========================================================

In run r25 ``make stability`` read setup at global route of +0.455, +0.200
and +0.190 ns for the RTL of 1.1, the base and the base with the averager
change. From best to worst that is 0.265 ns, against the bound of 0.25 ns
that release 1.2 set for it. The three builds ran on 26 December from 16:49 to 17:03, when
e8e3fde was the newest commit. Its flow, constraints and settings are those
of 60f29b4. The base's build among the three is the base itself, because
its netlist and global-route database match ``build/foa`` byte for byte.

The RTL that changed between 1.1 and the base is the status-copy compare in
the register block. It added 524 cells there, and none of the worst paths
goes through it. The worst paths of the base and of the averager change run
from the frame buffers' write controls (the channel enables on the main
register side and the decimator's stage select) to the address, data and
mask pins of FB3, FB4 and FB0. The RTL of these paths is the same in all
three, and in 1.1 the same pins have +0.71 ns or more. Placement did not
separate the builds either. Every unit kept 87.8% or more of its cell area
inside its area, the centroids agree to 16 um, and after the clock tree the
three read +0.015, +0.039 and +0.034 ns.

The spread comes from the global route stage. The base met timing after the
slew and load repair, so neither setup pass changed a cell. The paths into
the SRAMs kept their small cells, and the stage's 769 hold cells went in on
top of them. 1.1 missed by 0.376 ns, and then by 1.665 ns once the hold
cells were routed. Its two passes resized 4,827 cells, and the router's step
for a near miss left it at +0.458 ns. The averager change went through similar steps to
+0.382 ns, and the final reroute of every net then took it to +0.190 ns. The
same FB3 pin shows the effect:

::

   base  cfg_chan_en[2] -> FB3 A_DIN[47]   35 cells, 1.083 ns in hold cells   +0.200
   1.1   cfg_chan_en[1] -> FB3 A_DIN[47]   28 cells, 0.288 ns in hold cells   +3.012

We reran the global route stage from each build's clock-tree database. With
one more timing update between the steps and nothing else changed, the
averager change ended at +0.428 ns instead of +0.190 ns. A plain rerun gave
+0.190 ns again. One netlist on one placement thus moves by 0.24 ns at this
stage, about as much as the bound allows between netlists.

.. table:: The three netlists, setup in ns

   ================================= ============ ============ ===============
   Figure                            1.1 RTL      base         averager change
   ================================= ============ ============ ===============
   synthesized cells                 95,857       96,509       95,705
   after the clock tree              +0.015       +0.039       +0.034
   first global route, before repair -0.376       -0.532       -0.277
   at global route (r25)             +0.455       +0.200       +0.190
   rerun, one more timing update     +0.444       +0.200       +0.428
   setup margin 0.3 ns, extra pass   +0.436       +0.491       -0.785
   ================================= ============ ============ ===============

A setup margin of 0.3 ns with one more setup pass after the final reroute
did not narrow the spread. After the averager change's extra pass and its
incremental route, the stage select into FB4 read -0.785 ns. Any change to the stage also
changes the base's layout, so the spread is listed in ``signoff/pending`` as
a miss, with its figure and this cause. The base's sign-off setup of
+0.728 ns (r28) is not affected.

Not run: the other two netlists were not routed in detail or signed off,
hold at global route (-0.045 to -0.007 ns, at SRAM pins, where routing
finishes it) was not analysed, and each kind of rerun was made once.

The three builds and the reruns are kept outside the repository; ``make
stability`` rebuilds the first three from committed files.
