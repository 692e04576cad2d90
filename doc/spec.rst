==========================================
bhangra-css transponder stacker
==========================================

1. Design
=========

bhangra_css is one of the eight transponder stackers of a digital
single-cable outdoor-unit chip. It takes one satellite sub-band as complex
baseband at 500 MS/s, moves up to 32 transponders into user slots of the
cable band by remapping FFT bins, and sends a 500 MS/s complex stream to the
output combiner. Every instance on the chip runs on one clock (clk, 1.0 GHz)
and one block grid, which the combiner signals with blk_strobe.

The processing is the overlap-add scheme of "Frequency Domain based Digital
Down Conversion Architecture for Software Defined Radio and Cognitive Radio"
(sections 2.4 and 3). Each block of 512 input samples is zero-padded to
N = 1,024 points and transformed. The spectrum is held in a ping-pong bin
store. Every output bin is read from its source bin at its slot's offset and
weighted, and an inverse transform with overlap-add returns the result to the
time domain. Slots sit on the 488.28 kHz bin grid (500 MHz / 1,024); the
set-top tuner absorbs the residual offset.

One sample enters and one leaves every second cycle. Each transform takes one
point per cycle and is busy in every cycle. Latency is constant (section 6).

The block is implemented flat in ASAP7 with 13 SRAM macros. The transform
length is set by the parameter N_LOG2 (9 or 10). N_LOG2 = 10 is built and
tested; section 12 gives the cell counts that set it.

2. Units
========

The units are listed below in data-flow order.

=========  ========================================================  ==========
Instance   Function                                                  Estimate
=========  ========================================================  ==========
u_frame    input port registers, pairing, 512-sample blocks,          1,200
           zero padding, rate matching into the FFT
u_fft      radix-2\ :sup:`2` single-path delay feedback (SDF),       18,000
           decimation in frequency, natural order in, bit-reversed
           order out
u_store    two banks of 1,024 bins, written by the FFT, read by the   2,000
           remap, swapped every block
u_remap    IFFT-order bin counter, slot search, end-of-slot test,     3,500
           slot table, table switch
u_weight   4-to-1 bin select out of the bank read, weight forming     2,500
           and multiply, rotation
u_ifft     radix-2\ :sup:`2` SDF, decimation in time, bit-reversed   18,000
           pairs in, time order out, last stage two-parallel
u_ola      sum of head and stored tail, rounding to 12 bits,          1,800
           output registers
u_regs     register port handshake on reg_clk, control, status and    2,500
           slot starts in the clk domain
wrappers   synchronizers, reset synchronizers, clock gates, SRAMs       500
=========  ========================================================  ==========

The estimates add up to 18,000 for each transform, 6,000 for remap and
weight, and 8,000 for the rest.

3. Arithmetic
=============

3.1 Formats
-----------

Samples at the ports are 12-bit two's complement I and Q. Inside the
transforms, the bin store and the overlap tail, samples are 16-bit two's
complement I and Q. A complex word is packed as {I[15:0], Q[15:0]} with I in
the upper half.

The operators below are used throughout. All shifts are arithmetic.

==============  ==============================================================
Operator        Definition
==============  ==============================================================
sat16(v)        v limited to [-32768, 32767]
sat12(v)        v limited to [-2048, 2047]
half(v)         sat16((v + 1) >> 1)
neg(v)          sat16(-v), so neg(-32768) = 32767
C(m), S(m)      round(16384 cos(2 pi m / 1024)), round(16384 sin(2 pi m /
                1024)), rounded half away from zero, for m = 0 to 1,023
mulw(a, m)      a times W(m) = C(m) - j S(m):
                re = sat16((ar C + ai S + 8192) >> 14),
                im = sat16((ai C - ar S + 8192) >> 14)
mulwc(a, m)     a times the conjugate C(m) + j S(m):
                re = sat16((ar C - ai S + 8192) >> 14),
                im = sat16((ai C + ar S + 8192) >> 14)
==============  ==============================================================

Note that mulw(a, 0) and mulwc(a, 0) return a unchanged, so a stage may
bypass its multiplier where the exponent is 0. The twiddle table is folded
to one octant in hardware and gives exactly C(m) and S(m).

3.2 Forward transform
---------------------

The framing delivers, for input block m, the points x[n] = 8 s[n] for
n < 512 and x[n] = 0 for 512 <= n < 1,024, where s[n] is the 12-bit sample
of pair n (section 5.1). The factor 8 leaves one bit of headroom for the
inverse transform.

The FFT is the decimation-in-frequency flow graph in stream order. An array a
of N points starts as x. Stages t = 0 to N_LOG2 - 1 have the butterfly
distance D = N >> (t + 1). For every index i whose bit D is 0, with u = a[i]
and v = a[i + D]:

* stage 0: a[i] = sat16(u + v), a[i + D] = sat16(u - v);
* stages 1 and up: a[i] = half(u + v), a[i + D] = half(u - v).

Stage 0 is not scaled because the upper half of every frame is zero. The
scale over the transform is 1/512, so no bin can exceed the input's peak.

Stages pair up as radix-2\ :sup:`2` stages (t even, then t + 1). Between the
two stages of a pair, every point whose index has both bit D(t) and bit
D(t + 1) set is multiplied by -j, that is (re, im) becomes (im, neg(re)).
After the second stage of a pair, where later stages follow, every point is
multiplied by mulw(a[i], m) with

* L = 4 D(t + 1), the pair's sub-block length,
* q = (i mod L) / (L / 4), the quarter, and n3 = i mod (L / 4),
* e = n3 br2(q), with br2(0, 1, 2, 3) = (0, 2, 1, 3),
* m = 1024 e / L, the index into the 1,024-entry table.

With an odd N_LOG2 the last stage stands alone, without the -j step.
After the last stage, stream position p holds the bin k = bitrev(p) over
N_LOG2 bits.

3.3 Remap and weight
--------------------

Each slot j (0 to 31) of a table has a start, an end, a source offset, a
level trim and an enable (section 7). For every output bin k of output block
m, using the table that is active for that block:

1. The slot of k is the highest enabled j with start_j <= k. Where no
   enabled slot has a start at or below k, it is the highest enabled j.
   With no slot enabled, every bin is muted.
2. k is inside its slot when (k - start_j) mod N <= (end_j - start_j) mod N.
   A slot may therefore span bin 0 (start 990, end 33). A bin outside its
   slot is muted.
3. The source bin is s = (k + offset_j) mod N, read from input block m.
4. The taper distance is d = min((k - start_j) mod N, (end_j - k) mod N),
   and taper(d) is 32, 96, 160 and 224 for d = 0 to 3 and 256 from d = 4.
5. The magnitude is g = trim_j taper(d), an unsigned 16-bit value in which
   32,768 is unity (trim 128). Each of I and Q of the source bin becomes
   sat16((X g + 16384) >> 15).
6. The rotation r = (k + 2 (offset_j m mod 2)) mod 4 is applied as
   (-j)\ :sup:`r`: r = 0 keeps (I, Q), 1 gives (Q, neg(I)), 2 gives
   (neg(I), neg(Q)), 3 gives (neg(Q), I).

A muted bin is exactly zero. The factor (-j)\ :sup:`k` delays the slot's
filter kernel by N/4 = 256 samples, so that the kernel lies inside the 513
points that the zero padding leaves for linear convolution. Without it the
negative half of a real, even kernel wraps to the end of the frame and is
added two hops late. The factor (-1)\ :sup:`offset m` keeps a moved
transponder continuous across blocks, because the hop is half the transform.

3.4 Inverse transform
---------------------

The IFFT input stream holds, at position p (0 to N - 1), the bin
k(p) = 2 bitrev9(p >> 1) + (p & 1). Even positions form the even-bin stream
E and odd positions the odd-bin stream O. Each is an inverse transform of
M = N/2 points in bit-reversed order, computed in time order by decimation
in time, with all delays doubled for the interleaving.

For one stream, an array b of M points starts in stream order (b[q] holds
bin bitrev(q)). Stage pairs t, t + 1 (t even, distances D = 1 << t and
2D) do, in this order:

1. for t >= 2, multiply every point by mulwc(b[i], m) with L = 4D,
   q = (i mod L) / D, n3 = i mod D, m = 1024 n3 br2(q) / L;
2. the butterfly at distance D: b[i] = sat16(u + v), b[i + D] = sat16(u - v);
3. multiply every point whose index has bits D and 2D both set by +j, that
   is (re, im) becomes (neg(im), re);
4. the butterfly at distance 2D, as in step 2.

With M = 512 the ninth stage (D = 256) stands alone: points with bit D set
are first multiplied by mulwc(b[i], m) with m = 1024 (i mod D) / (2D), then
combined by the butterfly at distance D. The stages are not scaled; the
values of a stream cannot exceed twice the final output's peak.

The last stage is two-parallel. For n = 0 to M - 1, with
w = mulwc(O[n], 1024 n / N):

* y[n] = half(E[n] + w), y[n + M] = half(E[n] - w).

y[n] and y[n + M] leave together, in time order of n.

3.5 Overlap-add
---------------

Output block m gives output samples n = 0 to 511 as
o = y_m[n] + tail_m[n], with tail_m[n] = y_(m-1)[n + 512] and tail_0 = 0.
The output is out = sat12((o + 4) >> 3) for I and Q. The tail is stored as
16-bit I and Q.

3.6 Signal quality
------------------

