Muroran-FOA integration notes
=============================

Muroran-FOA is delivered to the chip as one flat hard macro, ``foa``, with its
GDS, a LEF abstract, Liberty timing at the slow, typical and fast corners,
the netlist, its parasitics and the constraints of the functional and scan
shift modes. The ports and registers are described in the interface document
(Muroran-FOA interface) and the design in the specification (Muroran-FOA
specification).

The 110.592 MHz macro that is delivered is the block with the address error
interrupt, laid out from its patched sources with the base's settings in
the base's outline, pins, SRAM places and unit areas (Address error
interrupt, below). Every figure here comes from run r28, the record run of
release 1.3 (commit 10f7082), unless a table says otherwise. The base
layout of r28 is the same as that of run r25, so the tables marked r25
hold for it too, and where r28's base and its delivered block differed, the
figure is the delivered block's. The outline, keep-out, pins and supply
straps below are those of the macro delivered now. Its own timing, clock,
scan and power figures come from its sign-off (see Not checked).

Outline and keep-out
--------------------

The macro is 2800.32 x 2154.60 um. Its core, where cells and SRAMs are
placed, is inset by 30.24 um on every side and runs from (30.24, 30.24) to
(2770.08, 2124.36) um, measured from the macro's southwest corner. All
coordinates in these notes use that origin with the macro unrotated.

The southwest corner holds a keep-out of 250 x 250 um, from (0, 0) to
(250, 250) um. The macro draws nothing there on any layer, from the wells up
to TopMetal2, and places no cell in it; the rows beside it start at
x = 250.56 um so that no cell's well reaches in (``make check-keepout`` holds
the GDS to this). The chip puts the fuse bank that trims the ADCs in this
corner. The abstract LEF obstructs the whole outline on Metal1 to TopMetal1,
the corner included, so that no chip wire enters it unplanned; the chip's
floorplan places and wires the fuse bank there, treating that obstruction
as the macro's keep-out.

Unit areas
----------

Inside the core every unit of the block has an area of its own, fixed by the
floorplan from the SRAMs that it serves (Muroran-FOA specification,
Floorplan, Unit areas). The engines stand between their banks in the west
and east columns with their band units under them, the averager between the
band units, the result stream and the register block in the centre column
under their pins, and the decimator in the south band east of the keep-out.
Each pin group also has a small box of its own at its pins for its port
buffers: the samples on the south edge, and the results and the register
port in the mouths of the two north channels between the frame buffers. In
release 1.2 the port buffers were held in the areas of their units, and the
register port's buffers stood about 400 um from their pins. Placement keeps
each unit inside its area and each port buffer inside its box, and ``make
unit-placement`` fails below 85% of a unit's or a box's cell area inside it.
A change inside one unit (an ECO or a derivative) therefore leaves the other
units where they were. In ``make stability`` three netlists (release 1.1,
release 1.2, and 1.2 with a change in the averager) kept every unit at 89%
or more inside its area, with the centroids within 20 um of each other (run
r17). The areas and the placement of release 1.2 are drawn in
``doc/units.png``.

Spare cells
-----------

Every layout of the macro carries modules of spare cells (103 in release
1.3), so that a small logic change can later be made in metal only. A module
holds 13 gates of drive strength 1 (inverters, NAND2, NOR2, AOI, OAI, MUX2
and XOR2), five tie cells and one scan flop (sg13g2_sdfrbpq_1), and every
unit's area and every port box has enough of them that each point of it lies
within 150 um of a module of its own (Muroran-FOA specification, Floorplan,
Spare cells). The modules are placed before scan stitching, and the other
cells are placed around them.

A spare cell is named with its unit's prefix, then
``spare_<module>_<kind>_<count>``, for example
``g_engine[1].u_band.spare_04_a21oi_0``. The port boxes use the prefixes
``ports_samples.``, ``ports_results.`` and ``ports_register.``. The
layout flow lists every spare cell with its master, centre and unit in
``reports/spares.txt`` of the base's build folder. An unused spare gate has
its inputs on its module's tie cells and its output open, and an unused
spare flop has its D on a tie net and its RESET_B high. A later ECO finds
the free spares by these two tests, as the metal-only scripts of release
1.3 do (``flow/eco_address_error.tcl``, which runs at commit 6aefa2f). Gates
and tie cells are dont_touch, and an ECO script must release a gate while
it reconnects it.

