==========================================
bhangra-css interface
==========================================

1. Ports
========

Every port is registered at the pin, with no logic between the pin and its
register. The stream ports and the strobe are timed against clk, the
register port against reg_clk. The table below lists the ports.

=============  =====  =====  =========  ==========================================
Port           Dir    Bits   Clock      Function
=============  =====  =====  =========  ==========================================
clk            in     1                 main clock, 1.0 GHz
rst_n          in     1                 clk domain reset, active low, asynchronous
in_valid       in     1      clk        an input sample is present
in_i           in     12     clk        input I, two's complement
in_q           in     12     clk        input Q, two's complement
blk_strobe     in     1      clk        block grid strobe from the combiner
out_valid      out    1      clk        an output sample is present
out_i          out    12     clk        output I, two's complement
out_q          out    12     clk        output Q, two's complement
reg_clk        in     1                 register port clock, 100 MHz
reg_rst_n      in     1                 register port reset, active low,
                                        asynchronous
reg_req        in     1      reg_clk    request
reg_we         in     1      reg_clk    1 for a write, 0 for a read
reg_addr       in     8      reg_clk    word address
reg_wdata      in     32     reg_clk    write data
reg_ack        out    1      reg_clk    acknowledge, one cycle
reg_rdata      out    32     reg_clk    read data, valid with reg_ack
scan_mode      in     1                 test mode: 0 in func, 1 in shift
scan_en        in     1                 scan shift enable: 0 in func
scan_in        in     16                scan chain inputs
scan_out       out    16                scan chain outputs (tied low in RTL)
=============  =====  =====  =========  ==========================================

Cycle numbering follows the specification: cycle c ends at rising edge c,
inputs driven during cycle c are captured at edge c, and an output that is
high during cycle c is captured by the receiver at edge c.

2. Streams
==========

2.1 Input
---------

A sample is offered by holding in_valid high for one cycle with in_i and
in_q. Samples are expected every second cycle, in either phase. After the
schedule starts at cycle S0, the pair j of input block m covers cycles
S0 + 1024 m + 2 j + 1 and S0 + 1024 m + 2 j + 2. The outcomes of the stream
faults are listed below.

=======================================  =====================================
Input                                    Outcome
=======================================  =====================================
in_valid before the first strobe         ignored
in_valid while rst_n is low, or before   ignored
cycle K_RESET after its release
one in_valid in a pair                   taken as sample j of the block
no in_valid in a pair                    sample 0, STATUS.SHORT set
two in_valid in one pair                 first taken, second dropped,
                                         STATUS.EXTRA set
in_valid in the other phase than the     taken, STATUS.SLIP set
previous sample
=======================================  =====================================

2.2 Output
----------

out_valid is high in the cycles S0 + 3645 + 1024 m + 2 n (m >= 0, n = 0 to
511) and low in every other cycle. out_i and out_q change only with
out_valid, and are 0 from rst_n until the first output sample. The latency
is 4,156 cycles (doc/spec.rst, section 5.3). For the first output block the
overlap tail is zero, and after rst_n every bin is muted until a commit takes
effect, so zero input gives exactly zero output.

2.3 Block strobe
----------------

blk_strobe is taken once for every cycle in which it is high, from cycle
K_RESET = 3 after rst_n is released. The first strobe taken after rst_n
starts the schedule (S0). Later strobes are judged against the grid.

=======================================  =====================================
Strobe                                   Outcome
=======================================  =====================================
first strobe after rst_n                 sets S0; an armed commit is accepted
                                         and used from output block 0
on the grid, commit armed                accepted; the switch is pending until
                                         the next remap pass boundary
on the grid, nothing armed               no effect
on the grid, switch pending              no effect (nothing is armed then)
off the grid                             ignored, STATUS.OFFGRID set
high for two cycles                      the first as above, the second off
                                         the grid
=======================================  =====================================

For a strobe accepted in cycle S = S0 + 1024 M with M >= 2, the first output
sample computed with the new table appears in cycle S + 1,597. For M = 0 and
M = 1 the new table is used from output block 0, whose first sample appears
in cycle S0 + 3,645.

The combiner sends blk_strobe only to start the schedules and to switch
tables, and sends a switch strobe only after software has read COMMIT.ARMED
as 1 on all eight instances. All instances armed before one strobe then
change on the same output sample.

3. Register port
================

3.1 Protocol
------------

The master raises reg_req together with reg_we, reg_addr and, for a write,
reg_wdata, and holds all four stable until it samples reg_ack high. reg_ack
is high for exactly one reg_clk cycle. For a read, reg_rdata carries the data
in that cycle and holds it until the next acknowledge or a reset of the
handshake, which clears it to 0. In the cycle after it samples reg_ack, the
master either lowers reg_req or presents the next request. The port takes
one request at a time, each exactly once.

