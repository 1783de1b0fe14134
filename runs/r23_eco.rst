r23: the address error interrupt as a metal-only ECO
====================================================

The change sets IRQ_STATUS bit 5 on a write to a word that the map does not
use (15, 21 and 24 to 63), raises ``reg_irq`` through IRQ_EN bit 5 and moves
the ID's version from 1 to 2 (Muroran-FOA interface, Register port). The
patched RTL adds two registers, ``irq_en[5]`` and ``irq_status[5]``. ``make
eco-layout`` synthesises the patched copy for the proofs and runs
``flow/eco_address_error.tcl`` on the routed base of release 1.3
(``build/foa/7_eco.odb`` of commit 75e8e03, whose whole sign-off is run
r25). The stage takes 30 s at 8 threads.

Mapping
-------

The unused words reduce to ``w5 | w4 w3 | w2 w0 (w1 ? w3 : w4)`` of
``host_word``. Synthesis built the enable of ``reg_irq`` as two o21ai gates
on the OR of the old update terms, so the new update and the bit 5 term go
in front of those two gates. ``write_select[2]`` and ``write_select[3]``
already drive eight pins, the kit's fanout limit, so the enable mux takes
the existing inverter of ``write_select[2]``, and an inverter pair takes one
load off ``write_select[3]``. The ID's bit 8 term (``u_regs._2286_``, an
a21oi whose B1 is ``read_select[0]``) keeps its pins, and a mux passes the
NAND of its other two inputs while ``read_select[0]`` is high. An earlier
trial moved that B1 pin to a tie instead, which took a pin off
``read_select[0]`` and routed the whole net again up to Metal5.

.. table:: Spare cells used, nearest first to the cells that drive them

   ================ ============================== ===== ============================================
   Output           Spare cell                     Kind  Inputs
   ================ ============================== ===== ============================================
   irq_status[5]    u_regs.spare_02_sdfrbpq_0      flop  status5_next
   irq_en[5]        u_regs.spare_01_sdfrbpq_0      flop  enable5_next
   word_high_n      u_regs.spare_02_a21oi_0        a21oi host_word[4], [3]; host_word[5]
   word_pick        u_regs.spare_02_mux2_1         mux2  host_word[4], [3]; S host_word[1]
   word_low_n       u_regs.spare_02_nand2_0        nand2 host_word[2], [0]
   word_mid_n       u_regs.spare_02_mux2_0         mux2  tie high, word_low_n; S word_pick
   write_n          u_regs.spare_02_nand2_2        nand2 access, host_we
   address_error    u_regs.spare_01_a21oi_0        a21oi word_high_n, word_mid_n; write_n
   select3_n        u_framebuf.spare_06_inv_0      inv   write_select[3]
   select3          u_framebuf.spare_06_inv_1      inv   select3_n
   clear5_n         u_framebuf.spare_06_nand2_1    nand2 select3, host_wdata[5]
   status5_next_n   u_framebuf.spare_06_a21oi_0    a21oi irq_status[5], clear5_n; address_error
   status5_next     u_regs.spare_01_inv_1          inv   status5_next_n
   enable5_next     u_framebuf.spare_06_mux2_0     mux2  host_wdata[5], irq_en[5]; S not ws[2]
   irq_update_new   u_framebuf.spare_06_mux2_1     mux2  old update, tie high; S address_error
   pending5_n       u_regs.spare_01_nand2_0        nand2 status5_next, enable5_next
   pending_low      u_regs.spare_01_nand2_2        nand2 old bits 0-1 term, pending5_n
   read5_n          u_regs.u_main.spare_02_a21oi_0 a21oi read_select[2], irq_en[5]; old data 5
   read5_status_n   u_regs.spare_02_nand2_1        nand2 read_select[3], irq_status[5]
   read5            u_regs.u_main.spare_02_nand2_0 nand2 read5_n, read5_status_n
   read9            u_regs.spare_01_mux2_1         mux2  old data 9, tie high; S read_select[0]
   version_other_n  u_framebuf.spare_05_nand2_1    nand2 the bit 8 term's A1, A2
   version_bypass   u_regs.spare_01_mux2_0         mux2  bit 8 term, version_other_n; S read_select[0]
   ================ ============================== ===== ============================================

The register clock side's three modules hold most of it. The nearest free
gates of the next module up, in frame buffer 0's capture strip (40 um
above the register block), and of the register main side take the rest.
The two spare flops already stood on the free ``clk_reg`` tree and in the
``clk_reg`` scan chain; their D moves from the tie onto the patch and
RESET_B onto the nearest branch of the register reset.

Routing and layers
------------------

The stage moved pins on 65 nets. 23 of them lost a pin and were routed
anew, and 42 only gained pins. New wiring was allowed on Metal2 and Metal3
(``set_net_routing``). The router drew the 42 again as well, and 14
neighbours besides (three clock leaf nets of the register block among
them), so the frozen check counts 79 nets rerouted. The
router's DRC report and the stage's own check are empty, and no cell was
added, removed, moved or resized (the stage stops if one was).

.. table:: Nets whose shapes differ from the base, by layer (frozen check with every layer listed)

   ========= ======= ===== ======= ===== ======= ===== ======= ===== ======= ==============
   Layer     Metal1  Via1  Metal2  Via2  Metal3  Via3  Metal4  Via4  Metal5  TopVia1 and up
   ========= ======= ===== ======= ===== ======= ===== ======= ===== ======= ==============
   Nets      46      46    78      71    72      5     5       1     1       0
   ========= ======= ===== ======= ===== ======= ===== ======= ===== ======= ==============

The Metal1 entries are the Via1 cuts at the moved pins. Via3 to Metal5
change on four nets that the stage touched (``read_select[0]``, up to
Metal5, ``u_regs.host_we``, ``u_regs._1562_`` and ``net42728``) and on one
neighbour (``u_framebuf.g_return[1].select_data[54]``). So the change goes through the
masks from Metal1 to Metal5, most of it on Metal2 and Metal3, and
TopMetal1, TopMetal2 and their vias stay as the base has them, which
``[frozen] layers`` holds.

.. figure:: r23_eco_nets.png

   The 65 rerouted nets (Metal2 red, Metal3 green) over the register
   block, all other wires taken out.

Checks on the ECO's layout
--------------------------

``signoff run --only frozen,equiv,slack`` on this layout, with every layer
listed in a scratch copy of the configuration to count the nets above:
equivalence 6 of 6 against the patched RTL's synthesis, and slack 39 of 39
(setup +0.728 ns at the slow corner, hold +0.016 ns, on ``scan_en`` to a
decimator flop's SCE in the shift mode at the fast corner, which the ECO
does not touch). Under the configuration's own ``[frozen]`` table (TopVia1
and up) the frozen check passes, which run r25 repeats. The project's
equivalence job proved the layout netlist equal to that synthesis, and that
to the patched RTL (``make -f tools/equiv.mk equiv-eco``). The new flops'
hold is +0.647 ns at the slow corner. The whole sign-off of the ECO is in
run r24.

Not done: the router's redraw of nets that only gained pins and of ten
neighbours was not prevented, so the upper-layer changes above are not the
least that a routing could give. Keeping those nets' own shapes would need
a router session that holds them as fixed wiring, which was not tried.
