Muroran-FOA specification
=========================

Muroran-FOA is the fractional-octave analysis engine of an eight-channel sound
and vibration analyzer. It takes eight 24-bit channels at 51.2 kS/s and gives
base-10 third-octave band powers from 25 Hz to 20 kHz, as linear and
exponential averages, in records on a 64-bit stream to DMA. It is one flat hard
macro on IHP SG13G2, clocked at 110.592 MHz, with ten SRAMs. The sign-off level
is called ``foa`` and so is its top module.

This document is the specification that the reference model (``model/``), the
RTL and the testbench follow. Everything seen at the ports and registers is in
the interface document (Muroran-FOA interface). Where this document gives an
integer rule, the model and RTL follow it bit for bit.

Data flow
---------

A sample enters on the south edge and is written to the stage 0 frame buffer
of its channel. The zoom decimator filters it down to stages 1 to 4, each at a
quarter of the rate of the stage before, and writes those samples to their own
frame buffers. Every stage of every channel keeps its newest 256 samples.

Every hop the scheduler hands a frame (channel, stage) to a free FFT engine.
The engine windows the 256 samples, runs a 128-point complex FFT on them as
even and odd halves, splits the result into 129 real-input bins and streams
the bins to its band unit. The band unit sums weighted bin powers into the
bands of that stage. The averager scales the band sums by the frame's exponent
and keeps linear and exponential averages in the history SRAM. When a linear
average completes it sends a record north through the output FIFO.

.. table:: Stages and bands

   ===== =========== ============ ===== =====================
   Stage Rate (S/s)  Bin spacing  Bands Band centres (Hz)
   ===== =========== ============ ===== =====================
   0     51,200      200 Hz       8     4,000 to 20,000
   1     12,800      50 Hz        6     1,000 to 3,150
   2     3,200       12.5 Hz      6     250 to 800
   3     800         3.125 Hz     6     63 to 200
   4     200         0.78 Hz      4     25 to 50
   ===== =========== ============ ===== =====================

Band n (n = -16 to 13) has the centre 1000 x 10^(n/10) Hz and edges at
1000 x 10^((n - 0.5)/10) and 1000 x 10^((n + 0.5)/10). Stage 0 takes bands 6
to 13, stage 1 bands 0 to 5, stage 2 bands -6 to -1, stage 3 bands -12 to -7
and stage 4 bands -16 to -13. Every band's upper edge then lies at or below
0.28 of its stage's rate, except at stage 0, which has no decimation filter
in front of it. The 15-tap half-band filters reject the image of that range
by 57 dB, where bands reaching 0.44 of the rate would see only about 20 dB.

Throughput
----------

A cycle of ``clk`` is 9.042 ns, and a channel's sample period is 2,160
cycles. At a hop of H samples a channel makes 51,200/H x (1 + 1/4 + 1/16 +
1/64 + 1/256) = 68,200/H frames a second, so eight channels at H = 4 (98.4%
overlap) make 136,400 frames a second.

.. table:: Engine phases

   =================================================== ========
   Phase                                               Cycles
   =================================================== ========
   load, window and stage 1 (64 steps of 2 cycles)     128
   stages 2 to 7 (6 x 64 butterflies of 2 cycles)      768
   split with bins out (65 steps of 2 cycles)          130
   pipeline drain at eight phase boundaries            about 60
   total                                               about 1,090
   =================================================== ========

Two engines are then 136,400 x 1,090 / (2 x 110.592 M) = 67% busy. The
engine as built takes exactly 1,081 cycles from dispatch to its last bin
when its band unit is free. The limit
on the mean time from a frame's dispatch to its last bin (the figure
``frame_cycles``) is 1,150 cycles, waits for a frame buffer port included, and
no frame may be dropped at that load (the figure ``dropped_frames`` is 0). That
holds for samples that come one sample period apart in each channel, back to
back or spread over the period, with the channels enabled together or at any
times, and also while a chain of channel clears holds ``smp_ready`` low for
one period or many. The samples held meanwhile come close together when the
port opens, and a channel's writes then wait for its pending requests
instead of dropping them until the channel is on time again (Dispatch and
drops). Irregular arrival of samples that no clear has held can drop
frames, and each drop is counted.

The parameter ``ENGINES`` (1 to 3, planned 2) sets the number of engines and
band units. With one engine the smallest hop is 8 (96.9% overlap), and a write
of a smaller hop is stored as 8.

Scheduler
---------

Frame counts
~~~~~~~~~~~~

Each (channel c, stage s) has an 8-bit frame count n(c, s), which is also
the slot that its next sample is written to. A block-wide period counter P
(16 bits) counts sample periods of ``PERIOD_CYCLES`` = 2,160 cycles from the
release of the main reset. ``PERIOD_CYCLES`` must be a multiple of 8,
because the cycle count runs in eighths. A channel's counts are loaded from
P when its first sample after the enable arrives, so that every stage of a
channel writes its samples in the same periods of P as a channel enabled
together with it, whenever the channel was enabled and however long the
block has held ``smp_ready`` low.

The block cannot see a sample before it is presented, and while it holds
``smp_ready`` low the samples behind the one at the port wait upstream. It
therefore takes a sample's period from the port's busy run, a stretch of
cycles in which ``smp_valid`` is never low for two cycles in a row. A source
keeps ``smp_valid`` high from one transfer to the next while it has samples
waiting, and sends each channel's samples exactly one sample period apart
(interface, Sample stream), so no sample of a run was made before the run
began. A sample belongs to the period Q in which its run began, and a sample
that opens a run belongs to the period in which it is presented. A burst at
the port's full rate, a sample every two cycles, is one run, so a burst that
crosses the end of a period counts from the period in which it began.

The channel's counts are loaded with n(c, s) = (Q >> 2s) mod 256 for every
stage s when the decimator aligns the channel's delay lines, a cycle before
it takes that sample, and the first sample waits that one cycle in the
decimator. The decimator numbers the channel's samples from the same origin.

A hold can carry a run over the end of a period. Samples made after that end
then queue behind the held one and join the run, so a sample that is first
presented after the end may belong to a later period than its run. The block
takes a sample as doubtful when, at its first presentation, its run has
crossed the end of exactly one period and at some cycle of the run, up to
and including that one, ``smp_valid`` was high while ``smp_ready`` was low.
It also takes a sample as doubtful when its run has crossed two or more
period ends and fewer than three period ends of the run have passed since
the last cycle of the run in which a clear was under way or a channel was
catching up (Dispatch and drops), because a chain of clears can hold the
port for many periods while samples queue upstream, and the backlog drains
only as fast as the engines take its frames. A channel that waits for its first
sample drops a doubtful sample without writing or counting it and waits for
its next. Samples of a channel that has started are never dropped, and a
sample that waits in the input queue for its channel's clear keeps the
outcome of the test at its first presentation.

The decimator's input queue takes a sample in every cycle while it has room
(Decimator), so frame loads never hold the port, and only a clear or a full
queue does. A burst that crosses the end of a period without a clear starts
every channel, and a channel starts with the first burst or sample after its
clear that no other clear holds over the end of a period. A run that goes on
through the main reset (``smp_valid`` high in the last cycle of the reset
and the first after it) counts as held over the end of a period, because
samples may have queued upstream during the reset.

For example, with samples back to back in channel order from cycle 2,100 of
each period, an enable of channels 0 and 1 whose clear runs from cycle 2,039
of period 24 to cycle 135 of period 25 holds channel 0's sample at the port
from cycle 2,100, and channel 1's sample waits upstream. Channel 0's sample
opened the run, so Q = 24. Channel 1's sample is first presented at cycle
137 of period 25, after a hold that carried its run over the end of period
24, so it is dropped. Channel 1 starts with its sample of period 25
(Q = 25) and writes it into slot 25, next to channel 0's sample of period
25. Without the clear both channels would start in period 24, and in either
case they request in the same periods.

A run of samples that come one sample period apart in each channel ends once
the backlog that a hold left has drained, which the running channels'
catch-up paces to the engines (Dispatch and drops). A run that has crossed
two or more period ends, in which three period ends have passed since it
began or since the last cycle with a clear under way or a channel catching
up, is therefore faster input,
which ``smp_ready`` paces, and a sample first presented in it belongs to the
period in which it is presented, as no other period can be told. After a
chain of clears, every channel enabled in it drops the samples of the held
runs and starts with the first run that no clear has held over the end of a
period, so it counts from the period in which that sample was made.

For example, with samples back to back in channel order from cycle 1,405 of
each period and channels 0 to 3 running, a chain of 25 writes of CHAN_EN
(0xFF and 0x0F in turn, the last 0xFF) holds the port from cycle 1,039 of
period 40 to cycle 942 of period 42. The burst of period 40 is presented
from cycle 1,405 of period 40, and channels 4 to 7's samples of it wait
upstream. They are first presented from cycle 947 of period 42 in a run that
has crossed two period ends with clears under way, so they are doubtful and
dropped, as are their samples of period 41 in the same run. Channels 4 to 7
start with their samples of period 42, in a run that opens at cycle 1,405,
and request in the same periods as they would had all eight been enabled by
one write.

The block keeps two bits of a sample's period. A first sample that reaches
the decimator, after its wait at the port and in the input queue for its
channel's clear, when three period ends have passed since the period it
belongs to is therefore doubtful as well. The block counts up to two period
ends of a run and up to three since its last clear.

The rule needs the source to hold every sample that the block holds off,
eight for each period of the hold and one more burst (interface, Sample
stream). The running channels catch up until the backlog has drained, so a
channel enabled during the hold starts only with a run that no hold has
carried over a period end, and its period is exact however long the hold
was.

A sample written to (c, s) goes into slot n(c, s), and n(c, s) then advances
by one. A request for (c, s) becomes pending when the advanced count meets

   n(c, s) mod H(s) = floor(c x H(s) / 8)

where H(s) is the stage's hop. At a hop of 4 the phases are 0, 0, 1, 1, 2, 2,
3, 3, so the samples of one period raise at most two stage 0 requests, and
at a hop of 8 at most one. The samples of a burst that crosses the end of a
period all count as samples of the period in which it began. A request names
the 256 samples up to and including the one just written: slots n - 256 to
n - 1, oldest first.

Dispatch and drops
~~~~~~~~~~~~~~~~~~

A free engine takes the pending request of the lowest stage first, because
that stage's next sample comes soonest and overwrites the frame's oldest
sample. Within a stage it takes the oldest request. At most one load runs on a
frame buffer at a time, and while the frame buffer of the lowest stage with a
request is loading, no engine takes a request of a higher stage. A free
engine waits for that load instead, because a higher stage's frame would
hold it for a whole frame time, past the next sample of the waiting request.
The case is common, since every stage of a channel counts from the same
origin: at a hop of 4 a channel's stage 0 to 2 requests fall into one period
once every 64 periods, and its stage 0 to 3 requests once every 256. A
request is started when it is dispatched.

A sample written to (c, s) while (c, s) has a request that has not started
drops that request, because the write overwrites the frame's oldest sample.
The drop is counted for the stage, raises the stage's sticky drop flag, and
is reported in the next record of (c, s). The same write may then raise a new
request. Writes to (c, s) are held from the dispatch of its frame until the
last read of its load, so a started frame is always exactly its 256 samples.

A hold of the port by clears does not drop frames. A sample is a backlog
sample when it is accepted in a busy run that a clear has held (a cycle with
``smp_valid`` high, ``smp_ready`` low and a channel being cleared) and that
has crossed a period end, or in a run that went on through the main reset.
The take of a backlog sample from the input queue sets its channel's
catch-up flag. The take of any other sample of the channel clears it, but
only if none of the channel's decimator jobs, decimator outputs or frame
requests is left, because those still come closer together than one a
period. An enable change of the channel clears it too. A guard holds
writes from the second cycle after the write that raised the request, and
the next write to the same (c, s) comes no earlier, so none slips past.

