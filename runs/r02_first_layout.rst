r02 and r03: first layouts
==========================

The first layout took a netlist of the complete RTL from before synthesis
inferred clock gates through every stage to GDS in about 15 minutes on 8
threads. The router ended with no DRC or antenna violation
but read -0.791 ns of setup slack (TNS -164 ns), mostly on the frame buffer
and history SRAM read paths and the band unit's weight product. Sign-off's
own timing of the same layout (``--only slack,electrical,clocks``) failed
only on ``rst_reg_n``::

   rst_reg_n  recovery -0.476  setup -0.269
   every other setup path >= +0.413, hold +0.106

Three causes were found. The router's timing aim (share 1.15) was 1.29 ns
more pessimistic than sign-off on the SRAM read paths, so it chased paths
that were met. ``rst_reg_n`` carried its 40% budget of the 20.8 ns register
clock inside a 9.04 ns bound, which no layout can meet. The flow's copy of
the 1024x64 Liberty gives the read data's load limit as a string that reads
as zero, which made 529 false load violations and invited buffers in front
of the capture flops.

r03 reran from r02's placement with a share of 1.01, skew and slew bounds on
the clock trees and delay cells allowed for hold (hold buffers fell from
4,992 to 1,129). Detailed routing then ended at -0.431 ns with no DRC
violation. The fixes went into the flow (commits b44d489 and 641608b): the
share, port buffers kept, no crosstalk repair, each reset bounded by its own
domain's period, and the SRAMs' timing taken from the kit's Liberty.

.. table:: Before and after

   ========= ======== ======== ======== ====== =====
   Run       WNS (ns) TNS (ns) Hold     DRC    Util.
   ========= ======== ======== ======== ====== =====
   r02       -0.791   -164.2   +0.008   0      66%
   r03       -0.431   -4.01    +0.079   0      68%
   ========= ======== ======== ======== ====== =====

Not run on these layouts: DRC and LVS decks, IR drop, power.
