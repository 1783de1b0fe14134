r04: gated netlist routed and timed
===================================

Commit 72db286 is the first run of the committed flow with clock gates
inferred (95,527 cells, 2,982 inferred gates and 11 unit gates) and the r02
fixes in place. Placement before repair read -1.19 ns, the clock trees and
repair brought it to +0.014 ns, global routing to +0.057 ns and the repair on
extracted wires after detailed routing to +0.063 ns, with no DRC or antenna
violation::

   worst slack max 0.063
   tns max 0.000
   worst slack min 0.064
   Design area 3851656 um^2 67% utilization.

Global routing left 2,760 tracks over the adjusted capacity on 1,401 gcell
edges and no edge short of physical tracks, and detailed routing then
converged to zero violations. The scan chains are seven of 2,136 or 2,137
flops on ``clk`` and one of 644 on ``clk_reg``.

The picture in the README is this run's routed layout.