A backlog that a hold of k periods left drains at the rated load within
about 2k period ends, because the engines have about half a period's frames
to spare for each period of backlog (1.33 of 4 frames a period with two
engines at a hop of 4, 0.67 of 2 with one at a hop of 8). Here k counts the
period ends of the run up to its last cycle with a clear under way. A run
that goes on past 4k + 4 period ends is overload, a slow result consumer or
faster input, and its channels stop catching up and its samples are no
longer backlog samples. Frames then drop and count again, and the input
keeps pace with the source. The block counts up to 511 period ends of a
run, so catch-up after a hold of 127 periods or more lasts until the run
ends. A request raised
while its channel catches up is guarded, and so is every pending request of
a catching-up channel. A write to (c, s) whose request is guarded waits
until the request is dispatched, and it does not drop it. A waiting stage 0
write holds the input queue, which fills and takes ``smp_ready`` low, so the
held samples drain at the rate at which the engines take their frames. A
waiting write of a higher stage holds that stage's decimator output
register.

Guards are lifted while the engines are held, which the scheduler takes to
be so when a period ends with a request pending and no dispatch in it
(results not taken for that long), until the next dispatch. Writes then drop
their requests as at any overload, and the input keeps moving. Samples that
no clear held, faster input among them, drop requests as before.

For example, with two engines at a hop of 4 and channels 0 to 3 running, a
chain of clears that holds the port from cycle 1,459 of period 39 to cycle
1,746 of period 41 releases channels 0 to 3's samples of periods 39 and 40
within 12 cycles. Channels 0 and 1 raise requests with their period 39
samples and take both engines, which free at about cycles 670 and 800 of
period 42 because the two frames load one after the other from the stage 0
frame buffer. Channels 2 and 3 raise theirs with the period 40 samples, and
their samples of period 41, presented at cycle 2,017, wait in the queue
until those requests are dispatched and loaded, instead of dropping them.

Dispatch takes two cycles so that no write can slip past it. In the first
the scheduler chooses a request from its registered state. In the second it
raises the request's lock, which holds further writes to (c, s), and
dispatches, unless the event of a write accepted in the first cycle arrives
in the second. That write drops the chosen request as any write would, and
no dispatch follows. The frame buffers' event therefore follows its write by
exactly one cycle.

Channel enable and disable
~~~~~~~~~~~~~~~~~~~~~~~~~~

Enabling a channel clears its frame buffer slots (128 words in each frame
buffer), its delay lines (64 history words) and its band averages (60 history
words). The clears of the five frame buffers and of the history SRAM run side
by side at one word a cycle. They take 128 cycles a channel, one channel
after another, and longer while loads or other channels' writes take the
frame buffer port, or while the averager completes a record of the channel
(Averages). The workload run measured 1,195 cycles from the write
that enables all eight channels to the first accepted sample, and a record
walk can add about 170, so the clear of all eight channels takes up to about
1,365 cycles (12.3 us, or 11.1 us at 122.88 MHz). ``smp_ready`` stays low
while any channel is being cleared, so the upstream must be able to hold
eight samples, a whole period of all eight channels, in either grade. For
example, an enable of all eight channels at cycle 950 of a period holds
``smp_ready`` low from cycle 951 to about 2,145, and a burst of samples at
cycles 1,084 to 1,238 waits whole, one sample at the port and seven
upstream.

When a channel is disabled its pending requests are cancelled without being
counted as drops, and its decimator jobs are discarded. Its frames that are
already dispatched can wait between the engine and the averager for as long
as ``res_ready`` is held low, so each of them carries a live bit. A frame
leaves the scheduler live, unless its channel's enable changes in the cycle
of its dispatch. In the cycle where a channel's enable rises or falls, the
scheduler pulses that channel's bit of ``chan_change``. Every unit that holds
a frame (the engine, the band unit's tag and holding register, and the
averager's frame in service) clears the live bit of a frame of that channel
on the pulse, also where the frame moves from one of them to the next in that
cycle. The averager discards a frame that is not live or whose channel is
disabled. Nothing sets the bit again, and a frame started before a disable
therefore never reaches the averages of a later enable, however often the
channel is disabled and enabled while the frame waits. For example, a frame
of channel 7 waits in band unit 0's holding register while ``res_ready`` is
low, and the host writes CHAN_EN 0x00, 0x80, 0x00 and 0x80, each of which the
main domain sees. The first write clears the frame's live bit. When
``res_ready`` rises the averager discards the frame, and the records of the
last enable hold only its own frames, from record number 0.

Frame buffers
-------------

There are five frame buffers, one a stage, each an RM_IHPSG13_1P_1024x64
SRAM. The word address is {channel[2:0], slot[7:1]}. Lane 0 (bits 31:0) holds
the even slot and lane 1 (bits 63:32) the odd slot, each as a 32-bit
sign-extended sample. A sample is written into its lane with the bit mask.

Each frame buffer's port serves writes from the input and decimator and load
reads from the engines. A load read always wins, and a write waits. Read data
is captured by flops at the SRAM's pins, with nothing between pin and D, and
registered twice more on its way to the engines. Load data therefore reaches
an engine in the fourth cycle after its read request.

For a frame that ends at count n the oldest slot is o = n mod 256, the base
word is o >> 1 and the rotation is r = o mod 2. Frame word k (k = 0 to 127) is
SRAM word base + k (mod 128). Its lane 0 sample sits at frame position
2k - r and its lane 1 sample at 2k + 1 - r (both mod 256). With r = 0 frame
word k is the complex point x[2k] + j x[2k+1]. With r = 1 the lane 0 sample of
word 0 is x[255], the newest sample. The engine windows each sample by its
frame position, so a rotated frame is the windowed frame turned by one sample,
which leaves the ideal bin powers unchanged.

Numbers
-------

Notation
~~~~~~~~

Integers are two's complement. ``a >> n`` is an arithmetic shift (floor of
a / 2^n). ``rne(a, n)`` rounds a / 2^n to the nearest integer, ties to even:
with q = a >> n and t = a - q x 2^n, the result is q + 1 when t > 2^(n-1), or
when t = 2^(n-1) and q is odd, and q otherwise. ``sat(a, w)`` clamps a to the
range of a w-bit signed integer. A complex value has a real and an imaginary
part, and an operation on it applies to each part.

Decimator
~~~~~~~~~

Each stage transition t (stage t to stage t + 1) runs two half-band filters in
series, A and B, each of which halves the rate. Both use the same 15 taps,
as signed 18-bit integers in units of 2^-17:

   ====================== =======
   Taps                   Value
   ====================== =======
   h[7]                   65,536
   h[6], h[8]             40,174
   h[4], h[10]            -9,751
   h[2], h[12]            2,923
   h[0], h[14]            -578
   h[1,3,5,9,11,13]       0
   ====================== =======

The taps sum to exactly 2^17 (unit gain at DC). The passband reaches 0.14 of
the filter's input rate with 0.013 dB of ripple, and the stopband starts at
0.36 with 57 dB of rejection.

Accepted samples wait in an input queue of eight, one burst of every
channel, until the stage 0 write and the history port take them. A frame load
holds the stage 0 write for 128 cycles, or more with loads back to back, and
the queue takes the samples that arrive meanwhile, so that only a clear or a
full queue holds ``smp_ready`` low. A sample of a disabled channel is not
queued, and a queued sample whose channel's enable changes is discarded.

The samples of a (channel, stage) are numbered by their frame count, so the
first stage t sample after the enable has the index Q >> 2t (Frame counts).
Filter A of transition t sees every stage t sample. When it has
seen sample i with i odd, it makes output m = (i - 1)/2:

   u[m] = sat(rne(sum over k of h[k] x[i - k], 17), 24)

where x[i - k] is 0 before the channel's first sample (the cleared delay
line). The first output of filter A therefore has the index Q >> (2t + 1). Filter B treats the
u stream the same way, and each of its outputs is the next sample of stage
t + 1. The sums are exact (at most 44 bits).

The delay lines sit in the history SRAM, 8 words (16 samples, 15 used) for
each (channel, transition, filter), two samples to a word.

Window
~~~~~~

The window is a periodic Hann window of 256 points in 18-bit signed
coefficients:

   w[p] = min(2^17 - 1, floor(2^17 x 0.5 x (1 - cos(2 pi p / 256)) + 0.5))

for p = 0 to 255, so w[p] = w[256 - p]. A sample x at frame position p is
windowed to

   xw = rne(x x w[p], 14)

which fits in 27 bits and is kept in the 28-bit working word. Frame word k
becomes the complex point zw[k] = xw(lane 0) + j xw(lane 1).

FFT
~~~

The FFT is a 128-point radix-2 decimation-in-time transform, done in place
with bit-reversed input. The working array v has 128 complex points of 28-bit
parts. ``br(i)`` reverses the 7 bits of i.

Stage 1 runs during the load. Step p (p = 0 to 63) reads frame words p and
p + 64 and writes

   v[br(p)]     = zw[p] + zw[p + 64]
   v[br(p) + 1] = zw[p] - zw[p + 64]

Stages s = 2 to 7 each run 64 butterflies. With span = 2^(s-1), every i
whose bit s-1 is 0 pairs with i + span. With j = i mod span and
e = j x 64 / span:

   a = v[i] >> sh(s)
   b = v[i + span] >> sh(s)
   t = b                          when e = 0
   t = rne(b x W[e], 17)          otherwise
   v[i]        = a + t
   v[i + span] = a - t

The complex product b x W is exact before its one rounding: its real part is
b.re x W.re - b.im x W.im and its imaginary part b.re x W.im + b.im x W.re.
The twiddles are, for e = 1 to 63,

   W[e].re = floor(2^17 x cos(2 pi e / 128) + 0.5)
   W[e].im = floor(-2^17 x sin(2 pi e / 128) + 0.5)

After stage 7, v[k] is the transform Z[k] in natural order.

Block floating point
~~~~~~~~~~~~~~~~~~~~

Each stage notes whether any part that it writes fails to fit in 26 bits
signed, and whether any fails to fit in 27 bits. The next stage's shift is

* sh = 0 when every part written fits in 26 bits,
* sh = 1 when every part fits in 27 bits but some do not fit in 26,
* sh = 2 otherwise.

The shift of stage 2 follows from stage 1's writes, and so on, and the split
uses the shift that follows from stage 7's writes. Stage 1 has no shift. After
a shift every part has a magnitude of at most 2^25, so no butterfly or split
sum can overflow. The frame's exponent E is the sum of the seven shifts (0 to
14), and the engine passes it to the band unit with the bins.

Real-input split
~~~~~~~~~~~~~~~~

With U[i] = Z[i] >> sh(split) and, for k = 0 to 64,

   V[k].re = floor(-2^17 x sin(2 pi k / 256) + 0.5)
   V[k].im = floor(-2^17 x cos(2 pi k / 256) + 0.5)

(so V[0] = (0, -2^17) and V[64] = (-2^17, 0)), split step k computes

   P  = U[k]
   Q  = conj(U[(128 - k) mod 128])
   Ev = P + Q
   Od = P - Q
   T  = rne(Od x V[k], 17)
   bin k       = rne(Ev + T, 8)
   bin 128 - k = conj(rne(Ev - T, 8))

Step 64 gives bin 64 alone, so exactly 129 bins (0 to 128) leave, each with
21-bit signed parts. The bins leave in step order, bin k before bin 128 - k.
In exact arithmetic bin k is X[k] / 2^(7+E), where X is the 256-point DFT of
8 x x[p] x w[p] / 2^17.

Band sums
~~~~~~~~~

A bin's power is p = re^2 + im^2 (at most 41 bits). A table for each stage
gives each bin k an upper band b(k) (4 bits) and a weight w(k) (16 bits). The
bin adds

   c_lo = (p x w(k)) >> 16    to band b(k) - 1
   c_hi = p - c_lo            to band b(k)

