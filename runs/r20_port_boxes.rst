r20: port buffers at their pins, and the global route's setup figure
====================================================================

Release 1.2 held every port buffer in the area of the unit that its port
serves, so the register port's output buffers stood in the register block,
about 400 um below their pins. Release 1.3 gives each group of pins a box of
its own at the pins (samples on the south edge, results and the register
port in the mouths of the north channels), sized for a delay cell per port,
and cuts these boxes out of any unit box that they overlap. In r18 a trial
that merely left these 53 buffers out of the regions moved setup at global
route from +0.451 to -0.699 ns, on the history SRAM's capture flops to the
averager. The runs below look for why, on release 1.2's netlist, at 8
threads. The figures are the router's, at the slow corner.

Two things added up. First, the placer put the history SRAM's capture flops
300 to 800 um from their pins, beside the decimator, and detailed placement
moved them to their pins only after ``repair_design`` had buffered their
outputs where they stood. Each capture flop then drove a long wire to a
first buffer far away (``capture[27]``: 441 fF on an ``sdfrbpq_1``, 4.57 ns).
How far each flop stood depended on the whole placement, so any small change
moved these paths. Letting repair size the scan flops (r20c) did not help,
since a capture flop has a protected net on its D pin and was not sized.

Second, the global route stage repaired timing and then routed only the
nets that the repair had changed, one by one in the capacity that was left.
Long nets across the SRAM strips came back with detours (an ``inv_16`` with
653 fF, 3.95 ns of wire in r20e), and nothing repaired them again before the
stage's report, so its setup figure swung by several nanoseconds between
neighbouring placements. Detailed routing of the same placements gave far
better timing: r20e read -4.568 ns at global route and +0.075 ns on the
extracted wires before any repair after routing. Repeating the setup pass on
the routed wires did not converge (r20f).

The fixes: the capture flops of every 1024x64 SRAM stand at their pins from
before the first placement (``flow/global_place.tcl``), so the placer and
every repair start from where they will be, and the global route stage
routes all nets again together after its repairs
(``flow/global_route.tcl``), which gives the repaired nets the ways that
their estimates assumed. With both, global route and the finished route
agree to 0.16 ns (r20g).

.. table:: Runs on release 1.2's netlist

   ===== ============================================= ============ =================================================== =============
   Run   Change                                        Global route Worst path at global route                          Finish
   ===== ============================================= ============ =================================================== =============
   r17f  release 1.2 (base)                            +0.451       decimator ``out_select`` to frame buffer 3          --
   r18   trial, port buffers left out of the regions   -0.699       history capture to averager                         --
   r20a  port boxes, also one for the scan ports       +0.329       engine 0 multiplier                                 --
   r20b  port boxes (samples, results, register port)  -0.529       history ``capture[28]`` to averager ``difference``   +0.385
   r20c  r20b, scan flops sizable by repair            -2.823       history ``capture[27]``, 441 fF on its Q            --
   r20d  r20b, capture flops at their pins before      -2.888       ``cfg_chan_en`` to frame buffer 1, through rerouted --
         the incremental placement                                  repair nets
   r20e  r20b, capture flops at their pins from the    -4.568       decimator ``out_select`` to ``out_valid``, 653 fF   +0.075
         first placement                                            net round the history SRAM
   r20f  r20e, setup pass repeated on routed wires     -2.833       +0.183, -4.568, -0.311, -1.537 after each pass      +0.046
   r20g  r20e, all nets routed again after repair      -0.095       history ``capture[5]`` to averager                  +0.067
   r20h  r20b, all nets routed again after repair      +0.239       averager ``exp_pass`` to history address            --
   ===== ============================================= ============ =================================================== =============

The history capture flops stood 314 um from their pins on average (728 um
at most) in r18's placement, 426 um (814 um) with the port boxes, and 14 um,
the gap to the halo's edge, once they are held there from the start. The
trial of the history SRAM turned with its pins north, under the averager,
was dropped after one run: it moved the long wires to the history port's
write data (-3.263 ns).

Not done: each variant ran once, with one seed. The scan ports got no box,
because their buffers come with the chains, after the placement that holds
the units.