The table below gives the signal quality of the arithmetic, as measured
by the reference model (section 11) with ``python3 model/measure_tone.py``
and ``python3 model/css_model.py --self-test``.

=========================================  ===========  ====================
Measure                                    Figure       Requirement
=========================================  ===========  ====================
R1 moved tone against the ideal shifted    59.9 dB      at least 55 dB
tone (slot 100 to 163, offset 200, tone
at source bin 331.37)
the same, floating point, 12-bit input     63.7 dB      none
broadband sub-band at -10 dBFS against     about 47 dB  none
floating point
=========================================  ===========  ====================

The broadband figure is set by the FFT's scale of 1/512, which leaves the
bins of a signal at -10 dBFS about 230 LSB rms against about 0.7 LSB of
rounding. Round half up also leaves a bias of +0.5 LSB on every bin.

4. Orders
=========

A streaming radix-2 transform that takes natural order delivers
bit-reversed order, and the reverse holds too. The bin store absorbs both
reorders, so no other reorder memory is needed.

1. The FFT delivers bin k = bitrev10(p) at stream position p. Four
   consecutive positions p = 4u + l share k[7:0] = bitrev8(u) and differ in
   k[9:8] = {l[0], l[1]}, so they are gathered into one 128-bit word at bank
   address k[7:0], lane k[9:8], lane L in bits [32 L + 31 : 32 L].
2. The IFFT must deliver time order, because the overlap tail holds only 512
   samples. Its input order is therefore fixed: pairs of adjacent bins
   (2r, 2r + 1) in consecutive cycles, with r in 9-bit bit-reversed order.
3. The remap walks the output bins in that order. A walk in natural order
   would need about 977 samples of live storage after the IFFT, against the
   512 that the overlap tail holds. The departure from the requirement's
   wording is recorded in the design review (R8).

5. Streams and schedule
=======================

Cycle c is the clock cycle that ends at rising edge c of clk. A port input
driven during cycle c is captured at edge c. An output that is high during
cycle c is captured by the receiver at edge c.

5.1 Schedule and input pairing
------------------------------

The schedule of an instance starts with the first blk_strobe that is taken
after rst_n (cycle S0). Until then in_valid is ignored and out_valid stays
low. Input block m is made of the pairs j = 0 to 511 of cycles
S0 + 1024 m + 2 j + 1 and S0 + 1024 m + 2 j + 2.

in_valid is expected in every second cycle, in either phase. The sample of
pair j is the one whose in_valid falls in either cycle of that pair, and it
is retimed by a holding register, so that a stream that moves by one cycle
keeps every sample. The status bits record the faults below; the schedule
and the latency never move.

* A pair without in_valid gives the sample 0 and sets SHORT.
* A second in_valid in one pair is dropped and sets EXTRA.
* A valid in the other phase of its pair than the last sample taken sets
  SLIP. The first sample after rst_n never sets SLIP. A dropped valid is no
  sample, and neither is the 0 given for a pair without in_valid.

The sticky bits are set on the clk edge that ends cycle E + 2, where E is
the second cycle of the pair for SHORT, EXTRA and SLIP and the cycle of the
strobe for OFFGRID. STARTED is set on the edge that ends cycle S0 + 1.

5.2 Output
----------

out_valid is high in the cycles S0 + O + 1024 m + 2 n for m >= 0 and
n = 0 to 511, and low in every other cycle, with out_i and out_q carrying
output sample n of output block m. out_i and out_q hold their value between
valid cycles and are 0 from reset until the first valid cycle.

5.3 Latency
-----------

The constants below follow from the unit pipelines of section 6. L is
counted from the cycle of an input sample taken in the first cycle of its
pair to the cycle of the output sample that carries the centre of the slot's
filter kernel, which lies 256 samples later in the stream. An input taken in
the second cycle of its pair has a latency of L - 1.

==========  ==========  ===================================================
Constant    Cycles      Definition
==========  ==========  ===================================================
O           3,645       S0 to output sample 0 of output block 0
L           4,156       O + 511
D_SWITCH    1,597       O - 2,048, from an accepted strobe (M >= 2) to the
                        first output sample of the new table (section 7.4)
K_RESET     3           first cycle in which blk_strobe and in_valid are
                        taken, counting the first clk edge at which rst_n
                        is high as edge 0. A strobe in cycle 2 is ignored
==========  ==========  ===================================================

L stays below the limit of 7,400 cycles.

6. Pipeline
===========

The schedule is fixed by the table below, in cycles after S0 + 1024 m for
block m. A point that enters a unit at cycle c is on the unit's input wires
during cycle c and is captured at edge c. Each unit meets its timing
exactly, so the latency is the same in every revision.

=============================  ============  ================================
Step                           Cycle         Derivation
=============================  ============  ================================
FFT input, point n             519 + n       the only start that the frame
                                             buffer allows (section 9)
FFT output, position p         1,564 + p     FFT latency 1,045
bank write, word u             edge          lane 3 captured at 1,567 + 4 u,
                               1,568 + 4 u   then the macro write
bank read, IFFT position p     edge          R = 2,590, inside the window
                               2,590 + p     of section 9
IFFT input, position p         2,595 + p     lane and bank select, magnitude
                                             product, rounding, rotation
IFFT output, y[n], y[n + 512]  3,643 + 2 n   IFFT latency 1,048
output sample n                3,645 + 2 n   sum, then output register
=============================  ============  ================================

The FFT latency is the 1,023 cycles of its delay lines, one register for each
of the ten butterfly stages and three for each of the four twiddle
multipliers. The IFFT latency is the 1,022 cycles of its doubled delay
lines, one cycle for the odd stream's offset, nine butterfly registers,
three for each of its four twiddle multipliers, and four for the last stage
(its multiplier and butterfly).

The remap pass of block m reads bank m mod 2. The FFT writes the last word of
block m at edge 2,588 and the first word of block m + 2 at edge 3,616, so the
1,024 reads must fall on edges 2,589 to 3,615. R = 2,590 leaves one cycle
before and two after. The slot search, the slot macro read and the source
address run ahead of the bank read inside u_remap. The remap pass boundary,
at which a table switch takes effect, is the cycle in which the remap's bin
counter starts the pass, R - P_SEARCH, where P_SEARCH = 6 is the depth of
the search pipeline up to the bank address register. The boundary of the
pass of block m is therefore cycle S0 + 1024 m + 2,584, and the active half
and PENDING change on the edge that begins it. It falls 536 cycles after a
strobe accepted at M >= 2 (section 7.4), and at S0 + 2,584 for M = 0 and
M = 1.

7. Slot table and table switch
==============================

7.1 Table
---------

The slot table has two halves of 32 entries. One half is active and is read
by the remap. The other is staged and is written and read by the register
port. Each entry has the fields below.

==========  =====  ===================================================
Field       Bits   Use
==========  =====  ===================================================
START       10     first output bin of the slot
END         10     last output bin of the slot (modulo N)
OFFSET      10     source bin = output bin + OFFSET, modulo N
TRIM        8      level, unsigned, 128 is unity, 0 mutes the slot
ENABLE      1      the entry takes part in the search
==========  =====  ===================================================

The starts and enables of both halves are held in registers, because a
switch must be instant. The starts are clock-gated, one gate an entry. END,
OFFSET and TRIM of both halves are held in the 64x28 macro at address
{half, j}.

Starts are meant to be written in ascending order of j. The search rule in
section 3.3 decides the outcome for any order: a slot whose start lies below
an earlier slot's start is searched by its index, and where two slots
overlap, the bins from the later slot's start onwards belong to the later
slot.

7.2 Reset of the table
----------------------

rst_n clears every ENABLE of both halves and makes half 0 active. START, END,
OFFSET and TRIM keep their values. An entry is enabled only by a write of
its word with ENABLE set after the reset, so an entry that was not written
again since the reset stays muted even when its half is later committed.
Every bin is therefore muted after rst_n until a commit of rewritten entries
takes effect.

7.3 Commit
----------

Software writes the staged half and then writes COMMIT with the half to be
activated. The write is ignored when that half is active already or a switch
to it is armed or pending, so a repeated write has no effect. Otherwise the
commit is armed.

7.4 Switch
----------

A strobe on the grid (section 8) with a commit armed is accepted. The
switch then takes effect at the next remap pass boundary, that is for the
remap pass that starts first after the strobe, and the remap and the
register port change halves together at that boundary. For a strobe in
cycle S = S0 + 1024 M, the new table is used for output block
max(0, M - 2), whose first sample appears at cycle S + D_SWITCH for
M >= 2. From the accepted strobe until the boundary the switch is pending:
accesses to the table and writes of COMMIT are held, with reg_ack low, and
are carried out after the boundary, so no write can alter the table that a
pass is reading or the one just committed. A read of COMMIT is answered at
once, so that software can see PENDING.

Every instance that was armed before one strobe changes on the same output
sample, because the schedule and D_SWITCH are the same on every instance.
The combiner sends blk_strobe only to start the schedules and to switch
tables, never on every block, and sends a switch strobe only after software
has read COMMIT.ARMED as set on all eight instances.

The first output block after the schedule starts takes its overlap tail as
zero.

8. Block strobe
===============

The first blk_strobe taken after rst_n sets S0 and takes an armed commit
along (the new table is then used from block 0). A later strobe at cycle S
is on the grid when (S - S0) mod 1024 = 0. A strobe off the grid is ignored
and sets OFFGRID. A strobe on the grid with nothing armed has no effect.
blk_strobe is taken once for every cycle in which it is high, so a strobe
held high for two cycles gives one taken strobe and one off the grid.