where a band index below 0 or at or above the stage's band count means that
the share is not counted, and b(k) = 15 means that the bin counts nowhere.
The shares of a bin therefore add up to its power exactly. Band indices count
from the stage's lowest band.

The table follows from the bin edges. Bin k covers (k - 0.5) to (k + 0.5)
bin spacings. If the bin lies wholly inside band j, b = j and w = 0. If it
crosses the lower edge of band j, b = j and w = min(65535, floor(65536 x f +
0.5)), where f is the share of the bin's width below that edge. If it lies
below or above every band, b = 15. The model writes the tables, and the RTL
takes them from the generated package.

The band sums are 48-bit unsigned and cannot overflow.

Averages
~~~~~~~~

The averager aligns each band sum A of a frame with exponent E to a 49-bit
scale:

   X = min(2^49 - 1, (A << 2E) >> 4)

A full-scale sine (amplitude 2^23) centred in a band gives X of about 2^46.6,
and a -100 dBFS sine about 2^13.4. X saturates only for signals that put
nearly all of a frame's energy into one band at full scale.

For every (channel, stage, band) the history SRAM holds a 64-bit linear sum L
and a 64-bit exponential average Y with 15 fraction bits. Each frame of
(c, s) updates every band of the stage with

   L = L + X
   D = (X << 15) - Y            (65 bits signed)
   Y = Y + (D >> k(s))

where k(s) (0 to 15) is the stage's exponential shift. Y stays between 0 and
2^64 - 1. The averager also counts the frames of (c, s). When the count
reaches 2^m(s), where m(s) (0 to 15) is the stage's linear length, it sends a
record with L >> m(s) as each band's linear average and Y as its exponential
average, then clears L and the count. A 64-bit L holds 2^15 frames of the
largest X.

A change of m(s) discards the partial linear sums of stage s in every channel,
at the first frame of each (channel, stage) that is averaged with the new
value, so the first record after the change averages exactly 2^m new frames.
A change counts once the main domain has seen it, so a value written and
restored before the next exchange may leave the sums as they were.
The drop count in a header saturates at 65,535 and the record number wraps at
16 bits. A change
of k(s) applies from the next frame, and Y goes on.

The averager takes frames in the order in which the scheduler dispatched
them, so the frames of every (channel, stage) are averaged in their order.
It keeps the engine numbers of the dispatched frames in a queue and takes
only the frame of the engine at its head, once that engine's band unit holds
it. A band unit that holds a newer frame therefore waits while an older one
is still in its engine, for example after a stall of the result stream. The
queue is 2 x ENGINES deep. An engine starts its split only while its holding
register is empty, so at most two frames of each engine wait for the
averager at any time, one held and one in the engine or its band pipeline.

A frame whose channel is disabled, or that is no longer live (Channel enable
and disable), is discarded without any update. The exception is a frame whose
record has begun (its header has been taken) when the channel is disabled, or
disabled and enabled again. That record is completed. Each of its remaining
bands gives L >> m(s) and Y computed exactly as for any record, from the
band's words in the history as they stood before the new enable's clear, and
the updated words are not written back. The header is the one already taken,
and the frame counts in FRAMES. The new enable's count of averaged frames,
its record numbers and its drop counts start from zero as for any enable, and
the completed record advances none of them. The history does not start the
channel's clear until the averager has walked the rest of the record, so the
averages of the new enable still start from zero. The clear can therefore end
up to one record walk, about 170 cycles, later.

Records
~~~~~~~

A record is 1 + 2 x nb words of 64 bits, where nb is the stage's band count:
a header, nb linear averages and nb exponential averages, lowest band first.
The interface document gives the header fields.

The averager takes a frame from a band unit only when the output FIFO has room
for a whole record (17 words). The FIFO holds two records of the longest kind
(34 words). While the FIFO is full the band units' holding registers stay
full, and an engine whose band unit still holds a frame waits before its
split. A stalled result stream therefore stops the engines, frames are then
dropped only as counted scheduler drops, and the decimator goes on.

Units
-----

.. table:: Units

   ===================== ============== ==================================================
   Unit                  Module         Job
   ===================== ============== ==================================================
   FFT engine x ENGINES  foa_engine     load and window, 7 FFT stages, split, bins out
   band unit x ENGINES   foa_band       squares, weights, 8 band accumulators, holding reg
   decimator             foa_decimator  sample input, filter jobs, frame buffer writes
   frame buffers         foa_framebuf   five SRAM ports, counts, clears, load reads
   scheduler             foa_scheduler  period, requests, dispatch, drops, enable changes
   history               foa_history    history SRAM port for decimator and averager
   averager              foa_averager   alignment, averages, record build
   output                foa_output     record FIFO, result stream
   registers             foa_regs       register port, configuration and status crossings
   ===================== ============== ==================================================

Wrappers: ``foa_sram_1024x64``, ``foa_sram_64x64``, ``foa_clock_gate``
(sg13g2_slgcp_1, test enable on ``scan_en``), ``foa_sync`` (two flops) and
``foa_reset_sync``. Shared constants and the generated tables are in
``foa_pkg`` and ``foa_tables_pkg``.

Memories
--------

.. table:: SRAMs

   ================== ================================ ===== ===========================================
   Use                Macro                            Count Contents
   ================== ================================ ===== ===========================================
   frame buffer       RM_IHPSG13_1P_1024x64_c2_bm_bist 5     8 channels x 128 words, two samples a word
   history            RM_IHPSG13_1P_1024x64_c2_bm_bist 1     delay lines, band averages
   engine bank        RM_IHPSG13_1P_64x64_c2_bm_bist   2 x E even and odd halves of the working array
   ================== ================================ ===== ===========================================

History words 0 to 511 are delay lines, at {channel[2:0], transition[1:0],
filter, line word[2:0]}. Words 512 to 991 are band averages, at 512 + 2 x
(30 x channel + g) for L and the next word for Y, where g (0 to 29) is the
band's position counted from the lowest band of stage 4 upwards. In a delay
line word, lane 0 holds the even sample and lane 1 the odd one, as 32-bit
sign-extended samples. Sample i of a filter's input goes to line word
(i >> 1) mod 8, lane i mod 2.

In an engine bank, point i of the working array lies in bank parity(i) (the
XOR of its 7 bits) at word i >> 1. The two points of a butterfly differ in one
bit, so they always lie in different banks. A bank word holds the 28-bit real
part in bits 27:0 and the 28-bit imaginary part in bits 59:32.

Every macro ties A_DLY to 1 and its BIST inputs inactive. A 1024x64 reads in
7.3 ns at the slow corner, so its read data is used only in the cycle after
it is captured at the pins.

Clocks, resets and modes
------------------------

.. table:: Clocks

   ========= =========================== ============ ======================
   Clock     Source                      Period       Uncertainty (hold, setup)
   ========= =========================== ============ ======================
   clk       ``clk``, chip clock pad     9.042 ns     0.05, 0.26 ns
   clk_reg   ``clk_reg``, asynchronous   20.833 ns    0.05, 0.6 ns
   ========= =========================== ============ ======================

``rst_n`` resets the main domain and ``rst_reg_n`` the register domain. Both
are active low, asserted asynchronously and released through
``foa_reset_sync`` in their own domain. Each must be held low for at least
100 ns, which covers four cycles of ``clk_reg`` and eleven of ``clk``, so
that each side's synchronisers see the other side's handshake fall to idle.

Configuration and status cross in one four-phase handshake, which the
register domain repeats continuously, about once every 240 ns. The register
domain loads its configuration snapshot only while its request and the
synchronised acknowledge are both low, and then raises the request. The
main domain loads its configuration shadow once, on the rising synchronised
request, loads its status snapshot on the same edge and raises the
acknowledge. The register domain takes its status load on the fifth
``clk_reg`` edge from the one whose synchroniser first takes the
acknowledge, and lowers the request. On that edge its status registers take
the snapshot if it differs from them (see Clock gating), and the interrupt
flags take the snapshot's new drops either way. Each side acts on the other's level
only after seeing it on two edges in a row, and its load enables are flops
cleared by its reset. The snapshot flops have no reset, so a reset of the
register domain in mid-transfer cannot hand the main domain a half-reset
configuration. Either domain's reset returns its handshake level to idle,
and the next round trip brings the other side up to date.

There are two modes, ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1, both clock ports carry 25 MHz, and ``test_mode`` bypasses
the reset synchronisers. Scan is full, in at most eight chains: seven on
``clk`` and one on ``clk_reg``, none mixing clocks. The scan ports are
declared in the RTL with ``scan_out`` tied low, and are connected when the
chains are stitched. ``scan_en`` drives about 18,600 pins, every scan
flop's scan enable and every clock gate's test enable. The functional
repairs take it as constant and would string its loads on long chains, so
it is held out of them and gets a buffer tree of its own after detailed
placement: groups of loads cut by place to 400 um or less, at most eight
loads a buffer, each buffer at its group's centre, about seven levels.

Clock gating
------------

Every unit has a unit clock gate (``foa_clock_gate``), so that the main
clock tree below the root reaches only these gates and a few free-running
flops. A unit gate is open in every cycle in which a register behind it
could load a new value. Each unit states that condition from its own flops
and the valid signals at its inputs, and it always includes the cycle in
which one of the unit's own registered pulses or valid outputs is high, so
that the pulse can fall:

.. table:: Unit clock gates

   ============== ==========================================================
   Unit           Gate open while
   ============== ==========================================================
   engine         a frame is dispatched or in progress (``busy``)
   band unit      a bin arrives or is in the pipeline, a frame finishes or
                  held sums are taken
   decimator      a sample is taken or waits, a job is pending or running,
                  or a channel enable changes (registered a cycle ahead)
   averager       the oldest dispatched frame is held while the output has
                  room, a frame is dispatched or being queued, a frame is
                  being averaged or a record built (any state but idle), a
                  drop arrives or an enable or length changes
   frame buffers  a write is offered, a load read is requested or in its
                  return path, a write event is out, a channel is cleared or
                  a channel enable has changed
   scheduler      a write event, pending or picked request, load, drop or
                  enable change is in hand
   history        a client asks, a clear is pending or runs, a write or read
                  is on the macro's pins or returning, or a channel enable
                  has changed
   output         a record word is offered, or the FIFO or output register
                  holds a word
   register main  an exchange, or an event strobe is high (a drop, a
                  finished frame, a busy or finishing engine)
   ============== ==========================================================

All gates whose clock pin is on the free ``clk`` net stand in one group at
the core's centre (``flow/detail_place.tcl``): the unit gates, the event and
snapshot gates of the register main side and the few gates that synthesis
puts on free-running register groups. The gates of ``clk_reg`` stay with the
register domain. The branch from the group out to a unit then runs behind
that unit's gate, and at idle the free tree is only as long as the way from
the clock pin to the group and to the free-running flops. The centre keeps the gated branches short: the same
layout with the group under the clock pin spent 0.14 mW more at full load.

A gate in the group gets its clock 0.5 to 1.7 ns before the registers
behind it, so its enable has that much less time than a register's D.
These enables, and those of the SRAM, event and snapshot gates below, are
combinational
terms of flops in the unit and its neighbours. They are the exceptions to
the rule that enables are registered a cycle ahead, because the routed
layout leaves them ample setup slack at the slow corner: at least 1.55 ns
in run r18, at FB3's SRAM gate, whose enable comes from the scheduler's
candidate channel across the die (1.71 ns in r16). Sign-off times every one
at its gate, in both modes and at every corner.

A unit gate is held open while the main reset is asserted, so that every
register behind it takes the reset whatever state it powered up in. Below it,
synthesis puts a clock gate on every register group that has an enable, and
the RTL gives every register group one. Enables and isolation controls are
registered a cycle ahead of use and replicated for every 32 to 64 flops that
they drive. A multiplier's operand registers hold whenever its result is not
used.

