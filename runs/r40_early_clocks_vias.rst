r40: the grade's early SRAM clocks from the tree builder, and extraction with the LEF's via resistance
=======================================================================================================

Two changes of the flow, made on the RTL of run r39, so that the 122.88 MHz
grade routes and the base's one SRAM slew at sign-off is mended. All three
layouts were taken again from their clock tree (the grade) or their detailed
route (the base and the address error block) on the flow of commit 3e334aa.

Early SRAM clocks
-----------------

In r39 the grade's flow stopped after its clock tree, because the script
that moved each 1024x64 SRAM's gate up a balanced tree found no net that
gave FB3 a lead of 0.35 ns within its guards. The cause is the shape of
the frame buffers' tree on this netlist. Its unit gate sits near the die's
centre (1,383, 1,070 um), and FB3's gate at (2,275, 635 um) hangs below
five levels that go west to (1,084, 1,092 um) and back east, so the only
nets with enough lead lie about 1.5 mm away, and a wire of that length
loads them past the guards::

   clknet_0_u_framebuf__0323_   would lead by 0.818 ns, but its other loads would arrive 0.092 ns later
                                with a slew of 0.314 ns, so only through a branch of its own
   branch buf_16/buf_2 on it    lead 0.196 ns (slow), -0.014 ns (fast)

The tree builder can take a latency set on a clock pin as a designed skew
and build it into the tree. The clock tree script now sets -0.40 ns on each
1024x64 SRAM's clock pin before the tree and lets the builder place the
lead (the option is in the tool settings). Trials on the grade's placement
with other values gave these leads at the slow corner after the tree:

.. table:: Leads built for a latency asked

   ============ =================== ===================
   Latency (ns) Slow leads (ns)     Fast leads (ns)
   ============ =================== ===================
   -0.28        0.257 to 0.329      0.116 to 0.140
   -0.33        0.334 to 0.397      0.122 to 0.174
   -0.40        0.478 to 0.556      0.207 to 0.237
   ============ =================== ===================

So -0.40 ns stays, which puts the leads near the middle of the accepted
0.35 to 0.60 ns. In the flow run the leads were 0.401 to 0.519 ns after the
tree and 0.433 to 0.579 ns on the routed layout.

Via resistance in extraction
----------------------------