Every spare flop is clocked and in a scan chain from the start. A flop on
``clk`` runs on the gated clock of its unit and is quiet at idle. The three
on ``clk_reg``, in the register block, run on its free tree. The port
boxes' modules have no flop. Scan stitching puts the
spare flops into the chains of their clock like any other flop. The chain
lengths and the chain order include them, and an ECO that takes a spare
flop moves only its D and RESET_B and leaves its place in the chain as it
was.

Routing over the macro
----------------------

The macro routes its signals on Metal1 to Metal5 and builds its grid on
Metal5 and TopMetal1. TopMetal2 belongs to the chip. Outside the keep-out the
chip may route over the macro on TopMetal2 only, and it must keep the kit's
rule TM2.bR there (5 um between TopMetal2 lines where one is wider than 5 um
and they run side by side for over 50 um).

Pins
----

Signal pins are 0.20 x 0.72 um rectangles on Metal2 or Metal4 that touch the
north or south edge, on a raster of 0.96 um. They sit in the channels that
the floorplan leaves between the SRAMs, so the chip reaches them between the
frame buffers.

.. table:: Pin groups (r25)

   ======================================================= ===== ===================
   Pins                                                    Edge  x (um)
   ======================================================= ===== ===================
   ``res_*``, ``clk``, ``rst_n``                           north 929.76 to 1002.72
   ``reg_*``, ``clk_reg``, ``rst_reg_n``                   north 1797.60 to 1886.88
   ``smp_*``                                               south 576.48 to 589.92
   ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``   south 650.40 to 949.92
   ======================================================= ===== ===================

The coordinates of every pin follow. The table is generated from the routed
layout (``make pin-table``). The delivered block places its pins as the
base's floorplan does, and sign-off's frozen check holds its pins, their
order and its outline to the base's final DEF.

.. include:: pins.rst

Supply
------

``VDD`` and ``VSS`` are the macro's only supply pins. The SRAMs' array and
periphery supplies are joined to ``VDD`` inside the macro. Each net is a set
of TopMetal1 straps, 2.2 um wide at a pitch of 37.8 um, running south to
north over the core. The ``VDD`` and ``VSS`` straps alternate 18.9 um apart.
The straps west of x = 250 um start at y = 251.64 um, just north of the
keep-out, and the others at the core's south edge.

The chip feeds the straps from its own TopMetal2 straps over the macro,
15 um wide and running east to west, ``VDD`` centred at y = 125 + 100 k um
(k = 0 to 19) and ``VSS`` at y = 75 + 100 k um (k = 0 to 20). Each joins
every TopMetal1 strap of its net that it crosses with a column of seven
TopVia2 cuts (0.9 um, 1.06 um apart, 0.5 um inside both metals).
Neighbouring straps are 35 um apart, and any other TopMetal2 line that runs
beside a strap for over 50 um must keep 5 um from it (TM2.bR). West of
x = 250 um the straps below y = 250 um cross the keep-out, where the macro
has no TopMetal1, so the chip may end them there. The straps and cuts were
drawn over the macro's TopMetal1 as a trial and run through the kit's
TopMetal1, TopVia2 and TopMetal2 rules with no marker; TM2.bR was also
measured with a space check of our own, because the kit's rule missed a
planted fault. The straps cover 28.5% of the macro, which counts toward the
chip's TopMetal2 density (TM2.c, at least 25%).

The IR-drop figure of r25 takes its supply at these crossings, with the
chip's straps centred at y = 125 + 100 k um for ``VDD`` (k = 0 to 19, 1,428
feed points) and y = 75 + 100 k um for ``VSS`` (k = 0 to 20, 1,521 feed
points). If the chip's straps end up elsewhere, the figure must be computed
again with the real crossings.

.. table:: Static IR drop at full load, typical corner (r25, base layout)

   ====== ========= =============== ====== ===========================================================
   Rail   Drop      Share of 1.2 V  Limit  Worst point (um)
   ====== ========= =============== ====== ===========================================================
   VDD    0.278 mV  0.023%          3%     (2676.46, 1508.71), a leaf clock buffer of engine 1
   VSS    0.393 mV  0.033%          3%     (924.24, 2064.27), the clock tree's root buffer
   ====== ========= =============== ====== ===========================================================

The drop is computed with ideal supplies at the feed points and the base's
full-load power of 27.05 mW. The chip's own drop from its pads to the feed
points comes on top of it, because the two levels share the 3% limit.

Clocks
------