A 1024x64 SRAM draws power on every clock edge, accessed or not, so its
wrapper has a gate of its own (``foa_clock_gate``, test enable on
``scan_en``) that opens with the macro enable. The SRAMs have no reset, and
the gate is not held open in reset. It takes the same-cycle enable rather
than one registered ahead, because the enable is also the macro's and
arrives with its address. The frame buffer
and history SRAMs, their capture gates and the frame buffers' read flags
(``read_taken``) run below the unit gate of their unit, since every macro
enable and every capture cycle falls in a cycle in which that unit gate is
open. The engine banks run on their engine's gated clock. The capture flops
still take the read pins straight into D through their capture gate, and
their path is timed from the gated SRAM clock.

The flops that stay on the free clock are those that must move with nothing
else moving: the reset and crossing synchronisers, the handshake levels, the
low three bits of the period counter's cycle count, and the output FIFO's
ready and room flags. The cycle count's high part has a gate that opens at
the end of every eighth cycle. The decimator's port control (the input
queue's pointers and live flags, ``smp_ready``, the busy-run tracker and the
unit enable) runs behind a gate of its own that opens while ``smp_valid`` is
high or a run is open, while the queue holds a sample, a clear is under way
or ``smp_ready`` is low, when a channel's enable changes, while the unit
works and in reset. An idle decimator therefore has no flop on the free
clock. The input queue's storage has a gate of its own that opens in a cycle
that queues a sample. The event strobes of the register main side run behind
a gate of their own that opens while an event arrives or a strobe is still
high, and in reset, so a closed gate only holds strobes that would load zero
again. The tree builder balances the free-running flops with the gated
registers, so one spread covers both (the clock report). The status snapshot
of the main side has a gate of its own that is not held open in reset,
because the register domain may be reading it while the main domain is in
reset. It opens only on an exchange that finds the snapshot stale or the
clearing flags different from the snapshot's. A stage's pending drop is a
flag that a counted drop sets and an exchange clears, the set winning. The
stale flag is set by the main reset and, on every edge, becomes

.. code-block:: text

    stale' = (any event strobe high) | (exchange & any pending drop) | (stale & ~exchange)

so an exchange that moves a counter or clears a pending drop leaves the
snapshot stale. Otherwise the snapshot already holds the values that the
exchange would load. The register domain in turn copies the snapshot only
when it differs from its status registers, or on the first status load
after its own reset. The compare is sampled on the edge that raises the
status load, one ``clk_reg`` edge before the copy. The snapshot is steady
while the acknowledge is high, so the compare is as safe to sample as the
data. A main reset that lowers the acknowledge after the register side has
seen it on two edges leaves the snapshot as it was, since the snapshot has
no reset, and the main side cannot load it again sooner than seven ``clk``
edges after the reset ends, so the copy still takes steady data. The test
``make status-reset`` puts a main reset of the minimum length into every
cycle of a status transfer and of the acknowledge (199 positions, four
clock phases), and the last copy of an old snapshot and the first load of
a new one stayed at least 91.8 ns apart, four ``clk_reg`` or ten ``clk``
cycles. Every read after the reset showed the cleared counts within 262 ns
of its start.

The register domain is gated by register group: the host request capture
opens on the edge that first sees ``reg_req``, the decode on the access, the
configuration registers on a write, the configuration snapshot on its load,
the status registers on their load and the read data on a read. The
interrupt flags, which a status load or (with the address error interrupt) a
write to an unused address can set and a host write clears, keep their
enable on the free clock. Only these, the request samplers, the handshake
levels, the acknowledge synchroniser, ``reg_ack`` and the three spare flops
on ``clk_reg`` run between accesses.

At idle (clocks running, no channel enabled) only the register handshake
with its configuration shadow, the period counter and the
free clock tree to the gate group switch. At least 90% of flops sit behind a
gate.

Partial-load power
~~~~~~~~~~~~~~~~~~

From release 1.1 on the block aims at 1.00 mW of standard-cell power at
idle, 0.05 mW of SRAM power at idle, 1.75 mW of standard-cell power with two
channels and at most 22.37 mW at full load, all at the typical corner on the
bench windows of the sign-off power runs. Release 1.0 drew 2.008, 0.294,
2.487 and 21.933 mW. A breakdown of its power by where it is spent
(``make power-breakdown``) found these causes, and the clock gating above is
their fix:

.. table:: Idle power by cause (mW)

   ================================================= ========= ========= =========
   Cause                                             1.0 (r14) 1.1 (r16) 1.2 (r18)
   ================================================= ========= ========= =========
   free clock tree from the pin to the unit gates    1.205     0.443     0.417
   free-running flops (event strobes among them)     0.254     0.156     0.158
   snapshots and status registers behind gates       0.182     0.109     0.038
   register domain's clock tree and gates            0.213     0.264     0.157
   other logic, gates below the unit gates, leakage  0.154     0.105     0.106
   standard cells                                    2.008     1.077     0.876
   SRAMs (internal and leakage)                      0.294     0.005     0.005
   ================================================= ========= ========= =========

In release 1.1 the register domain still copied the main side's snapshot on
every exchange, about every 240 ns, and that copy and its share of the
``clk_reg`` tree kept the idle figure at 1.077 mW. Release 1.2 copies it
only when it differs (see above) and places every unit in its area, and
the two together took 0.201 mW off at idle. They were not measured apart.
From the kit's typical Liberty one skipped copy saves about 10 pJ in the
status flops, about 0.05 mW at one exchange every 240 ns, so most of the
drop in the ``clk_reg`` tree is likely the register block's shorter tree in
its area. Release 1.2 (run r18) draws 0.876 mW at idle, 1.367 mW with two
channels and 20.722 mW at full load, which meets all four targets.

Unit interfaces
---------------

The top level (``rtl/foa.sv``) joins the units. Every unit runs on ``clk``
and the synchronised main reset, except the register side of ``foa_regs``.
All handshakes transfer in a cycle where valid (or req) and ready (or gnt)
are both high, and valid never waits for ready.

Sample writes (decimator to frame buffers)
   ``fb_write_*`` carries one sample for (stage, channel). The frame buffers
   raise ready only when the (channel, stage) is not locked, no load read
   uses that SRAM in the cycle, and the channel is not being cleared, so
   ready depends on the offered stage and channel in the same cycle. While an
   offer waits, the decimator may offer another stage's sample instead, so a
   locked stage never holds up the others, and it withdraws an offer in the
   cycle that its channel's enable changes. Each write is followed, exactly
   one cycle later, by one ``fb_event`` pulse with the count after the
   write.

Dispatch (scheduler to engines)
   ``dispatch_valid`` is a one-cycle pulse to an engine whose ``free`` is
   high. ``free`` is low from the next cycle until the engine's last bin has
   left, and the scheduler never dispatches to an engine in two cycles running.
   ``lock`` bit 8 x stage + channel is high from the dispatch cycle until
   the cycle after ``load_done``, and for one cycle when a write event
   withdraws the chosen request. ``dispatch_valid`` therefore depends on
   the frame buffers' event in the same cycle. ``busy`` is high from the cycle after
   dispatch to the cycle of the last bin, and ``done`` pulses with the last bin.
   The averager also receives ``dispatch_valid``, which is high for at most
   one engine in a cycle, to keep the dispatch order.

Load reads (engines to frame buffers)
   An engine issues at most one ``load_req`` a cycle, from a register, with
   ``load_stage`` and ``load_addr`` = {channel, word}. The SRAM takes the read
   at the end of that cycle, the data is captured at its pins at the end of
   the next, and two more registers bring ``load_rvalid`` and ``load_rdata``
   out exactly four cycles after ``load_req``, in order. The engine selection
   sits in the first of those two registers. A load read wins the port over a
   sample write and a clear, and a clear gives way to a sample write. ``load_done`` pulses with or after the
   last ``load_req`` of a frame. Only one engine loads from a frame buffer at
   a time.

Bins (engine to band unit)
   ``bin_valid`` pulses once for each of the 129 bins, in step order, with
   ``bin_index``, ``bin_re``, ``bin_im`` and the frame's ``bin_channel``,
   ``bin_stage``, ``bin_live`` and ``bin_exponent``. ``bin_last`` marks bin
   64, the last. There is no back-pressure, because the engine starts its
   split only while ``band_hold_full`` is low, so the accumulators are free
   and the holding register will be free at the frame's end.

Band sums (band units to averager)
   ``hold_valid`` is high while the holding register holds a frame: eight
   48-bit sums (band 0 in bits 47:0), exponent, channel, stage and live bit.
   ``hold_full`` equals ``hold_valid``.

History port (decimator and averager to history)
   A client holds ``req`` with ``we``, ``addr``, ``wdata`` and ``wmask`` until
   ``gnt``, which is decided in the same cycle. A client withdraws a write
   that has not been granted when its channel's enable changes (the
   decimator in the next cycle, the averager for a frame whose channel is
   disabled or enabled again), so that no stale write lands after the
   channel's clear. The reads of a record that has begun go on (Averages).
   A granted read returns
   ``rvalid`` and ``rdata`` exactly three cycles later. The history's own
   clears come first, then the decimator, then the averager. While
   ``avg_walk`` is high the averager is walking a record of channel
   ``avg_walk_channel``, and that channel's clear does not start.

Records (averager to output)
   ``rec_*`` carries record words, with ``rec_last`` on the last.
   ``rec_room`` is high while the FIFO has at least 17 free words.

Events and status
   ``drop_valid`` pulses once for each dropped request, with its stage and
   channel. ``frame_valid`` pulses once for each frame that updates the
   averages or completes a record, with its stage. ``clearing`` bit c is
   high from the cycle after channel c's enable rises until its clears end. ``chan_change`` bit c is
   high in the one cycle in which the units first see a rise or fall of
   channel c's enable. ``period`` is the counter P.

The channel enables reach each unit that uses them (decimator, frame
buffers, scheduler, history and averager) through a register of its own,
which is placed with that unit, so that the long wires from the
configuration shadow end at a register. These registers all load in the same
cycle, one cycle after the main domain's configuration shadow, so every unit
sees a change in the same cycle. They sit behind a clock gate that opens
only while the shadow differs from them, because on the free-running clock
their forty flops drew 0.19 mW at idle. Each unit sees the rise of a channel enable
in its copy of ``cfg_chan_en`` itself and resets its own state for that
channel.

Floorplan
---------

The outline follows from the synthesized block with two engines, as frozen
with the RTL (commit 71c0464). Its standard cells, counted as scan flops,
take 1,797,566 um2 and the ten SRAMs 1,785,633 um2. At 63% starting
utilization they need 5,687,618 um2, and the part of the southwest keep-out
that falls inside the core adds 48,294 um2, so the core needs
5,735,913 um2. At 1.3:1 with a 30.24 um margin (a whole number of sites and
routing tracks) the die is 2800.32 x 2154.60 um and the core
2739.84 x 2094.12 um. The width is also bounded below by the north
strip of three 784 um frame buffers with their channels (2,714 um).

.. code-block:: text

    north edge: res_*  reg_*  clk  clk_reg  rst_*  (in the channels between SRAMs)
    +--------------------------------------------------------------------+
    |  [ FB1 ]             [ FB0 ]             [ FB4 ]      pins south   |
    |  [ bank ]           output | registers   [ bank ]                  |
    |  engine 0                  | FB counters engine 1                  |
    |  [ bank ]                  | scheduler   [ bank ]                  |
    |  band unit 0       averager              band unit 1               |
    |  [ FB2 ]             [ history ]         [ FB3 ]                   |
    |KO|  input, decimator  history port (history pins face south)       |
    +--------------------------------------------------------------------+
    south edge:    smp_*      scan_*  test_mode