An access passes into the clk domain and back. It takes about six reg_clk
cycles. An access to the table words (SLOT_WORD, ACTIVE_WORD) also waits for
a cycle in which the remap does not read the slot macro, which is at most a
few clk cycles. Accesses to SLOT_START, SLOT_WORD, ACTIVE_START, ACTIVE_WORD
and writes of COMMIT are held while a table switch is pending: at most 540
clk cycles after a strobe accepted at M >= 2, and until cycle S0 + 2,584
for the first strobe of a schedule and the one after it, which is up to
2,600 cycles after the first strobe (doc/spec.rst section 6). A read of
COMMIT is answered at once and shows PENDING.

3.2 Resets
----------

reg_ack stays low while the handshake is in reset, which it is from the
third reg_clk edge after either rst_n or reg_rst_n falls until the fourth
reg_clk edge after both are high again. At the first two edges reg_ack can
still rise, for an access that was carried out before the reset came.
Edges are counted from the later pin's rise, and while reg_clk is stopped
no edge counts. A request that is raised or held during a reset is taken at
the fifth reg_clk edge and carried out once.

The master holds a request whose acknowledge the reset cut off, as in 3.1.
A read is then carried out again. A write that was carried out before the
reset is acknowledged after it without being carried out a second time,
unless rst_n was asserted, after which the write is carried out on the
reset map. A request that the master changes, or lowers and raises again,
during the reset is a new request. After a reset, an access to the table
words, SLOT_START, ACTIVE_START or COMMIT can wait until the pass boundary
for a table access that the reset cut off; other accesses do not wait
(doc/spec.rst section 10.2).

reg_rst_n alone touches no register of the map. The effect of rst_n on the
map is given by the reset values below; the fields marked "kept" are not
changed by either reset.

3.3 Register map
----------------

Addresses are word addresses. Unmapped addresses read as 0 and ignore
writes; they are acknowledged like mapped ones. The map is listed below.

=========  ================  ======  ===========================================
Address    Name              Access  Function
=========  ================  ======  ===========================================
0x00       ID                RO      block identity
0x01       COMMIT            RW      table commit and switch state
0x02       STATUS            RW1C    sticky faults and live state
0x03       SCRATCH           RW      free register for software
0x40-0x5F  SLOT_START[j]     RW      START of staged entry j
0x60-0x7F  SLOT_WORD[j]      RW      END, OFFSET, TRIM, ENABLE of staged
                                     entry j
0x80-0x9F  ACTIVE_START[j]   RO      START of active entry j
0xA0-0xBF  ACTIVE_WORD[j]    RO      END, OFFSET, TRIM, ENABLE of active
                                     entry j
=========  ================  ======  ===========================================

The fields of each register are given in the tables that follow. Bits not
listed read as 0 and ignore writes.

ID (0x00), read only.

=======  ========  =======  =============================================
Bits     Field     Reset    Meaning
=======  ========  =======  =============================================
31:16    CODE      0x4353   block code
15:8     VERSION   0x01     register map version; 0x02 in revision 3
7:0      NLOG2     N_LOG2   transform length, log2 (10)
=======  ========  =======  =============================================

COMMIT (0x01).

=======  ==============  ======  =======  ========================================
Bits     Field           Access  Reset    Meaning
=======  ==============  ======  =======  ========================================
0        HALF            W       -        half to activate; a write arms a commit
                                          unless that half is active, armed or
                                          pending
0        ACTIVE_HALF     R       0        half in use by the remap
1        ARMED           R       0        a commit is armed and waits for a strobe
2        PENDING         R       0        a strobe was accepted and the switch
                                          waits for the pass boundary
3        TARGET_HALF     R       0        half that the armed or pending commit
                                          activates, and the last target while
                                          nothing is armed or pending
=======  ==============  ======  =======  ========================================

STATUS (0x02). The sticky bits are set by hardware and cleared by writing 1.

=======  ========  ======  =======  ================================================
Bits     Field     Access  Reset    Meaning
=======  ========  ======  =======  ================================================
0        OFFGRID   RW1C    0        a strobe off the grid was ignored
1        SHORT     RW1C    0        a pair had no sample
2        EXTRA     RW1C    0        a second sample in one pair was dropped
3        SLIP      RW1C    0        a sample came in the other phase
4        CLIP      RW1C    0        revision 3 only: an output sample was
                                    saturated in I or Q (doc/spec.rst
                                    section 16.2); reads 0 and ignores
                                    writes in the base and revision 2
8        STARTED   R       0        the schedule has started
9        MUTED     R       1        no entry of the active half is enabled
=======  ========  ======  =======  ================================================

SCRATCH (0x03).

=======  ========  ======  =======  ======================================
Bits     Field     Access  Reset    Meaning
=======  ========  ======  =======  ======================================
31:0     VALUE     RW      0        free for software
=======  ========  ======  =======  ======================================

SLOT_START[j] (0x40 + j) and ACTIVE_START[j] (0x80 + j).

