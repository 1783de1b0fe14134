r15: partial-load power
=======================

Release 1.0 (r14) met both power ratios, but its standard cells drew
2.008 mW at idle and 2.487 mW with two channels, and its SRAMs 0.294 mW at
idle. Release 1.1 aims at 1.00, 1.75 and 0.05 mW, with full load held to
22.37 mW (r14's 21.933 mW plus 2%). The trial layouts r15a to r15j led to
the layout of r16. Each was built at eight threads from its netlist, and
the power figures come from sign-off's power runs of the same three bench
windows as r14's.

Where the power went
--------------------

``make power-breakdown`` walks the clock network of each power run's netlist
from the clock pins and sorts every instance's power by where it is spent
(``runs/power_breakdown_r14.rst``). At idle 1.205 of the 2.008 mW were the
free tree from the clock pin to the unit gates. Every unit gate sat at its
unit, and the free tree also reached the six 1024x64 SRAM clock pins, their
capture gates and 45 free-running flops. Because the gated branches below
the unit gates are deep, the tree builder balanced the free sinks with long
chains of buffers (twelve stages to the register main side's flops). The
SRAMs' 0.294 mW were clock edges without an access. The rest at idle was
the free flops (0.254 mW), the register clock tree (0.213 mW) and the
register exchange, whose snapshots load on every exchange (0.182 mW).

.. table:: Idle power of r14 by cause, mW

   ============================================ ======= ===============================
   Cause                                        r14     Change
   ============================================ ======= ===============================
   free ``clk`` tree to the unit gates          1.205   gates grouped at the centre
   free-running flops                           0.254   event strobes gated
   register clock tree and status copy          0.213   none kept (see r15i)
   flops behind gates (exchange snapshots)      0.182   main snapshot loaded when stale
   SRAMs (clock without access)                 0.294   SRAM clock gates
   ============================================ ======= ===============================

Trials
------

r15a gated the SRAM clocks (a gate in the SRAM wrapper, opened by the
macro enable, below the unit gate of the frame buffers or the history port)
and placed every gate of the free clock FIRM under the clock pin before
global placement. Band unit 0 moved into the south-west corner between the
keep-out and FB2, and global route failed with 71 gcell edges short of
tracks and -6.49 ns. Three regions to hold the band units and the averager
(r15b) walled off the middle and then starved the rest of the core
(GPL-0301 at 106% utilisation), because the placer closes a region to all
other cells.

r15c, the SRAM gates alone without the group, still placed badly (-0.30 ns,
22 edges short): the band accumulate paths of band unit 0, which spread
round FB2. r15d placed the group after placement had settled, which kept
the placement of r15c, but hold buffers on the decimator's write data to
the five frame buffers took it to -3.59 ns. The cause common to r15c and
r15d was the band units' room: below each engine's lower bank only
318 um of the height was left, so the band units spread round the south
frame buffers. With ``ENGINE_SHARE`` at 0.5 instead of 0.6 (r15e, no group)
global route gave +0.122 ns and 9 short edges, and with the group under the
pin (r15f) +0.524 ns and 11 edges.

r15f routed clean (router +0.098 ns setup, +0.064 ns hold, clock spread
0.345 ns) and met the SRAM target, but missed the other three: 1.367 mW at
idle, 1.874 mW with two channels and 22.550 mW at full load, where each
unit gate now drove its own branch from the pin (4.24 mW below the unit
gates against 3.46 mW in r14). r15g moved the group to the core's centre on
the same placement: 22.408, 1.326 and 1.827 mW, with +0.476 ns.

r15h added the register main side's event gate and the stale snapshot, and
a register-side skip of the status copy driven by a flag that the main side
sent with the acknowledge. Its first global route missed by 0.49 ns on the
engine's multiplier: the repair had reached +0.44 ns, but the wires of its
hold buffers, routed afterwards, undid it. A second setup pass on those
wires (``flow/global_route.tcl``) gave +0.354 ns, and the layout met all
four targets (0.831, 0.005, 1.340 and 21.833 mW). The proof of ``foa_regs``
then found the flag wrong: a main reset shorter than the specification's
100 ns, just after an exchange, left the register side with the counts from
before the reset, and the flag was reset by the main reset while the
register domain could sample it. It was dropped.

r15i replaced the flag by a compare of the snapshot with the register
side's copy. Its netlist placed badly in three layouts: band unit 1 spread
round FB3 and the averager moved east (-1.41 ns at global route), and the
trials with ``ENGINE_SHARE`` 0.45 (-5.73 ns) and a placement density of
0.64 (-1.24 ns, both band units in the south strip) were worse. There was
no time left for the placement, so the compare was not kept, and the idle
target stays open.

r15j built the clock trees of r16's placement with a slew aim of 0.20 ns
instead of 0.15 ns: 3,455 clock buffers instead of 4,370, but a spread of
0.297 ns at the tree and -0.90 ns at global route, so it was not kept.

.. table:: Trial layouts (setup at global route and after routing, slow corner)

   ===== =================================== ========= ========= ============ ======= ======== ======
   Run   Change                              GR setup  Routed    Short edges  Idle    Two ch.  Full
   ===== =================================== ========= ========= ============ ======= ======== ======
   r14   release 1.0                         +0.233    +0.159    15           2.008   2.487    21.933
   r15a  SRAM gates, group at pin first      -6.485    --        71           --      --       --
   r15b  r15a with three unit regions        --        --        --           --      --       --
   r15c  SRAM gates alone                    -0.297    --        22           --      --       --
   r15d  r15c, group after placement         -3.589    --        7            --      --       --
   r15e  r15c, ENGINE_SHARE 0.5              +0.122    --        9            --      --       --
   r15f  r15e, group at the pin              +0.524    +0.098    11           1.367   1.874    22.550
   r15g  r15f, group at the centre           +0.369    +0.476    --           1.326   1.827    22.408
   r15h  r15g, event gate, stale, flag       +0.354    +0.338    6            0.831   1.340    21.833
   r15i  r15h, compare instead of flag       -1.408    --        19           --      --       --
   r15j  r16, tree slew aim 0.20 ns          -0.895    --        10           --      --       --
   r16   r15h without the flag               +0.330    +0.351    8            1.077   1.598    22.345
   ===== =================================== ========= ========= ============ ======= ======== ======

Power is standard-cell power in mW at the typical corner. Short edges are
the gcell edges short of physical tracks after the first global route, as
in the run table; the repairs' incremental routes ended with none in every
run from r15c on.

Not run
-------

Only r15f, r15g, r15h and r16 went through detailed routing and power. The
trial layouts were not signed off, and their figures are the router's.
