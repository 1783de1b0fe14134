Runs
====

One row per layout run that decided something. Setup figures are at the slow
corner as the router reports them, hold is the worst of both corners, and
overflow counts the global router's gcell edges short of physical tracks
(tracks over the adjusted capacity in parentheses). Each run has a record
beside this file.

.. table:: Runs

   ====== ============================= ================ ======== ======== ======= ================ ===== ====================
   Run    RTL and flow                  Stage reached    WNS (ns) TNS (ns) Hold    Overflow         DRC   Area (um2, util.)
   ====== ============================= ================ ======== ======== ======= ================ ===== ====================
   r01    RTL before its first commit   synthesis        --       --       --      --               --    121,549 cells
   r02    RTL before gate inference     GDS              -0.791   -164.2   +0.008  0 (not counted)  0     3,987,381 (66%)
   r03    r02's placement, new settings detailed route   -0.431   -4.01    +0.079  0 (3,076)        0     3,897,579 (68%)
   r04    commit 72db286                GDS              +0.063   0.000    +0.064  0 (2,760)        0     3,851,656 (67%)
   r05a   commit 5a64eff                GDS              +0.036   0.000    +0.039  4 (2,194)        0     3,851,526 (67%)
   r05b   5a64eff, earlier band unit    GDS              +0.495   0.000    +0.046  22 (682)         0     3,855,436 (67%)
   r06    capture flops at their pins   GDS              +0.421   0.000    +0.055  19 (610)         0     3,851,856 (67%)
   r07    sign-off of r06               sign-off         +0.533   0.000    +0.062  --               0     3,851,856 (67%)
   r08    commit 71c0464, unit gates    finish           +0.458   0.000    +0.066  0 (3,068)        0     3,825,208 (67%)
   r09    r08, tree slew aim 0.10 ns    finish           +0.194   0.000    +0.056  0 (402)          0     3,897,738 (68%)
   r10    r08, 40 um leaf clusters      finish           +0.123   0.000    +0.060  0 (374)          0     3,830,005 (67%)
   r11    sign-off of a5a552b (r08)     sign-off         +0.525   0.000    +0.070  0 (3,068)        0     3,825,208 (67%)
   r12    r11 with a scripted ECO       sign-off checks  +0.447   0.000    +0.066  --               0     3,825,208 (67%)
   r13a   46ce267, read nets held       finish           +0.034   0.000    +0.065  --               0     --
   r13b   r13a, scan_en port buffered   finish           +0.159   0.000    +0.066  15 (691)         0     3,831,611 (67%)
   r13c   r13b, tree skew bound 0.20    finish           +0.047   0.000    +0.045  --               0     --
   r13d   r13b, tree on extraction      finish           +0.022   0.000    +0.039  --               0     --
   r13e   r13b, rows moved off keep-out global route     -0.356   --       --      --               --    --
   r14    release run of c03f567        sign-off         +0.159   0.000    +0.066  15 (691)         0     3,831,611 (67%)
   r15a   SRAM gates, group at the pin  global route     -6.485   -320.0   -0.234  71 (12,747)      --    3,856,348 (67%)
   r15c   SRAM gates alone              global route     -0.297   -0.747   +0.025  22 (5,256)       --    3,856,871 (67%)
   r15d   r15c, group after placement   global route     -3.589   -50.31   +0.073  7 (4,668)        --    3,853,688 (67%)
   r15e   r15c, ENGINE_SHARE 0.5        global route     +0.122   0.000    -0.103  9 (1,756)        --    3,858,979 (67%)
   r15f   r15e, group at the pin        finish           +0.098   0.000    +0.064  11 (1,816)       0     3,849,798 (67%)
   r15g   r15f, group at the centre     finish           +0.476   0.000    +0.072  --               0     --
   r15h   r15g, strobes, stale, flag    finish           +0.338   0.000    +0.060  6 (2,310)        0     3,828,310 (67%)
   r15i   r15h, compare for the flag    global route     -1.408   -33.74   +0.055  19 (4,680)       --    3,861,726 (67%)
   r15j   r16, tree slew aim 0.20 ns    global route     -0.895   -3.064   +0.036  10 (2,805)       --    --
   r16    release run of f1bf130        sign-off         +0.351   0.000    +0.067  8 (2,570)        0     3,841,510 (67%)
   r17a   unit areas, stock placement   global route     -1.045   --       --      13 (--)          --    --
   r17b   regions first, then free      global route     -1.135   --       --      15 (--)          --    --
   r17c   regions in first placement    global route     -4.305   -65.86   +0.068  0 (--)           --    --
   r17d   regions, averager south       global route     failed   --       --      --               --    --
   r17e   v3 areas, 1.1 netlist         global route     +0.327   0.000    +0.059  47 (10,209)      --    --
   r17f   v3 areas, 1.2 netlist         global route     +0.451   0.000    +0.055  0 (13,154)       --    --
   r17g   v3 areas, averager change     global route     +0.491   0.000    +0.037  47 (11,992)      --    --
   r18    record run of 6e14484         sign-off         +0.464   0.000    +0.042  0 (13,154)       0     3,822,896 (67%)
   r20a   1.2 netlist, port boxes, scan  global route     +0.329   0.000    --      --               --    --
   r20b   1.2 netlist, port boxes        finish           +0.385   0.000    +0.061  --               0     --
   r20c   r20b, scan flops sizable       global route     -2.823   -98.93   +0.022  --               --    --
   r20d   r20b, capture flops held late  global route     -2.888   -1291.0  +0.040  --               --    --
   r20e   r20b, capture held from start finish           +0.075   0.000    +0.037  --               0     --
   r20f   r20e, setup passes repeated    finish           +0.046   0.000    +0.037  --               0     --
   r20g   r20e, full route after repair  finish           +0.067   0.000    +0.037  --               0     --
   r20h   r20b, full route after repair  global route     +0.239   0.000    --      --               --    --
   r22a   spares at nearest place (4)    global route     -1.865   --       --      --               --    --
   r22b   spares, least-filled place     global route     +0.487   --       --      --               --    --
   r22c   r22b, mix of NAND2 and MUX2    finish           +0.471   0.000    +0.058  --               0     --
   r23    address error ECO on r25 base  ECO stage        +0.526   0.000    +0.049  --               0     --
   r24    record run of 2362bc0         sign-off (base)  +0.605   0.000    +0.005  --               0     --
   r25    record run of a709b41         sign-off         +0.728   0.000    +0.016  --               0     3,846,545 (67%)
   r26    release run of the r25 ECO    sign-off         +0.728   0.000    +0.016  --               0     3,846,545 (67%)
   r27    ECO, other nets held          ECO stage        +0.526   0.000    +0.052  --               0     --
   r28    record run of 10f7082         sign-off         +0.728   0.000    +0.016  --               0     3,846,545 (67%)
   r29    release run of the r28 ECO    sign-off         +0.728   0.000    +0.016  --               0     3,846,545 (67%)
   r30    extra DRC, r28's ECO GDS      DRC              --       --       --      --               0     --
   r31    class table of r28's base     sign-off timing  +0.732   0.000    +0.019  --               --    --
   r32    make stability, cause         global route     +0.190   0.000    -0.043  --               --    --
   r33    122.88 MHz grade, no change   global route     -0.203   --       --      --               --    --
   r34    grade, early SRAM clocks      finish           +0.164   0.000    +0.061  --               0     --
   r35    grade's landing checks        sign-off layout  +0.161   0.000    +0.062  --               0     3,853,267 (67%)
   r36    grade fef86d7, sign-off       sign-off         +0.140   0.000    +0.066  --               0     3,853,200 (67%)
   r37    staggered run, spare access   bench, DEF       --       --       --      --               --    --
   r38    grade, sign-off --record      sign-off         +0.140   0.000    +0.066  --               0     3,853,200 (67%)
   r39    4400494 base                  finish           +0.320   0.000    +0.048  --               0     --
   r39    38635b6 address error block   sign-off         +0.293   0.000    +0.036  --               0     2,074,603 cells
   r39    4400494 122.88 MHz grade      clock tree       --       --       --      --               --    --
   r40    3e334aa base                  final            +0.321   0.000    +0.046  --               0     --
   r40    3e334aa address error block   final            +0.490   0.000    +0.066  --               0     --
   r40    3e334aa 122.88 MHz grade      final            +0.113   0.000    +0.048  --               0     --
   r40    bc0d1b1 base                  final            +0.137   0.000    +0.032  --               0     --
   r40    bc0d1b1 address error block   final            +0.576   0.000    +0.073  --               0     --
   r40    bc0d1b1 122.88 MHz grade      final            +0.185   0.000    +0.034  --               0     --
   r41    086a90c, scan_en tree, base   GDS              +0.077   0.000    +0.051  0 (536)          0     3,854,147 (67%)
   r41    same, address error block     GDS              +0.370   0.000    +0.060  0 (34)           0     3,858,444 (67%)
   r41    same, 122.88 MHz grade        GDS              +0.111   0.000    +0.052  0 (24)           0     3,953,758 (69%)
   r42    8e93515 base                  final            +0.374   0.000    +0.032  --               0     --
   r42    8e93515 address error block   final            +0.538   0.000    +0.061  --               0     --
   r42    8e93515 122.88 MHz grade      final            +0.034   0.000    +0.065  --               0     --
   r44a   first port gate, base         global route     -0.648   -30.15   +0.041  0 (141)          --    --
   r44    e90575c base, THREADS=8       final            +0.424   0.000    +0.066  0 (3,469)        0     3,904,359 (68%)
   r44    same, address error block     final            +0.305   0.000    +0.043  0 (85)           0     3,880,997 (68%)
   r44    same, 122.88 MHz grade        final            +0.079   0.000    +0.037  0 (34)           0     3,962,550 (69%)
   r46    232ecf9 base, THREADS=8       final            +0.393   0.000    +0.040  0 (916)          0     3,910,769 (68%)
   r46    same, address error block     final            +0.343   0.000    +0.035  0 (3,782)        0     3,900,772 (68%)
   r46    same, 122.88 MHz grade        final            +0.026   0.000    +0.050  0 (40)           0     3,976,890 (69%)
   ====== ============================= ================ ======== ======== ======= ================ ===== ====================
