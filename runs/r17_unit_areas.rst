r17: unit areas and placement on three netlists
===============================================

Release 1.1 placed each netlist with the stock timing-driven placement over
the whole core, and a small netlist change could move whole units across the
die (r15a, r15c, r15d and r15i, up to -5.73 ns at global route). Release 1.2
gives every unit an area of the floorplan and holds placement to it
(Muroran-FOA specification, Floorplan, Unit areas). Synthesis now keeps the
unit modules and writes each cell's unit path into its name (95,857 cells
for the RTL of 1.1, against 93,704 flat), so the flow and the check can sort
cells by unit. Every trial below was built at eight threads from the same
floorplan and flow settings, apart from the change named.

Trials
------

On the 1.1 netlist with the stock placement (u1, no regions) global route
ended at -1.045 ns with 13 gcell edges short of tracks, and only engine 1
and the gate group kept 80% of their cells inside their areas (band unit 0
had 5%, the register main side none). A placement seeded from a first
placement in regions and then left free (u1 seed) reached -1.135 ns, but
the small units in the centre dissolved (frame buffers 22%, scheduler 32%).
Regions for the first global placement alone (u1 fence) held every unit
there, but the incremental placement after scan stitching then ran free and
took the scheduler to 2%. With regions through both global placements and
the averager in the south band beside the decimator (v2), 1,860 nets had to
cross the south strip of SRAMs, where the router counts 862 tracks, and
global route failed.

v3 put the averager between the band units, above the history SRAM, with the
band units sized to their cell area under the lower banks, and left the
south band to the decimator and a strip for its history port along the
history SRAM's pins. Three variations of v3 were worse on the three
netlists: the decimator under the history SRAM with the sample pins moved
there (v4, -10.35 ns on the 1.1 netlist and up to 621 short edges in the
channel east of the history SRAM), the decimator against the west channel
(v5, -1.33 ns), and the frame buffers' counters moved below the scheduler
(v6, -1.73 ns) or to the top of the stack (v7, -0.92 ns). v3 was kept.

.. table:: Trials at global route (setup in ns, short edges at the end of the first route)

   ======== ====================================== ================ ================ ================
   Trial    Placement                              1.1 netlist      compare form     averager change
   ======== ====================================== ================ ================ ================
   u1 base  stock, no regions                      -1.045, 13       --               --
   u1 seed  regions first, then free               -1.135, 15       --               --
   u1 fence regions in the first placement only    -4.305, 0        --               --
   v2       regions throughout, averager south     route failed     --               --
   v3       averager between the band units        +0.327, 47       +0.451, 0        +0.491, 47
   v4       v3, decimator under the history SRAM   -10.346, 231     +0.538, 570      +0.279, 621
   v5       v3, decimator against the west channel -1.331, 0        -0.022, 0        -0.067, 0
   v6       v3, counters below the scheduler       +0.238, 0        -1.731, 0        -0.094, 9
   v7       v3, counters at the top of the stack   +0.488, 0        -0.917, 47       +0.199, 0
   ======== ====================================== ================ ================ ================

The run index lists u1 base, u1 seed, u1 fence and v2 as r17a to r17d, and
v3 on the three netlists as r17e to r17g. The averager change in v4 to v6
was made on the RTL of 1.1; from v3's row
on in this table and in ``make stability`` it is made on the release 1.2
RTL, as an ECO on the release would be.

Three netlists
--------------

``make stability`` (commit f9fe80c on) synthesizes the RTL of 1.1
(0dedb4b), the release 1.2 RTL with the status-copy compare, and the release
1.2 RTL with an ECO-sized change in the averager (the record header's top
four bits set to 1, ``tests/cases/stability/averager_header.patch``), and
takes each through global route. The averager change gave 95,705 cells
against 96,509: synthesis rebuilds the other units too when one changes, so
the netlists differ in every unit, not only in the one that changed.

.. table:: Global route on the three netlists

   ================================= ============== ============== ===============
   Figure                            1.1 netlist    1.2 netlist    averager change
   ================================= ============== ============== ===============
   synthesized cells                 95,857         96,509         95,705
   setup at global route (ns)        +0.327         +0.451         +0.491
   hold at global route (ns)         +0.059         +0.055         +0.037
   short edges, end of first route   47             0              47
   short edges after repair          0              0              0
   lowest unit share                 89.8% (FB)     89.1% (gates)  89.5% (gates)
   ================================= ============== ============== ===============