9. Memories
===========

Each macro stands behind a wrapper with its own behavioural model, which has
the macro's LEF pins. The table below gives the packing and access of the
thirteen macros.

===============  ==================  ==================  ===============  ==========================
Instance         Macro               Use                 Word             Access
===============  ==================  ==================  ===============  ==========================
u_frame/u_buf    fakeram7_128x64     rate matching       2 samples x 24   1 write per 4 cycles,
                                                                          1 read per 2
u_fft/u_d512     fakeram_256x64      delay 512           2 x 32           alternate read and write
u_fft/u_d256     fakeram7_128x64     delay 256           2 x 32           alternate read and write
u_fft/u_d128     fakeregfile_64x64   delay 128           2 x 32           1 read and 1 write per 2
u_fft/u_d64      fakeregfile_64x64   delay 64            1 x 32           1 read and 1 write per
                                                                          cycle
u_ifft/u_d512    fakeram_256x64      delay 512           2 x 32           as u_fft
u_ifft/u_d256    fakeram7_128x64     delay 256           2 x 32           as u_fft
u_ifft/u_d128    fakeregfile_64x64   delay 128           2 x 32           as u_fft
u_ifft/u_d64     fakeregfile_64x64   delay 64            1 x 32           as u_fft
u_store/u_bank0  fakeram_256x128     1,024 bins          4 bins x 32      FFT 1 write per 4 cycles,
u_store/u_bank1                                                           remap 1 read per cycle
u_ola/u_tail     fakeram_256x64      overlap tail        2 x 32           1 read and 1 write per 4
u_remap/u_slots  fakeram7_64x28      two tables of 32    END, OFFSET,     remap reads, port accesses
                                                         TRIM             in free cycles
===============  ==================  ==================  ===============  ==========================

The single-port macros read with one cycle of latency: rd_out holds the word
addressed at the last edge with ce_in high and we_in low, and keeps it until
the next read. A write leaves rd_out unchanged. The register files read and
write on separate ports in the same cycle. Smaller delays (32 down to 1 in
the FFT, 32 down to 2 in the IFFT) are registers.

The input frame peaks at exactly 256 samples, so its schedule has no slack.
The sample of pair j is in the holding register after edge 2 j + 3. Word w
(samples 2 w and 2 w + 1) is written at edge 4 w + 6. It is read at edge
F - 2 + 2 w, and the read word is registered at the next edge, so that point
2 w enters the FFT from a register at cycle F + 2 w and point 2 w + 1
follows one cycle later. The read must come after the write (F >= 2 w + 9
for w = 255) and before word w + 128 is written at edge 4 w + 518 (F <= 519
for w = 0), so F = 519 is the only start. Reads fall on odd edges and writes
on even edges, so the two never meet.

Bank b = m mod 2 takes the FFT output of block m. The remap of block m reads
the same bank. Between a table switch and the next, the slot macro is read
by the remap only when the slot of a bin differs from that of the bin before
it. At least 440 cycles of every 1,024 are then free for the port, even with
32 one-bin slots at odd starts.

10. Clocks, resets and modes
============================

10.1 Clocks
-----------

Two clocks enter the block. The clock names in the SDC are the port names.

=========  ==========  ==========  =====================================
Clock      func        shift       Domain
=========  ==========  ==========  =====================================
clk        1.0 GHz     100 MHz     datapath, every macro, control,
                                   status and slot registers
reg_clk    100 MHz     100 MHz     register port handshake only,
                                   asynchronous to clk
=========  ==========  ==========  =====================================

10.2 Resets
-----------

Each clock has its own reset, rst_n and reg_rst_n, active low. Reset is
asserted asynchronously into a two-stage reset synchronizer, whose output
then passes two plain flip-flops, so that the synchronous resets of all
other registers are asserted and released on a clock edge and are timed.
The ASAP7 scan flip-flops have no asynchronous reset, so every register
outside the synchronizers resets synchronously.

The register-port handshake has its own reset in each domain, and either
reset pin asserts both. The reg_clk side (u_rst_hs_reg) asserts its reset
at the second reg_clk edge after a pin falls, so the port's registers see
it at the third. It releases the reset after the fourth reg_clk edge after
the later pin rises, counting only edges that reg_clk makes after the rise,
and the port takes a held request at the fifth edge. Its output released is
low from the first reg_clk edge after a pin falls until that fifth edge.
The clk side (u_rst_hs_clk) leaves reset only after it has seen released
low and then high since its own reset began, about four clk cycles after
the fifth reg_clk edge. The clk side therefore never runs while the reg_clk
side has still to go through its reset, also for a pulse shorter than a
reg_clk cycle and while reg_clk is stopped, in which case the clk side
stays in reset until reg_clk runs.

The table below states what a reset of one domain alone does.

===========  =============================================================
Reset        Effect
===========  =============================================================
rst_n        The schedule stops (out_valid low, in_valid and blk_strobe
             ignored until a new first strobe). Active half 0, every
             ENABLE cleared, commit disarmed, sticky status and SCRATCH
             cleared. START, END, OFFSET and TRIM keep their values. The
             handshake is held in reset on both sides.
reg_rst_n    The handshake is held in reset on both sides. The clk domain
             runs on: schedule, tables, status and output are untouched.
===========  =============================================================

A request that is pending while the handshake is in reset stays pending,
with reg_ack low, and is carried out once both sides are out of reset. A
request whose acknowledge the reset cut off is held by the master and taken
again. The reg_clk side marks a request that it takes while the previous
one is unanswered and reg_req has stayed high. A write is carried out at
the clk edge at which it leaves DECODE out of reset: a local write takes
effect, and a table write is placed on the table bus, which completes it
even if a reset follows. The clk side keeps the address and data of the
last write that it carried out. A marked write that equals the kept one in
reg_addr and reg_wdata goes to an unmapped address, so it is acknowledged,
has no effect and leaves the record as it is. The record is cleared by
rst_n and whenever cross_req rises for any other request, also while the
clk side is in reset. cross_req stays high for at least one reg_clk cycle,
so the clk side sees every request that the reg_clk side takes, including
one that a reset keeps it from carrying out. A write is therefore carried
out exactly once over any number of resets, and a write that was never
carried out is never acknowledged. Without the rule, a table write that a
switch separates from its repeat would land in both halves. A read is
carried out again, and after rst_n a held write is carried out on the reset
map.

A table access that a reset cut off while the remap held its acknowledge
keeps the table bus until the pass boundary. The next table access waits for
it, and other accesses go ahead.

10.3 Modes
----------

There are two modes, func and shift. scan_mode and scan_en are 0 in func and
1 in shift. scan_mode bypasses the reset synchronizers and enables the clock
gates' test inputs. There are 16 scan chains (scan_in[15:0],
scan_out[15:0]). Chains 0 to 14 hold the clk registers, stitched by location
after the first global placement and balanced within 10%. Chain 15 holds
the reg_clk registers alone, and its ports are timed against reg_clk in
shift. No chain mixes clocks or ends on a synchronizer's first stage. In the
RTL scan_out is tied low; the chains are stitched in the layout. Revision 3
keeps these chains; its two new flip-flops stay off them (section 16.2).

11. Reference model
===================

model/css_model.py is the bit-exact reference model of sections 3 to 8.
It works on whole blocks and is checked against numpy.fft by its own
self-test. model/gen_cases.py writes the testbench's vectors into
tests/cases/, and model/measure_tone.py measures the moved tone of the
design review's R1 case against the ideal shifted tone (section 3.6).

12. Size
========

The first synthesis counts cells per unit against the estimate of
section 2 (runs/synth_counts.rst). The transforms take about 46,800 cells
against 36,000 and the whole block about 55,500 against 50,000, well
within the limit of 100,000. A trial at N_LOG2 = 9 gave no fewer cells,
because the multipliers and pipeline registers do not shrink with the
length, and it would move the slots off the 488 kHz grid that the
requirements set. N_LOG2 therefore stays at 10. The IFFT is written for
N_LOG2 = 10 only; the FFT also elaborates at 9.

From release 1.1 the final netlist also holds 720 spare cells in 36
clusters (doc/floorplan.rst section 13), so that a later change of
function can be made in metal only. They are added in the layout, after
the first global placement, so the synthesized netlist and its count
stay as they are. Every spare input is tied low and every output but
the ties' is left open, so the spare cells add no function. Their share of the final
netlist is listed below, from the final layouts of runs grid-2
(release 1.0) and spares-1 (release 1.1).

==========================================  ===============  ===============
Item                                        Release 1.0      Release 1.1
==========================================  ===============  ===============
standard cells of the final netlist         59,663           60,290
of which spare cells                        0                720
standard-cell area without taps, fill and   9,282.7 um2      9,370.0 um2
decap
of which spare cells                        0                90.3 um2
==========================================  ===============  ===============

13. Levels
==========

bhangra_css is one level and is implemented flat, so its flat timing is
the level's own and no timing view of a lower level is involved.

14. RTL freeze
==============

The RTL is frozen from the first whole sign-off run of the routed layout
(runs/signoff_full.rst). Later RTL changes need a reason from a report, a
review or a failing test, and the ECO revision leaves the RTL as it is.
The die outline that 52% utilization gave is listed below.

==================  =====================
Item                Value
==================  =====================
die width           228.960 um
die height          143.100 um
die area            32,764 um2
south edge / depth  1.600
core area           31,965 um2
utilization         51.7% (cells, taps and macros over the core)
==================  =====================

