r44: count rule for chains of clears, idle power, and a global route swing
==========================================================================

This run took the tree of commit e90575c through all three layouts at
``THREADS=8`` (the thread count of ``make signoff``) and measured idle power
on each, after a first try of the decimator's port gate (r44a) stopped at
global route.

Global route swing (r44a)
-------------------------

With the first draft of the port gate the base reached global route at
-0.648 ns, below the detailed route's guard of -0.600 ns::

   Worst setup slack at global route -0.648 ns
   Error: detail_route.tcl, 18 setup slack -0.648 ns at global route is below -0.600 ns

The worst path ran from ``u_decimator.out_select[0]`` to FB0's ``A_BM[0]``.
One cell on it, ``rebuffer31850`` (inv_8), took 1.750 ns. Its input net,
driven from the south band at (1067, 219) um to the cell at (1004, 635) um,
is 0.42 mm straight, but the guide of the stage's last full reroute took it
east along Metal3 to x = 1,807 um, north through the channel beside the
history SRAM and back west at y = 640 um, about 2 mm::

   1144800 194400 1807200 201600 Metal3
   1836000 252000 1843200 547200 Metal4
   1461600 662400 1800000 669600 Metal3

No signal layer runs north and south over the SRAMs, and the repair had put
the buffer across the history SRAM from its driver, which the incremental
route had crossed straight. The stage now ends with a setup pass on the
rerouted wires (commit 4ad2734). On the same netlist the stage then read
+0.130 ns, and on the final tree at ``THREADS=8`` +0.374 ns at global route
and +0.424 ns routed.

Idle power
----------

Each figure is a sign-off power run (``--only power -D power_run=idle``)
on the routed layout, standard cells only.

.. table:: Idle power, standard cells (mW)

   ======================== ========= ======================= ==========
   Layout                   r43       first port gate (r44a)  r44
   ======================== ========= ======================= ==========
   base                     1.098     0.987 (``THREADS=6``)   0.977
   address error block      1.111     0.932 (``THREADS=4``)   0.795
   decimator, base          0.138     0.013                   0.013
   scheduler, base          0.072     0.072                   0.048
   clock buffers, base      0.706     0.717                   0.734
   ======================== ========= ======================= ==========

The gate takes the decimator from 26 free-running flops to none. The
period counter's cycle count in eighths takes 0.024 mW from the scheduler.
The clock buffers dominate and move with the layout: the block's r44 tree
takes 0.549 mW against the base's 0.734 mW on the same RTL. A walk of the
free trees shows why. The unit gates and the free flops sit in the gate
group at the core's centre, and the tree builder delays the free flops by
up to 15 buffer levels so that they meet the gated flops' insertion delay.
The free ``clk`` tree of the base has 57 buffers (0.446 mW) and its free
``clk_reg`` tree 0.247 mW; the block's have 38 buffers (0.360 mW) and
0.153 mW. The base's margin to the 1.00 mW target is therefore small
(2.3%), and it rests on a tree that the flow repeats exactly at a fixed
thread count. A tree builder setting for the free branches was not tried.

Function
--------

The sequence runs ``enable_phase_chain`` and ``enable_phase_chain_rated``
fail on the RTL before the change at both cadences (channels 4 to 7 count
from 42 for samples made in 40, and from 104 for samples made in 102,
DROPS0 2 and 4) and pass with it. The event model's 104 chain cases pass
with the new rule and 15 fail with the old one. Sign-off's function checks
on the base's RTL (``--only lock,design,bench,coverage,mutants``): 16 of 16
bench runs, coverage 99.3% and 98.3%, mutants pass with survivors 0, 8, 29,
91, 93 and 109 (83.3% by the design's own bench).

Not checked here: ``make stability`` with the new global route stage, and
the free tree's power at other thread counts.