The north strip (FB1, FB0, FB4) sits on the core's top edge with its pins
facing the engines, and FB0, which carries three quarters of the frames, is
in the middle, equally far from both engines. The keep-out pushes the south
strip up to 280 um. FB2 and FB3 are mirrored so that their pins face north,
and the history SRAM keeps its pins south, toward the decimator. Each
engine's two banks sandwich it, and the height between the strips that the
engine and its band unit share is split in proportion to their cell areas
(0.60 to the engine), so that each gets its area below. Channels between
SRAMs are 100 um wide, and the north pins enter through them.

Unit areas
~~~~~~~~~~

Every unit has an area of the core, chosen from the data flow and the SRAMs
that it serves, and sized from its synthesized cell area (flops counted as
scan flops) at the placement density of 0.68. Synthesis keeps each unit's
path at the front of its cells' names, so the floorplan stage adds up each
unit's cells and writes the areas (``unit_areas.json`` in the build folder).
The history port (``u_history``) belongs to the decimator, whose area
includes a strip along the history SRAM's pins for it. The register main
side is the module ``foa_regs_main`` inside ``foa_regs`` (``u_regs.u_main``),
and the rest of ``foa_regs`` with the register reset synchroniser is the
register clock side. The main reset synchroniser goes with the scheduler.

The port buffers of each pin group stand in a box of their own at the
pins: the samples (``smp_*``) on the south edge, the results (``res_*``) in
the mouth of the west north channel and the register port (``reg_*``) in
that of the east one. Hold repair turns input buffers into delay cells, so
a box is sized for one sg13g2_dlygate4sd3_1 (16.3 um2) per port at the
placement density. It is as wide as the span of its pins or as the cells
need in four rows, whichever is wider, but never wider than the free
stretch of the edge between the SRAM halos and the keep-out. It is then
made deep enough for the cells in whole rows, and at least four rows deep.
For example, the 76 register port cells need 1,825 um2, which in four rows
(15.12 um) would take 121 um. The east channel's mouth leaves 80.16 um
between the halos of FB0 and FB4, so the box is 80.16 um wide and seven
rows (26.46 um) deep. The unit boxes give way to the port boxes, and so do
the soft blockages that keep logic out of the channels. That is why the
sample box cuts a notch of 46.06 x 15.12 um out of the decimator's band.

The table gives the areas for the netlist of release 1.2, which the base
layout of release 1.3 keeps, with two engines, in microns. A port box's
cells are the delay cells that it is sized for.

.. table:: Unit areas (release 1.2 netlist, release 1.3 floorplan)

   =================== ============= =========== ===============================================
   Unit                Cells (um2)   Area (um2)  Place
   =================== ============= =========== ===============================================
   engine 0, 1         290,538       430,091     between its banks, across the column
                       292,142       430,351
   band unit 0, 1      194,079       286,907     under the lower bank, from the core's edge
                       195,097       286,907
   averager            277,707       408,392     between the band units, above the history SRAM
   result stream       182,209       267,955     centre column, west, under the results' channel
   register clock side 54,824        80,623      centre column, east, under the register pins
   register main side  65,168        95,835      under the register clock side
   frame buffers       82,711        239,306     a 30 um strip at each frame buffer's pins, and
                                                 the counters and return paths under the
                                                 register main side
   scheduler           55,666        81,861      under the frame buffers' counters
   decimator           128,890       188,848     south band from the keep-out, around the
                                                 sample box, and a 30 um strip at the history
                                                 SRAM's pins for its history port
   free clock's gates  833           1,398       the group at the core's centre
   sample ports        474           696         46.06 x 15.12 um on the south edge under the
                                                 sample pins
   result ports        1,094         1,807       79.68 x 22.68 um in the west channel's mouth
   register port       1,241         2,121       80.16 x 26.46 um in the east channel's mouth
   =================== ============= =========== ===============================================

The frame buffers' area is larger than the rest, because each capture strip
spans its SRAM and comes on top of the area that the cells need. The
decimator's strip is part of its area. The free space is the south band outside the decimator, the
channels and margins beside the SRAMs, and the rows above the upper banks.
Clock buffers, repair buffers and the wires between units use it.

.. figure:: units.png

   Placement of the base of release 1.3 after detailed placement, one colour per unit,
   with each unit's boxes outlined (``make unit-picture``).

Placement holds each unit in its area with a region of its own. The placer
closes a region to every cell outside its group, which is why three regions
for three units starved the rest of the core in r15b. Here every cell
belongs to a group. A cell gets its unit from its name, a gate of the free
clock goes to the gate group with the logic of the top's own that drives
only those gates' enables (the channel enable copies' compare, placed in
rows under the stack), and a buffer on a port's net goes to its pin group's
box. The few cells left without a unit path (the top's glue
and tie cells) take the unit that most of the cells they drive belong to,
counted in cells, or else that of their drivers, repeated so that chains of
buffers resolve. The regions stand through both global
placements (the first one, and the incremental one after scan stitching),
and go before repair and legalisation, so that repair buffers and the clock
tree may stand anywhere and cells only move as far as legalisation takes
them. Timing-driven placement still decides where each cell goes inside its
unit's area.

``make unit-placement`` reads the placed design, gives every cell its unit
by the same rules, and reports each unit's cell area, centroid and the share
of its cell area whose cells lie inside its boxes. It fails when a cell has
no unit or a unit's share is below 85%, and it runs in CI and in
``make signoff`` on the detailed placement. It does not see whose cells
stand in a box, where inside a unit's boxes a cell stands (the capture
flops at their pins are held by ``make sram-reads`` instead), or the layout
after the clock tree. The regions hold every unit
completely during global placement, and legalisation and repair buffers
took at most 11 points off a unit's share in the trials (the frame
buffers, 89%), which sets the bound.

The keep-out is empty on every layer, from the wells up. Its routing
layers carry obstructions, and the ECO stage cuts the rows beside it back to
start at x = 250.56 um (``eco/keepout_wells.tcl``), because the kit's cells
draw NWell up to 0.39 um and pSD up to 0.30 um past their outline.
``make check-keepout`` holds the GDS to it.

Every 1024x64 capture flop is placed at its SRAM's read pin, just outside
the macro's halo, and nothing may be put on the read net. At the slow
corner the read takes 7.3 ns, so with the 5% derate, 0.26 ns of uncertainty
and a scan flop's setup only about 0.7 ns remain. A trial layout of the
committed RTL had 0.57 to 0.69 ns of slack on these paths by the router's
timing at the slow corner.

The capture flops are put at their pins and set FIRM before the first
global placement (``flow/global_place.tcl``). The placer and every repair
then start from where the flops will end up, and detailed placement
legalises them with the other cells. Until release 1.2 they were moved to
their pins only in detailed placement. The placer had left the history
SRAM's capture flops 300 to 800 um away, beside the decimator, and repair
had already buffered their outputs where they stood. Each one then drove a
long wire to a distant first buffer (run r20).

The global route stage repairs timing on the estimated routes and then
routes every net again together. When the repaired nets were routed one by
one in the capacity that was left, long ones came back with detours round
the SRAMs, and the stage's setup figure swung by several nanoseconds
between neighbouring placements. In run r20 one placement read -4.568 ns
at global route and +0.075 ns on the routed wires. With every net routed
again it read -0.095 ns at global route and +0.067 ns on the finished
route.

Spare cells
~~~~~~~~~~~

The base layout carries spare cells, so that a small logic change can
later be made in metal only. They come in modules of 19 cells, each 16.8
x 15.1 um. The flop fills one row, and the other cells fill three more
rows of the flop's width.

.. table:: Spare module

   ================================== ===== ==========
   Cells                              Count Area (um2)
   ================================== ===== ==========
   sg13g2_inv_1                       2     10.9
   sg13g2_nand2_1, sg13g2_nor2_1      3, 2  36.3
   sg13g2_a21oi_1, sg13g2_o21ai_1     1, 1  18.1
   sg13g2_a22oi_1                     1     10.9
   sg13g2_mux2_1                      2     36.3
   sg13g2_xor2_1                      1     14.5
   sg13g2_tielo                       4     29.0
   sg13g2_tiehi                       1     7.3
   sg13g2_sdfrbpq_1                   1     63.5
   whole module                       19    226.8
   ================================== ===== ==========

The mix is sized for a small register or control change. The address error
interrupt planned for release 1.3 is a typical one: it needs a compare of
the register word against the unused addresses, the flag's set and clear
terms, an enable bit, a term into ``reg_irq``, a read mux for the new bits
and the ID's new version. That comes to about 20 gates and two ``clk_reg``
flops, whose RESET_B moves from its tie onto the register reset. Such logic
maps mostly onto NAND2 and MUX2 cells (a MUX2 with a tie on one input is an
AND or an OR with a select), so a module has three NAND2 and two MUX2, and
the three modules of the register clock side hold a change of this size.
Every gate has drive strength 1, because a change stays within its unit,
and two inverters in series make a buffer where one is needed. The flop is
the scan flop that the design uses (15,536 of the 15,595 flops that
synthesis gives are sg13g2_dfrbpq_1, swapped to sg13g2_sdfrbpq_1).

All gate inputs and the flop's D are tied low, its RESET_B high, and
the gate outputs are left unconnected. The constraints limit fanout to 8,
so the 31 low pins need four tie-low cells and the one high pin a tie-high.
The flop's SCE goes on the scan enable net of the nearest scan flop of its
unit, and its CLK on its unit's clock (below). Scan stitching then puts the
spare flops into the chains like any other flop, so they are tested and
the chains stay within their clocks. Gates and tie cells are set
dont_touch, so that repair neither resizes nor removes them. The flops are
not, because the clock tree builder does not accept a dont_touch sink.

Count and placement
^^^^^^^^^^^^^^^^^^^

A change should find a module close to the logic that it changes, so we
require that every point of a unit's area lies within 150 um of the centre
of one of that unit's modules. Each box of a unit is split into the fewest
equal cells whose half diagonal is at most 140 um, and a module is planned
at each cell's centre. The 10 um in hand is the room that a module has to
move to a legal place (below). For example, an engine's box of 927.4 x
463.7 um takes 4 x 3 cells of 231.9 x 154.6 um (half diagonal 139.3 um),
and a 784.5 x 30 um capture strip takes three modules in a line. A box
that the modules planned so far already cover gets none. The table gives
the farthest point of each unit's area from its nearest module, as
measured on the detailed placement by ``make spare-coverage``.

Each port box gets one module too, without its flop. Its cells are named
with the box's prefix (``ports_samples.``, ``ports_results.`` or
``ports_register.``). A flop in the register port's box, on the free
``clk_reg`` next to the pin, took that tree from 15 to 51 buffers and the
cell power at idle to 1.026 mW in the first record run of release 1.3
(r24), so the port boxes hold gates and ties alone. The sample box splits the south edge of the
decimator's band into two strips of 15.12 um that the band's modules do
not cover, and each strip gets two modules of its own.

.. table:: Spare modules (release 1.3 base)

   =================== ======= ========== ===================
   Unit                Modules Flop clock Farthest point (um)
   =================== ======= ========== ===================
   engine 0, 1         12, 12  clk        148.5, 146.8
   band unit 0, 1      8, 8    clk        139.4, 140.0
   averager            12      clk        137.1
   result stream       8       clk        137.7
   register clock side 3       clk_reg    122.2
   register main side  3       clk        130.2
   frame buffers       19      clk        142.4
   scheduler           3       clk        124.8
   decimator           12      clk        139.3
   sample ports        1       clk        33.3
   result ports        1       clk        43.8
   register port       1       clk_reg    42.9
   =================== ======= ========== ===================

The 103 modules hold 1,954 cells and 23,170 um2, 1.19% of the 1,945,570
um2 of standard cells at the first global placement, with 100 spare flops. The free clock's gate
group is not a unit of its own logic and gets no module.