15. Revision 2
==============

15.1 Changes
------------

Revision 2 adapts the block to the top's revised floorplan, which came
after netlist freeze. It moves the output pins and raises the functional
budgets of the stream ports. Function, ports, register map, schedule and
clocks are those of the base revision, which stays a deliverable of its
own. The budgets apply in the func mode and count from the mean clock
arrival of clk, as in the base. The changes are listed below.

=================================  ========================  =========================
Item                               Base revision             Revision 2
=================================  ========================  =========================
out_valid, out_i, out_q pins       south edge, east of the   114.384 um further west,
                                   centre                    west of the input bus
input budget, in_* and blk_strobe  400 ps                    500 ps
output budget, out_*               420 ps                    550 ps
=================================  ========================  =========================

The output pins keep the spine's order (out_valid, then out_i and out_q
interleaved from the MSB), their layer and their pitch. Their places are
listed in doc/floorplan.rst section 12. The register port keeps 4 ns each
way, the scan ports keep the base's func budgets (400 and 420 ps), and
every budget of the shift mode is kept.

15.2 Frozen items
-----------------

Revision 2 is made by a script on the routed database of the base
revision. The items below must not change, and the last row bounds what
the script may do.

=====================  =======================================================
Item                   Revision 2
=====================  =======================================================
RTL                    as frozen in section 14
clock tree             every cell of the base, in place and size
macros                 places and orientations of the base
port registers         clock leaves and scan positions of the base, also for
                       a register that is moved
latency                L = 4,156 cycles, O = 3,645 cycles (section 5.3)
throughput             500 MS/s
standard cells         at most 1,500 added, resized or moved
=====================  =======================================================

The script adds and removes no register and changes no logic function,
so the schedule of section 6 holds unchanged. The plan of
doc/floorplan.rst section 12 leaves every port register in place, adds
50 buffers and moves or resizes no cell.

15.3 Build and sign-off
-----------------------

The script is eco/eco.tcl, run by ``make eco``. It writes the pin-order
file of revision 2, eco/bhangra_css.pins, from its layout. Both revisions
must pass sign-off, each at its own pins and budgets. The base is judged
by signoff/bhangra_css.toml and revision 2 by
signoff/bhangra_css_eco.toml.

16. Revision 3
==============

16.1 Change
-----------

Revision 3 is a change of function made in metal only, with the spare
cells of section 12, on the routed layout of revision 2. The output is
saturated to 12 bits by sat12 (section 3.5) without any sign to
software, so that with TRIM up to 255 and overlapping slots software
cannot tell that its levels clip. Revision 3 adds a sticky flag for it
and a new map version. Everything else is that of revision 2: ports,
pins, budgets, schedule, latency, throughput, clocks, resets, modes and
every other field of the map. The base and revision 2 stay as released.

=====================  ===========================  ===========================
Item                   Base and revision 2          Revision 3
=====================  ===========================  ===========================
STATUS bit 4           reads 0, ignores writes      CLIP, RW1C, reset 0
ID.VERSION (15:8)      0x01                         0x02
=====================  ===========================  ===========================

16.2 CLIP
---------

Output sample n of block m is saturated in I when o (section 3.5) lies
outside the 12-bit range after rounding, that is when (o + 4) >> 3 is
greater than 2,047 or less than -2,048, and likewise in Q. Let C be the
cycle in which such a sample is presented, with out_valid high
(section 5.2): the clk edge that begins cycle C loads the sample into
out_i and out_q. CLIP is set on the clk edge that ends cycle C. The flag
passes one register stage beside the output registers (u_ola.out_clip,
loaded on the edge that begins cycle C) before the sticky bit, because
the saturation logic and the register port lie about 160 um apart in
the layout; without that stage the bit would be set one edge earlier.

==========================================  ==================================
Case                                        CLIP
==========================================  ==================================
sample with (o + 4) >> 3 = 2,047 or -2,048  not set (the largest and smallest
                                            values that need no saturation)
sample with (o + 4) >> 3 = 2,048 or more,   set, in I and in Q alike
or -2,049 or less
saturated sample with out_valid low         cannot occur: out_i and out_q
                                            change only in valid cycles
read of STATUS requested after the clk      returns CLIP = 1, unless a clear
edge that ends cycle C                      came between
read requested earlier                      returns the value at its clk-side
                                            decode cycle, 0 or 1
write of STATUS with bit 4 = 1              clears CLIP on the clk edge that
                                            ends the write's decode cycle
such a clear on the edge that sets CLIP     CLIP stays set (a set wins, as for
                                            the other sticky bits)
write of STATUS with bit 4 = 0              no effect on CLIP
rst_n                                       clears CLIP and u_ola.out_clip
reg_rst_n alone                             no effect on CLIP (the clk domain
                                            runs on; a write cut off by it is
                                            carried out after it, section
                                            10.2)
scan shift                                  CLIP and u_ola.out_clip are on no
                                            scan chain and take functional
                                            values while shifting; rst_n
                                            after a test clears them
==========================================  ==================================

A read of STATUS is captured on the clk side in the decode cycle of its
access: the clk cycle in which the clk side of the register port takes
the access, about two clk cycles after the request has crossed from
reg_clk. A read that the master requests after the clk edge above
therefore returns the flag, and the register port adds its usual
handshake time of about six reg_clk cycles (doc/interface.rst section
3.1).

16.3 RTL and build
------------------

rtl/ stays the RTL of the base and revision 2, so that both released
layouts rebuild unchanged. Revision 3's RTL is rtl/ with the patch
eco/rev3/rtl.patch applied to a copy in the build folder
(build/rev3/src/rtl). The patch changes four files:

==================  =====================================================
File                Change
==================  =====================================================
css_ola.sv          output out_clip, a register loaded with out_i and
                    out_q: sum_valid and the saturation condition of
                    round_sat12 for I or Q, cleared by srst_n
bhangra_css.sv      the flag from u_ola to u_regs (status_clip)
css_regs.sv         the flag passed to u_core
css_regs_core.sv    sticky widened to five bits (bit 4 set by
                    status_clip, cleared by a STATUS write with bit 4);
                    STATUS bit 4 reads it; ID_VALUE version 0x02
==================  =====================================================

The two new registers are u_ola.out_clip and u_regs.u_core.sticky[4].
In the layout they are two of the spare flip-flops, and the logic in
front of them and the changed read data are spare gates, wired by the
ECO table eco/rev3/table.csv (doc/floorplan.rst section 14).

16.4 Frozen items
-----------------

=====================  =======================================================
Item                   Revision 3
=====================  =======================================================
base layers            every cell of revision 2, spares and fill included, in
                       place, orientation and size: no cell is added,
                       removed, moved or resized
wiring                 only nets whose pins change are rerouted, on the
                       fewest metal and via layers that the routes allow
clock tree, ports,     as in revision 2
pins, pin order,
outline
latency                L = 4,156 cycles, O = 3,645 cycles
throughput             500 MS/s
scan                   the 16 chains of revision 2, in order
=====================  =======================================================

17. Speed grade 1100
====================

17.1 Grade
----------

The speed grade bhangra_css_1100 runs clk at 909 ps (1.1 GHz), so the
streams carry 550 MS/s with one sample every two cycles as before. It has
revision 3's function (rtl/ with eco/rev3/rtl.patch, map version 0x02
with STATUS.CLIP) and is implemented afresh from synthesis, in a build
folder of its own, with the configuration signoff/bhangra_css_1100.toml
and its limits signoff/bhangra_css_1100.limits.toml. The base and
revisions 2 and 3 stay as released.

17.2 Testbench
--------------

Revision 3's testbench must pass at 909 ps without any change to its
checks. Before the grade's implementation starts, the bench is made exact
at any clk period that is a whole number of picoseconds, and every check
that assumed reg_clk to be exactly ten clk cycles is made to hold at any
ratio (tb/README.rst). The bench is then frozen for the grade: tb/ (its
README aside), tests/cases/, eco/rev3/tb.patch and eco/rev3/fourstate.patch
stay as they are, and new benches may only be added beside them.

At 0.909 ns the bench must print FIGURE msps of at least 550.0, the
grade's throughput goal. It prints 550.1 (run tbp-2,
runs/bench_periods_1.rst).

17.3 Items kept from revision 3
-------------------------------

In every clk cycle and at every port the grade behaves as revision 3.
The items below are exactly those of revision 3.

=============================  ==================================================  ==========
Item                           As in revision 3                                    Section
=============================  ==================================================  ==========
function and arithmetic        rtl/ with eco/rev3/rtl.patch, applied to a copy     3 to 8,
                               in build/rev3/src                                   16.3
register map                   STATUS.CLIP and ID.VERSION 0x02, so ID reads        16.1, 16.2
                               0x4353_020A
port cycles and schedule       every port cycle, pairing and strobe rule           5, 6, 8
latency                        L = 4,156, O = 3,645, D_SWITCH = 1,597 and          5.3
                               K_RESET = 3 cycles
throughput                     one sample in and one out every second clk cycle    1
resets                         rst_n and reg_rst_n, with CLIP cleared by rst_n     10.2, 16.2
                               alone
clocks and modes               reg_clk at 100 MHz, func and shift, clk at 100 MHz  10.1, 10.3
                               in shift, 16 scan chains with chain 15 on reg_clk
ports and pins                 names, widths, revision 2's pin places and order    15.1
die                            228.96 x 143.10 um                                  14
testbench                      revision 3's bench and checks, unchanged            17.2
=============================  ==================================================  ==========