``clk`` comes from the chip's clock pad at 110.592 MHz, and ``clk_reg`` runs
at 48 MHz, asynchronous to it. Both trees are inside the macro, so the chip
delivers each clock to its one pin. The table gives the insertion delay from
the clock pin to the registers' clock pins, and the skew between them. The
Liberty views carry these delays in their arcs, so the chip's timing needs
no latency set by hand.

.. table:: Clock insertion delay and skew (ns, r28, release 1.3's delivered block)

   ======= ====== ===== ===== ===== ===== ============== ==========
   Clock   Corner Min   Mean  Max   Skew  SRAMs to mean  Registers
   ======= ====== ===== ===== ===== ===== ============== ==========
   clk     slow   2.122 2.318 2.455 0.333 0.148          15,047
   clk     typ    1.374 1.490 1.578 0.204 0.095          15,047
   clk     fast   0.927 1.006 1.060 0.132 0.065          15,047
   clk_reg slow   1.051 1.066 1.115 0.064                648
   clk_reg typ    0.671 0.684 0.714 0.043                648
   clk_reg fast   0.448 0.458 0.477 0.029                648
   ======= ====== ===== ===== ===== ===== ============== ==========

The register counts include the spare flops, 97 on ``clk`` and 3 on
``clk_reg``. ``make clock-report`` gives the slow and fast rows from the
arrival at every register and SRAM clock pin of the final database, timed
with the router's extraction, and ``make clock-typical`` the typical rows.
The typical corner's insertion delays are carried in the arcs of the typical
Liberty view.

Inside the macro ``clk`` first reaches a group of 27 clock gates at the
core's centre, about 0.5 to 1.7 ns after the pin at the slow corner, and
each unit's branch runs from there behind its gate. Only the branches to a
few free-running flops (reset and handshake synchronisers, the period
counter, the sample input and the output FIFO's flags) run whenever the
clock runs. The gate enables are timed at the gates, with at least 1.55 ns
of setup slack at the slow corner.

The Liberty models carry no derate on their arcs. The chip applies its 5%
early and late derates to the macro's arcs as to any cell, or its
clock-to-output is 5% optimistic.

Port budgets
------------

The macro is closed with the budgets below outside it, each way. A budget is
counted from the mean clock arrival at the macro's registers, not from the
edge at the clock pin. For example, at the slow corner a sample launched by a
chip flop whose clock arrives 2.439 ns after the edge at ``clk`` (the macro's
mean in the sign-off's timing) must reach ``smp_data`` within 3.5 ns of that
arrival. The minimum delay outside is 0 in every case. Inputs are taken as
driven by sg13g2_buf_4 and outputs as loaded with 10 fF.

.. table:: Port budgets

   ============================================ ========= =========== =========== ===========
   Ports                                        Clock     Functional  Functional  Scan shift
                                                          110.592 MHz 122.88 MHz
   ============================================ ========= =========== =========== ===========
   ``smp_*``                                    clk       3.5 ns      3.5 ns      16 ns
   ``res_*``                                    clk       4.3 ns      4.3 ns      16 ns
   ``reg_*``                                    clk_reg   9.4 ns      9.4 ns      16 ns
   ``rst_n``                                    clk       3.617 ns    3.255 ns    16 ns
   ``rst_reg_n``                                clk_reg   8.333 ns    8.333 ns    16 ns
   ``scan_en``, ``test_mode``                   clk       3.617 ns    3.255 ns    16 ns
   ``scan_in[6:0]``, ``scan_out[6:0]``          clk       3.617 ns    3.255 ns    16 ns
   ``scan_in[7]``, ``scan_out[7]``              clk_reg   8.333 ns    8.333 ns    16 ns
   ============================================ ========= =========== =========== ===========

Resets, scan and test ports get 40% of their clock's period. Sign-off holds
every register on a port close to its clock's mean arrival, and r25 measured
at most 0.127 ns from it on the base layout in the functional mode over all
corners.

Resets
------

``rst_n`` resets the main domain and ``rst_reg_n`` the register domain. Both
are active low, take effect at once and are released through a two-flop
synchroniser in their own domain. Each must be held low for at least 100 ns
with both clocks running, because that covers eleven cycles of ``clk`` and
four of ``clk_reg`` and lets each side see the other's handshake fall to
idle.

The chip needs no order between the two. At power-up both can be asserted
together and released in either order. Either can also be asserted alone at
any time. While a domain is in reset its ports take no transfer:
``smp_ready`` and ``res_valid`` stay low during ``rst_n``, and ``reg_ack``
stays low during ``rst_reg_n``. After a main reset alone the register domain
sends the whole configuration again, so software need not rewrite it. After
a register reset the registers are back at their reset values, and STATUS
bit 8 reads 1 once the main domain has answered the first exchange.

Scan
----

Scan is full, in eight chains. Chains 0 to 6 are on ``clk`` and chain 7 on
``clk_reg``, and no chain mixes clocks. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``.

.. table:: Scan chains (r25)

   ====== ======== ======
   Chain  Clock    Flops
   ====== ======== ======
   0      clk      2,149
   1      clk      2,150
   2      clk      2,149
   3      clk      2,150
   4      clk      2,149
   5      clk      2,150
   6      clk      2,150
   7      clk_reg  648
   total           15,695
   ====== ======== ======

The chains hold the 100 spare flops along with the 15,595 flops of the
design. The delivered block is stitched by the same flow, and its chain 7
also holds the two registers of the address error interrupt.

For a test, the tester holds ``test_mode`` at 1 throughout, which takes both
resets straight from their pins past the synchronisers, and holds ``rst_n``
and ``rst_reg_n`` high while it shifts. Both clock pins then carry 25 MHz.
With ``scan_en`` at 1 every clock gate is open and the chains shift, so a
full load or unload takes 2,150 cycles (86.0 us). The order of the flops in
each chain is written by the layout flow beside the database. In the
application ``test_mode`` and ``scan_en`` are tied low.

Power
-----

The table gives power at the typical corner (1.2 V, 25 C) for three runs of
the testbench on the final netlist with extracted parasitics. Full load is
eight channels at a hop of 4 (98.4% overlap), idle has the clocks running and
no channel enabled, and two channels run at a hop of 64 (75% overlap). The
clock tree is every clock buffer that the tree builder placed and every
clock gate, with the nets that they drive. The SRAM figures come from the
kit's typical Liberty of the SRAMs. ``make power-table`` writes the table
from the three sign-off power runs and checks that each instance list adds
up to its run's totals. The figures are the base's (r25, repeated by r28).
Release 1.3's delivered block gave 20.814, 0.864 and 1.358 mW of
standard-cell power in r28, 4.15% and 6.52% of full load.

.. table:: Power by workload, typical corner (r25, release 1.3 base; r18, release 1.2, in parentheses)

   ======================================= ================= ================= =========================
   Figure                                  Full load         Idle              Two channels, 75% overlap
   ======================================= ================= ================= =========================
   Standard cells, internal (mW)           14.303 (14.222)   0.606 (0.603)     0.950 (0.944)
   Standard cells, switching (mW)          6.483 (6.473)     0.230 (0.247)     0.380 (0.397)
   Standard cells, leakage (mW)            0.027 (0.026)     0.026 (0.026)     0.026 (0.026)
   Standard cells, total (mW)              20.812 (20.722)   0.862 (0.876)     1.356 (1.367)
   SRAMs, internal (mW)                    6.208 (6.208)     0.000 (0.000)     0.020 (0.020)
   SRAMs, switching (mW)                   0.025 (0.023)     0.000 (0.000)     0.001 (0.000)
   SRAMs, leakage (mW)                     0.005 (0.005)     0.005 (0.005)     0.005 (0.005)
   SRAMs, total (mW)                       6.238 (6.236)     0.005 (0.005)     0.025 (0.025)
   Clock tree (mW)                         9.263 (9.289)     0.641 (0.662)     0.857 (0.878)
   Clock tree, share of standard cells (%) 44.5 (44.8)       74.3 (75.6)       63.2 (64.2)
   Standard cells against full load (%)    100.00            4.14 (4.23)       6.52 (6.60)
   ======================================= ================= ================= =========================

The activity windows are 25.2 to 940.7 us (full load), 9.3 to 87.4 us
(idle) and 25.2 to 1275.1 us (two channels) of the bench runs, the same in
every release. The macro draws 27.05 mW at full load (26.96 mW in release
1.2, 28.58 mW in release 1.1 and 30.60 mW in release 1.0). The
specification's limits are 15% of full-load standard-cell power at idle and
30% with two channels, and the block's own targets from release 1.1 on are
1.00, 0.05, 1.75 and 22.37 mW (standard cells at idle, SRAMs at idle,
standard cells with two channels and at full load).

The next table splits the same runs by where the power is spent: the
clock tree from the pin to the gate group, below the group and below the
leaf gates, the gates themselves, flops behind gates and on the free clock,
the register clock, and the logic by unit. ``make power-breakdown`` writes
it (``runs/power_breakdown_r25.rst``, and ``runs/power_breakdown_r18.rst``,
``runs/power_breakdown_r16.rst`` and ``runs/power_breakdown_r14.rst`` for
releases 1.2, 1.1 and 1.0). It is also the base's.

.. include:: ../runs/power_breakdown_r25.rst

At idle the free ``clk`` tree from the pin to the gate group and to the
free-running flops takes 0.42 mW, the register domain's clock tree and
gates 0.14 mW, and the free-running flops 0.16 mW. The register domain's
status registers are clocked only when the main side's counts change.

Fill and density
----------------

The macro's GDS contains fill in its top cell on Activ, Metal1 to Metal5
and TopMetal1 (datatype 22). The fill leaves the SRAMs, the keep-out and a
strip along the edge empty (1 um on metal, 1.2 um on Activ, 3.2 um on
TopMetal1). The chip must neither route nor fill over the macro below
TopMetal2. With the fill the macro alone meets every density rule of the
kit except TM2.c, whose TopMetal2 is the chip's (the specification gives
the figures under Fill and density). The global rules bind the whole chip,
and the macro's figures count into it. The fill is in neither the macro's
parasitics nor its Liberty views; in sampled windows 5 to 13% of the edge
length of Metal1 to Metal3 wires faces fill within 1 um.

Address error interrupt
-----------------------

The 110.592 MHz macro has an address error interrupt on the register port,
which adds a bit to IRQ_EN and IRQ_STATUS and moves the ID's version from 1
to 2 (Muroran-FOA interface, Register port). Software can tell the base
layout from the delivered block by that version. The delivered block is the
committed RTL with three patches, laid out with the base's settings, unit
areas and pin places. It keeps the base's outline, pins and pin order,
which sign-off's frozen check holds to the base's final DEF, and draws
nothing on TopMetal2.

The RTL in ``rtl/`` and the testbench in ``tb/`` carry no patch, and make
builds the base from them (``build/foa``). The change itself is kept in
these files:

.. table:: Files of the address error interrupt

   ================================= ==========================================================
   File                              Contents
   ================================= ==========================================================
   ``eco/address_error/*.patch``     RTL, top-level testbench and status reset bench changes
   ``eco.mk``                        patched copy, the address error run and its planted fault
   ``flow/eco_layout.mk``            the block's layout, checks, hand-off set and sign-off
   ``signoff/foa_eco.toml``          the block's sign-off configuration
   ``design_eco.json``               the patched design and bench for sign-off
   ``tests/cases/eco/``              the address error run's case file
   ================================= ==========================================================

Each target makes what it needs from the rows above it:

.. table:: Make targets of the block

   ======================== ======================================================================
   Target                   Work
   ======================== ======================================================================
   ``eco-sources``          copies ``rtl/`` and ``tb/`` to ``build/eco`` and applies the patches
   ``eco-place``            synthesizes the patched copy and places it in ``build/foa_eco`` with
                            the base's settings, unit areas and pin places
   ``eco-route``            the same through detailed routing
   ``eco-layout``           the same to the filled GDS
   ``eco-ci``               the block's landing checks, which CI runs once the base is routed
   ``handoff``              the hand-off sets of this block (``build/foa_eco/handoff``)
                            and of the 122.88 MHz grade (``build/foa_fast/handoff``)
   ``views-commit``         copies each grade's LEF, Liberty and SDC to ``views/110m592/`` and ``views/122m88/``
   ``signoff-eco``          the sign-off command with the block's configuration, then
                            ``eco-checks``, the project's own checks on the block
   ``signoff``              the base with its sign-off and checks, then ``signoff-eco`` and the
                            122.88 MHz grade
   ======================== ======================================================================

``make handoff-set`` writes the base's own hand-off set
(``build/foa/handoff``). In CI, ``make eco-ci`` routes the block and runs
its same-place and floorplan checks, its early sign-off, the patched bench
with the address error run and its planted fault, the layout sign-off, the
frozen check, the equivalence proof against the patched RTL, the clock
report and the SRAM read nets (Muroran-FOA specification, Address error
interrupt).

Release 1.3 made the same change as a metal-only ECO on the base's spare
cells. Its scripts stay in the tree and run at commit 6aefa2f.

Speed grade at 122.88 MHz
-------------------------

A second grade of the macro runs ``clk`` at 122.88 MHz (8.138 ns). It takes
the same place in the chip: the outline, keep-out, pins and their order,
supply pins and grid are those of the 110.592 MHz grade, so either GDS and
LEF fits the same floorplan of the chip (sign-off's frozen check holds the
grade's pins, order and outline to the base's final DEF). Its function is
that of the delivered 110.592 MHz block, with ID version 2. Only the sample
period in cycles differs, and the chip must supply the clock of the grade
that it takes, because the scheduler counts sample periods in cycles.

.. table:: The two grades

   ============================= ========================== ==========================
   Figure                        110.592 MHz                122.88 MHz
   ============================= ========================== ==========================
   ``clk`` period                9.042 ns                   8.138 ns
   sample period per channel     2,160 cycles               2,400 cycles
   ``clk_reg``, shift mode       48 MHz, 25 MHz             48 MHz, 25 MHz
   views                         ``views/110m592/``         ``views/122m88/``
   hand-off set                  ``build/foa_eco/handoff/`` ``build/foa_fast/handoff/``
   sign-off configuration        ``signoff/foa_eco.toml``   ``signoff/foa_fast.toml``
   ``clk`` insertion, slow       2.04 to 2.35 ns            2.35 to 2.63 ns
   ``clk`` insertion, fast       0.95 to 1.08 ns            1.08 to 1.21 ns
   ============================= ========================== ==========================

The 122.88 MHz grade clocks its six 1024x64 SRAMs ahead of the flops that
capture their read data: 0.477 to 0.526 ns at the slow corner and 0.210 to
0.231 ns at the fast one (run r43, ``reports/final_early_sinks.tsv``).
These offsets lie inside the macro, between its own sinks, and the chip
sees none of them: the registers on the port paths stay balanced, and the
Liberty views of each grade carry that grade's own arcs. The 110.592 MHz
grade has no early SRAM.

Power of the grade is measured from its own bench, at 2,400 cycles a
sample, by ``make fast-power`` (run r36, typical corner, extracted
parasitics).

.. table:: Power at both clocks, typical corner (mW)

   ============================= ============================ ============================
   Workload                      110.592 MHz (r28, 1.3)       122.88 MHz (r36)
   ============================= ============================ ============================
   standard cells, full load     20.814                       21.034
   standard cells, idle          0.864 (4.15%)                0.922 (4.38%)
   standard cells, two channels  1.358 (6.52%)                1.414 (6.72%)
   SRAMs, full load              6.24 (base)                  5.72
   ============================= ============================ ============================

The same work each second costs about the same at either clock. Only the
free-running part of ``clk`` draws more at 122.88 MHz.

Not checked
-----------

* The clock, scan, IR-drop and power figures above were measured on the
  layouts of release 1.3 (r25 and r28). The block delivered now is placed
  and routed anew from its patched sources in the same outline, pins, SRAM
  places and unit areas, and its own figures come from ``make
  signoff-eco``, which these notes do not yet give.
* The Liberty models' clock-to-output, setup and hold tables are filled
  from the macro's own timing at their points, but for the setup arcs of
  the two resets, which are bounded by a maximum delay and stay as written
  (Muroran-FOA specification, Hand-off views). The models cannot hold the effect of
  the chip's driver on the clock pin, and their clock-to-output arcs can
  read up to 3.8 ps later than the macro on ``clk_reg``. That is
  pessimistic for the chip's setup and optimistic for its hold by as much.
  The typical model is written but not checked.
* The kit's extra DRC rules ran once on the delivered GDS of release 1.3
  (run r30) and found no marker, with the off-grid check left out because
  it marks only Metal1 pin shapes inside the kit's SRAMs (run r16). The kit's density rules were run by ``make
  density-check`` and not by sign-off, because they include TM2.c, the
  chip's TopMetal2 density.
* The fill is in neither the parasitics nor the timing views, so its
  coupling is not in the macro's timing.
* Power comes from activity without cell delays, so glitch power is left
  out. It was computed at the typical corner only, and the idle window is
  78 us long.
* The IR drop is static with ideal supplies at the feed points above.
  Current density in the grid was not checked.
* Only the scan shift was simulated (through every chain). Capture with
  ``test_mode`` at 1 and ``scan_en`` at 0 is not timed as a mode of its own,
  and no test patterns were generated.
* The kit's TM2.bR rule passed a planted fault (a 6 um line 4 um beside a
  15 um strap for 60 um), so the chip must measure that spacing itself.