``flow/spares.tcl`` runs between the first global placement and scan
stitching. It reads the unit boxes and plans the module centres. A legal
place for a module is on the row grid and the site grid, in the row's
orientation, with every cell's centre inside its unit's boxes. It keeps
clear of other units' boxes (the gate group lies inside the scheduler's
box), of placement blockages and of a 20 um band around every SRAM. The
band is wider than the 10 um halo, because the 1024x64 capture flops stand
in the row next to the halo. Of the legal places
within 10 um of its planned centre, each module takes the one that the
first placement filled least, so that it pushes the fewest cells away
from where timing-driven placement put them. Where no legal place lies
that close, as for some modules in the capture strips (at most 11.2 um
away), the nearest one further out is taken. Placed at the nearest legal
place instead, four trial layouts with spares had 0.4 to 2.3 ns less
setup slack at global route than the layout without them (+0.451 ns).

The cells are placed FIRM, so the incremental global placement and
legalisation put the other cells around them. The stage lists every spare
cell in ``reports/spares.txt`` (name, master, centre and unit) for the ECO
scripts.

Each spare cell is named with its unit's first prefix, then
``spare_<module>_<kind>_<count>``, for example
``g_engine[0].u_engine.spare_03_nand2_0``, ``u_regs.spare_01_sdfrbpq_0`` or
``ports_register.spare_00_mux2_1``.
The unit placement check thus counts it in its unit. Note that
``u_regs.spare_*`` falls in the register clock side, because the main
side's prefix ``u_regs.u_main.`` does not match it.

Spare flops and the clock tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each spare flop of a unit on ``clk`` runs on the gated clock of its unit's
own gate, which the stage finds as the gate on the free clock that gates
most of the unit's flops (``u_unit_gate``, or ``u_clock_gate`` in an
engine). Most of these gates are closed at idle, so the spare flops cost
almost no idle power. The register main side's gate opens on every status
exchange, about every 240 ns, idle included, and its three spare flops
take a few microwatts there. A spare flop behind a unit's gate is clocked
only while that unit's gate is open. Logic that must run while the unit
sleeps (a free-running flop of the unit, such as the period counter or
the handshake levels) either adds its
own load condition to that gate's enable through a spare OR, or takes one
of the flops on the free clocks. The history port's strip belongs to the
decimator, so its modules' flops run on the decimator's gate and not on
the history port's own. On the free clock the same 97 flops, spread over the core, would
need a free-running tree of about 17 mm (a tree through n points spread
over an area A is about 0.7 x sqrt(nA) long, here with A = 5.7 mm2).
At 0.145 fF/um, with the flops' clock pins, that is 2.7 pF, or 0.4 mW at
1.2 V and 110.592 MHz before the tree's buffers. The idle target is 1.00
mW, and release 1.2 uses 0.876 mW of it. The three spare flops on
``clk_reg``, in the register clock side, run on its free tree, since that
area is small and the clock runs at 48 MHz.

``make spare-coverage`` reads the detailed placement and fails if a point
of a unit's area lies more than 150 um from its nearest module, a module's
cell stands outside its unit's boxes, or a spare flop's clock domain
(``clk`` or ``clk_reg``) is not the domain of most of its unit's flops. It
does not compare clock nets, so a spare flop put on the free ``clk``
instead of its unit's gate would pass it. Two planted faults show it failing
(``make fault-spare-coverage fault-spare-domain``). ``make spare-picture``
draws the modules with their reach over the unit areas:

.. figure:: spares.png

   Spare modules (black) and their 150 um reach over the unit areas, with
   the placed cells drawn pale.

Power grid
----------

The block's grid is VDD and VSS straps on TopMetal1, 2.2 um wide at a pitch
of 37.8 um, running north to south over the whole core and joined straight
to the Metal1 rails. Metal5 straps at a 10 um pitch cross the SRAMs' Metal4
supply pins (VDD!, VDDARRAY! and VSS!) and join TopMetal1. Nothing is drawn
on TopMetal2.

The TopMetal1 straps alternate between VSS and VDD every 18.9 um, from a VSS
strap at x = 39.69 um to one at x = 2761.29 um (73 VSS and 72 VDD straps).
East of the keep-out they run from the core's south edge to y = 2124.58 um,
and the twelve west of x = 250 um start at y = 251.64 um. The chip feeds them
from TopMetal2 straps 15 um wide that run east to west, centred at
y = 125 + 100 k um for VDD (k = 0 to 19) and y = 75 + 100 k um for VSS
(k = 0 to 20). Neighbouring straps are 50 um apart between centres and leave
35 um of space, so the kit's rule TM2.bR (5 um between TopMetal2 lines where
one is wider than 5 um and they run side by side for over 50 um) holds with
room to spare, and the straps cover 28.5% of the block. Each crossing with a
TopMetal1 strap of the same net takes a column of seven TopVia2 cuts, and
the IR-drop figure takes its supply at the centres of exactly these 2,949
crossings (``signoff/foa_power.toml``, generated by
``scripts/power_sources.py`` from the final DEF).

Fill and density
----------------

Without fill the block breaks eleven of the kit's density rules: the global
minimum of 35% on Activ and Metal1 to Metal5 and of 25% on TopMetal1, and
the 25% window minimum of Metal2 to Metal5 in all 35 windows (Metal2 had 17%
globally and 9.6% in its emptiest window). A hard macro's metal below
TopMetal2 cannot be filled by the chip, so the merged GDS gets fill in its
top cell (``flow/fill.py``): the free area of each layer is cut into squares
of a grid anchored at the die origin, 4.5 um on Metal1 to Metal5, 9.8 um on
TopMetal1 and 4.6 um on Activ, on the kit's fill datatype. The fill keeps
0.6 um from drawn metal (the rule asks for 0.42 um), 3.2 um from TopMetal1
and 1.2 um from every placed cell on Activ, so no device layer lies over a
cell, and it leaves the SRAMs, the keep-out and a strip along the edge
empty. GatPoly needs none (20.9% against 15%).

.. table:: Global density of the block's layers in the kit's rules (percent)

   ========== ============= ============= ========== ============
   Layer      Global limit  Without (r11) With (r14) Window limit
   ========== ============= ============= ========== ============
   Activ      35 to 55      32.52         37.49      25 to 65
   Metal1     35 to 60      28.58         44.65      25 to 75
   Metal2     35 to 60      16.99         40.41      25 to 75
   Metal3     35 to 60      19.97         41.38      25 to 75
   Metal4     35 to 60      19.49         49.24      25 to 75
   Metal5     35 to 60      16.80         47.34      25 to 75
   TopMetal1  25 to 70      10.98         27.61
   ========== ============= ============= ========== ============

With fill no window of r14 breaks its limit (the emptiest Metal2 window of
a trial on r11 had 35.8%).

The one rule that the block cannot meet is TM2.c, a global TopMetal2
density of at least 25%, because TopMetal2 is the chip's. The chip's supply
straps above cover 28.5% of the block. ``make density-check`` runs the
kit's density rules on the final GDS and fails on any rule but TM2.c. The
database and the parasitics contain no fill, so sign-off's timing does not
see its coupling. In sampled windows 5 to 13% of the edge length of Metal1
to Metal3 wires faces fill within 1 um.

RTL freeze
----------

The RTL is frozen at commit 71c0464, which added the unit gates that the
power runs of layout r06 called for. From then on an RTL change needs a
reason from a report, a review or a failing test, and the layout keeps the
die derived under Floorplan (2800.32 x 2154.60 um), which the flow settings
hold as the frozen outline. Coverage of lines and branches runs in every
landing check with the testbench and mutants.

Changes since then, each with its reason:

* Commit 46ce267 picks the scheduler's age row in the same loop as the stage.
  The equivalence job's reference held an x for ``oldest[pick_stage]`` with
  ``pick_stage`` past the five rows of ``oldest``, which never happens but
  needed an x wildcard in the proof. Every input gives the same value.
* The repairs of run r39 mend four faults of the function (Frame counts,
  Dispatch and drops, Averages), each shown on the earlier RTL by a run of
  the sequence testbench or by the scheduler's event model: the
  first-sample period for a channel's counts and delay lines, the hold of
  the engines while the lowest stage's frame buffer loads, the averager's
  dispatch order and the completion of a record whose channel is disabled.
  The channel enables also reach each unit through a register of its own,
  because the path from the shadow to the SRAM addresses missed timing at
  global route, and those registers sit behind a clock gate of their own,
  because on the free clock they took idle power over its target (run
  r40).
* Frames carry a live bit in place of the one-bit epoch (Channel enable and
  disable), because the epoch came back to a waiting frame's value when its
  channel was enabled twice (design review, F4). The sequence run
  ``reenable_while_held`` failed on the earlier RTL and passes now, at both
  cadences.
* A sample's period comes from the port's busy run, with doubtful first
  samples dropped, and the decimator takes samples into an input queue of
  eight (Frame counts, Decimator), because a channel whose first sample
  waited upstream behind a held one counted a period later, and at the rated
  load with staggered pairs two stage 0 frames were dropped. The sequence
  runs ``enable_phase_clear_edge`` and ``enable_phase_rated`` failed on the
  earlier RTL and pass now, at both cadences, and the scheduler's event
  model shows the old rule off by a period in its clear edge case and
  dropping frames in its rated cases.
* A clear within the last three period ends of a run makes a waiting
  channel's first sample doubtful, faster input needs three period ends
  with no clear, and a first sample three period ends old is dropped when
  its channel starts (Frame counts), because a chain of clears that held
  the port over two period ends left the channels enabled in it one or two
  periods off, with four or five stage 0 requests from one burst and drops
  at the rated load. The sequence runs ``enable_phase_chain`` and
  ``enable_phase_chain_rated`` fail on the earlier RTL and pass now, and
  the event model's chain cases fail with the earlier rule.
* The decimator's port control (input queue pointers, busy-run tracker,
  ``smp_ready`` and the unit enable) runs behind a gate of its own, and the
  high part of the period counter's cycle count behind another, because
  the input queue and run tracker on the free clock took the standard-cell
  power at idle over release 1.1's 1.00 mW (1.098 mW in run r43).
* Samples that a clear held over a period end, and the samples of their
  channels behind them, no longer drop pending requests: the frame buffer
  holds such writes until the request is dispatched (Dispatch and drops),
  and the port counts a channel's catch-up like a clear when it decides
  faster input (Frame counts). A chain of clears that held the port over a
  period dropped frames of the channels that kept running at the rated
  load. The sequence runs ``chain_hold``, ``chain_hold_one_engine`` and
  ``chain_hold_long`` fail on the earlier RTL and pass now, at both
  cadences. The scheduler's event model plays 162 holds of 0.2 to 39
  periods. The earlier rule drops frames in 89 of them, the present one in
  7 (10 stage 0 frames), where a sample that a clear held only within its
  own period, or that the drain's full queue held, is no backlog sample.
  Those stand open in ``signoff/pending``.

The address error interrupt of the register block is kept as patches that
the builds of the 110.592 MHz block and of the 122.88 MHz grade apply to
copies of the committed RTL (Address error interrupt, below).

Address error interrupt
-----------------------

The 110.592 MHz block that is signed off and handed over has an address
error interrupt in its register block (Muroran-FOA interface, Register
port). It is the committed RTL with three patches, laid out with the base's
settings in the base's place, so that the chip sees the base's outline,
pins and pin order. The base is the committed RTL alone, taken through the
whole flow into ``build/foa``, and make can always rebuild it.

Patched sources
~~~~~~~~~~~~~~~

The change is kept as three patches in ``eco/address_error/``:
``rtl.patch`` on the register block, ``bench.patch`` on the top-level
testbench and ``status_reset.patch`` on the bench of ``make status-reset``,
which reads the ID. ``make eco-sources`` copies ``rtl/`` and ``tb/`` to
``build/eco`` and applies the patches there, and it stops when a patch
needs an offset or fuzz.