The layout's targets are revision 3's as well: insertion delay,
port-register spread, SLVT share, routing layers, utilization window,
static drop limit and the 720 spare cells in 36 clusters. Their values
and the grade's plan are given in doc/floorplan.rst section 15.

17.4 Changes from revision 3
----------------------------

The items below differ from revision 3. The budgets apply in the func
mode and count from the mean clock arrival of clk at the port registers,
as in every level.

=============================  ============================  ==============================
Item                           Revision 3                    Grade 1100
=============================  ============================  ==============================
clk, func                      1,000 ps (1.0 GHz)            909 ps (1.1 GHz)
stream rate                    500 MS/s                      550 MS/s
bin spacing (rate / 1,024)     488.28 kHz                    537.16 kHz
input delay, in_* and          500 ps, leaving 500 ps in     500 ps, leaving 409 ps in
blk_strobe                     the block                     the block
output delay, out_*            550 ps, leaving 450 ps        550 ps, leaving 359 ps
scan_*, func                   400 and 420 ps                40% and 42% of the period
                                                             (363.6 and 381.8 ps)
crossing bound                 1,000 ps                      909 ps
output pins                    moved west by the ECO of      placed at the same places by
                               revision 2                    the floorplan
die                            the base's, kept by the ECO   the base's, held by width and
                                                             height goals within 5 nm
scan chains                    CLIP's two flip-flops are     both on the clk chains, which
                               spare cells on no chain       have lengths of their own
macro powers for the drop      base figures                  base figures times 1.1
=============================  ============================  ==============================

The stream budgets stay in picoseconds and do not follow the period,
because the top's wires do not speed up with the grade. The crossing
bound is the set_max_delay of the register-port handshake crossings in
both modes and of rst_n and reg_rst_n in func, one func clk period in
every level. Every other budget is kept: 4 ns each way on reg_* in both
modes, 4 ns on scan_* in shift, and 40% in and 42% out of the clock's
period on every other port in shift.

u_ola.out_clip and u_regs.u_core.sticky[4] are registers of the grade's
synthesized netlist rather than spare cells, so they are scanned like
every other register, and the scan-shift case of section 16.2 does not
apply to the grade. The tester needs the grade's own chain lengths and
patterns.

Every macro is accessed in the same cycles as in revision 3, at 1.1
times the rate, so the macro powers of the drop analysis are scaled by
1.1. They are listed below.

===================  =====  ===============  ===============
Master               Count  Revision 3       Grade 1100
                            (mW each)        (mW each)
===================  =====  ===============  ===============
fakeram_256x128      2      4.0              4.4
fakeram_256x64       3      3.0              3.3
fakeram7_128x64      3      2.0              2.2
fakeregfile_64x64    4      2.0              2.2
fakeram7_64x28       1      2.0              2.2
total                13     33.0             36.3
===================  =====  ===============  ===============

17.5 Build and sign-off
-----------------------

The grade is synthesized at 909 ps from revision 3's patched RTL into
build/grade/synth and laid out in build/grade/flow, with
constraints/func_1100.sdc in func, constraints/shift_1100.sdc in shift,
and flow/settings_1100.tcl read after flow/settings.tcl. rtl/ is not
changed. The stages run by make grade-synth, grade-floorplan,
grade-place, grade-cts, grade-groute, grade-route, grade-final and
grade-gds. make signoff judges the grade by signoff/bhangra_css_1100.toml,
which includes the locked signoff/bhangra_css_1100.limits.toml, and runs
the project's own checks on its layout. make views writes its hand-off
views into build/views/grade. The base and revisions 2 and 3 keep their
build folders and rebuild to the same layouts.

18. Compact derivative
======================

18.1 Derivative
---------------

A second chip has room for the eight stackers only on a shorter spine,
so it takes a derivative, bhangra_css_compact (release 1.4), in at most
80% of the base's area. The derivative has revision 3's function (rtl/
with eco/rev3/rtl.patch applied to a copy in build/rev3/src, map version
0x02 with STATUS.CLIP) and runs at the base's clocks. It is synthesized
afresh from the patched RTL and laid out afresh in the build folder
build/compact, with the configuration signoff/bhangra_css_compact.toml,
which includes the locked limits signoff/bhangra_css_compact.limits.toml.
rtl/ is not changed for it. The base, revisions 2 and 3 and the speed
grade 1100 stay as released in 1.3 and rebuild to the same DEFs.

18.2 Testbench
--------------

The derivative is tested with the bench that was frozen for the grade
(section 17.2), without any change: tb/ (its README aside), tests/cases/,
eco/rev3/tb.patch and eco/rev3/fourstate.patch. At 1.0 ns the bench must
measure 500 MS/s and a latency of 4,156 cycles. The derivative's limits
hold these figures by the goals bench_msps of at least 500.0 and
bench_latency_cycles of at most 7,400.

18.3 Items kept from revision 3
-------------------------------

In every clk cycle and at every port the derivative behaves as revision
3. The items below are those of revision 3.

=============================  ==================================================  ==========
Item                           As in revision 3                                    Section
=============================  ==================================================  ==========
function and arithmetic        rtl/ with eco/rev3/rtl.patch, applied to a copy     3 to 8,
                               in build/rev3/src                                   16.3
register map                   STATUS.CLIP and ID.VERSION 0x02, so ID reads        16.1, 16.2
                               0x4353_020A
port cycles and schedule       every port cycle, pairing and strobe rule           5, 6, 8
latency                        L = 4,156, O = 3,645, D_SWITCH = 1,597 and          5.3
                               K_RESET = 3 cycles
throughput                     500 MS/s, one sample in and one out every second    1
                               clk cycle
resets                         rst_n and reg_rst_n, with CLIP cleared by rst_n     10.2, 16.2
                               alone
clocks                         clk at 1.0 GHz in func and 100 MHz in shift,        10.1
                               reg_clk at 100 MHz in both modes
modes                          func and shift, 16 scan chains with chain 15 on     10.3
                               reg_clk
ports and pin order            names, widths, and revision 2's order with the      15.1
                               output bus west of the input bus
timing budgets                 revision 2's, in picoseconds, listed below          15.1
testbench                      revision 3's bench and checks, unchanged            18.2
=============================  ==================================================  ==========

The budgets count from the mean clock arrival of clk at the port
registers, as in every level. They are listed below.

=============================  ============  ==================================
Port or path                   Mode          Budget
=============================  ============  ==================================
in_* and blk_strobe, input     func          500 ps, leaving 500 ps in the
                                             block
out_*, output                  func          550 ps, leaving 450 ps
reg_*, each way                func, shift   4 ns
scan_*, each way               shift         4 ns
every other port               func, shift   40% of the period in, 42% out
crossing bound                 func, shift   1,000 ps
=============================  ============  ==================================

Setup is timed at SS (0.63 V, 100 C) with an uncertainty of 30 ps and a
derate of 5%. Hold is timed at SS and FF with an uncertainty of 8 ps.

The layout's targets are revision 3's as well. They are listed below.

==========================  ==================================================
Target                      Value
==========================  ==================================================
insertion delay             at most 350 ps at SS
clk port registers          within 30 ps of their mean arrival
macro clock pins            about 40 ps early, within 20 ps
SLVT share                  at most 25% of the standard cells
routing layers              M1 to M7, with M8 and M9 left to the top
static drop                 at most 3% per rail
spare cells                 720 in 36 clusters, no cell farther than 36 um
                            (x plus y) from a cluster
scan chains                 16, holding every flip-flop, with the clk chains
                            balanced within 10%
==========================  ==================================================

18.4 Changes from revision 3
----------------------------

The items below differ from revision 3. The derivative's floorplan is
derived in the floorplan document, section 16.

=============================  ============================  ================================
Item                           Revision 3                    Compact derivative
=============================  ============================  ================================
die                            228.960 x 143.100 um,         204.768 x 127.980 um,
                               32,764 um2                    26,206 um2 (80.0% of the base,
                                                             at most 26,211 um2), south edge
                                                             1.600 times the depth
core                           4,200 sites x 522 rows,       3,752 sites x 466 rows,
                               31,965 um2                    202.608 x 125.820 um,
                                                             25,492 um2, inside the base's
                                                             margin of 1.08 um
utilization window             50% to 54%                    63% to 67% (section 18.5)
macro places                   the base's, recorded in       re-planned for the shorter
                               flow/bhangra_css.macros       core, recorded in
                                                             flow/bhangra_css_compact.macros
pin places                     revision 2's, recorded in     revision 2's rule on the
                               eco/bhangra_css.pins          shorter south edge, recorded in
                                                             flow/bhangra_css_compact.pins
output registers               where the base placed them,   at their pins, on a band under
                               east of the centre; revision  the west column of macros
                               2 rerouted their nets west
macro powers for the drop      the base's figures, 33.0 mW   the base's figures, 33.0 mW
                               in a core of 31,965 um2       in a core of 25,492 um2, not
                                                             scaled as in the grade
scan chains                    CLIP's two flip-flops are     both on the clk chains, which
                               spare cells on no chain       have lengths of their own
=============================  ============================  ================================

The output bus starts one group gap inside the core's west edge, as in
revision 2. The input bus and the group of blk_strobe, clk and rst_n keep
the base's offsets from the centre line, which lies at x = 102.384 um on
the derivative's south edge. The register port and the scan pins stand
on the north edge, centred. The places on the south edge are listed
below.

