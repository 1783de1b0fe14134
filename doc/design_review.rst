Design review
=============

The plan was reviewed twice against the requirements before the RTL was
written, and its clock gating again when that changed, by readers who had no
part in it and who worked concrete cases through it. Each row below is a fault that they showed, with its fix in the
specification (Muroran-FOA specification) and the test or run that covers it.
Runs of the top-level testbench are named by their ``+test`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Two engines at a hop of 4 with all channels enabled together: aligned
       hops put all eight stage 0 requests into one sample period, a stage 1
       request takes an engine first, and 3 to 4% of stage 0 frames are
       dropped (half with channels delivered back to back, and half at any
       load with one engine at a hop of 8).
     - serious
     - A fixed hop phase per channel, n mod H = floor(c x H / 8), and at most
       one load per frame buffer at a time. ``frame_cycles`` includes frame
       buffer waits.
     - bench ``workload`` and ``bunched``; the scheduler event model for one
       engine at hop 8 and two and three engines at hop 4
   * - The only throughput goal was the mean frame time, which looked fine
       while 3% of frames were dropped.
     - serious
     - A second goal, ``dropped_frames`` at most 0. The cell ceiling stays at
       twice the estimate, and the estimate is held by the sizing rule for
       ``ENGINES``.
     - sign-off goals on both figures from bench ``workload``
   * - No single 64-bit scale serves both averages: a full-scale linear sum
       saturates after about 680 frames, and dropping bits leaves a -100 dBFS
       exponential average stuck at zero.
     - serious
     - Band powers are aligned to 49 bits, saturating, the linear sum is 64
       bits for 2^15 frames, and the exponential average keeps 15 fraction
       bits.
     - bench ``extremes``; the model's test of a 2^15-frame sum
   * - Split step 64 gives bin 64 twice, so a tone at 12.8 kHz reads 2.2 dB
       high.
     - minor
     - Step 64 gives one bin, 129 bins in all.
     - bench ``extremes`` (tone at bin 64 of stage 0); the engine's unit test
   * - A 1024x64 read leaves about 0.7 ns at the capture flop, which a mux in
       front of D would halve.
     - minor
     - Nothing between the macro pin and the capture flop, which is enabled
       through a clock gate.
     - placed and signed-off timing of the capture paths, in runs/
   * - Enabling all eight channels clears 1,024 words per memory while about
       four samples arrive.
     - minor
     - The specification states the clear time, and ``smp_ready`` stays low
       while any channel is being cleared.
     - bench ``workload`` measures the hold-off time
   * - Resets alone and together in every cycle of a transfer, channel enable
       and disable, hop and length changes, back-pressure and the change to
       scan shift.
     - none shown
     - No change.
     - bench ``resets``, ``reset_sweep``, ``config``, ``backpressure``; the
       scan shift simulation

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Channels enabled at different times start their counts at different
       moments, so with staggered enables eight stage 0 requests can again
       fall together and half the stage 0 frames are dropped.
     - serious
     - A block-wide period counter P sets every count of a channel at its
       enable, n(c, s) = (P >> 2s) mod 256, so the phases hold whenever the
       channel is enabled.
     - bench ``staggered``; the scheduler event model's staggered case
   * - Bands that reach 0.44 of a stage's rate leave only 20 to 25 dB of
       image rejection with 15-tap half-band filters, so a 7.3 kHz tone shows
       in the 5 kHz band.
     - serious
     - Stage 0 takes the eight bands from 4 to 20 kHz, stages 1 to 3 six each
       and stage 4 the lowest four, so every decimated band ends below 0.28
       of its rate, where the filters reject 57 dB. The band unit has eight
       accumulators and records have 1 + 2 x nb words.
     - the model's decimator response test; bench ``workload`` records
   * - A frame already in an engine when its channel is disabled and enabled
       again enters the new averages.
     - serious
     - Each dispatched frame carries a live bit, which every unit that
       holds the frame clears when the channel's enable rises or falls, and
       the averager discards a frame that is not live. A disable also
       cancels pending requests and decimator jobs. The one-bit epoch first
       chosen here aliased after two re-enables (F4 below).
     - bench ``config``; run ``reenable_while_held`` of ``make
       sequence-bench``
   * - At hops of 4 and 8 half the channels' frames start in the middle of a
       memory word, so the oldest and newest samples share word 0 and every
       sample gets its neighbour's window coefficient.
     - serious
     - Frames keep the word order and each sample is windowed by its true
       frame position, which turns the frame by one sample and leaves the bin
       powers unchanged. The model does the same.
     - the engine's unit test with both rotations; the model's rotation test;
       bench ``workload``
   * - A register-domain reset in mid-transfer can let the main domain load a
       mixture of written and reset configuration.
     - serious
     - Snapshot flops without reset, loaded only while request and
       acknowledge are low, a shadow loaded once on the rising request, and a
       transfer repeated continuously so that either reset is followed by a
       whole configuration.
     - bench ``reset_sweep``; the register block's unit test
   * - Nothing says what happens to finished frames while the result stream
       is stalled, and readings differ in averages and drop counts.
     - serious
     - The averager takes a frame only with room for a whole record, a full
       holding register stops its engine before the split, and frames are
       then lost only as counted scheduler drops.
     - bench ``backpressure``

Review of the clock gating change
---------------------------------

The power runs of layout r06 missed both power targets, because the frame
buffers, scheduler, history port, output FIFO, register main side and the
whole register domain had no unit gate. The section "Clock gating" of the
specification was rewritten to give every unit a gate, and reviewed with
only the requirements and the specification in hand. Every fault below was
in the wording of the gate conditions, and each fix states a condition that
the RTL already had. The reviewer's estimate of idle power with the new
structure was 11.3% of full load, and layout r08 measured 9.28%.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - At idle the host enables channel 0. The history gate, open only when a
       client asks, a clear runs or a read is in flight, never sees the
       enable rise, so the channel's delay lines and averages are never
       cleared.
     - serious
     - The history gate also opens while a channel enable has changed.
     - bench ``config`` and ``workload`` (every channel enabled from idle)
   * - A write raises the frame buffers' one-cycle write event, then their
       gate closes, so the event never falls and the scheduler sees a new
       write to the same frame every cycle.
     - serious
     - Every unit gate is open while one of the unit's own registered pulses
       or valid outputs is high; the frame buffers name the write event.
     - the frame buffer and scheduler unit benches; bench ``workload`` (no
       drops at the rated load)
   * - An engine's first load read arrives while the frame buffer gate is
       closed, so the read is made but its return path never starts.
     - serious
     - The frame buffer gate opens on a load read request.
     - bench ``two_channels`` and ``idle`` to ``workload``
   * - The averager takes a frame that completes no record and its gate
       closes before the averages are read and written back.
     - serious
     - The averager gate is open in any state but idle.
     - bench ``workload`` and ``extremes``
   * - ``smp_ready`` behind the decimator gate stays low after reset and
       after every clear.
     - serious
     - ``smp_ready`` is listed with the sample input register on the free
       clock.
     - bench ``workload`` (hold-off after enabling all channels); four-state
       run
   * - The interrupt flags are set by a status load and cleared by a host
       write, so neither register group's gate serves them.
     - minor
     - The interrupt flags keep their enable on the free clock.
     - bench ``backpressure`` (drop interrupt); the register block's unit
       test
   * - Gate enables that come from another unit in the same cycle are not
       registered a cycle ahead, so they must be timed.
     - minor
     - The specification says so; each is a clock gating check at its gate.
     - sign-off timing of r11 in both modes and at both corners

The RTL of the changed units was then read register by register against its
gate, and ``make proofs`` reruns the proofs outside CI. Each gated unit
(output FIFO, scheduler with its queues, frame buffers with their ports,
history port, register block, and the register block's main side on its
own) is read twice, from the last commit before the change and from the
current RTL. In both copies every flop on a gated clock is moved to the
gate's input clock with the gate's enable as its register enable, which is
what a latch gate does with zero delays and ``scan_en`` low. The copies are
matched by signal name and proved equal by a two-step induction, with a
three-step run from reset as the base case. The SRAM is a stand-in that
keeps the inputs of each access, so every SRAM pin is compared. In the
register block the host word is compared only while a request is open,
because the old block reloaded it on every idle edge. A bounded run of the
register block's ports against the old RTL, with latch gates and both clocks
free, finds no difference in 24 half periods of ``clk``. All seven proofs
pass and none is open. Two read selects that an earlier setup had left
undecided (words 15 and 21, which no read uses) had been removed from the
new copy by flop optimisation and then compared as unknowns; the proofs now
keep every flop bit and stop on any signal left undriven in one copy. The
induction steps both register block clocks together, so the crossings are
covered only by the bounded run, and scan mode is not covered. That bounded
run never reaches a status load in its 24 half periods (a SAT check under
its assumptions finds the load unreachable), so it says nothing about the
status path; ``make status-reset`` covers that path at the real clock
ratio.

Closure after sign-off
----------------------

After the block was signed off, its hand-off was read for what the verdict
did not cover. The changes below touch the design, its constraints or the
layout that is handed over, and each was rerun as the last column says.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - An ECO that changes the routed database writes its files beside it,
       while sign-off reads the finish stage's DEF and GDS, so the edited
       layout is handed over unsigned.
     - serious
     - The ECO stage is the last link of the flow. Every hand-off file, the
       GDS and the views come from its database, which is the finish
       stage's when no edit is given.
     - run r12 (a scripted resize, then sign-off's timing, routing and decks
       on the result); the release run r14
   * - In scan shift the tester drops ``scan_en`` before the capture edge,
       but both modes held it by case analysis, so its tree to every scan
       flop and clock gate was never timed.
     - serious
     - The shift mode times ``scan_en`` as an input against both clocks with
       the 40% port budget. ``test_mode`` stays constant.
     - sign-off slack in the shift mode (r12: setup +12.279 ns, hold
       +0.176 ns); ``make path-classes``
   * - ``oldest[pick_stage]`` in the scheduler reads past the five rows of
       ``oldest`` when ``pick_stage`` is 5 to 7. It never is, but the
       equivalence job needed an x wildcard, under which an x of the RTL
       matches any value.
     - minor
     - The age row is picked in the same loop as the stage, so no index
       passes the array, and the wildcard is gone.
     - equivalence of RTL and netlist without the wildcard; scheduler unit
       bench; ``make proofs``; bench, coverage and mutants of r14
   * - Timing-driven global placement buffers 8 of the 384 read nets of the
       1024x64 SRAMs, because the flow marks them as not to be touched only
       later. A buffer there takes from the 0.7 ns that the capture has.
     - serious
     - The read nets are marked before global placement.
     - ``make sram-reads`` on every final netlist, in CI and make signoff
   * - The GDS breaks eleven of the kit's density rules (Metal2 at 17%
       against 35%, 9.6% in its emptiest window), and the chip cannot fill
       a hard macro below TopMetal2.
     - serious
     - Fill in the GDS's top cell on Activ, Metal1 to Metal5 and TopMetal1,
       clear of drawn metal, cells, SRAMs and the keep-out. TM2.c stays the
       chip's rule.
     - ``make density-check`` and sign-off's DRC and LVS on the filled GDS
       (r14)
   * - Cells on the first site beside the keep-out draw NWell 0.16 um into
       it, where the chip puts the fuse bank.
     - minor
     - An ECO edit cuts the rows beside the keep-out back by the kit's
       largest well overhang and moves the cells on the cut sites.
     - ``make check-keepout`` on the final GDS (r14)

Partial-load power (release 1.1)
--------------------------------

Release 1.0 met both power ratios, but the power breakdown of its layout
(``make power-breakdown``, ``runs/r15_clock_gates.rst``) put 1.205 of the
2.008 mW of standard-cell power at idle in the free clock tree, and
0.294 mW in SRAMs that were clocked without an access. Each RTL change below
names that table as its reason. The changed clock plan was reviewed again
from the requirements and the specification alone, as the section below the
table says.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - At idle the six 1024x64 SRAMs draw 0.294 mW from clock edges
       without an access, and their clock pins, capture gates and the
       frame buffers' read flags pull the free tree out to every SRAM.
     - serious
     - The SRAM wrapper gates the macro clock with the macro enable, and
       the SRAM, its capture gate and ``read_taken`` run below the unit gate
       of the frame buffers or the history port. Every macro enable and
       capture cycle implies that unit gate's enable.
     - ``make proofs`` (the wrapper is read with its gate and only the macro
       is replaced, so a lost, added or moved access fails);
       ``make proof-faults`` (three planted gate faults); bench, coverage
       and mutants; ``make sram-reads``; run r16
   * - Every unit gate sits at its unit, so the long branches from the
       clock pin out to the units run free, about twelve buffer stages to
       each of them.
     - serious
     - The gates of the free clock stand in one group at the core's centre,
       placed after placement has settled. The enables are not registered
       ahead, because the routed paths leave them at least 1.71 ns.
     - run r16 (setup slack of every gate enable, clock report, power
       breakdown)
   * - The register main side's event strobes are clocked on every edge,
       and the main status snapshot loads on every exchange, about every
       240 ns, although both take values that they already hold.
     - minor
     - The strobes run behind a gate that opens while an event arrives or a
       strobe is high. The snapshot gate opens only on an exchange that
       finds the snapshot stale or the clearing flags changed.
     - ``make proofs`` (``foa_regs_main`` and ``foa_regs``, with the
       invariant that a snapshot that is not stale holds the counters);
       ``make proof-faults`` (stale flag without ``busy_any``, event gate
       without ``frame_valid``); bench, coverage and mutants
   * - A register-side skip of the status copy, driven by a flag that the
       main side sent with the acknowledge, kept the counts from before a
       main reset forever when that reset was shorter than the
       specification allows and fell just after an exchange (a 36-step
       trace of the ``foa_regs`` proof and a simulation sweep of reset
       timings). The flag was also reset by the main reset while the
       register domain could be sampling it.
     - serious
     - Not adopted. The register domain copies the snapshot on every
       status load, as in release 1.0, which costs about 0.13 mW at idle.
     - ``make proofs`` on the RTL as committed

Unit areas and the status copy (release 1.2)
--------------------------------------------

Release 1.1 left the idle target open at 1.077 mW, and its run record showed
that a register-side skip of the status copy, safe within the specification,
had been dropped because its netlist placed badly. Release 1.2 gives every
unit an area of the floorplan and then adopts the skip. The RTL change names
the power breakdown of r16 as its reason: at idle the register domain's
clock tree and gates took 0.264 mW and the registers behind gates 0.109 mW,
most of it the status copy on every exchange. The changed parts of the
specification (Floorplan, Unit areas, the register side under Clock gating,
Partial-load power) were reviewed from the requirements and the
specification alone. That review showed no failing case in the status copy
and eight minor faults in the documents, which are fixed and listed in the
table with the rest.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The stock placement moved whole units across the die when one unit
       changed: band units round the south frame buffers, the averager east,
       -1.24 to -5.73 ns at global route (r15a, r15c, r15d, r15i).
     - serious
     - Every unit gets an area sized from its cell area at the placement
       density and placed from the data flow; both global placements run
       with a region per unit and every cell in a group.
     - ``make unit-placement`` (CI, ``make signoff``, two planted faults);
       ``make stability`` on three netlists (r17)
   * - At idle the register domain copies the status snapshot on every
       exchange, about every 240 ns, although it nearly always holds the
       same counts (r16 breakdown, 0.264 and 0.109 mW above).
     - minor
     - The status registers are clocked only when the snapshot differs
       from them (a compare of all six fields, sampled on the edge that
       raises the status load) or before the first copy after a register
       reset.
     - ``make proofs`` (``foa_regs`` against the RTL before gating, the
       copy flag kept out of the matching); ``make proof-faults`` (a compare
       without the clearing flags); the unit bench's clearing-only case;
       bench, coverage and mutants; the RTL-to-netlist proof; run r18
   * - A main reset just over the minimum length during a status transfer
       was never analysed (raised by the review of 1.1).
     - none shown
     - ``make status-reset`` puts a 100 ns main reset into each of 199
       positions of a transfer and of the acknowledge; every position
       passes on 1.1's RTL and on 1.2's, with at least 91.8 ns between the
       last copy of an old snapshot and the first new load. The
       specification states the margin.
     - ``make status-reset`` (CI, ``make signoff``); ``fault-status-reset``
   * - Scan stitching removed each scan_out port buffer but left the tie
       cell that drove it, so eight tie cells drove nothing in every layout
       since release 1.0.
     - minor
     - Stitching removes drivers back to the first net that still has a
       load.
     - ``make unit-placement`` (a cell without a unit fails)
   * - The specification listed the history port nowhere among the unit
       areas, and did not say how ``foa_regs`` splits into the clock and
       main sides or how cells without a unit path get one.
     - minor
     - Stated: the history port belongs to the decimator, the main side is
       ``u_regs.u_main``, and unnamed cells follow the majority of their
       loads, then their drivers.
     - the specification, Floorplan
   * - The 85% share cannot see where inside its boxes a unit's cell
       stands, nor whose cells stand in a box, nor the layout after the
       clock tree.
     - minor
     - Stated as a limit of the check; the capture flops at their SRAM
       pins are held by ``make sram-reads``.
     - ``make sram-reads``
   * - The idle power table did not add up to the totals, mixed SRAM power
       with standard-cell power, credited the whole drop to the skipped
       copy although the units also moved, and named no run.
     - minor
     - A row for the rest and a total, SRAMs apart, the saving credited to
       both changes with an estimate from the Liberty, and the run named.
     - the specification, Partial-load power
   * - The register side's status load was described as a copy in one
       place and as conditional in another, and the idle text still listed
       the status copy among what switches.
     - minor
     - One rule: the status load comes on the fifth edge, the registers
       copy on it only when the snapshot differs, and the interrupt flags
       take the new drops on every load.
     - the specification, Clocks, resets and modes and Clock gating

Release 1.3: spare cells and the address error ECO
--------------------------------------------------

Release 1.3 builds spare cell modules into the base layout, gives the port
buffers boxes at their pins, and adds the address error interrupt as a
metal-only ECO on those spares. The spare cell plan (Floorplan, Spare
cells, with the unit areas and port boxes) and the interrupt (the interface
document's register port, and the plan's sentences on it) were reviewed
from the requirements, the specification and the interface document alone.
The review found one serious fault in the plan, on which spare flop may
serve which logic, and seven minor ones. The interrupt's own behaviour
(write to clear with bit 5 set and clear, set and clear in one cycle, the
drop flags, the ID, the base's readback) showed no failing case, and the
decode of the unused words was checked against all 64 word addresses.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Every spare flop on ``clk`` sits behind its unit's gate, so an ECO
       that rebuilds a free-running flop (``smp_ready``, the period
       counter) on one would see no clock at idle and deadlock the sample
       port.
     - serious
     - Stated as the rule for an ECO: such logic adds its load condition
       to the unit gate's enable through a spare OR, or takes a flop on a
       free clock. No free-clock spare flops were added, since each would
       run a free tree across the die at idle.
     - the specification, Spare cells
   * - The history port's strip belongs to the decimator, so its spare
       flops run on the decimator's gate, not the history port's.
     - minor
     - Stated as a restriction.
     - the specification, Spare cells
   * - The sample port's box, sized for one delay cell a port, cannot hold
       its spare module and all the port's delay cells (24 of 29 fit).
     - minor
     - None: hold repair adds those delay cells after the placement that
       holds the box, and they stand next to it; the unit check counts the
       port buffers themselves, all inside.
     - ``make unit-placement``
   * - The spare check's clock rule compares domains, not nets, so a spare
       flop on the free ``clk`` instead of its unit's gate would pass.
     - minor
     - Stated as a limit of the check.
     - the specification, Spare cells
   * - "Closed at idle, so no idle power" is wrong for the register main
       side, whose gate opens on every exchange.
     - minor
     - Reworded, with the few microwatts that its spare flops take.
     - the specification, Spare cells
   * - The plan's list of what the address error ECO needs left out the ID
       version and the spare flops' RESET_B.
     - minor
     - Both added; the ECO stage does both.
     - the specification, Spare cells; ``make eco-ci`` at commit 10f7082
       (release 1.3)
   * - The interface did not say whether a read of an unused address sets
       the flag.
     - minor
     - Stated: it sets none.
     - the interface document, Register port; the bench patch's run
   * - The interface did not say which reset clears IRQ_EN and IRQ_STATUS
       bit 5, or on which edge a write to clear takes effect.
     - minor
     - Stated: the register domain's reset alone, and the edge that raises
       ``reg_ack``.
     - the interface document, Register port

Speed grade at 122.88 MHz (release 1.4)
---------------------------------------

The grade's plan was reviewed twice. The first reading (S1 to S5) took the
plan's section on the grade with the limits and the release 1.3 records. The
second (S6 to S15) took the requirements, the specification with the
grade's section and the interface document, and worked cases through them.
Neither reader had a part in the plan.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1. The period counter P still counts 2,160 cycles at 2,400 cycles a
       sample: channel pairs enabled 21,600 cycles apart run a period further
       ahead each, all eight stage 0 requests meet in one period every fourth
       period at a hop of 4, and two frames are dropped. The locked bench
       feeds samples every 2,160 cycles and cannot show it.
     - serious
     - The grade's patch sets ``PERIOD_CYCLES`` to 2,400, and its bench
       changes the cadence and the cases' timing alone.
     - ``make fast-stagger`` (no drop) and ``fast-stagger-fault`` (41 drops
       at 2,160)
   * - S2. A chip-enable path at +0.90 ns at 110.592 MHz passed the plan's
       test of "at least d", but at 8.138 ns it reads 0.90 - 0.904 - d. The
       bit mask, the read enable and the gate's enable were left out.
     - serious
     - Each path into a 1024x64 SRAM needs 0.904 ns + d, and they are a class
       of their own in the class table.
     - class ``SRAM 1024x64 inputs``, runs r31 and r33
   * - S3. A pipeline change for the grade in ``rtl/`` resynthesizes the
       base, its spares move, and the ECO no longer edits the layers that
       the chip holds.
     - serious
     - The base's RTL, scripts and result stay as released; the grade is
       built from a patched copy, and its flow changes are settings.
     - ``make base-def-check`` in CI and ``make signoff`` of release 1.4. It
       runs at commit 6aefa2f, because the base is laid out anew since.
   * - S4. Power at the locked cadence runs the data 11% fast, so the ratios
       read low and the milliwatt targets set at 110.592 MHz would be read
       against the wrong clock.
     - minor
     - Power comes from the grade's own bench at 2,400 cycles, and the
       milliwatt targets bind the 110.592 MHz grade only.
     - the grade's three power runs (r36: 4.38% and 6.72%)
   * - S5. "About zero" was negative for the engine datapath and the
       multiplier operands once r14's figures were less 0.904 ns, and
       release 1.3 had no class table.
     - minor
     - The class table of the release 1.3 layout and the grade's trial are
       read before any change.
     - runs r31 and r33
   * - S6. The early clock aimed at the mean of all capture flops, so a
       strip whose earliest flop came 0.16 ns before its mean got 0.17 ns of
       lead and -0.002 ns of read slack, and the read path loses common
       clock path credit under OCV once the gate hangs higher in the tree
       (0.05 to 0.16 ns). The clock report measured a third quantity.
     - serious
     - The lead is measured per SRAM against its own earliest capture flop,
       in the tree step and in the clock report. Trial r33 showed the lost
       credit (leads of 0.27 to 0.36 ns gave +0.041 ns), so d went from
       0.25 to 0.40 ns. The tree builder builds the lead as designed skew
       from a latency of -d asked on each SRAM's clock pin (run r40).
     - the specification, Early SRAM clocks; run r40 (read class +0.295 ns
       routed); ``make fast-clock-report``; sign-off's setup of the grade
   * - S7. A tolerance of 0.05 ns spanned the whole window between the read
       and input classes; nothing aimed at the fast corner; the planted
       fault edited a report, not the layout.
     - minor
     - The check's bounds now follow the two classes: a lead of 0.35 ns at
       least (read about +0.15 ns) and 0.60 ns at most; the tree step stops
       the flow on a lead under 0.35 ns at the slow corner or none at the
       fast one, and the report requires a positive lead at every corner. The fault stays a written
       report, which shows the check's verdicts but not that a wrongly hung
       gate in a layout is found.
     - ``make fast-clock-report``, ``fault-clock-early``
   * - S8. All timing before the tree uses ideal clocks, which hides what
       the gate enables lose to their gates' early clocks and the offset that
       the SRAM inputs give up.
     - serious
     - The flow repairs only after the tree, on propagated clocks, and the
       grade is judged at global route; the placed table compares classes
       only. At global route the gate enables had +1.035 ns and the SRAM
       inputs +1.069 ns with the early clocks.
     - run r33 (classes at global route)
   * - S9. Metal2 obstructions over whole spare pins block the tie nets and
       scan links that already use those pins.
     - serious
     - Only open outputs get an obstruction, a strip over one landing; tied
       inputs and the flop's Q get none. Whole pins were tried and gave 7,665
       router violations.
     - the specification, Spare cells that an ECO can reach; the grade's
       routed layout (router DRC, scan shift)
   * - S10. A free landing is not a route out of the pin among held wires.
     - minor
     - None in this release: the check's figure is stated as an upper bound
       of what a held-wiring ECO can use.
     - the specification, Spare cells that an ECO can reach
   * - S11. "11% more power at every workload" scaled the whole block, where
       only the free-running part of ``clk`` runs faster for the same work.
     - minor
     - Estimates of about 0.93, 1.42 and 21.1 mW, marked as estimates.
     - the specification, Power at 122.88 MHz; the grade's power runs
       (r36: 21.034, 0.922 and 1.414 mW)
   * - S12. The grade's checks left out the main reset in every cycle of a
       status transfer at 8.138 ns, and the SRAM read nets.
     - minor
     - ``make fast-status-reset`` with the status bench at 8.138 ns, and
       ``make fast-sram-reads``.
     - both targets in ``make signoff``
   * - S13. If the model counted P in cycles of 2,160, its records would
       differ from the grade's RTL after a staggered enable.
     - minor
     - None needed: the model counts sample periods, and the grade's cases
       are generated at 2,400 cycles a sample.
     - ``make fast-stagger`` (126 records against the model)
   * - S14. The staggered drop needs the eight channels' samples back to
       back; spread evenly, 2,160 cycles drops nothing in a short run, so the
       planted fault could pass.
     - minor
     - The arrival is stated (back to back), and the run uses it.
     - ``make fast-stagger-fault`` (41 drops)
   * - S15. The class table left out the output ports, whose budget inside
       the block falls from 4.482 to 3.578 ns.
     - minor
     - Output classes added to the grade's table.
     - runs r31 and r33

Frame counts, dispatch, averager order and begun records
--------------------------------------------------------

The changed rules of the specification were reviewed from the requirements,
the specification and the interface document alone: frame counts from the
period of a channel's first sample, the decimator's numbering from the same
origin, the dispatch rule with the claim that no frame is dropped, the
averager's dispatch order, and a record completed when its channel is
disabled. The review found four serious faults and five minor ones. These
cases showed no fault: an enable just before or after a sample, a first
sample held at the port by its own clear across the end of a period, one
toggle of an enable within a period, a sample presented before its
channel's enable and accepted after it, the decimator's first output index
Q >> (2t + 1) for every Q mod 4 and across the 16-bit wrap of P, an enable
of one channel while another's record is walked, a stalled result stream
with a queue of 2 x ENGINES (no deadlock, and the run ``stall_order`` of
``make sequence-bench`` holds the order), one engine at a hop of 8, and the
122.88 MHz grade beyond F1 and F3.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1. The claim of no drop under Throughput fails. With every stage
       counting from the same origin, a channel's stage 0 to 2 requests fall
       into one period once every 64 periods, and the rule that passed over
       a loading frame buffer gave a free engine a stage 2 or 3 frame while
       a stage 0 request waited for FB0's load. Samples spread evenly,
       channel c at cycle (1,080 + 270c) mod 2,160, two engines, hop 4 on
       every stage: channel 4's stage 0 frame is dropped at cycle 2 of
       period 66, 7 drops in 1,100 periods. Samples back to back 22 cycles
       apart from cycle 2,055, three engines at (1,620 + 270c) and the
       122.88 MHz grade at (1,200 + 300c) drop frames too.
     - serious
     - The lowest stage with a request goes first, and while its frame
       buffer loads no engine takes a request of a higher stage.
     - ``make model-checks`` (early, late, spread and back-to-back arrival
       in 24 cases, 52 drops with the old rule, which stays as one of its
       two planted rules, and none with the new); the scheduler unit bench (stage 1 held behind stage 0's load);
       ``make sequence-bench`` and ``sequence-bench-grade``; run r39
   * - F2. Q is the period in which the first sample is presented, and a
       sample that waits upstream behind a held sample is presented later,
       often in the next period. Channel 1 enabled at cycle 2,031 of period
       24 with samples back to back from cycle 2,100 gets Q = 25, and with
       all eight enabled near cycle 950 of period 24 channels 2 to 7 get
       Q = 25. "The same periods whenever enabled" and "at most two stage 0
       requests a period" then fail.
     - serious
     - First stated as a limit. Mended later: a sample belongs to the period
       in which its port run began, and the input queue takes the samples
       that loads used to hold upstream (next section, C1 to C7).
     - the next section
   * - F3. "The upstream must absorb about five samples" is wrong for
       back-to-back arrival. The clear takes 1,195 cycles and up to about
       170 more for a record walk. An enable of all eight channels at cycle
       950 holds ``smp_ready`` low from cycle 951 to about 2,145, and the
       whole burst of cycles 1,084 to 1,238 waits, one sample at the port
       and seven upstream.
     - serious
     - The specification asks the upstream to hold eight samples, one whole
       period, in both grades, and gives the clear time (about 1,365
       cycles, 12.3 us, or 11.1 us at 122.88 MHz).
     - the specification, Channel enable and disable; bench ``workload``
       (the hold-off after enabling all channels)
   * - F4. The one-bit epoch aliases after two re-enables. A frame of
       channel 0 dispatched with epoch 0 waits in band unit 0's holding
       register while ``res_ready`` is low, and the host writes CHAN_EN
       0xFE, 0xFF, 0xFE and 0xFF, each seen by the main domain. The epoch
       goes 0, 1, 0, the second enable clears the averages, and when
       ``res_ready`` rises the frame updates the new averages and counts in
       FRAMES0.
     - serious
     - A live bit per frame replaces the epoch. The engine, the band
       unit's tag and holding register and the averager clear it on every
       rise or fall of the channel's enable, also as the frame moves
       between them, and nothing sets it again. A frame started before a
       disable therefore never reaches the averages of a later enable.
     - run ``reenable_while_held`` of ``make sequence-bench`` and
       ``sequence-bench-grade`` (channel 7, CHAN_EN 0x00, 0x80, 0x00 and
       0x80 under a result stall), which fails with the epoch; the engine
       and band unit benches
   * - F5. The ``smp_ready`` hold has no stated bound. Enables of other
       channels one after another each add at least 128 cycles, so a held
       first sample can be more than one period old.
     - minor
     - First stated as a limit. Mended later: a clear within the last three
       period ends of a run makes a waiting channel's first sample doubtful
       (section Count origin after chains of clears).
     - the specification, Frame counts
   * - F6. "Completed from the averages as they stood" is not an integer
       rule, and the interface does not give the outcome.
     - minor
     - Stated: the remaining bands give L >> m and Y computed as for any
       record from the history words before the new enable's clear, without
       write-back, the header is the one taken, and the new enable's count
       of averaged frames, record numbers and drop counts start from zero.
       The interface says that such a record is completed and counts in
       FRAMES.
     - runs ``reenable_in_record`` and ``disable_in_record`` of ``make
       sequence-bench`` and ``sequence-bench-grade`` (records against the
       model, FRAMES against the records); the averager unit bench
   * - F7. The history port text has the averager withdraw an ungranted
       request for a frame whose channel is disabled or enabled again, but
       the reads of a begun record go on.
     - minor
     - Only writes are withdrawn, and the reads of a begun record go on.
     - the averager unit bench; run ``reenable_in_record``
   * - F8. The grade's Sample period still said that frame counts are loaded
       from P when the channel is enabled.
     - minor
     - Reworded to the first sample's period.
     - the specification, Sample period; ``make sequence-bench-grade``
   * - F9. A main reset during a record walk cuts the record on
       ``res_data`` short, without ``res_last``, and neither document says
       so.
     - minor
     - Stated in the interface: a main reset may end a record without
       ``res_last``, and the consumer restarts parsing at the reset.
     - the interface document, Result stream

Count origin from port runs, and the frame's live bit
-----------------------------------------------------

The first-presentation rule still let a block's own clear decide a channel's
period (a channel enabled with another, its sample queued behind a held one
over the end of a period, counted one period later, and with staggered pairs
at the rated load two stage 0 frames were dropped), and the one-bit epoch let
a frame held through two enables reach the new averages. The new rules, a
sample's period from the port's busy run with doubtful first samples dropped,
an input queue of eight and a live bit per frame, were reviewed twice from
the requirements, the specification and the interface document alone, the
second time after the fixes of the first. Cases that showed no fault in
either reading include back-to-back bursts anywhere in the period and across
its end, with and without holds, samples spread evenly with loads of up to
three engines, the specification's worked examples, the decimator's first
output index for every Q mod 4, the wrap of P, hop changes, one and three
engines, the register reset alone and the 122.88 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1. A frame load joins a sample of the next period to the run of the
       last. Samples 48 cycles apart from cycle 1,850, channel 4's load
       holds channel 5 and 6 over the end of period 9, and channel 7's
       sample of period 10 comes 8 cycles after channel 6 is taken, inside
       the 32-cycle gap that then ended a run. It counts from period 9.
     - serious
     - A run ends after two low cycles of ``smp_valid``, and the input queue
       takes the samples that a load held, so only a clear or a full queue
       holds the port. Any hold over the end of a period makes a later first
       sample of the run doubtful.
     - the decimator unit bench (queue room); ``make model-checks``; runs
       ``enable_phase_rated`` and ``enable_phase_spread``
   * - C2. "Starts with its next sample" fails when that sample too is held
       by a clear over the end of a period, and one drop after an enable
       is not always enough.
     - serious
     - A waiting channel takes the test on every sample until it starts.
     - the specification, Frame counts; no run has two held clears in a
       row
   * - C3. A parity of the run's period cannot see a hold of more than a
       period, which 15 channel clears in a row give.
     - serious
     - Two bits of the run's period and a count of up to two period ends.
       Faster input keeps the presentation period. The chain of clears was
       first stated as a limit and mended later (section Count origin after
       chains of clears).
     - the specification, Frame counts; runs ``fast_input`` and ``config``
   * - C4. With a burst in an order other than channel order, every period
       has a load that holds a waiting channel over the end of the period,
       and the channel waited 56 periods (247 with three engines).
     - serious
     - The input queue of eight: loads no longer hold the port.
     - ``make model-checks`` (every rated case, held only by clears); no
       run has a burst out of channel order
   * - C5. A hold of under 8 cycles, which the first fix ignored, moved a
       channel's period with samples 3 to 9 cycles apart.
     - serious
     - Any cycle with ``smp_valid`` high and ``smp_ready`` low counts as a
       hold. The queue takes a sample every cycle, so the port's own
       handshake never holds.
     - the decimator unit bench (a sample a cycle into the queue); no run
       has samples 3 to 9 cycles apart
   * - C6. A main reset in mid-traffic joins samples queued upstream during
       the reset to the first run after it.
     - serious
     - A run that goes on through the reset counts as held over the end of a
       period.
     - the specification, Frame counts; no run resets the main domain
       in a burst
   * - C7. Minor points: faster input and jitter of the source were not
       stated in the interface, a sample held for its clear could be read
       as kept or dropped, the worked example gave cycle 136 for 137, the
       period was written as 2,160 where the grade has 2,400, and "two
       stage 0 requests in a period" is per period of Q, not per window of
       2,160 cycles.
     - minor
     - The interface states that each channel's samples come exactly one
       period apart from a source clocked from ``clk``, and what faster input
       gives; a sample held for its clear keeps the test of its first
       presentation; the example and the period were corrected.
     - the interface, Sample stream; the specification, Frame counts
   * - C8. The one-bit epoch aliases after two re-enables (F4).
     - serious
     - A live bit per frame, cleared by every holder on each rise or fall of
       the channel's enable.
     - run ``reenable_while_held`` of ``make sequence-bench`` and
       ``sequence-bench-grade``; the engine, band and scheduler unit benches

Count origin after chains of clears
-----------------------------------

A chain of CHAN_EN writes (0xFF and 0x0F in turn) holds ``smp_ready`` low for
over a period, and the earlier rule took a run over two period ends as faster
input, so the channels enabled in the chain counted from the period in which
their first samples were presented, one or two periods after they were made.
The new rule makes a waiting channel's first sample doubtful while fewer than
three period ends of its run have passed since the last cycle with a clear
under way, takes faster input only after three such ends, drops a first
sample that is three period ends old when its channel starts, and clocks the
port's control flops behind a gate of their own. It was reviewed from the
requirements, the specification and the interface alone. Cases that showed no
fault include chains ending just before, across and just after a period end,
spread samples, bursts across a period end, a chain followed at once by a
burst, faster input with the channel's own clear, a main reset during or after
a chain, the two-bit period, and the 122.88 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1. "Chains of any length" cannot hold. A chain that holds the port
       from period 40 to 42 leaves 16 samples waiting, and a source built to
       hold eight loses a burst, so a running channel counts one period off.
       A hold of 12 periods leaves about 104 samples, whose drain at one
       sample in 22 cycles crosses two period ends with no clear, which the
       first draft took as faster input.
     - serious
     - The interface asks the source to hold every sample held off, eight
       for each period of the hold and one more burst. Faster input needs
       three quiet period ends, so the drain is safe for holds of up to about
       23 periods, which the specification states.
     - the specification, Frame counts; the interface, Sample stream;
       ``make model-checks`` (chain cases)
   * - D2. The interface still gave the old rule (exactly one period end,
       faster input after two).
     - serious
     - The interface states all three doubtful conditions and the hold the
       source must absorb.
     - the interface, Sample stream
   * - D3. A channel enabled during faster input never starts while the
       host restarts another channel's clear once a period.
     - minor
     - No change. Faster input is beyond the rated load, and the channel
       starts once three period ends pass without a clear.
     - the specification, Frame counts
   * - D4. The three-end test covered only the wait at the port. A first
       sample taken as its channel's enable rises waits in the input queue
       for its clear, which repeated enables of a lower channel can delay
       past four period ends, and the two-bit period then aliases.
     - minor
     - The test is made again when the decimator would align the channel,
       from a count of period ends kept for each queued sample.
     - the specification, Frame counts; no run delays a clear that long
   * - D5. The review table still gave the earlier limits (F5, C3).
     - minor
     - Rows updated.
     - this table


Catch-up after a hold by clears
-------------------------------

A chain of clears that holds the port over a period end leaves the running
channels' samples of two or more periods upstream. When the port opened, the
input queue took them within a few cycles, requests of two periods met, and
the next sample dropped a request that no engine had taken. The new rule
marks a sample taken from a run that a clear held over a period end as a
backlog sample, lets its channel catch up until a sample of a later run finds
none of its work left, and holds a write to a guarded request until the
request is dispatched. Guards lift after a period with a request pending and
no dispatch, and catch-up ends after 4k + 4 period ends of a run held for k.
It was reviewed from the requirements, the specification and the interface
alone. Cases that showed no fault include the specification's examples, an
enable of all eight channels late in a period, a short clear across a period
end with bursts and with spread samples, catch-up at the rated load after a
hold of k periods with two engines at a hop of 4 and one at a hop of 8, a
result stall, a disable while a write waits, and a held higher-stage write.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1. An overload after a hold never drops. Eight channels at a hop of
       4, a chain that toggles channel 7 holds the port into period 42, and
       from then ``res_ready`` is high one cycle in 100. Every period still
       has a dispatch, so the guards never lift, the source's run never
       ends, DROPS stay 0, the backlog upstream grows without bound and
       channel 7 never starts.
     - serious
     - Catch-up ends once the run goes on past 4k + 4 period ends after a
       hold of k periods (the rated drain takes about 2k).
     - the specification, Dispatch and drops; sequence run
       ``chain_hold_overload``
   * - E2. The specification's doubtful test counted three period ends from
       the last clear only, while the faster-input paragraph and the
       interface also counted catch-up, so a channel enabled in a 6-period
       hold could start 7 periods off by one reading and correctly by the
       other.
     - serious
     - One wording in the three places: a clear under way or a channel
       catching up.
     - the specification, Frame counts; the interface, Sample stream;
       sequence run ``chain_hold_long``
   * - E3. The specification's example had channels 0 and 1 free both
       engines at cycle 670, but their two stage 0 frames load one after the
       other from one frame buffer.
     - minor
     - Example corrected (about 670 and 800).
     - the specification, Dispatch and drops
   * - E4. From which cycle a request counts as guarded was not stated, so a
       second write to the same (c, s) might seem to slip past.
     - minor
     - A guard holds writes from the second cycle after the write that
       raised the request, and the next write to (c, s) comes no earlier.
       Stated in the specification.
     - the specification, Dispatch and drops; no run places two writes to
       one (c, s) in adjacent cycles