=======  ========  ======  =======  ======================================
Bits     Field     Access  Reset    Meaning
=======  ========  ======  =======  ======================================
9:0      START     RW/RO   kept     first output bin of slot j
=======  ========  ======  =======  ======================================

SLOT_WORD[j] (0x60 + j) and ACTIVE_WORD[j] (0xA0 + j).

=======  ========  ======  =======  ===========================================
Bits     Field     Access  Reset    Meaning
=======  ========  ======  =======  ===========================================
9:0      END       RW/RO   kept     last output bin of slot j (modulo N)
19:10    OFFSET    RW/RO   kept     source bin = output bin + OFFSET, modulo N
27:20    TRIM      RW/RO   kept     level, 128 is unity, 0 mutes the slot
31       ENABLE    RW/RO   0        a write with 1 enables entry j, with 0
                                    disables it
=======  ========  ======  =======  ===========================================

A read of SLOT_WORD or ACTIVE_WORD returns the END, OFFSET and TRIM last
written to that entry, whatever ENABLE is. START, END, OFFSET and TRIM are
undefined after power-up until written.

3.4 Map of revision 3
---------------------

Revision 3 (doc/spec.rst section 16) changes two fields of the map and
nothing else. Software tells the revisions apart by ID.VERSION. The
fields that differ are listed below beside the released map of the base
and revision 2.

==============  =========================  =======================================
Field           Base and revision 2        Revision 3
==============  =========================  =======================================
ID.VERSION      0x01                       0x02
STATUS bit 4    reads 0, writes ignored    CLIP, RW1C, reset 0: an output sample
                                           was saturated in I or Q. Set one clk
                                           cycle after the sample leaves on out_i
                                           and out_q; a set wins over a clear in
                                           the same cycle; cleared by rst_n, not
                                           by reg_rst_n
==============  =========================  =======================================

3.5 Map of revision 4
---------------------

Revision 4 (doc/spec.rst section 21) adds two registers to revision 3's
map and changes the version. The addresses that revision 3 leaves
unmapped, other than 0x08 and 0x09, stay unmapped. The fields that
differ are listed below.

==============  =========================  =======================================
Field           Revision 3                 Revision 4
==============  =========================  =======================================
ID.VERSION      0x02                       0x03
SLOT_MODE       0x08 unmapped              bit 0 INVERT of the staged half, RW,
                                           reset 0 by rst_n, kept by reg_rst_n
ACTIVE_MODE     0x09 unmapped              bit 0 INVERT of the active half, RO,
                                           reset 0 by rst_n, kept by reg_rst_n
==============  =========================  =======================================

Bits 31:1 of both registers read 0 and ignore writes. Both are table
accesses: they are held with reg_ack low while a switch is pending and
carried out after the pass boundary, so a commit switches the slots and
their INVERT together, and after the switch SLOT_MODE shows the half
that was active before it.

4. Outcomes where requests meet
===============================

The table below gives the outcome wherever two requests can meet on one
address or resource. Where the order is free, it says so.

=============================================  =================================================
Case                                           Outcome
=============================================  =================================================
write to the staged table while a commit is    allowed; the entry is part of the table that the
armed                                          next accepted strobe activates
write to the staged table that meets the       written to exactly one half, either the one
strobe cycle                                   that the strobe activates or the new staged
                                               half. Which of the two is free
write to the staged table after an accepted    held with reg_ack low until the pass boundary,
strobe, before the pass boundary               then written to the new staged half (the old
                                               active table)
read of the active table across a switch       held while the switch is pending; once the
                                               boundary has passed it returns the new table.
                                               A read executed before the strobe returns the
                                               old table; which of the two a read that meets
                                               the strobe cycle sees is free
COMMIT naming the active half                  ignored
COMMIT repeated (same half)                    no effect beyond the first
SLOT_MODE write after an accepted strobe,      held with reg_ack low until the pass boundary,
before the pass boundary (revision 4)          then written to the new staged half
strobe with nothing armed                      no effect
strobe off the grid                            ignored, STATUS.OFFGRID set
port access and remap read of the slot macro   the remap always wins; the port access waits
in one cycle                                   for the next free cycle
request during rst_n or reg_rst_n              held with reg_ack low, carried out once both
                                               domains are out of reset
request in the first cycle after a reset ends  taken and carried out normally
STATUS write of 1 in the cycle that sets the   the bit stays set (set wins); for CLIP in
same bit                                       revision 3 as well
non-ascending starts                           the search rule decides: bin k belongs to the
                                               highest enabled j with START <= k, else to the
                                               highest enabled j
overlapping slots                              bins from the later slot's START on belong to
                                               the later slot
slot spanning bin 0 (START > END)              bins START to N-1 and 0 to END are inside
TRIM 0                                         the slot's bins are exactly zero
no entry enabled in the active half            every bin is zero, STATUS.MUTED is 1
=============================================  =================================================
