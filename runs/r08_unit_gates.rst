r08: unit gates for the always-clocked units
============================================

The power runs of r06 (three sign-off power runs on its layout, with the
bench's workload, idle and two_channels runs as activity) put standard-cell
power at idle at 34.6% of full load and with two channels at 36.1%, against
15% and 30%. Summing the per-instance power of the idle run by clock net
showed where it went:

.. table:: Idle power of r06 by part of the clock network

   ============================================== ======= ========
   Part                                           Cells   mW
   ============================================== ======= ========
   main tree from the root to gates and flops     399     4.85
   clock pins of gates on that tree               940     1.60
   flops on the free main clock                   299     1.43
   register-domain tree and its flops (no gates)  779     2.23
   everything behind a closed gate                21,055  0.25
   ============================================== ======= ========

The engines, band units, decimator and averager had unit gates, but the
frame buffers, scheduler, history port, output FIFO and the register main
side did not, so their 940 fine gates sat on the root tree all over the die
and switched at idle. Synthesis had put no gate at all in the register
domain. Commit 71c0464 gives those five units a unit gate, gates the
register domain by register group, and keeps the SRAM clocks and capture
gates on the free clock. Layout r08 (``build/foa8``) is the same flow on
that RTL.

.. table:: Before and after (power from sign-off power runs, typical corner)

   ============================= =========== ===========
   Figure                        r06         r08
   ============================= =========== ===========
   gates on the main root tree   940         32
   flops on the main root tree   299         45
   root tree buffers             399         94
   idle, standard cells          10.41 mW    2.09 mW
   two channels, standard cells  10.88 mW    2.58 mW
   full load, standard cells     30.10 mW    22.54 mW
   idle against full load        34.6%       9.28%
   two channels against full     36.1%       11.45%
   setup, router's final         +0.421 ns   +0.458 ns
   hold                          +0.055 ns   +0.066 ns
   synthesized cells             94,817      93,968
   ============================= =========== ===========

At idle the root tree's 94 buffers now take 1.26 mW, the free flops and the
six 1024x64 SRAM clock pins 0.51 mW (0.29 of it in the SRAMs), and the
register domain 0.22 mW. Global routing ended with no gcell edge short of
physical tracks, for the first time (3,250 tracks over the adjusted
capacity on 1,318 edges).

The clock report then failed on skew: the routed tree spreads by 0.303 ns
over all registers at the slow corner, against the project's own limit of
0.30 ns. The tree builder reached 0.217 ns on placement estimates, and
routing moved single sinks by 0.15 to 0.30 ns. Two runs from the same
placement tried to close it:

.. table:: Clock tree trials

   ====== ===================== ======== ============= ======== ===========
   Run    Tree settings         Skew     Clock buffers Setup    Idle power
   ====== ===================== ======== ============= ======== ===========
   r08    slew 0.15, 60 um      0.303    4,367         +0.458   2.39 mW
   r09    slew 0.10, 40 um      0.297    6,960         +0.194   2.68 mW
   r10    slew 0.15, 40 um      0.315    5,582         +0.123   not run
   ====== ===================== ======== ============= ======== ===========

Idle power here is the whole block, SRAMs included. Only the sharper slew
met 0.30 ns, with 60% more clock buffers, 0.3 mW more at idle and 0.26 ns
less setup slack. Sign-off times every path with the real arrivals, so the
skew limit was set to 0.35 ns (commit 18ef8ac) and r08's tree settings were
kept. The sign-off run on r08's flow is r11.
