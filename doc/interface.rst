Muroran-FOA interface
=====================

This document gives everything that is seen at the block's ports and
registers. The specification (Muroran-FOA specification) gives the numbers
behind the results.

Ports
-----

.. table:: Ports

   ================== ===== ====== ======= ==================================================
   Port               Dir   Width  Clock   Use
   ================== ===== ====== ======= ==================================================
   clk                in    1              main clock, 110.592 or 122.88 MHz by grade
   rst_n              in    1              main domain reset, active low
   clk_reg            in    1              register clock, 48 MHz, asynchronous to clk
   rst_reg_n          in    1              register domain reset, active low
   smp_valid          in    1      clk     sample valid
   smp_ready          out   1      clk     sample accepted when valid and ready are high
   smp_data           in    27     clk     {channel[2:0], sample[23:0]}
   res_valid          out   1      clk     result word valid
   res_ready          in    1      clk     result word taken when valid and ready are high
   res_last           out   1      clk     last word of a record
   res_data           out   64     clk     record word
   reg_req            in    1      clk_reg register request, held until acknowledged
   reg_we             in    1      clk_reg 1 for a write
   reg_addr           in    8      clk_reg byte address, bits 1:0 ignored
   reg_wdata          in    32     clk_reg write data
   reg_ack            out   1      clk_reg one-cycle acknowledge
   reg_rdata          out   32     clk_reg read data, valid with reg_ack
   reg_irq            out   1      clk_reg interrupt, level
   scan_en            in    1      both    scan shift enable
   test_mode          in    1      both    test mode, bypasses reset synchronisers
   scan_in            in    8      both    scan chain inputs
   scan_out           out   8      both    scan chain outputs
   ================== ===== ====== ======= ==================================================

Speed grades
------------

The block comes in two grades that differ only in the frequency of ``clk``
and in the sample period that the scheduler counts in cycles of it. Ports,
registers, records and reset lengths are the same in both, and both read ID
version 2. The timing budgets in nanoseconds of ``smp_*``, ``res_*``,
``reg_*``, ``rst_reg_n`` and ``scan_in[7]``/``scan_out[7]`` are the same in
both, as are those of every port in the shift mode. In the functional mode
``rst_n``, ``scan_en``, ``test_mode`` and ``scan_in[6:0]``/``scan_out[6:0]``
get 40% of the ``clk`` period, which is shorter in the 122.88 MHz grade
(Muroran-FOA integration notes, Port budgets).

.. table:: Speed grades

   ============ ========== ====================== ===========================
   Grade        ``clk``    Sample period          Sign-off configuration
   ============ ========== ====================== ===========================
   110.592 MHz  9.042 ns   2,160 cycles           ``signoff/foa_eco.toml``
   122.88 MHz   8.138 ns   2,400 cycles           ``signoff/foa_fast.toml``
   ============ ========== ====================== ===========================

Each channel delivers a sample every sample period on average (51.2 kS/s).
No frame is dropped at the rated load while each channel's samples come one
sample period apart, back to back or spread over the period, however the
channels' enables were timed, and however long clears held ``smp_ready``
low (Muroran-FOA specification, Throughput).
A block run from a clock of the other grade's frequency loses the relative
hop phases of channels enabled at different times and drops frames at the
rated load. Each grade has its own hand-off views, which the integration
notes list.

Sample stream
-------------

A sample is transferred in a ``clk`` cycle where ``smp_valid`` and
``smp_ready`` are both high. ``smp_data[26:24]`` is the channel and
``smp_data[23:0]`` the sample, two's complement. A source must hold
``smp_data`` steady while ``smp_valid`` is high and ``smp_ready`` is low.

``smp_ready`` is driven from a register and does not depend on ``smp_data``.
It is high in a cycle exactly when, in the cycle before, the main domain was
out of reset, fewer than eight accepted samples were left waiting in the
block's input queue at the end of that cycle, and no channel was being
cleared (STATUS bits 7:0 all zero). A sample of a disabled
channel is accepted and discarded. A sample accepted in the cycle that its
channel's enable changes, or in the cycle after, is taken under the new
setting. If its channel is then being cleared, the sample waits in the
queue, with the samples behind it, and is written as the channel's first
sample when the clear ends. A held sample whose channel is disabled before it enters is
discarded. Samples are never reordered. The block accepts up to one sample
a cycle until its queue of eight is full, and at most about one in 22 cycles
over a long run, which is twelve times the real-time rate at 110.592 MHz and
13 times at 122.88 MHz.