=========================  ===================  ===================
Pins                       Revision 3 x (um)    Compact x (um)
=========================  ===================  ===================
out_valid to out_q[0]      2.988 to 26.028      2.988 to 26.028
in_valid to in_q[0]        88.572 to 111.612    76.476 to 99.516
blk_strobe                 113.532              101.436
clk                        114.492              102.396
rst_n                      115.452              103.356
=========================  ===================  ===================

The output bus lies under the west column of macros, where the FFT's
256x64 macro u_fft/u_d512 leaves no rows at the pins. A band is kept
under that column so that every output register is placed at its pin,
at most 10 um from it (x plus y). The band's height and density cap are
derived in the floorplan document, section 16.

u_ola.out_clip and u_regs.u_core.sticky[4] are registers of the
synthesized netlist, as in the grade. They are scanned like every other
register, so the scan-shift case of section 16.2 does not apply, and the
tester needs the derivative's chain lengths and patterns.

Every macro is accessed at the base's rate, so the drop analysis takes
the macro powers of the specification unscaled: 4.0 mW for each
fakeram_256x128, 3.0 mW for each fakeram_256x64 and 2.0 mW for every
other macro, 33.0 mW in all. The same power is drawn from a core of 80%
of the base's area.

18.5 Utilization
----------------

The requirement sets a utilization of 52%, and the base's die follows
from it (section 14). The derivative departs from that figure by design.
Its outline is set by the second chip at 80% of the base's area, and its
utilization follows from the outline. The 80% bound and 52% utilization
cannot both hold.

The base places 16,532 um2 of cells, taps, spares and macros, of which
7,023 um2 are macros. That area is set against both cores below.

=============================================  ===============  ===============
Item                                           Base             Derivative
=============================================  ===============  ===============
core                                           31,965 um2       25,492 um2
core outside the macros                        24,942 um2       18,469 um2
cells, taps, spares and macros over the core   51.72%           about 65%
standard cells over the core outside the       about 38%        about 52%
macros
=============================================  ===============  ===============

At 52%, the same 16,532 um2 would need a core of 31,792 um2 and a die of
about 32,600 um2, which is 99.5% of the base's, so nearly all of the
shrink would be lost. The derivative's floorplan check therefore holds
its utilization to 63% to 67%. The base, revisions 2 and 3 and the grade
keep the window of 50% to 54%.

18.6 Build and sign-off
-----------------------

The derivative is synthesized at 1,000 ps from revision 3's patched RTL
into build/compact/synth by make compact-synth. That synthesis gave the
netlist listed below.

==========================  ===============
Item                        Value
==========================  ===============
cells                       54,679
of which macros             13
standard cells              54,666
registers                   10,920
area, macros included       14,846.6 um2
==========================  ===============

The layout is built in build/compact/flow with
constraints/func_compact.sdc in func and constraints/shift_compact.sdc in
shift, which is the base's shift mode under the derivative's name.
flow/settings_compact.tcl is read after flow/settings.tcl. The stages run
by make compact-synth, compact-floorplan, compact-place, compact-cts,
compact-groute, compact-route, compact-final and compact-gds. make
compact-floorplan-check judges the placed layout against the
derivative's macro and pin records, flow/bhangra_css_compact.macros and
flow/bhangra_css_compact.pins, which are written from its layout.

make signoff judges all five levels, the derivative by
signoff/bhangra_css_compact.toml. make views writes the derivative's
hand-off views into build/views/compact. rtl/ is not changed, and the
base, revisions 2 and 3 and the grade keep their build folders.

19. Low-power derivative
========================

19.1 Derivative
---------------

The outdoor unit is powered over the cable by the receiver, so the
stackers' power comes out of a current budget that the chip shares with
the front end. The low-power derivative bhangra_css_lp (release 1.5)
carries revision 3's function at the base's clocks, on the base's die
with revision 2's pins and budgets, and draws at most 92.5 mW at SS over
the bench's whole workload run, against revision 3's 108.7 mW. Its RTL
is revision 3's copy with eco/lp/rtl.patch applied after eco/rev3/rtl.patch,
in build/lp/src. It is synthesized afresh at 1 GHz and laid out afresh in
the build folder build/lp, with the configuration
signoff/bhangra_css_lp.toml, which includes the locked limits
signoff/bhangra_css_lp.limits.toml. rtl/ is not changed for it. The
base, revisions 2 and 3, the grade and the compact derivative stay as
released in 1.4 and rebuild to the same DEFs.

19.2 Testbench
--------------

The derivative is tested with the locked bench of sections 17.2 and
18.2, without any change: tb/ (its README aside), tests/cases/,
eco/rev3/tb.patch and eco/rev3/fourstate.patch. At 1.0 ns it must
measure 500 MS/s and a latency of 4,156 cycles. The assertions in the
memory wrappers (section 19.6) run in every run of that bench. A further
bench beside the locked files, tests/lp/, answers the mutants that the
locked bench leaves alive on the derivative's RTL.

19.3 Power target
-----------------

The power figure is the sign-off command's: the locked bench's workload
run is simulated on the final netlist, every pin's activity is taken
from it, and the power is computed at SS with extracted parasitics. The
specification's macro powers (33.0 mW for the 13 macros, section 12) are
added to the macros' own Liberty figures, as for every level. The
memories' Liberty views are typical only, so the figure is an estimate.
The targets are listed below.

=============================  ==============================================
Item                           Target
=============================  ==============================================
power, whole workload run      at most 92.5 mW at SS, 14.9% below revision 3
power, steady window           recorded for revision 3 and the derivative,
                               not bound
every other limit              as revision 3 and the grade (section 17.3)
=============================  ==============================================

The workload run lasts about 18,048 cycles. It spends its first 4,068
cycles on register writes before the schedule starts (S0), and its
macros begin their steady access later still: the input frame at S0,
the banks at about S0 + 1,570, the slot table at S0 + 2,584 and the
overlap tail at about S0 + 3,640. A gated macro is idle until then, so
the whole-run figure credits a saving that steady traffic never sees.
The target is set on the whole run, so that it compares with the power
figure of every other level, and was tightened by that credit from
95.0 mW to 92.5 mW. The steady window runs from S0 + 3,645 to the end of
output block 9 (the rising edges of cycles 7,713 to 17,951), and both
levels are measured in it by signoff/steady/, so that the saving in
steady traffic is stated as well.

19.4 Where the power goes
-------------------------

Revision 3's measured power (run rev3-pw-1) is split below in mW. The
memories' views charge 1.345 pJ on every edge of every macro clock pin,
whether or not the macro is enabled, and 129 uW of leakage for each
macro.

==================================  ==========
Part                                Power
==================================  ==========
17 macro clock pins                 45.87
macro leakage                       1.68
specification macro powers          33.00
clock tree buffers                  5.20
flip-flops                          14.15
other standard cells                8.77
total                               108.74
==================================  ==========

Each macro clock pin draws 2.70 mW at 1 GHz. All 13 macros are clocked
in every cycle in revision 3, nine with one clock pin and the four 64x64
register files with two, although most are accessed in only part of the
cycles.

19.5 Macro access and gating
----------------------------

Every macro clock pin has a clock gate of its own in the memory wrapper.
The clock pulses of each macro in steady traffic are listed below, per
block of 1,024 cycles. They were counted on the workload run of the RTL.

=================  ==========  ============  ==============  =============
Macro              Port        Accesses      Pulses,         Pulses,
                                             revision 3      derivative
=================  ==========  ============  ==============  =============
u_frame/u_buf      single      512           1,024           512
u_fft/u_d512       single      1,024         1,024           1,024
u_fft/u_d256       single      1,024         1,024           1,024
u_fft/u_d128       write       512           1,024           512
                   read        512           1,024           512
u_fft/u_d64        write       1,024 (512)   1,024           512
                   read        1,024 (512)   1,024           512
u_store/u_bank0    single      640           1,024           640
u_store/u_bank1    single      640           1,024           640
u_remap/u_slots    single      526 (a)       1,024           526
u_ifft/u_d64       write       1,024 (512)   1,024           512
                   read        1,024 (512)   1,024           512
u_ifft/u_d128      write       512           1,024           512
                   read        512           1,024           512
u_ifft/u_d256      single      1,024         1,024           1,024
u_ifft/u_d512      single      1,024         1,024           1,024
u_ola/u_tail       single      512           1,024           512
all 17 pins                                  17,408          11,022
=================  ==========  ============  ==============  =============

(a) The slot table's reads depend on the table. 526 is the figure of the
workload's table. The figures in parentheses are those of the repacked
u_d64 (section 19.7).

The 256x64 and 128x64 delay macros of both transforms alternate reads
and writes of two-point words and are accessed in every cycle, so their
gates only stop them while the block is in reset.

19.6 Gates, enables and assertions
----------------------------------

Each wrapper instantiates css_clock_gate (ICGx1) as u_clock_gate in
front of the single-port macros, and as u_write_gate and u_read_gate in
front of the register files' wclk and rclk. The rules below hold in
every wrapper.

* The gate's enable and the macro's enable (ce_in, or wen_in and ren_in
  of a register file) are one wrapper input, driven straight from a
  register of the unit. The delay macros of the transforms take a
  register that is low in reset and high after it.
* The bank enables of the store were an OR of a write and a read term.
  They are registered one cycle earlier from the store's write of the
  next cycle and the remap's read of the next cycle, which the remap now
  gives out (rd_enable_next, rd_bank_next). Every access stays in its
  cycle.
* The gate's test enable is scan_mode, so every macro is clocked in
  shift mode.
