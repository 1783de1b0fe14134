r19: clock-to-output of the hand-off Liberty model
==================================================

In run r18 the Liberty check failed at the slow corner on seven
clock-to-output arcs of the register port, 5.0 to 5.2 ps later than the
block where 5 ps is allowed (Muroran-FOA specification, Hand-off views). We
timed the block at the model's own table points to find out where the error
comes from. The measurement runs on r18's routed database and parasitics
(``7_eco.odb``, ``foa_rcmax.spef``), under the model's constraints, and is
kept as ``make liberty-points``. It times every point of the slow model's
clock-to-output tables for the four worst ports of each clock, with a ramp of
the point's slew on the clock port and the point's load (less the model
pin's own capacitance) on the output. It also times the check's own point
(the board driver's slew on the clock, 10 fF) once with a ramp and once as
the check does, with the sg13g2_buf_4 driver and its delay taken out. Every
figure below carries the 5% late derate, as in the check.

Where the error comes from
--------------------------

The model's late tables stand above the block by the same amount at every
one of their points, whatever the slew and load. The early tables match
the block to 0.01 ps. On ``reg_rdata[5]`` (rising output) the late table
is 2.5 ps high at all 21 points:

.. table:: ``reg_rdata[5]`` late rise, r18 model against the block (ns)

   ============ ======== =============== =============== ===============
   clock slew   point    load 0.055 pF   load 0.18 pF    load 0.30 pF
   ============ ======== =============== =============== ===============
   0            model    1.6383          2.2180          2.7721
   0            block    1.6358          2.2154          2.7696
   0.0966       model    1.6941          2.2737          2.8279
   0.0966       block    1.6916          2.2712          2.8254
   0.174        model    1.7287          2.3083          2.8625
   0.174        block    1.7262          2.3058          2.8599
   ============ ======== =============== =============== ===============

At the check's point (clock slew 0.1635 ns, 10 fF plus the pin's 55 fF)
the table reads 1.7703 ns. A ramp of that slew on ``clk_reg`` gives the
block 1.7689 ns, and the check's figure with the board driver is
1.7651 ns. The 5.2 ps of r18 therefore splits into three parts:

.. table:: Parts of the error at the check's point (ps)

   ============================ ================== ================== ======================
   Part                         ``reg_rdata[5]``   ``res_data[32]``   ``reg_rdata[6]``, ECO
   ============================ ================== ================== ======================
   late table at its points     +2.5               +3.8               +1.9
   interpolation                -1.1               -2.2               -0.5
   board driver against ramp    +3.8               +1.2               +3.6
   the check's figure           +5.2               +2.8               +5.0
   ============================ ================== ================== ======================

The late offset is the writer's own. Over all 109 outputs at the first
table point it is 1.4 to 2.4 ps on ``clk_reg`` and 0.2 to 3.9 ps on ``clk``
(without derate), and it falls to 0.2 ps when the clocks are made ideal, so
most of it arises in the propagated clock tree. Models written without the
derates, without clock uncertainty, without the case analysis, without the
output loads, with an explicit corner or with coupling capacitance reduced
to zero all keep it. The writer has no option for index points or loads
(its options are ``-scene``, ``-corner``, ``-library_name`` and
``-cell_name``). Its load index is the pin's own capacitance followed by
the port buffer's load points above it, with some points left out, so the
board load falls in a wide first interval. The interpolation there reads
low and partly hides the offset.

The board driver term is not in the model. With the buf_4 driver the
slew at ``clkbuf_0_clk_reg/A`` is 0.167 ns, and with a ramp of the same
port slew it is 0.191 ns, because the ramp adds the 94 fF input wire's own
slew. ``clk`` has a 35 fF input net, and its term is about 1.2 ps.

The trial ECO that puts the port buffers at their pins (``build/eco_pb``)
changes little. The offset drops from 2.5 to 1.9 ps, and the interpolation
gives back less (the first load interval is now 7.5 to 23.4 fF), so the
worst arc stays at +5.0 ps.

Fix
---

``flow/views.tcl`` now fills every clock-to-output table of the model from
the block's own arrivals at the writer's points, without derate, in the
same session that writes the model (``scripts/liberty_points.py`` makes the
list of points and writes the filled copy). Setup, hold, clock tree and
pin data stay as written. The tolerance stays at 5 ps. At the table points
the filled model now equals the block, and what remains at the check's
point is interpolation and the board driver term.

.. table:: Liberty check, worst arc (ps)

   ============================= ========================= =========================
   Database and corner           written model             filled model
   ============================= ========================= =========================
   r18 slow, clock-to-output     +5.2 (7 arcs over 5)      +3.0 (``reg_rdata[4]``)
   r18 fast, clock-to-output     within 1.7                -1.1 (``scan_out[3]``)
   ECO trial slow                +5.0 (``reg_rdata[6]``)   +3.1 (``reg_rdata[11]``)
   ECO trial fast                not run                   +1.0 (``reg_rdata[18]``)
   ============================= ========================= =========================

::

   build/liberty/r18/handoff/foa_slow.lib: 340 arcs compared with build/liberty/r18/handoff/work/ports_slow.rpt, 0.0050 ns allowed
     setup             61 arcs, worst -0.0029 ns at reg_wdata[11] (block -0.0347, model -0.0376)
     hold              61 arcs, worst +0.0032 ns at reg_addr[6] (block 0.2186, model 0.2218)
     clock-to-output  218 arcs, worst +0.0030 ns at reg_rdata[4] (block 2.0422, model 2.0452)
   Liberty check: PASS

Both corners passed on both databases with ``make check-liberty``, and
``make check-liberty-repeat`` wrote all three r18 models the same again.
The check still fails on the planted late setup and the dropped arc, and
the fill stops with an error when a point is missing from its list.

Not measured
------------

The setup and hold arcs were not timed at their points. They stand at
-2.9 and +3.2 ps and may carry a similar offset. The typical model was
written but has no check. The cause of the writer's offset inside the
clock tree was not found. The board driver term (3.6 to 3.8 ps on
``clk_reg``) is left, and a buffer at the ``clk_reg`` pin would shorten the
input wire behind it. We did not time the model in a chip context, where
the driver sees the pin capacitance as a lumped load. The committed views
under ``views/`` and the sign-off run were not rebuilt.