A source keeps ``smp_valid`` high from one transfer to the next while it has
samples waiting, and sends each channel's samples exactly one sample period
(2,160 cycles of ``clk``, or 2,400 in the 122.88 MHz grade) apart, as a
source clocked from ``clk`` does. The block takes each sample's period from
the busy run of the port that brought it, a stretch in which ``smp_valid``
is never low for two cycles in a row (specification, Frame counts). A
channel that waits for its first sample after an enable drops a sample,
without writing or counting it, when at the sample's first presentation its
run has crossed the end of exactly one period after a cycle in which
``smp_valid`` was high and ``smp_ready`` low, or has crossed two or more
period ends with fewer than three passed since the last cycle in which a
clear was under way (any of STATUS bits 7:0 set) or a channel was catching
up after a hold (specification, Dispatch and drops). A run that goes on through
the main reset counts as held over one period end. The channel then starts
with a later sample. A first sample that waits for its channel's clear is
dropped if that test held at its first presentation, or if three period ends
have passed since its period when the clear ends. In a run that has crossed
three period ends with no clear under way and no channel catching up, which
only faster input gives, a
sample belongs to the period in which it is first presented.

While the block holds ``smp_ready`` low, the source must hold every sample
that it makes, up to eight for each period of the hold and one more burst.
After a hold the queue also waits, and ``smp_ready`` goes low again, while a
held sample would overwrite a frame that is still waiting for an engine, so
the held samples are taken at the rate at which the engines take their
frames and no frame is dropped (specification, Dispatch and drops). At an
overload after a hold of k periods (results taken too slowly, or faster
input), the held samples are taken at that rate for up to 4k + 4 period
ends of the run before frames drop and are counted again, and the source
must hold what it makes meanwhile.
The periods of the samples stay exact however long clears held the port
(specification, Frame counts).

Result stream
-------------

A record word is transferred in a ``clk`` cycle where ``res_valid`` and
``res_ready`` are high. Once ``res_valid`` is high, it, ``res_data`` and
``res_last`` hold until the word is taken. ``res_last`` marks the last word
of a record. Records never interleave. ``res_valid`` is low while the main
domain is in reset. A record word reaches ``res_data`` two cycles after the
averager hands it over.

.. table:: Record header (first word)

   ======= ================================================================
   Bits    Field
   ======= ================================================================
   2:0     channel
   6:4     stage (0 to 4)
   23:8    record number of this (channel, stage), from 0 after enable, wraps
   39:24   frames summed in the linear averages (2^m)
   55:40   frames of this (channel, stage) dropped since its last record,
           or since the channel's enable, saturating at 65,535
   59:56   band count nb (8, 6, 6, 6 or 4)
   others  0
   ======= ================================================================

The header is followed by nb linear averages and nb exponential averages,
each a 64-bit unsigned word, lowest band first. A record has 1 + 2 x nb words.

A record whose header has been handed over when its channel is disabled, or
disabled and enabled again, is completed, and its frame counts in FRAMES.
The records of the new enable still start from record number 0, with no
drops counted (Muroran-FOA specification, Averages).

A main reset may end a record before its last word, so that the record
stops without ``res_last``. The consumer must restart parsing at the reset
and take the next word as a header.

Register port
-------------

A host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds them until ``reg_ack`` is high for one cycle, and then lowers
``reg_req`` for at least one cycle before its next request. A host that
raises ``reg_req`` after one rising edge of ``clk_reg`` sees ``reg_ack`` high
after the third rising edge that follows. A read's data is valid on
``reg_rdata`` in the ``reg_ack`` cycle. While both domains are out of reset,
a write takes effect in the main domain within a microsecond of its
``reg_ack``. ``reg_ack`` stays low while the register domain is in reset. A
request still held when the reset ends is served then.