* Each wrapper asserts, at every falling edge of clk, that the gated
  clock is high when its enable was asserted at the rising edge before
  (assert property with $past). A lost access therefore fails every run
  of the locked bench. A patch that ties the slot table's gate enable
  low (eco/lp/faults/drop_gate_enable.patch) is a sign-off fault of the
  configuration, which the bench must catch.

19.7 Repacked u_d64
-------------------

u_d64 of both transforms held one point a word and was written and read
in every cycle. It now holds two points a word, as u_d128 already does:
a staging register collects the even point, the pair is written in the
cycle of the odd point, and a staging register behind the read port
gives out the low point and then the high point. Each port then works in
every second cycle, and the delay stays 64 cycles. The two stages add
127 registers, and the block's registers rise from 10,920 to 11,048.

19.8 Items kept from revision 3
-------------------------------

In every clk cycle and at every port the derivative behaves as revision
3. The items of section 18.3 apply, with the targets of the layout
listed there, the die and pins of the grade (section 17.3), and the
budgets below. No port cycle, no latency, no register of the map and no
map version changes.

=============================  ============  ==================================
Port or path                   Mode          Budget
=============================  ============  ==================================
in_* and blk_strobe, input     func          500 ps, leaving 500 ps in the
                                             block
out_*, output                  func          550 ps, leaving 450 ps
reg_*, each way                func, shift   4 ns
scan_*, each way               shift         4 ns
every other port               func, shift   40% of the period in, 42% out
crossing bound                 func, shift   1,000 ps
=============================  ============  ==================================

19.9 Build and sign-off
-----------------------

make lp-src applies the derivative's patch, and make lp-synth
synthesizes the copy at 1,000 ps into build/lp/synth. That synthesis
gave the netlist listed below.

==========================  ===============
Item                        Value
==========================  ===============
cells                       55,808
of which macros             13
standard cells              55,795
registers                   11,048
clock gates                 81 (64 of the remap, 17 of the macros)
area, macros included       14,958.9 um2
==========================  ===============

The layout is built in build/lp/flow with constraints/func_lp.sdc in
func and constraints/shift_lp.sdc in shift, which is the base's shift
mode under the derivative's name. flow/settings_lp.tcl is read after
flow/settings.tcl. The stages run by make lp-floorplan, lp-place,
lp-cts, lp-groute, lp-route, lp-final and lp-gds. make
lp-floorplan-check judges the placed layout against the derivative's
macro and pin records, flow/bhangra_css_lp.macros and
flow/bhangra_css_lp.pins. make lp-power and make lp-steady-power give
the sign-off power of the routed layout over the whole run and in the
steady window, split by unit and class.

make signoff judges all six levels, the derivative by
signoff/bhangra_css_lp.toml. make views writes its hand-off views into
build/views/lp.

20. Eleven-macro derivative
===========================

20.1 Derivative
---------------

A second outdoor-unit chip has a memory set with a 128x64 two-clock
register file (fakeregfile_128x64) and no 64x64 one, and its test plan
counts every macro that needs a test collar. The eleven-macro derivative
bhangra_css_m11 (release 1.6) carries the low-power derivative's
function and RTL with each transform's 128 and 64 delay lines in one
128x64 register file, so it has eleven macros instead of thirteen. Its
RTL is the low-power copy of section 19 with eco/m11/rtl.patch applied
after eco/lp/rtl.patch, in build/m11/src. It runs the base's clocks
(clk at 1.0 GHz in func, 100 MHz in shift, reg_clk at 100 MHz), keeps
map version 0x02 with STATUS.CLIP, every port cycle and the latency of
4,156 cycles, and is tested with the locked bench of section 19.2
without change. It is synthesized and laid out afresh in build/m11, on
the base's die with revision 2's pins and budgets, with the
configuration signoff/bhangra_css_m11.toml, which includes the locked
limits signoff/bhangra_css_m11.limits.toml. The six released levels stay
as released in 1.5.

20.2 Memories
-------------

The derivative's memories are listed below.

=====================  ===================  =====================================
Instance               Macro                Contents
=====================  ===================  =====================================
u_frame/u_buf          fakeram7_128x64      input frame
u_fft/u_d512           fakeram_256x64       FFT delay of 512
u_fft/u_d256           fakeram7_128x64      FFT delay of 256
u_fft/u_d128_64        fakeregfile_128x64   FFT delays of 128 (words 0 to 63)
                                            and 64 (words 64 to 95)
u_store/u_bank0        fakeram_256x128      bin store, bank 0
u_store/u_bank1        fakeram_256x128      bin store, bank 1
u_remap/u_slots        fakeram7_64x28       slot table
u_ifft/u_d128_64       fakeregfile_128x64   IFFT delays of 128 (words 0 to 63)
                                            and 64 (words 64 to 95)
u_ifft/u_d256          fakeram7_128x64      IFFT delay of 256
u_ifft/u_d512          fakeram_256x64       IFFT delay of 512
u_ola/u_tail           fakeram_256x64       overlap tail
=====================  ===================  =====================================

Words 96 to 127 of each register file are never used. The 128 line
addresses word w of its line as {0, w[5:0]}, the 64 line as
{1, 0, w[4:0]}.

20.3 Port schedule
------------------

In the low-power derivative each line writes one two-point word and
reads one in every second cycle, so the four ports of a transform's two
register files are half busy. The shared file gives each line the edges
that the other leaves free. The write and read edges of all four lines
are listed below. Edge e of a line is the rising edge that ends the
cycle in which the line's own position is e, and word w holds the points
at positions 2w and 2w + 1 of the block. The word read is kept by the
line at the edge given in the last column.

==============  ===========  ========  ===========  ===========  ===========
Line            Position     Delay     Write of     Read of      Word kept
                                       word w       word w       at edge
==============  ===========  ========  ===========  ===========  ===========
u_fft 128       p            128       2w + 2       2w + 126     2w + 127
u_fft 64        p - 129      64        2w + 2       2w + 62      2w + 63
u_ifft 64       q - 73       64        2w + 2       2w + 61      2w + 62
u_ifft 128      q - 141      128       2w + 3       2w + 126     2w + 127
==============  ===========  ========  ===========  ===========  ===========

p is the position of u_fft's stage 2 (the 128 stage, realigned by
in_first), and q the IFFT's input position. In the FFT the two lines are
129 positions apart, so their even edges alternate and both keep the
low-power derivative's edges. In the IFFT they are 68 positions apart,
so both would write on odd edges of their own positions and read on
even ones. The 64 line therefore writes each word at 2w + 2, one edge
after it is complete, from the word register it already has, and reads
at 2w + 61, one edge earlier than before. No register delays a request
or a write, each delay stays exactly 128 and 64 samples, and the latency
stays 4,156 cycles.

The rules below hold the schedule together.

1. With a port busy in every cycle, a read word stays on the macro's
   output for one cycle only. Each line loads the word it read into its
   own register at the first edge after the read and takes both points
   from there: a 32-bit register of the high point in u_fft's lines and
   of the low point in u_ifft's 128 line, and a 64-bit word register in
   u_ifft's 64 line, which reads one edge earlier.
2. One owner bit a transform decides which line has each port at the
   next edge. In u_fft it is the complement of bit 0 of the 128 stage's
   count, and the 64 stage takes its position bit 0 as the complement of
   the 128 stage's, since the two lines are an odd distance apart. In
   u_ifft it is bit 0 of the 64 line's position, and the 128 line takes
   its position bit 0 from it, since the two are an even distance apart.
   Reset, scan shift and the realignment at the first block therefore
   change both lines' parity together. The 64 stage's count in u_fft
   resets to 895, 129 behind the 128 stage's 0, so that the two counts
   keep their distance from reset on, as they do after every in_first.
3. Each line gives out its write and read requests as position bits,
   with no register. The file's wrapper registers each port's enable
   once, from the request of the line that the owner selects, and that
   register drives both the gate's enable and the macro's enable. The
   enables reset low. The owner is registered beside the enables and
   selects the address and write data at the macro edge.

20.4 Gates and assertions
-------------------------

css_rf_128x64 is the shared file's wrapper. It keeps the two clock
gates of the low-power derivative, u_write_gate on wclk and u_read_gate
on rclk, with scan_mode as their test enable, and the assertions that no
write or read loses its clock edge (section 19.6). It adds one assertion
for each port that the port is never asked for by both lines in one
cycle, and one that the line without the port at the next edge makes no
request, since an owner that picks the wrong line would drop the other
line's access without losing a clock edge. These assertions are disabled
while srst_n is low. A four-state
simulator also sees srst_n unknown at power-up, before the reset
synchronizer's first edges, and the assertions are disabled then too,
since the lines' counts are unknown until reset. A patch that gives the
FFT's 64 line the 128 line's parity instead of its complement
(eco/m11/faults/break_owner_parity.patch) is a sign-off fault of the
configuration, which the locked bench must catch through that assertion.

20.5 Power target
-----------------

The power figure is measured as in section 19.3. The specification
gives the 128x64 register file 2 mW, as every other macro that it does
not name, so the specification's macro powers add 29.0 mW for the eleven
macros. The target is at most 86.5 mW at SS over the whole workload run,
3.5% below the low-power derivative's 89.6 mW. The memories' Liberty
views are typical only, so the figure is an estimate. Every other limit
is the low-power derivative's.

20.6 Build and sign-off
-----------------------