On r39's base, sign-off read a slew of 0.617 ns at FB4's ``A_DIN[50]``
against the SRAM's limit of 0.5952 ns, while the flow read 0.367 ns on its
own extraction of the same wires. Both extractions give the net the same
capacitance (0.263 pF, before sign-off's 1.12 at the slow corner), but the
flow's has 654 ohms of resistance and sign-off's 1,366. Loading sign-off's
SPEF into the flow's timer gives 0.617 ns again, so the difference is the
extraction, not the delay calculation. The cause is the via cuts: the kit's
wire model that the flow sources for its estimates sets Via1 to Via4 to
2 ohms a cut, the database keeps that, and every extraction of the flow
took it. Sign-off sets the technology LEF's 20 ohms before it extracts.
The flow now does the same before every extraction (detailed route, finish,
ECO and the hand-off views), as the class table script already did. The
placement estimates keep the kit's model.

On the base the finish stage's repair then saw the pins over their limits
and mended them::

   u_framebuf.g_port[4].u_port.u_sram.u_macro/A_DIN[50]    0.38    0.44   -0.06 (VIOLATED)
   u_framebuf.g_port[4].u_port.u_sram.u_macro/A_DIN[18]    0.38    0.42   -0.04 (VIOLATED)
   [INFO RSZ-0034] Found 5 slew violations.

Results
-------

.. table:: Layouts of commit 3e334aa (the router's figures at the slow corner)

   ======================= ================ ====== ====== ========== ===========================
   Layout                  Stage            Setup  Hold   Spread     Sign-off layout checks
   ======================= ================ ====== ====== ========== ===========================
   base                    final            +0.321 +0.046 0.337 ns   pass (setup +0.607, hold +0.077)
   address error block     final            +0.490 +0.066 0.386 ns   in make signoff
   122.88 MHz grade        final            +0.113 +0.048 0.271 ns   pass (setup +0.224, hold +0.002)
   ======================= ================ ====== ====== ========== ===========================

The base's sign-off layout checks (``make signoff-layout``) now pass its
electrical check, and failed only because ``signoff/pending`` still listed
the slew row, which is removed. The grade's layout checks (``make
fast-signoff-layout``) passed all 13. Its worst hold is +2.3 ps from
``scan_en`` to a decimator flop's scan enable in the shift mode at the fast
corner, the same kind of path that had +16 ps in release 1.3. Its class
table (``make fast-path-classes``)::

   engine datapath                    func        0.413
   band accumulate                    func        0.595
   SRAM 1024x64 read to capture       func        0.227  u_framebuf.g_port[3].u_port.read_data[55]$_DFF_P_/D
   SRAM 1024x64 inputs                func        1.212  u_framebuf.g_port[2].u_port.u_sram.u_macro/A_BM[0]
   multiplier operands                func        0.413

The address error block's clock spread rose from 0.353 to 0.386 ns with
the new extraction (spare_17 of the frame buffers at 2.226 ns to the
averager's channel enable copy at 2.612 ns). At the clock tree stage the
three layouts read 0.204 (base), 0.214 (block) and 0.177 ns (grade) on
estimates; the routed clock wires widen it. The router's repair of a routed
tree was tried on the block twice: judged by slack it changed nothing, and
judged by skew alone it reached 0.357 ns by its own count after rebuilding
1,127 clock cells, with hold down from +0.066 to +0.028 ns. Neither was
kept, and ``signoff/pending`` lists the spread.

The block's shift-mode setup of +0.293 ns (r39) is the path from
``scan_en`` to the scheduler's scan enables: about 22 ns of the 40 ns
period go through a chain of small buffers that drive up to 0.5 pF with
slews of 1.5 ns. It meets the mode's limit, and nothing was changed.

Idle power
----------

A ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit
44ee1c4 signed the base off (SIGNOFF PASS, 28 checks), and its power runs
met both ratios (5.47% and 7.82%), but ``power-targets`` failed on the
release 1.1 target for idle, which binds the 110.592 MHz grade::

   FIGURE idle_cells_mw 1.158 (target at most 1.00)
   power_targets: FAIL, idle_cells_mw 1.158 > 1.00

The run was stopped there. The breakdown against release 1.3's (r25) shows
where the 0.296 mW came from:

.. table:: Idle power by part, typical corner (mW)

   ================================== ======== ============
   Part                               r25      44ee1c4
   ================================== ======== ============
   clk tree, pin to unit gates        0.416    0.507
   free flops, top                    0.014    0.205
   free flops, decimator              0.014    0.024
   standard cells                     0.862    1.158
   ================================== ======== ============

The forty flops that carry the channel enables to each unit (r39) ran on
the free clock, with the branches of the free tree that reach them. They
now sit behind a clock gate that opens only while the shadow differs from
them (commit bc0d1b1), so every copy still follows the shadow one cycle
later.

Layouts of the gated copies
---------------------------

All three layouts were made again on commit bc0d1b1 (the flow of 3e334aa
with the gated channel enable copies):

.. table:: Layouts of commit bc0d1b1 (the router's figures at the slow corner)

   ======================= ================ ====== ====== ===========
   Layout                  Stage            Setup  Hold   Spread
   ======================= ================ ====== ====== ===========
   base                    final            +0.137 +0.032 0.315 ns
   address error block     final            +0.576 +0.073 0.359 ns
   122.88 MHz grade        final            +0.185 +0.034 0.377 ns
   ======================= ================ ====== ====== ===========

The grade's leads are 0.470 to 0.549 ns after the tree and 0.495 to
0.587 ns routed (0.218 to 0.252 ns at the fast corner). Its class table
reads +0.442 ns for the engine datapath, +0.579 ns for the band accumulate,
+0.295 ns for the SRAM read (the history SRAM) and +1.095 ns for the SRAM
inputs. Its spread of 0.377 ns comes from two spare flops of the frame
buffers near FB4 at 2.538 and 2.550 ns, 0.07 ns before every other flop;
without the spare flops it is 0.303 ns. The block's is 0.359 ns. Both are
over the project's guard of 0.35 ns and listed in ``signoff/pending``; the
clock report now reports a listed spread as open, and fails on a listed
spread that meets its limit.

Hold in the shift mode, and the record run
------------------------------------------

A first record run on commit a4fb5f4 failed the base's sign-off on one
endpoint::

   fail hold/shift/fast_1p32V_m40C: -0.007801 ns (at least 0), scan_en to u_decimator.out_sample[39]$_DFFE_PP_/SCE

The flow repairs under the functional constraints, where ``scan_en`` is
held at 0, so no stage repairs hold on the scan enables and scan data pins.
The ECO stage now reads the finished layout in the shift mode alone
(``flow/shift_hold.tcl``) and puts a delay cell in front of every SCE and
SCD pin under 0.05 ns of hold slack in that mode (``eco/shift_hold.tcl``):
25 pins on the base, 29 on the block and 25 on the grade. That scan enable
went from -0.088 to +0.131 ns in the flow's shift reading.

``make signoff SIGNOFF_RECORD=--record`` then ran on a clean clone of
commit f4e831a. Its first step ran the grade's sign-off beside the base's,
and with a CI run beside them the machine's 47 GB ran out and the grade's
sign-off was stopped::

   Out of memory: Killed process 26514 (python3) total-vm:24200620kB, anon-rss:19328476kB

The CI run was stopped too, and the later steps ran in the same clone one
or two at a time, after the clone took commit 23f639d (``signoff/pending``
and the order of ``make signoff``, which now runs one sign-off command at a
time):

.. table:: Record run of r40 (clean clone of f4e831a)

   ============================= ================================================= ================================================
   Step                          Verdict                                           Figures
   ============================= ================================================= ================================================
   base, sign-off                SIGNOFF PASS, 28 checks                           setup +0.718 (func), +0.108 (shift), hold +0.065
   base, project checks          pass, gate group share open (81.89%)              idle 4.64%, two channels 7.02%
   grade, sign-off               SIGNOFF PASS, 30 checks                           setup +0.295, hold +0.068
   grade, project checks         pass, gate group (78.90%) and spread (0.377) open idle 7.03%, two channels 9.31%
   address error block, sign-off SIGNOFF FAIL, 29 passed, slack failed             shift setup -3.831, func +0.700, hold +0.083
   address error block, checks   pass, gate group (76.89%) and spread (0.359) open idle 4.60%, two channels 6.97%
   ============================= ================================================= ================================================

The base's power runs: 21.010 mW of standard cells at full load, 0.974 mW
at idle and 1.475 mW with two channels, all within the release 1.1 targets
(1.00, 1.75 and 22.37 mW); the gated copies took idle from 1.158 mW back
under its target. The block's give 21.145, 0.972 and 1.475 mW, also within
them. The grade's idle power, 1.730 mW, is nearly twice release
1.4's 0.922 mW (r36); its ratios are met, and the cause was not looked
into.

The address error block's sign-off failed setup in the scan shift mode at
the slow corner::

   fail setup/shift/slow_1p08V_125C: -3.8314 ns (at least 0), scan_en to u_framebuf.g_return[0].select_data[9]$_DFFE_PP_/SCE; 118 of 54078 endpoints miss, by 250 ns in all

The path runs from ``scan_en`` through about 40 inverters and buffers of
drive 1 or 2, many driving 0.2 to 0.45 pF with slews of 1 to 1.7 ns, which
the functional repair built for load and slew alone, because ``scan_en`` is
constant in that mode. With the 16 ns input delay the chain's 26 ns pass
the 40 ns period. The base has +0.108 ns on the same kind of chain and the
grade +3.206 ns, and in r39 the block had +0.293 ns, so the chain's delay
moves by several nanoseconds from one layout to the next. ``signoff/pending``
lists it; ``scan_en`` needs a buffer tree built for it.

Not run
-------

The grade's extra DRC rules were not run, and no ``--release`` run was made.
A whole CI run of the final commit did not run beside the record run; its
steps that the record run does not hold (the model checks, the three early
sign-offs and the grade's sequence runs) passed one by one on the same
layouts.
