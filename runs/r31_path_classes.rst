r31: path classes of the release 1.3 layout
==========================================

``make path-classes`` ran on the base of release 1.3 as rebuilt at commit
a0f8b00 (``build/foa/7_eco.odb``), whose final DEF is byte for byte the DEF
of run r28 (``make base-def-check``). It extracts the layout once, scales
the capacitance for the slow and fast corners as sign-off does, and times
each mode at each corner in a session of its own, with only that corner's
libraries loaded. No release since 1.0 had such a table, and the faster
grade is planned from it. The class of paths into the 1024x64 SRAMs was
added for this run.

::

   Class                              Mode   Setup slow  Setup endpoint                                                  Hold fast  Hold endpoint
   engine datapath                    func        0.926  g_engine[0].u_engine.u_cmul.re_re_high[35]$_DFFE_PP_/D              0.084  g_engine[0].u_engine.u_window.product_lane0[0]$_DFFE_PP_/D
   band accumulate                    func        0.786  g_engine[0].u_band.accumulator[6][47]$_DFFE_PN0P_/D                 0.239  g_engine[1].u_band.accumulator[2][1]$_DFFE_PN0P_/D
   SRAM 1024x64 read to capture       func        0.732  u_framebuf.g_port[1].u_port.read_data[13]$_DFF_P_/D                 2.432  u_framebuf.g_port[4].u_port.read_data[1]$_DFF_P_/D
   SRAM 64x64 read to capture         func        1.933  g_engine[0].u_engine.read1_re[0]$_DFFE_PP_/D                        1.710  g_engine[0].u_engine.read0_im[7]$_DFFE_PP_/D
   SRAM 1024x64 inputs                func        1.181  u_framebuf.g_port[2].u_port.u_sram.u_macro/A_BM[0]                  0.112  u_history.u_history_sram.u_macro/A_WEN
   clock gate enables                 func        1.932  u_output.clockgate$_458/GATE                                        0.175  g_engine[1].u_engine.clockgate$_54/GATE
   multiplier operands                func        0.903  g_engine[1].u_band.power[40]$_DFFE_PP_/D                            0.096  g_engine[1].u_engine.u_window.sample_lane0[15]$_DFFE_PP_/D
   port sample inputs                 func        1.632  u_decimator.in_valid$_DFF_PN0_/D                                    0.229  u_decimator.in_sample[23]$_DFFE_PP_/D
   port sample outputs                func        4.184  smp_ready                                                           0.200  smp_ready
   port result inputs                 func        1.059  u_output.stored[5]$_DFFE_PN0P_/D                                    0.324  u_output.res_valid$_DFFE_PN0P_/D
   port result outputs                func        2.851  res_data[58]                                                        0.148  res_data[42]
   port reg inputs                    func        9.063  u_regs.host_wdata[18]$_DFF_PN0_/D                                   0.170  u_regs.host_word[3]$_DFF_PN0_/D
   port reg outputs                   func        9.201  reg_rdata[19]                                                       0.169  reg_ack
   port resets                        func        1.647  u_main_reset.stage2$_DFF_PN0_/RESET_B                           unchecked  -
   crossing clk to clk_reg            func        5.457  u_regs.status_copy$_DFF_PN0_/D                                  unchecked  -
   crossing clk_reg to clk            func        7.715  u_regs.u_main.cfg_chan_en[7]$_DFFE_PN0P_/D                      unchecked  -
   scan shift flop to flop            shift      35.689  u_framebuf.event_channel[2]$_DFFE_PN0P_/SCD                         0.075  u_averager.frame_count[3][4][14]$_DFFE_PN0P_/SCD
   scan_in ports                      shift      20.975  u_regs.drops[119]$_DFF_PN0_/SCD                                     0.235  u_decimator.u_mac.sum[5]$_DFFE_PP_/SCD
   scan_out ports                     shift      20.875  scan_out[7]                                                         0.140  scan_out[0]
   scan_en to clk scan enables        shift       5.817  g_engine[1].u_engine.u_cmul.re_im_high[14]$_DFFE_PP_/SCE            0.019  u_decimator.out_sample[81]$_DFFE_PP_/SCE
   scan_en to clk_reg scan enables    shift      10.986  u_regs.exp_shift[18]$_DFFE_PN0P_/SCE                                1.484  u_regs.drops[77]$_DFF_PN0_/SCE

The worst class is the 1024x64 read, +0.732 ns, which equals sign-off's
worst setup slack of r28 (+0.728 ns) within the 4 ps of the two
extractions. Less the 0.904 ns that 8.138 ns takes, the read class comes to
-0.172 ns, the band accumulate to -0.118 ns, the multiplier operands to
-0.001 ns and the engine datapath to +0.022 ns. The band accumulate stands
0.2 ns below what the release 1.0 figures suggested (r14), because this
layout was repaired only as far as 9.042 ns asked. The paths into the
1024x64 SRAMs have +1.181 ns at worst, a bit mask pin of the stage 2 frame
buffer whose path holds 0.66 ns of hold buffers, so an early SRAM clock of
up to 0.277 ns leaves them positive at 8.138 ns on this layout. The
worst hold is +0.019 ns on ``scan_en`` into a decimator flop's SCE in shift
mode, as in r28.

The ECO'd block was not tabled. Its timing differs from the base's in the
register block alone (r28: setup +0.7279 against +0.7277 ns).