make m11-src applies the derivative's patch, and make m11-synth
synthesizes the copy at 1,000 ps into build/m11/synth. That synthesis
gave the netlist listed below.

==========================  ===============
Item                        Value
==========================  ===============
cells                       55,603
of which macros             11
standard cells              55,592
registers                   11,206
clock gates                 77 (64 of the remap, 13 of the macros)
area, macros included       14,649.0 um2
==========================  ===============

The layout is
built in build/m11/flow with constraints/func_m11.sdc in func and
constraints/shift_m11.sdc in shift, which take the low-power
derivative's modes under the derivative's name. flow/settings_m11.tcl is
read after flow/settings.tcl. The stages run by make m11-floorplan,
m11-place, m11-cts, m11-groute, m11-route, m11-final and m11-gds. make
m11-floorplan-check judges the placed layout against the derivative's
macro and pin records, flow/bhangra_css_m11.macros and
flow/bhangra_css_m11.pins. make m11-power and make m11-steady-power give
the sign-off power of the routed layout over the whole run and in the
steady window. make signoff judges all seven levels, the derivative by
signoff/bhangra_css_m11.toml, and make views writes its hand-off views
into build/views/m11.

21. Revision 4
==============

21.1 Change
-----------

Revision 4 serves a chip whose LNB has its local oscillator above the
band, so each input sub-band arrives with its spectrum inverted and
every moved transponder must be mirrored about its own slot's centre.
The inversion is a property of a table half, set by software beside the
slots and switched with them by a commit. With INVERT clear in both
halves every output is that of revision 3, bit for bit. Ports, pins,
revision 2's budgets, schedule, latency (4,156 cycles), D_SWITCH,
throughput, clocks, resets, modes and every other field of the map are
those of revision 3. The change is made on revision 3's routed layout
with new cells in every layer (section 21.6). The base, revision 2,
revision 3, the grade and the three derivatives stay as released.

The fields that change are listed below.

=====================  ===========================  ===========================
Item                   Revision 3                   Revision 4
=====================  ===========================  ===========================
SLOT_MODE (0x08)       unmapped                     bit 0 INVERT of the staged
                                                    half, RW
ACTIVE_MODE (0x09)     unmapped                     bit 0 INVERT of the active
                                                    half, RO
ID.VERSION (15:8)      0x02                         0x03
=====================  ===========================  ===========================

The addresses that the released testbenches probe as unmapped (0x04,
0x05, 0x20, 0x3F, 0xC0, 0xC3, 0xE1, 0xFE and 0xFF) stay unmapped.

21.2 Inverted slots
-------------------

Each half of the table has one INVERT bit. A remap pass uses the INVERT
of the half that it reads, so the whole output block is either inverted
or not. For output bin k of output block m inside enabled slot j of an
inverted half, with D_j = start_j + end_j + offset_j, steps 3 and 6 of
section 3.3 are replaced as follows.

1. The source bin is s = (D_j - k) mod N, read from input block m. The
   slot's source band is read in mirrored order: k = start_j reads
   end_j + offset_j and k = end_j reads start_j + offset_j.
2. The slot search, the end test, the taper distance, TRIM and the
   magnitude (steps 1, 2, 4 and 5) are unchanged. The taper distance is
   symmetric in the slot, so the mirrored band keeps its edges.
3. The rotation is r = (k + 2 (D_j m mod 2)) mod 4, and the weighted
   values I' and Q' (sat16 of step 5) leave the rotation select as in
   the table below, where neg is the saturating negation of step 6.

The outputs of the rotation select are listed below for both states of
INVERT.

=====  ========================  ========================
r      INVERT clear              INVERT set
=====  ========================  ========================
0      (I', Q')                  (I', neg(Q'))
1      (Q', neg(I'))             (neg(Q'), neg(I'))
2      (neg(I'), neg(Q'))        (neg(I'), Q')
3      (neg(Q'), I')             (Q', I')
=====  ========================  ========================

With INVERT set the select gives the conjugate of the weighted bin,
then (-j)\ :sup:`r`, except where Q' = -32,768 and r is 2 or 3. There
the table gives Q' itself in place of -32,767, because the four outputs
are taken from the four values that the select already holds. The
table is the definition, and the reference model follows it.

A conjugated input conj(x) has the block spectrum conj(X\ :sub:`m`\ (-k)).
Moved by D_j bins with a hop of N/2 it becomes
conj(X\ :sub:`m`\ (D_j - k)) (-1)\ :sup:`D_j m`, so the block-phase term
takes the parity of D_j in place of that of offset_j, and the moved
transponder stays continuous across blocks.

21.3 Registers
--------------

SLOT_MODE and ACTIVE_MODE are table accesses, like SLOT_START and the
other table registers. They pass to the remap over the table bus, are
held with reg_ack low while a switch is pending, and are carried out
after the pass boundary. A commit therefore switches the slots and
their inversion together. After the switch SLOT_MODE shows the new
staged half, which was active before it. The two registers need no
cycle of the slot macro.

=========  =================  ========  ========  ================================
Address    Register           Bits      Access    Meaning
=========  =================  ========  ========  ================================
0x08       SLOT_MODE          0         RW        INVERT of the staged half
0x09       ACTIVE_MODE        0         RO        INVERT of the active half
=========  =================  ========  ========  ================================

Bits 31:1 of both read 0 and ignore writes, and a write of ACTIVE_MODE
is acknowledged with no effect. rst_n clears the INVERT of both halves.
reg_rst_n alone leaves them, and a write of SLOT_MODE that a handshake
reset cuts off is carried out after it, as every other write
(section 10.2).

21.4 RTL
--------

rtl/ stays the RTL of the base and revision 2. Revision 4's RTL is rtl/
with eco/rev3/rtl.patch and then eco/rev4/rtl.patch applied to a copy in
the build folder (build/rev4/src/rtl). The second patch changes the
files listed below.

==================  =====================================================
File                Change
==================  =====================================================
css_regs_core.sv    0x08 and 0x09 are table accesses; ID_VALUE version
                    0x03
css_remap.sv        invert[1:0], one bit a half, written by SLOT_MODE to
                    the staged half and read by both addresses; the
                    held flag pass_invert; the mirrored source address
                    and the parity of D_j in the source stage;
                    s6_conjugate and the output weight_conjugate beside
                    the rotation
css_weight.sv       conjugate_1 to conjugate_3 beside rotation_1 to
                    rotation_3, and the rotation table of section 21.2
bhangra_css.sv      weight_conjugate from u_remap to u_weight
==================  =====================================================

The inversion needs eight registers. invert[0] and invert[1] hold the
two halves' bits. pass_invert is loaded with the active half's bit as
the first bin of a pass enters the source stage (s5), and holds it for
the pass, since the bit is constant through a pass. Bins of two passes
are in flight only behind that stage, so one bit travels beside the
rotation through its five registers, s6_conjugate, weight_conjugate and
conjugate_1 to conjugate_3. conjugate_1 is cleared for a muted bin, as
rotation_1 is, so that an entry never written leaves no unknown select.

In the source stage the mirrored address is end + offset - from_start,
a sum of three registers that the stage already holds (slot_word and
s5_from_start), and pass_invert selects it in place of bin + offset.
The parity term of the rotation is start[0] ^ end[0] ^ offset[0] for an
inverted pass and offset[0] otherwise. The register port's read of
0x08 and 0x09 is formed in the cycle after the access is taken, from
invert and tbl_addr, which the table bus holds until the acknowledge.
The write of SLOT_MODE lands in the same cycle, before the acknowledge.

21.5 Frozen items
-----------------

The change is made on revision 3's routed layout, so that its placement,
clock tree and sign-off carry over. The items held from revision 3 are
listed below.

=====================  =======================================================
Item                   Revision 4
=====================  =======================================================
clock tree             every tap, gate, feed and tree buffer in place, with
                       the same sinks
macros                 in place and orientation
ports, pins, pin       as in revision 3
order, outline
power grid             as in revision 3
latency                L = 4,156 cycles, O = 3,645 cycles
throughput             500 MS/s
scan                   the 16 chains of revision 3, in order, with flip-flops
                       appended after the last one of a clk chain
                       (section 21.6)
RTL of the released    unchanged; revision 4 is a patch on a copy
levels
=====================  =======================================================

21.6 Layout change
------------------

Every register of the change is a spare flip-flop (SDFHx1), which the
clock tree already reaches. After revision 3, 70 of the 72 spare
flip-flops are free, two a cluster. The change takes at most one from a
cluster, so every cluster keeps a free flip-flop and a later metal-only
change finds a register within 36 um of every standard cell. The logic
in front of them is new standard cells in free sites of their own cone.
At most 1,500 standard cells are added, removed, resized or moved in
all.

Revision 3's two functional spare flip-flops (u_ola.out_clip and
u_regs.u_core.sticky[4]) and the eight that revision 4 takes into use
join the nearest clk chain. Each is appended after that chain's last
flip-flop, ahead of scan_out, with its scan enable from the nearest
scan_en buffer, so no earlier flip-flop changes its chain, its position
or its scan neighbour. The method is recorded in runs/rev4_1.rst, and the
figures of the present layout in doc/floorplan.rst section 19 and
runs/reset_2.rst.

21.7 Build and sign-off
-----------------------

make rev4-src applies the patches, make rev4-synth synthesizes the copy
into build/rev4/synth, and make rev4 runs the ECO on build/rev3 into
build/rev4. make signoff judges the level by signoff/bhangra_css_rev4.toml,
and make views writes its hand-off views into build/views/rev4.