Setup is positive on all three and the three lie within 0.164 ns. Every
unit kept at least 89% of its cell area inside its area (bound 85%), and
each unit's centroid moved by at most 20 um between the three. The worst
paths were an engine's complex multiplier (1.1), the decimator's stage
select to the frame buffers' SRAM pins (both 1.2 netlists, +0.451 and
+0.491 ns) and an engine's load request to FB3 (1.1, +0.329 ns).

The first global route's iterations ended with 47 edges short of tracks on
two netlists (the table's first figure in the run index), at FB0's
south-west corner, where the read data of FB1 runs east under FB0 to the
frame buffers' counters and return paths, and at the foot of the channel
east of the history SRAM, where FB3's read data runs west. After the
repairs' incremental routes no gcell edge was short of physical tracks on
any of the three (the router's last report: 3,102, 3,281 and 3,758 edges
over the adjusted capacity, all with free tracks).

::

   [INFO GRT-9010] 3102 gcell edges exceed the adjusted capacity by 8074 tracks; all have free tracks.
   [INFO GRT-9010] 3281 gcell edges exceed the adjusted capacity by 9776 tracks; all have free tracks.
   [INFO GRT-9010] 3758 gcell edges exceed the adjusted capacity by 11394 tracks; all have free tracks.

.. table:: Unit placement, 1.1 netlist

   ========== ===== ========== ========== ========== ==========
   Unit       Cells Area (um2) Centroid x Centroid y Inside (%)
   ========== ===== ========== ========== ========== ==========
   engine0    21560 301442.6   493.3      1359.4     98.86
   band0      11540 199767.3   398.4      847.1      99.29
   engine1    21681 302068.6   2307.6     1359.9     98.85
   band1      11565 200097.5   2402.3     840.6      98.00
   regs_main  2114  68838.3    1605.4     1496.8     95.83
   regs_clock 1655  49776.2    1606.1     1672.5     96.97
   decimator  7552  134064.2   701.8      165.6      97.27
   framebuf   5348  99098.9    1499.6     1286.8     89.84
   scheduler  2936  59561.3    1603.6     1043.7     95.15
   averager   15424 290302.2   1407.6     806.2      96.11
   output     6371  190727.9   1154.4     1404.8     96.43
   gates      37    919.9      1381.4     1030.2     90.53
   ========== ===== ========== ========== ========== ==========

.. table:: Unit placement, 1.2 netlist

   ========== ===== ========== ========== ========== ==========
   Unit       Cells Area (um2) Centroid x Centroid y Inside (%)
   ========== ===== ========== ========== ========== ==========
   engine0    21497 301125.1   493.1      1360.0     98.90
   band0      11505 199531.4   400.5      847.7      99.46
   engine1    21652 302250.0   2308.3     1359.8     98.91
   band1      11660 201198.8   2400.6     840.0      97.86
   regs_main  2122  69041.5    1602.0     1483.4     95.97
   regs_clock 2275  57812.2    1598.8     1662.9     97.23
   decimator  7647  134532.3   707.3      166.5      97.23
   framebuf   5359  99957.1    1506.9     1278.2     89.26
   scheduler  2879  59278.3    1596.0     1045.6     95.13
   averager   15326 289126.5   1406.7     808.8      96.45
   output     6328  190675.3   1148.4     1392.0     96.35
   gates      39    934.4      1381.7     1029.8     89.12
   ========== ===== ========== ========== ========== ==========

.. table:: Unit placement, averager change

   ========== ===== ========== ========== ========== ==========
   Unit       Cells Area (um2) Centroid x Centroid y Inside (%)
   ========== ===== ========== ========== ========== ==========
   engine0    21422 301611.3   492.8      1360.3     98.91
   band0      11434 199023.4   398.3      847.5      99.41
   engine1    21457 301375.5   2308.1     1359.8     98.89
   band1      11494 200413.2   2403.4     840.1      97.84
   regs_main  2105  68691.4    1598.5     1479.3     95.39
   regs_clock 2266  57670.7    1597.6     1660.7     97.53
   decimator  7543  133612.4   701.6      165.1      97.48
   framebuf   5316  99242.2    1490.3     1282.3     90.01
   scheduler  2889  58977.1    1596.6     1045.0     95.60
   averager   15303 289875.8   1408.6     804.8      96.16
   output     6352  190885.8   1148.6     1392.6     96.25
   gates      39    930.8      1381.5     1027.4     89.47
   ========== ===== ========== ========== ========== ==========

.. figure:: r17_units_release_1_1.png

   1.1 netlist after detailed placement, one colour per unit.

.. figure:: r17_units_working.png

   1.2 netlist.

.. figure:: r17_units_averager_change.png

   1.2 netlist with the averager change.

Not run: the three netlists were not routed in detail or signed off here;
only the 1.2 netlist went on to the release run (r18).
