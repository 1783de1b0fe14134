r27: the address error ECO with every other net held
=====================================================

In run r23 the ECO touched 65 nets, but the router rerouted 79: it drew
again the 42 nets that had only gained pins, and 14 neighbours of the new
wires besides, three clock leaf nets of the register block among them. The
wiring of nets that the change does not touch should stay exactly as in the
base, and the router moves regular nets whatever their wire type or
dont_touch flag says.

Fix
---

The ECO now runs as three stages (``make eco-layout``, commit f57a224):

1. ``flow/eco_address_error.tcl`` maps the change onto spares on the routed
   base, as before, removes the wires of every touched net and writes
   ``7_1_eco_patched.def``.
2. ``flow/eco_route.tcl`` reads that DEF in a session of its own, turns each
   of the other 117,681 routed nets into a special net whose special wiring
   has the same shapes, and routes the 68 touched nets globally and in
   detail on Metal2 and Metal3. A routed database can't be read for this
   (the router stops on it), so the session starts from the DEF.
3. ``scripts/def_splice.py`` puts the touched nets' wiring into the patched
   DEF, so every other net keeps the base's own text, and
   ``flow/eco_finish.tcl`` reads the result, runs the router's DRC and the
   antenna check, and writes the final files.

The first try stopped in detailed routing because two spare MUX2 outputs
had no access point: ``u_regs.frames[0]`` runs on Metal2 right over them.
In the base that pin had no net, so the router was free to cross it, and
once that wire is held nobody can reach the pin. The mapping now passes
over a spare when another net's Metal2 (a Metal2 segment or a via with a
Metal2 side) overlaps one of its pins. That drops 517 of the 1,345 free
spares, so the register block ran short of inverters and the second try
took one in engine 1, 540 um (Manhattan) from the gate that drives it. An inverter may now also be a spare NAND2
with B tied high, whichever is nearer, and all three inverters of the patch
became NAND2s in the register block and frame buffer 0's capture strip.

Two smaller rules keep the upper layers. A signal may come from a buffered
copy of its net with a load to spare, and a net whose base wire stays on
Metal3 and below comes first, then a net that is already rerouted, then the
nearest. The new flops' RESET_B takes a reset branch on the ECO's layers
first. That moved ``irq_en[5]``'s reset off ``net42728``, which runs on
Metal4. ``read_select[0]`` and its buffered copy ``net14602`` both run on
Metal4, so the rule only keeps the second one untouched.

Mapping
-------

.. table:: Spare cells used (``reports/eco_address_error_cells.txt``)

   ================ ================================ ===== ==========================
   Output           Spare cell                       Kind  Location (um)
   ================ ================================ ===== ==========================
   irq_status[5]    u_regs.spare_01_sdfrbpq_0        flop  1575.84 1659.42
   irq_en[5]        u_regs.spare_00_sdfrbpq_0        flop  1416.00 1659.42
   word_high_n      u_regs.spare_02_a21oi_0          a21oi 1747.68 1659.42
   word_pick        u_framebuf.spare_06_mux2_1       mux2  1651.20 1753.92
   word_low_n       u_regs.spare_02_nand2_0          nand2 1750.08 1666.98
   word_mid_n       u_regs.spare_01_mux2_1           mux2  1575.84 1666.98
   write_n          u_regs.spare_02_nand2_2          nand2 1750.56 1663.20
   address_error    u_regs.spare_01_a21oi_0          a21oi 1581.12 1663.20
   select3_n        u_framebuf.spare_06_nand2_2      nand2 1659.36 1753.92
   select3          u_framebuf.spare_06_nand2_0      nand2 1658.88 1757.70
   clear5_n         u_regs.spare_01_nand2_0          nand2 1583.52 1670.76
   status5_next_n   u_framebuf.spare_06_a21oi_0      a21oi 1656.48 1750.14
   status5_next     u_regs.spare_01_nand2_1          nand2 1584.00 1663.20
   enable5_next     u_regs.spare_01_mux2_0           mux2  1575.84 1663.20
   irq_update_new   u_regs.spare_00_mux2_1           mux2  1416.00 1666.98
   pending5_n       u_regs.spare_00_nand2_1          nand2 1424.16 1663.20
   pending_low      u_regs.spare_00_nand2_0          nand2 1423.68 1670.76
   read5_n          u_regs.spare_00_a21oi_0          a21oi 1421.28 1663.20
   read5_status_n   u_regs.spare_00_nand2_2          nand2 1424.16 1666.98
   read5            u_framebuf.spare_05_nand2_1      nand2 1404.96 1750.14
   read9            u_regs.u_main.spare_02_mux2_1    mux2  1747.20 1485.54
   version_other_n  u_framebuf.spare_05_nand2_2      nand2 1404.96 1753.92
   version_bypass   u_regs.spare_00_mux2_0           mux2  1416.00 1663.20
   ================ ================================ ===== ==========================