The patch adds two ``clk_reg`` registers, ``irq_en[5]`` and
``irq_status[5]``. The flag is set straight from the registered access
(``access``, ``host_we`` and a decode of ``host_word``) rather than from a
decode flop, and the change needs no register beyond the flag and its
enable. The set also joins the update term of ``reg_irq``, and the ID's
version goes from 1 to 2. The bench patch adds the run ``address_error``,
whose case file lies in ``tests/cases/eco/``. ``make eco-bench`` runs it on
the patched RTL, and ``make eco-bench-fault`` runs it on the committed RTL
and passes only when the run fails on the missing interrupt.

Layout
~~~~~~

The block is laid out into ``build/foa_eco`` by the base's scripts with the
base's settings (``flow/eco_layout.mk``). ``make eco-place`` synthesizes the
patched copy and takes it through detailed placement, ``make eco-route`` on
through detailed routing and ``make eco-layout`` to the filled GDS. As for
the 122.88 MHz grade, the floorplan sizes the SRAM rows and the unit areas
from the cell areas that the base's floorplan wrote
(``build/foa/unit_areas.json``) and places the pins as the base's floorplan
placed them (``build/foa/2_1_floorplan.def``), so the block's SRAMs, pins
and unit boxes stand exactly where the base's do. The patch changes only the
register clock side, which takes its new cells in its own box. The spare
modules are placed as in every layout (Spare cells), and the clock tree,
scan chains and routing are the block's own.

Sign-off and checks
~~~~~~~~~~~~~~~~~~~

The block's sign-off configuration is ``signoff/foa_eco.toml``. It includes
the same locked limits and power settings as the base, and its design and
bench are the patched copy (``design_eco.json``, whose bench also reads
``tests/cases/eco/``). Its ``[frozen]`` table starts from the base's
``final.def`` and keeps ``pins``, ``pin_order`` and ``outline``, with the
layers TopVia2 and TopMetal2 unchanged, like that of the 122.88 MHz grade.

CI runs ``make eco-ci`` once the base is routed. It takes the block through
detailed routing and then runs, each in turn: the same-place check of its
outline, pins, SRAMs and unit areas against the base's floorplan
(``eco-same-place``), the floorplan and scan targets
(``eco-check-floorplan``), the early sign-off on its detailed placement
(``eco-signoff-early``), lock, design and bench on the patched RTL
(``eco-function``), the address error run and its planted fault
(``eco-bench``, ``eco-bench-fault``), the layout sign-off
(``eco-signoff-layout``), the frozen check (``eco-frozen``), the proof that
its final netlist equals the patched RTL (``eco-equiv``) and the SRAM read
nets (``eco-sram-reads``). Its clock report runs with the other checks below.

``make signoff`` builds and signs off the base, runs the sign-off command
with the block's configuration (``signoff-eco-run``), and then runs the
project's checks on the block (``make eco-checks``): the unit placement,
the spare coverage, the clock report, the gated share, the scan shift
through every chain, the feed points, the SRAM read nets, the views,
TopMetal2, the keep-out, the density rules, four-state runs of the patched
RTL and of the netlist, the same-place and floorplan checks, ``make
status-reset`` on the patched RTL and bench (``eco-status-reset``), the
address error run and its planted fault, the equivalence proof, and the
power ratios and targets.

Metal-only scripts of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 made the same change as a metal-only ECO on the spare cells of
the routed base. Its scripts (``flow/eco_address_error.tcl``,
``flow/eco_route.tcl``, ``flow/eco_finish.tcl``, ``flow/eco_picture.tcl``,
``scripts/def_splice.py`` and ``tools/equiv_eco_layout.yaml``) stay in the
tree, outside the build and CI, and run at commit 6aefa2f (release 1.4's
tree), where the ECO was last built. Runs r23, r27 and r28 record it.

Hand-off views
--------------

``make handoff`` writes the set that chip integration receives at
110.592 MHz, that of the block with the address error interrupt, from its
final database (``build/foa_eco/7_eco.odb``) alone: the merged GDS, the
abstract LEF, Liberty models of the functional mode at the slow, typical
and fast corners, the netlist with and without supply pins, SPEF at the
maximum and minimum RC corners, the SDC of both modes and a manifest. It
writes the 122.88 MHz grade's set beside it. The LEF, the Liberty files and
the SDC files are also committed under ``views/110m592/`` (and
``views/122m88/`` for the grade), and each block's sign-off holds them
equal to the ones just built. ``make handoff-set`` writes the same set for
the layout in the build folder, by default the base (``build/foa/handoff``),
and the base's own checks run on that set.

Each Liberty model is written with only its own corner loaded and from the
final constraints without the driving cells, since a driving cell in the
constraints would be counted into every arc. The models carry no derate, so
the chip applies the 5% early and late derates of its own timing to the
macro's arcs as to any cell.

The writer's late clock-to-output tables stood above the block by the same
amount at every one of their own points, 0.2 to 3.9 ps on ``clk`` and 1.4
to 2.4 ps on ``clk_reg``, while its early tables matched the block (run
r19). Most of that offset arises in the propagated clock tree, and none of
the writer's options removes it. Each model step therefore times the block
at every index point of the written clock-to-output tables, with a ramp of
the point's slew on the clock port and the point's load on the output and
without derate, and fills the tables with those arrivals
(``flow/views.tcl`` with ``scripts/liberty_points.py``).

The writer's setup tables carry an offset of their own on inputs that share
gates with their neighbours (up to 7 ps on ``smp_data[24]`` to
``smp_data[26]`` of the address error block at the slow corner), as if it
held the other inputs at a large slew while it swept one. Each model step
therefore also times the block at every point of the setup and hold tables,
with the derates, and fills those tables with the block's own figures. All
inputs take each point's slews together, as the chip's drivers give them,
and the clocks take the point's slew as a ramp. The required times at the
ports give the tables, and the worst paths at the first and the last point
tie them to the check's measure (data delay less the clock's, plus the
library's setup or hold time). The setup arcs of ``rst_n`` and
``rst_reg_n`` stay as written, because their paths are bounded by a maximum
delay and not checked against a clock. The clock tree and the pin data stay
as written too.

``make check-views`` compares each model with the block's own timing at the
slow and fast corners, from the same database, parasitics and functional
constraints. For each input we take the worst path from the port at setup
and at hold, and for each output the worst path to it, late and early. The
block is timed with the board's driver (sg13g2_buf_4) and load (10 fF), and
the driver's delay on the clock pin is taken out of the block's figure,
because at the chip it is part of the chip's own clock arrival. The model is
read at the clock and data slews that the report gives, and at the board
load plus the model pin's own capacitance, which stands for the wire inside
the block. The model's arcs are scaled by the constraints' 5% derate before
the comparison, as the chip's timing will do.

At its table points the filled model equals the block, so what remains at
the check's point is the board driver, interpolation and rounding. The
driver gives the first clock buffer a sharper slew than a ramp of the same
slew at the pin, because the ramp adds the input wire's own slew. The
model knows only the pin's slew and reads up to 3.8 ps late on ``clk_reg``,
whose input wire has 94 fF, and about 1.2 ps on ``clk`` (35 fF), and no
table can hold that difference. Linear interpolation between the table
points read 0.5 to 2.2 ps low on the three arcs that r19 took apart, and
rounding adds less than 0.1 ps. The check allows 5 ps, the driver's 3.8 ps
with about a picosecond to spare for interpolation and for a rebuild whose
slews move along the tables. On r18's database the filled slow model came
within 3.0 ps of the block on clock-to-output (``reg_rdata[4]``), where the
written one had seven arcs of the register port 5.0 to 5.2 ps late, and its
setup and hold arcs came within 3.2 ps.
``make liberty-points`` keeps the measurement: it times the slow model's
clock-to-output tables at their own points for the four worst ports of each
clock. The same check also holds the LEF to the final DEF and GDS (outline,
pins, layers, sides, the keep-out and the supply pins) and the SDC files to
standing alone.

Speed grade at 122.88 MHz
-------------------------

A second grade of the block runs ``clk`` at 122.88 MHz (8.138 ns), which is
2,400 x 51.2 kHz and the usual master clock of audio converters, so that a
chip can clock the block from the same source as its codecs. Everything
else stands as in the 110.592 MHz grade: ``clk_reg`` at 48 MHz, scan shift
at 25 MHz, the budgets of the sample, result and register ports in
nanoseconds, the uncertainties, both corners with 5% OCV, the outline,
keep-out, pins and their order, SRAM placement and orientation, the supply
grid, the eight scan chains, the unit areas, IR drop and both power ratios.
Its limits are the specification's limits of the 110.592 MHz grade with the
functional period of ``clk`` at 8.138 ns, and its sign-off configuration is
``signoff/foa_fast.toml``. The other ports get 40% of their clock's period,
so the functional budgets of those on ``clk`` are shorter than in the
110.592 MHz grade.

The grade has the function of the 110.592 MHz block that is handed over, with
the address error interrupt and ID version 2, so software sees one register
map whichever grade is fitted. Only the sample period in cycles differs
(see Sample period).

Sources and builds
~~~~~~~~~~~~~~~~~~

The grade, like the 110.592 MHz block with the address error interrupt, is
laid out from a patched copy of the committed sources in the base's place.
``make fast-sources`` copies ``rtl/`` and ``tb/`` to ``build/fast``,
applies the address error's three patches (Address error interrupt) and
then the grade's own in ``fast/``: ``rtl.patch`` sets the scheduler's
``PERIOD_CYCLES`` to 2,400, ``bench.patch`` changes the bench's sample
cadence to 2,400 cycles and its clock to 8.138 ns, and ``status_reset.patch``
sets the clock of the status bench (Sign-off of the grade). A patch that
needs an offset or fuzz stops the build. No second copy of the RTL is
committed.

The grade's layout (``make fast-layout``, into ``build/foa_fast``) runs the
base's scripts with the grade's settings, which ``flow/fast_layout.mk``
lists: the grade's RTL, its functional constraints, the early SRAM clocks
and the spare pin keep-outs below, and the base's unit areas. The grade's
functional constraints (``constraints/foa_fast_func.sdc``) set the period
and read the base's file, so the two cannot drift apart. Shift mode uses the
base's file as it is. The floorplan sizes the SRAM rows and the unit areas
from the cell areas that the base's floorplan wrote
(``build/foa/unit_areas.json``) instead of the grade's own, so both grades
place their SRAMs, pins and unit boxes exactly alike. The grade's own cells
are 1.8% larger, because synthesis meets the shorter period with larger
cells, and each unit takes that in its own box.

Each shared script change that the grade needs is a setting whose default
leaves the base and the 110.592 MHz block as they were.

Sample period
~~~~~~~~~~~~~

The period counter P counts sample periods of ``PERIOD_CYCLES`` cycles, and
a channel's frame counts are loaded from the period of its first sample
after the enable (see Frame counts). At 122.88 MHz a sample comes every
2,400 cycles. With P left at 2,160 cycles it gains a period on the samples
every nine periods, so channels enabled at different times lose their
relative hop phases. For example, with channels 0 and 1 enabled at cycle 0,
2 and 3 at 21,600, 4 and 5 at 43,200 and 6 and 7 at 64,800, each pair runs
one period further ahead, and at a hop of 4 all eight stage 0 requests fall
into one sample period every fourth period. Two engines start six frames in
2,400 cycles, and two are dropped. This needs the channels' samples to
arrive back to back in each period, as from a converter that delivers all
eight channels together. With the samples spread evenly over the period the
requests spread too, and the model's event run drops only 4 of 2,048 frames
(``model/sched_model.py``). The grade therefore counts 2,400 cycles a
period, and the staggered-enable run of its bench (``make fast-stagger``)
feeds the eight channels back to back, enables the pairs at exactly those
times at the rated load and must drop no frame. ``make fast-stagger-fault``
runs it on the grade's RTL with ``PERIOD_CYCLES`` left at 2,160 and must see
the drops (41 in stage 0 on the first run). The reference model counts P in
sample periods rather than cycles, and the grade's cases are made by the
case generator at 2,400 cycles a sample (``model/gen_cases.py --cadence
2400`` into ``tests/cases/fast/``), so the records that the bench expects
follow the grade.

