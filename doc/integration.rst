Muroran-FOA integration notes
=============================

Muroran-FOA is delivered as a flat hard macro (``foa``) with its GDS, LEF,
Liberty at the slow, typical and fast corners, netlist, parasitics and the
constraints of both modes. This note gives what the chip needs around it. The
ports and registers are in the interface document (Muroran-FOA interface),
and the design in the specification (Muroran-FOA specification).

Placement and pins
------------------

The macro is a rectangle of about 2.81 x 2.16 mm (the LEF gives the exact
size). Its southwest corner holds a 250 x 250 um keep-out on every layer, in
which the chip places the fuse bank that trims the ADCs. The chip may route
over nothing else of the macro below TopMetal2.

.. table:: Pin sides

   ===================================================== =========================================
   Pins                                                  Side
   ===================================================== =========================================
   ``smp_*``                                             south, east of the keep-out
   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` south, east of the sample pins
   ``res_*``, ``reg_*``                                  north
   ``clk``, ``clk_reg``, ``rst_n``, ``rst_reg_n``        north
   ===================================================== =========================================

Signal pins are on Metal2 to Metal4 at the macro's edge. The macro uses
Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its grid, and
draws nothing on TopMetal2, which belongs to the chip.

Power
-----

``VDD`` and ``VSS`` are the TopMetal1 straps, which run north to south over
the whole core, 2.2 um wide at a pitch of 37.8 um. The chip feeds them from
TopMetal2 straps that run east to west across the macro, 10 um wide, with
``VDD`` straps centred at y = 25 + 100 k um and ``VSS`` straps at y = 75 +
100 k um from the macro's south edge, joined to every TopMetal1 strap they
cross by TopMetal2 vias. Straps of 10 um that run side by side must keep
5 um apart (the kit's rule TM2.bR), which this pitch leaves with 40 um to
spare. The macro's static IR-drop figure is computed with exactly these feed
points, and the chip's own drop comes on top of it.

Clocks and resets
-----------------

``clk`` comes from the chip's clock pad at 110.592 MHz and ``clk_reg`` at
48 MHz, asynchronous to it. Both trees are inside the macro, so the chip
delivers each clock to one pin. ``rst_n`` and ``rst_reg_n`` are asynchronous,
active low and at least 100 ns long. They are synchronised inside the macro.

Timing budgets
--------------

The macro is closed with these budgets outside it, counted from the mean
clock arrival at its registers. Inputs are taken as driven by sg13g2_buf_4
and outputs as loaded with 10 fF.

.. table:: Port budgets

   ============================ ========= ============================
   Ports                        Clock     Delay outside, each way
   ============================ ========= ============================
   ``smp_*``                    clk       3.5 ns
   ``res_*``                    clk       4.3 ns
   ``reg_*``                    clk_reg   9.4 ns
   scan and test ports, resets  their own 40% of the period
   ============================ ========= ============================

Test
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and both clock pins carry
25 MHz. ``scan_in[6:0]`` and ``scan_out[6:0]`` are the seven chains on
``clk`` and ``scan_in[7]`` and ``scan_out[7]`` the chain on ``clk_reg``. The
chain lengths and order are written by the layout flow
(``reports/scan_chains.txt``). In the application ``test_mode`` and
``scan_en`` are tied low.