``select3_n``, ``select3`` and ``status5_next`` are inverters made of
NAND2s. The ID's bit 8 term is again ``u_regs._2286_/B1``.

Result
------

The scratch session's global route took 0.2 s (67 nets with two or more
pins, 12,587 um) and detailed routing 7 s, with 4, 1, 1 and 0 violations in
its passes. The router's DRC on the spliced layout and the antenna check
are empty. ``make eco-layout`` took 78 s at 8 threads from the base's
database to the filled GDS. ``signoff run signoff/foa_eco.toml --only
frozen,equiv,slack,electrical,routing,antenna`` on it passed all six
checks (setup +0.728 ns, hold +0.016 ns, both from the base's paths). The
new flops have +0.650 ns of hold at the slow corner and +0.170 ns at the
fast one. ``nets_rerouted`` is 68, exactly the touched nets, and the
configuration now holds it as a goal.

.. table:: Nets whose shapes differ from the base, by layer (frozen check with every layer listed)

   ===== ======= ===== ======= ===== ======= ===== ======= ===== ======= ======== ==============
   Run   Metal1  Via1  Metal2  Via2  Metal3  Via3  Metal4  Via4  Metal5  Rerouted TopVia1 and up
   ===== ======= ===== ======= ===== ======= ===== ======= ===== ======= ======== ==============
   r23   46      46    78      71    72      5     5       1     1       79       0
   r27   50      50    68      65    65      3     3       1     1       68       0
   ===== ======= ===== ======= ===== ======= ===== ======= ===== ======= ======== ==============

The shapes above Metal3 that change are only removed ones, on three
touched nets that ran there in the base: ``read_select[0]`` (up to Metal5,
gains the two MUX2 selects), ``u_regs.host_we`` (gains the ``write_n``
input) and ``u_regs._1562_`` (loses ``reg_rdata[9]``'s D to the ``read9``
mux). No wire is added above Metal3.

.. figure:: r27_eco_nets.png

   The 68 rerouted nets (Metal2 red, Metal3 green) over the register block,
   all other wires taken out.

The splice script was seen to fail on two bad inputs: a net list with a
name that the scratch DEF lacks (``def_splice: FAIL, 1 nets not in
7_2_eco_scratch.def: u_regs.no_such_net``), and a scratch DEF with the
wiring of ``u_regs.eco_read9`` cut out (``def_splice: FAIL, 1 nets without
wiring in /tmp/stripped.def: u_regs.eco_read9``). A net left with its
driver alone (``u_regs._1598_``, the old update term) needs no wiring and
passes.

Not done: a touched net that only gains pins is still routed whole, so the
three nets above lose their Via3 to Metal5 shapes. Keeping them would need
the new branch joined to held wiring of the same net, which the router
does not do. The pin test is geometric and ignores a neighbour's Metal2
that runs beside a pin without covering it. The whole sign-off of this
ECO is in run r28.