The engine's cycle counts do not change, so ``frame_cycles`` keeps its limit
of 1,150 cycles, and two engines are 136,400 x 1,090 / (2 x 122.88 M) = 61%
busy.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

.. table:: Clocks, 122.88 MHz grade

   ========= =========================== ============ ======================
   Clock     Source                      Period       Uncertainty (hold, setup)
   ========= =========================== ============ ======================
   clk       ``clk``, chip clock pad     8.138 ns     0.05, 0.26 ns
   clk_reg   ``clk_reg``, asynchronous   20.833 ns    0.05, 0.6 ns
   ========= =========================== ============ ======================

The minimum reset length of 100 ns covers twelve cycles of ``clk`` in this
grade.

Early SRAM clocks
~~~~~~~~~~~~~~~~~

A 1024x64 SRAM's read data goes from its pin straight into a capture flop
(see Frame buffers). At the slow corner the kit's model gives a
clock-to-output of 7.27 to 7.58 ns over its table, about 7.30 ns at the
capture flop's load, and 7.67 ns with the 5% late derate. With 0.26 ns of
uncertainty and the scan flop's setup there is nothing left at 8.138 ns.
On the release 1.3 layout this class has +0.732 ns at 9.042 ns (run r31),
so with a balanced tree it would miss 8.138 ns by 0.172 ns. The grade's own
trial at global route read -0.203 ns with a balanced tree (run r33).

The grade therefore clocks each 1024x64 SRAM earlier than its capture flops
by a designed lead d. The read path gains d, less what the clock paths no
longer share. Every path into the SRAM gives up d, on top of the 0.904 ns
that the shorter period takes from every path: the address, write data,
bit mask, the chip select and the read and write enables, and the enable of
the wrapper's clock gate, which sits in the SRAM's clock path and is
clocked early with it. So each of these paths needs 0.904 ns + d of slack
at 110.592 MHz, and they form a class of their own in the class table
(``SRAM 1024x64 inputs``). They also gain hold margin, because the SRAM
takes them earlier. That matters here, because the SRAM's input hold time
is 0.34 ns at the fast corner and 0.85 ns at the slow one, and the hold
repair of the base put up to 0.66 ns of delay cells on some of these paths
(r31), which the grade's repair no longer needs.

The lead is measured from the SRAM's clock pin to the earliest clock pin of
its own capture flops, each arrival taken as the mean of its early and late
arrival at the slow corner. The read path's slack gains less than the lead
where the setup check derates the SRAM's branch late and the capture branch
early below the point where they part, so that point should lie low in
the tree. The read needs a lead of at least 0.172 ns, and the paths
into the SRAM allow up to 1.181 ns less 0.904 ns on the release 1.3 layout,
or up to about 1.2 ns on the grade's own, whose repair no longer pads them
for hold. We take d = 0.40 ns at the slow corner and accept leads from
0.35 ns, which leaves the read class about +0.15 ns, to 0.60 ns. On the
routed grade (run r40, commit bc0d1b1) the leads are 0.495 to 0.587 ns,
and the class table reads +0.295 ns for the read class (the history SRAM)
and +1.095 ns for the SRAM inputs. The 64x64 engine banks read in
5.2 ns and stay balanced.

The clock tree script finds each SRAM of the master
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` by query and sets a clock latency of
-d on its clock pin before the tree is built. The tree builder is told to
build that latency into the tree as a designed skew and then remove it, so
that the pin is timed by the tree like every other (``tools/README.rst``
names the option). The leads it builds come out somewhat above d: 0.47 to
0.55 ns at the clock tree stage of run r40 for d = 0.40 ns, and 0.49 to
0.59 ns on the routed grade. The script reads each lead at both corners
right after the tree, writes them to ``reports/cts_early_sinks.tsv``, and
stops the flow if one is under 0.35 ns at the slow corner or not positive
at the fast one. The 110.592 MHz base sets no latency, and its tree is
built as before.

.. figure:: clock_tree_fast.png

   The grade's ``clk`` tree as lines from each tree cell to its loads, the
   free part from the pin to the gate group in blue, the six early SRAMs'
   clock paths in red with their leads at the slow corner
   (``make fast-clock-picture``).

The project's clock report holds the grade to this. Its spread guard of
0.35 ns applies to the balanced registers, and every other SRAM must lie
within 0.5 ns of their mean, as in the base. The final reports list each
early SRAM's lead over its own capture flops at each corner
(``reports/final_early_sinks.tsv``). At the slow corner the lead must lie
between 0.35 and 0.60 ns, and at every corner it must be positive. ``make
fault-clock-early`` gives the check a lead report in which the history SRAM
does not lead its flops, and must fail. Sign-off's setup and hold of both
classes remain the measure that counts.

Timing budget by path class
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the worst setup slack of each class on the release 1.3
layout at 9.042 ns (run r31), the same less 0.904 ns, and the grade's trial
at 8.138 ns (run r33): on its detailed placement with ideal clocks, and at
global route with the tree's clocks, first balanced and then with the early
SRAM clocks of its first working version (leads of 0.27 to 0.36 ns). Wires
are estimated before detailed routing, by the kit's libraries alone.

.. table:: Setup slack by class, slow corner (ns)

   ============================== ========= ========== ========== ========== ==========
   Class                          r31 9.042 less 0.904 r33 placed r33 GR     r33 GR
                                                       (ideal)    (balanced) (early)
   ============================== ========= ========== ========== ========== ==========
   SRAM 1024x64 read to capture   +0.732    -0.172     -0.116     -0.203     +0.041
   SRAM 1024x64 inputs            +1.181    +0.277     +0.104     +0.689     +1.069
   SRAM 64x64 read to capture     +1.933    +1.029     +1.137     +1.482     +1.449
   engine datapath                +0.926    +0.022     +0.503     +0.625     +0.614
   multiplier operands            +0.903    -0.001     +0.641     +0.662     +0.736
   band accumulate                +0.786    -0.118     +0.678     +0.600     +0.605
   clock gate enables             +1.932    +1.028     +0.584     +1.269     +1.035
   port sample inputs             +1.632    +0.728     +2.533     +1.615     +1.503
   port sample outputs            +4.184    +3.280     +3.449     +3.213     +3.265
   port result inputs             +1.059    +0.155     +0.813     +0.636     +0.486
   port result outputs            +2.851    +1.947     +2.297     +2.096     +2.209
   ============================== ========= ========== ========== ========== ==========

The release 1.3 layout was repaired only as far as 9.042 ns asked, so its
classes less 0.904 ns are a bound from below. There the band accumulate and
the multiplier operands come out below zero, not at the +0.1 ns and -0.05
to -0.09 ns that release 1.0's figures suggested, and the engine datapath
only just above. The grade's own synthesis and repair, which aim at
8.138 ns, leave those three classes at +0.6 ns or more. At placement the
clocks are ideal, so the gate enables, whose gates get their clock well
before their registers, and the SRAM inputs read low there. The flow
repairs timing only once the tree is built, on propagated clocks, so the
placed table serves to compare classes and not as a budget. With the
balanced tree the SRAM read class alone is short, and the early SRAM clocks
cover it. The outputs have 2.1 ns or more: the result ports' budget inside
the block falls from 4.482 to 3.578 ns (8.138 - 0.26 - 4.3), which still
covers the clock's insertion to the output registers and their path to the
pins. The figures of the routed grade are in its run records.

Spare cells that an ECO can reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade has the base's spare modules. In release 1.3 the ECO passed over
517 of 1,345 spare gates, because another net's Metal2 ran over their pins.
The grade keeps the pins reachable. Before global routing, each open output
of a spare gate gets one Metal2 obstruction, a strip as wide as a Metal2
wire and as long as the minimum area needs, over the Via1 landing on the
pin that lies farthest from the cell's other pins
(``flow/spare_access.tcl``). The finish stage takes them away again after
its last detailed route, before fill and before any file is written.
Inputs get no obstruction, because each one sits on a tie net that must
land a Via1 on it, and that landing is where an ECO reaches the pin once it
moves the pin off the tie. A flop's Q stays in its scan chain. Whole pins
were tried first and gave 7,665 router violations against the
obstructions, because the tie nets of neighbouring inputs had no room.

``make spare-access`` reads the routed DEF and the LEFs and counts the
spare cells that are still free (a gate whose output drives nothing, a flop
with an input still tied) and whose every open output and tied input has a
Via1 landing on the Metal2 track grid that no other net, obstruction or
cell covers within the kit's spacing. The tie cells are left out, because
an ECO only adds loads to their nets. At least 95% must be reachable. On
the release 1.3 base it counts 1,076 of 1,439 (74.8%). ``make
spare-access-fault`` covers every landing of a quarter of the reachable
spares of a routed layout with other nets' Metal2 and must see the check
fail by exactly that count. The check looks at the landing only. Whether an
ECO's wire can then leave the pin on Metal2 or Metal3 among held wires is
not measured, so the figure is an upper bound of what a held-wiring ECO can
use.

Power at 122.88 MHz
~~~~~~~~~~~~~~~~~~~

At 122.88 MHz with a sample every 2,400 cycles the block does the same work
each second as the 110.592 MHz grade: the same samples and frames, and the
same number of cycles on each gated unit clock. Data power and the gated
trees therefore stay about the same, and only the free-running part of
``clk`` (its tree from the pin to the unit gates and the free-running
flops, 0.575 mW at idle in release 1.2) scales by 122.88 / 110.592. The
register domain and the status exchanges that ``clk_reg`` paces do not
scale. As an estimate, idle then comes to about 0.864 + 0.575 x 0.111 =
0.93 mW, two channels to about 1.42 mW and full load to about 21.1 mW, with
the grade's 1.8% larger cells, from release 1.3's 0.864, 1.358 and 20.81 mW.
The three workloads are run on the grade's own bench, at 2,400 cycles a
sample, with extracted parasitics of the grade's layout. The power ratios
(idle at most 15% and two channels at most 30% of full load) hold for the
grade. The release 1.1 milliwatt targets were set at 110.592 MHz and bind
that grade only. The grade reports its four figures beside them: in run
r36 it drew 21.034 mW at full load, 0.922 mW at idle (4.38%) and 1.414 mW
with two channels (6.72%), with 5.72 mW in the SRAMs at full load.

.. figure:: layout_fast.png

   The routed 122.88 MHz grade (``make doc/layout_fast.png``), in the
   110.592 MHz grade's outline, pins and SRAM places.

Sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~

``signoff/foa_fast.toml`` includes the grade's limits and the power
settings, and reads the grade's RTL, bench and layout from
``design_fast.json`` and ``build/foa_fast``. Every project check of the
base runs on the grade as well: hold at the fast corner in both modes, port
budgets, scan shift through every chain, the four-state run, the main
reset in every cycle of a status transfer (``make fast-status-reset``, with
the status bench's clock at 8.138 ns by ``fast/status_reset.patch``), the
SRAM read nets, the gated share, IR drop, the keep-out, TopMetal2, density,
equivalence to the grade's RTL, the floorplan and unit checks against the
base, the clock report with its early SRAMs, the spare access check and the
hand-off views. CI routes
the grade at full size beside the base and runs its early sign-off, its
bench, its equivalence proof and its floorplan and spare checks. ``make
signoff`` builds and signs off the base, the 110.592 MHz block with the
address error interrupt and the grade.
