r14: the release run
====================

``make signoff`` on a clean clone of commit c03f567 built the block from
the RTL to the filled GDS and the hand-off set, ran the whole sign-off
command with the die area goal in and the kit's density rules beside it,
and then every check of the project's own. It is the layout of r13b with
the ECO edit that clears the keep-out (``eco/keepout_wells.tcl``). The
sign-off command cannot record and apply the release bars in one run, so
the first run (``--record``) wrote ``runs/signoff.csv``, and a second run
with ``--release`` on the same layout, at commit be1dc22 which adds only
that file, compared every figure with it::

   record run (c03f567):   SIGNOFF PASS foa: 30 passed; not applicable: frozen, levels, faults, record
   release run (be1dc22):  PASS  record       23 of 23 items passed
                           SIGNOFF PASS foa: 31 passed; not applicable: frozen, levels, faults

After the sign-off command the record run's ``make signoff`` passed the
floorplan check (44 of 44), the clock report, the gate share (99.60%), the
four-state runs on the RTL and both netlists, the scan shift through all
eight chains, the feed points, the SRAM read nets, the view checks (the
Liberty models within 2.9 ps of the block at the slow corner and 1.3 ps at
the fast one), TopMetal2, the keep-out, the kit's density rules (TM2.c
alone, the chip's) and the power ratios (idle 9.15%, two channels 11.34%),
and the planted faults of the project's checks and of the GDS checks. Its
last step, the view checks' planted faults, ran the wrong list because two
make includes set the same variable; commit b7c3287 renames it, and on the
same layout all seven cases then failed as they should. The whole run took
66 minutes after 4 minutes for the layout and the hand-off set; ``make
handoff`` alone from another clean clone took 237 s and gave a final DEF
(md5 c772a722) and views identical to r14's and to ``views/``.

.. table:: r14 against r11

   ==================================== =============== ===============
   Figure                               r11             r14
   ==================================== =============== ===============
   synthesized cells                    93,958          93,264
   setup, slow corner (ns)              +0.525          +0.570
   hold, fast corner (ns)               +0.070          +0.060
   setup and hold, router (ns)          +0.458, +0.066  +0.159, +0.066
   clock spread, slow corner (ns)       0.303           0.457
   static IR drop, VDD and VSS          0.03%, 0.03%    0.026%, 0.026%
   coverage, lines and branches         99.3%, 98.2%    99.3%, 98.2%
   mutants caught, all and control      90%, 85%        90%, 85%
   die area (um2, goal 6,040,000)       6,033,600       6,033,600
   ==================================== =============== ===============

Worst paths by class
--------------------

``make path-classes`` on the final database with sign-off's own parasitics
(``build/signoff/full/parasitics``) reports the worst setup path at the
slow corner and the worst hold path at the fast corner of each class, one
session per mode and corner. Its worst figures equal sign-off's (setup
+0.571 against +0.570 ns, hold +0.060 ns in both).

.. table:: Worst slack by class (ns)

   ================================= ===== ======= =======================================
   Class                             Mode  Setup   Hold
   ================================= ===== ======= =======================================
   engine datapath                   func  +0.852  +0.094
   band accumulate                   func  +1.001  +0.220
   SRAM 1024x64 read to capture      func  +0.571  +2.321
   SRAM 64x64 read to capture        func  +2.315  +1.713
   clock gate enables                func  +1.710  +0.169
   multiplier operands               func  +0.815  +0.073
   sample inputs and outputs         func  +1.632  +0.255 and +0.222
                                           +4.053
   result inputs and outputs         func  +1.113  +0.297 and +0.181
                                           +2.776
   register port inputs and outputs  func  +9.268  +0.275 and +0.137
                                           +9.527
   resets                            func  +2.131  unchecked (false path, synchronized)
   crossings clk to clk_reg and back func  +8.055  unchecked (false path, handshake)
                                           +8.129
   scan shift, flop to flop          shift +36.234 +0.070
   scan_in and scan_out ports        shift +21.616 +0.206 and +0.077
                                           +21.889
   scan_en to scan enables           shift +10.987 +0.060 (clk), +0.697 (clk_reg)
   ================================= ===== ======= =======================================

The worst setup path of the block is still a frame buffer read. The macro
pin drives the capture flop's D with nothing between them::

   SRAM 1024x64 read to capture: setup slack 0.571 ns
     from u_framebuf.g_port[0].u_port.u_sram.u_macro/A_DOUT[39] (clk)
     to   u_framebuf.g_port[0].u_port.read_data[39]$_DFF_P_/D (clk)
     arrival 10.175 ns, required 10.746 ns

The worst hold path is the tester's ``scan_en``, through its port buffer
and two inverters to a scan flop in the decimator::

   scan_en to clk scan enables: hold slack 0.060 ns
     from scan_en (clk)
     to   u_decimator.out_sample[116]$_DFFE_PP_/SCE (clk)
      1.060   +0.057  port_scan_en39224/X
      1.142   +0.069  rebuffer11743/Y
      1.243   +0.100  rebuffer12022/Y

If the margin were needed back, we would try these first:

* SRAM read to capture: a later clock on the capture flops' gate (useful
  skew through a delay on that gate's clock), since the read pin leaves no
  logic to size.
* Multiplier operands and engine datapath: upsize the long partial-product
  chains from the registered squares, which the repair left at the smallest
  drive in places, or a copy of the operand select per half of the operand
  register.
* Band accumulate and clock gate enables: place the enable logic with its
  gate; 0.4 ns of the worst enable path is buffering across the unit.
* Holds near 0.06 ns (``scan_en``, engine address registers): a delay cell on
  the ``scan_en`` trunk after its port buffer, which the flow does not repair
  because its functional constraints hold ``scan_en`` at 0.
* Ports: the result stream's input registers at the north pins.

Not run or not met
------------------

The kit's extra DRC rules (a release leaves them out above 10,000 cells).
Sign-off's density rules, which include the chip's TopMetal2 density; the
kit's density deck ran beside it instead (``make density-check``). Glitch
power. Survivors 7, 91 and 108 of the mutants are open (runs/r11 and
``formal/mutants/README.rst``).