.. table:: Registers

   ======= ============= ====== ============ ==========================================================
   Address Name          Access Reset        Fields
   ======= ============= ====== ============ ==========================================================
   0x00    ID            RO     0x464F02nn   31:16 0x464F, 15:8 version 2, 7:0 ENGINES
   0x04    CHAN_EN       RW     0            7:0 channel enables
   0x08    IRQ_EN        RW     0            4:0 drop interrupt enable per stage, 5 address error
   0x0C    IRQ_STATUS    W1C    0            4:0 sticky drop flag per stage, 5 address error flag
   0x10    STAGE0_CFG    RW     0x00000006   3:0 hop_log2, 11:8 lin_log2 m, 19:16 exp_shift k
   0x14    STAGE1_CFG    RW     0x00000006   as STAGE0_CFG
   0x18    STAGE2_CFG    RW     0x00000006   as STAGE0_CFG
   0x1C    STAGE3_CFG    RW     0x00000006   as STAGE0_CFG
   0x20    STAGE4_CFG    RW     0x00000006   as STAGE0_CFG
   0x24    STATUS        RO     0            7:0 channels whose clear waits or runs,
                                                8 status received since the register reset
   0x28    DROPS0        RO     0            frames dropped in stage 0, 32 bits, wraps
   0x2C    DROPS1        RO     0            stage 1
   0x30    DROPS2        RO     0            stage 2
   0x34    DROPS3        RO     0            stage 3
   0x38    DROPS4        RO     0            stage 4
   0x40    FRAMES0       RO     0            frames averaged in stage 0, 32 bits, wraps
   0x44    FRAMES1       RO     0            stage 1
   0x48    FRAMES2       RO     0            stage 2
   0x4C    FRAMES3       RO     0            stage 3
   0x50    FRAMES4       RO     0            stage 4
   0x58    ENGINE_CYCLES RO     0            sum over engines of cycles from dispatch to last bin
   0x5C    ENGINE_FRAMES RO     0            frames whose last bin has left an engine
   ======= ============= ====== ============ ==========================================================

The ID's low byte nn is ``ENGINES``. Bits of the read-write registers
outside their listed fields read 0 and are not stored. hop_log2 is stored
clamped to 2 to 8 (3 to 8 with one engine), so the hop is 4 to 256.
A write to IRQ_STATUS clears the bits written as 1, and a write to IRQ_EN
takes effect, on the ``clk_reg`` edge that raises its ``reg_ack``.
``reg_irq`` is high while any bit of IRQ_STATUS & IRQ_EN is set, and follows
on the same edge. IRQ_EN, IRQ_STATUS and ``reg_irq`` are cleared by the
register domain's reset alone, so a main domain reset leaves a set flag and
a high ``reg_irq`` as they were.

The map leaves words 15, 21 and 24 to 63 (``reg_addr[7:2]``) without a
register. These are the byte addresses 0x3C, 0x54 and 0x60 to 0xFC, and
bits 1:0 are ignored here as everywhere. Reads and writes of such an address
are acknowledged like any other access, and a read returns 0 and sets no
flag. A write changes
nothing but the address error flag (IRQ_STATUS bit 5), which it sets on the
``clk_reg`` edge that raises its ``reg_ack``. With IRQ_EN bit 5 set,
``reg_irq`` rises on that same edge. A write to a read-only register (ID,
STATUS, DROPS, FRAMES, ENGINE_CYCLES, ENGINE_FRAMES) is ignored and is not an
address error. For example, a write of any data to 0x60 or 0x3D sets the
flag, and a write to 0x24 does not.

The counters DROPS, FRAMES, ENGINE_CYCLES and ENGINE_FRAMES and the STATUS
bits live in the main domain, are cleared by its reset, and reach the
registers through the status handshake, so a read shows a value at most a
microsecond old. While the main domain is in reset, STATUS and the counters
keep the last snapshot. A stage's sticky drop flag is set when a status snapshot
reports drops counted in that stage since the previous snapshot, so a main
domain reset that clears the counters sets no flag. A drop counted while the
register domain is held in reset can set no flag either, when the exchange
that reports it falls in that reset. DROPS still counts it. STATUS bit 8 is 1 once a status
snapshot has arrived since the register domain's reset.

Where a flag of IRQ_STATUS is set and cleared by a write in the same cycle,
it stays set. A drop flag can meet its clear when a status snapshot arrives
with a write to IRQ_STATUS. The address error flag never meets its clear,
because the port carries one access at a time and the write that sets it and
the write to IRQ_STATUS that clears it are two accesses.

The base layout, built from the committed RTL without the address error
patches, reads version 1 in ID, has no bit 5 in IRQ_EN and IRQ_STATUS (it
reads 0 there) and sets no flag on a write to an unused address.
