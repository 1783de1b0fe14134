r34: early SRAM clocks and the first routed 122.88 MHz grade
============================================================

The early SRAM clocks took five tries. Each was judged on the tree stage's
own report of each SRAM's lead over its capture flops, then on the routed
layout.

1. Hang each SRAM gate, taken off its unit's clock before the tree, on the
   unit tree's net whose arrival came nearest the mean of all capture flops
   less d, from a guess by distance. Leads came out at 0.05 to 0.50 ns: the
   guesses were poor, and the mean of all capture flops is not what a
   given SRAM's read sees (the review's S6).
2. Time every net within 250 um exactly, with a buffer in front of the gate
   to take lead back. This gave r33's leads of 0.27 to 0.36 ns, and the read
   class +0.041 ns at global route.
3. With the pins now placed as in the base and d raised to 0.40 ns, no net
   of the framebuffer unit's tree within 250 or 500 um of FB0's gate gave
   more than 0.317 ns, and FB1's gave 0.164 ns. Taking the gate off before
   the tree leaves only the unit's own nets, which near the SRAMs are all
   late.
4. Leave the gate on the tree, which hangs it below a chain of buffers
   that stands for the capture gate's own subtree, and move it up that
   chain. Leads of 0.37 to 0.57 ns at the tree stage; routed, the read class
   had +0.203 ns, but FB2 led by 0.587 ns, and the balanced registers spread
   0.360 ns at the slow corner, over the 0.35 ns guard. Two gates (FB0 and
   FB4) hung on one upper net with their new wires, and that net's other
   loads, the frame buffers' return registers, arrived 0.15 ns late with a
   slew of 0.150 ns.
5. Choose again in a second pass with every other SRAM in place, and pass
   over a net whose other loads the gate would delay by more than 20 ps or
   push over the clock slew limit. Keep leads between 0.35 ns, the least
   that the read needs, and 0.60 ns, and nearest d = 0.40 ns within that.

::

   early SRAM clocks: u_framebuf.g_port\[0\]...u_sram_gate.u_cell on clknet_leaf_5_u_framebuf__0323_ through none, 0.370 ns (slow) and 0.170 ns (fast) before its capture flops
   early SRAM clocks: u_framebuf.g_port\[2\]...u_sram_gate.u_cell on early_clock_trim_1_net through sg13g2_buf_4, 0.450 ns (slow) and 0.193 ns (fast) before its capture flops
   early SRAM clocks: u_history.u_history_sram.u_sram_gate.u_cell on clknet_leaf_0_u_history__0065_ through sg13g2_buf_2, 0.373 ns (slow) and 0.163 ns (fast) before its capture flops

``make fast-route`` with the fifth version took 4 min 6 s at 8 threads from
synthesis to the routed database. The router left no DRC fault, and the
flow's own timing read +0.043 ns setup at global route and +0.040 ns setup
and +0.045 ns hold on the final layout.

.. table:: The routed grade, slow corner (ns)

   ============================== =========== ===========
   Figure                         4th version 5th version
   ============================== =========== ===========
   leads over the capture flops   0.388-0.587 0.389-0.469
   registers' spread (guard 0.35) 0.360       0.335
   SRAM 1024x64 read to capture   +0.203      +0.164
   SRAM 1024x64 inputs            +1.085      +1.219
   engine datapath                +0.728      +0.565
   band accumulate                +0.648      +0.595
   multiplier operands            +0.728      +0.565
   port result inputs             +0.449      +0.481
   worst hold (fast)              +0.066      +0.061
   ============================== =========== ===========

The classes come from ``make fast-path-classes`` (extraction, one corner a
session); the leads and spread from ``make fast-clock-report``, which
passed on the fifth version. At the fast corner every SRAM still leads its
flops, by 0.166 to 0.198 ns. The read class gains almost the whole lead
(-0.172 + 0.389 = +0.217 against +0.164 measured), because the gate now
parts from its capture flops close to the capture gate.

Not yet run on this layout: sign-off, power and the hand-off views.
