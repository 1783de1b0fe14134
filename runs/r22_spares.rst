r22: spare cells in the base layout
===================================

Release 1.3 builds modules of spare cells into the base layout, so that a
later change can be made in metal only (Muroran-FOA specification,
Floorplan, Spare cells). A module holds 19 cells in 16.8 x 15.1 um: two
inverters, three NAND2, two NOR2, an AOI21, an OAI21, an AOI22, two MUX2, an
XOR2, four tie-low cells and a tie-high (the constraints' fanout limit of 8
over 31 low pins), and one ``sg13g2_sdfrbpq_1``. Each unit box is split
into the fewest cells with a half diagonal of at most 140 um, and a module
is planned at each cell's centre. ``flow/spares.tcl`` places the modules
after the first global placement, FIRM, and scan stitching puts their flops
into the chains.

How a module finds its place decided the timing. Placed at the nearest
legal place to its planned centre, four trial layouts on release 1.2's
netlist read 0.4 to 2.3 ns worse at global route than the same netlist
without spares (+0.451 ns):

.. table:: Trials of the module placement (release 1.2 netlist, 8 threads)

   ===== ================================================= ============================== ======
   Run   Module placement                                  Global route                   Final
   ===== ================================================= ============================== ======
   r22a  nearest legal place, four trial layouts           -1.644, -1.865, -0.066, +0.061 --
   r22b  least-filled legal place within 10 um             +0.487                         --
   r22c  as r22b, mix of three NAND2 and two MUX2          +0.527                         +0.471
   ===== ================================================= ============================== ======

The trials of r22a differed in details of the module plan that were not
kept. We take it that a module at the nearest legal place pushed away the
cells that timing-driven placement had put there, which were not looked at
one by one. Taking, of the legal places within 10 um of the planned
centre, the one that the first placement filled least moves the fewest
cells, and two layouts with that rule met timing. r22c signed off at +0.689 ns setup and +0.075 ns hold with
``signoff run --only slack,electrical`` (release 1.2: +0.712 ns), and its
scan shift ran through all eight chains with the spare flops in them.

The base of release 1.3 adds the port boxes, which get a module each
(without its flop, see r24), so that every point of every unit area, port
boxes included, lies within 150 um of a module: 103 modules, 1,954 cells,
23,170 um2, 1.19% of the
1,945,570 um2 of standard cells. ``make spare-coverage`` measured the
farthest point at 148.5 um (engine 0), and both planted faults failed it.
The layout of that base reads +0.200 ns at global route and +0.526 ns on
the finished route; its sign-off is run r24.

.. figure:: ../doc/spares.png

   Spare modules and their 150 um reach over the unit areas.

Not done: two samples of the placement rule are a small basis, and the
idle power of the base with spares is measured only in r24. A spare flop
on a unit's gated clock serves only logic that runs while that gate is
open (see the design review of release 1.3).
