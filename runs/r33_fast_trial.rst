r33: the 122.88 MHz grade placed before any change
==================================================

The grade's RTL (the ECO's patches and ``PERIOD_CYCLES`` of 2,400) went
through synthesis and the base's flow with the grade's period alone: the
base's scripts and settings, the constraints at 8.138 ns, and the base's
unit areas, so that SRAMs and unit boxes stand where the base's do. There
were no early SRAM clocks yet, and the pins were still placed by the pin
placer. The class table was read on the detailed placement (ideal clocks)
and at global route (the tree's clocks), both with estimated wires and the
kit's libraries alone, next to release 1.3's table (r31).

Synthesis at 8.138 ns gave 97,711 cells and 1,829,770 um2 of standard cells
counted as scan flops, 1.8% above the base's 1,797,566 um2. Its own estimate
already named the 1024x64 read as the latest path (``A_DOUT[32]`` of FB1
into its capture flop, 0.005 ns over the clock).

.. table:: Setup slack by class at the slow corner (ns)

   ============================== ========= ========== ========== ==========
   Class                          r31 9.042 less 0.904 placed     global
                                                       (ideal)    route
   ============================== ========= ========== ========== ==========
   SRAM 1024x64 read to capture   +0.732    -0.172     -0.116     -0.203
   SRAM 1024x64 inputs            +1.181    +0.277     +0.104     +0.689
   SRAM 64x64 read to capture     +1.933    +1.029     +1.137     +1.482
   engine datapath                +0.926    +0.022     +0.503     +0.625
   multiplier operands            +0.903    -0.001     +0.641     +0.662
   band accumulate                +0.786    -0.118     +0.678     +0.600
   clock gate enables             +1.932    +1.028     +0.584     +1.269
   port sample inputs             +1.632    +0.728     +2.533     +1.615
   port sample outputs            +4.184    +3.280     +3.449     +3.213
   port result inputs             +1.059    +0.155     +0.813     +0.636
   port result outputs            +2.851    +1.947     +2.297     +2.096
   ============================== ========= ========== ========== ==========

Against the plan's expectation (about -0.2 ns on the read class, -0.05 to
-0.09 ns on the engine datapath and the multiplier operands, +0.1 ns on
the band accumulate), the read class came out as expected, while the three
datapath classes are well positive. The grade's synthesis and repair aim at
8.138 ns, where release 1.3's layout had been repaired only as far as
9.042 ns asked, so its figures less 0.904 ns were a bound from below. The
band accumulate is the class that the old figures put highest and that
r31 puts lowest. With the balanced tree the read class is the only one
short, by 0.203 ns. So no datapath or RTL change is called for, and the
fix is the early SRAM clock alone.

The flow's own estimate at global route, which adds the router's margins
for repair, read -0.473 ns, on a path into FB3's address pin that holds
2.3 ns of hold delay cells, and -0.42 ns on the read class. The SRAM's
input hold time is 0.85 ns at the slow corner and 0.34 ns at the fast one,
so hold repair pads these paths heavily, and an earlier SRAM clock gives
that margin back.

A first working version of the early clocks (leads of 0.27 to 0.36 ns, from
the SRAM gate hung on nearby nets of its unit's tree) took the read class
to +0.041 ns at global route and the SRAM inputs to +1.069 ns, the other
classes moving by less than 0.25 ns. So about 0.12 ns of that lead went to
the derates on the two clock branches below the point where they part, and
the specification's d of 0.25 ns would not have been enough. Run r34 has
the clock tree's development and the routed grade.

Not run here: the grade's bench, power and sign-off, which follow the
routed grade.
