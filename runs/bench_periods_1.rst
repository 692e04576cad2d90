==========================================
bhangra-css testbench at other clk periods
==========================================

1. Runs
=======

The speed grade 1100 runs revision 3's function with clk at 909 ps
(doc/spec.rst section 17), and its testbench is frozen for the grade once
it holds at any period. The bench was written for clk at 1.0 ns, where
reg_clk is exactly ten clk cycles. No RTL or layout script changed, so
the released layouts were rebuilt and compared. The runs are listed below.

=========  =====================================================================
Run        What was run
=========  =====================================================================
tbp-0      the workload at 0.909 ns with the bench of release 1.2, as it
           stood at commit b0e41c8, built with Verilator
tbp-1      make grade-bench at commit 9c93b7e: exact clk period, the rest of
           the bench and revision 3's patch as released
tbp-2      the final bench: make bench-periods at 1.0, 0.909, 0.937 and
           1.25 ns, make grade-bench and make rev3-clip-probe at commit
           21211c8 (bench-periods as committed next), and the sign-off
           groups lock, design, bench, coverage, mutants and gatesim of the
           base and revision 2 at b2640ab (the final base bench) and of
           revision 3 at 21211c8
tbp-3      revision 3's four-state check (eco/rev3/fourstate.patch) on the
           rebuilt synthesis of the patched RTL
layouts-5  the three layouts rebuilt from commit 9c93b7e in a new build
           folder (make final eco rev3, 4 threads, 299 s); the final DEFs
           are byte for byte those of release 1.2, so the table of runs
           repeats no figure for it
=========  =====================================================================

2. Cause and fix
================

Rate. clk was made by waiting period / 2 at 1 ps precision, so 454.5 ps
became 455 ps and clk ran at 910 ps. tbp-0 printed::

    FIGURE msps 549.5
    [18426] ERROR throughput 549.5 MS/s over 4096 samples, expected 550.1

The bench now steps in 100 fs and takes the period as whole picoseconds,
failing on any other value, so both half periods are exact. reg_clk's
edges lie 0.2 ps off the half-picosecond grid of clk and never meet one.

Ratio. With the exact clock, tbp-1 failed two runs at 0.909 ns::

    fail run/test=r4_replay: BENCH FAIL, after: [9376] ERROR repeated commit of the new active half had no effect: 0x01 reads 00000003
    fail run/test=registers: BENCH FAIL, after: [48182] ERROR CLIP trials cover 17 to 21 cycles ahead with 1 gaps

In r4_replay, start_background returned before or after the falling edge
of reg_clk that raises the request, depending on the phase, so the cut by
reg_rst_n came one reg_clk cycle early at 0.909 and 1.25 ns, before the
commit had reached the clk side. The design then carried the held commit
out once after the reset, as doc/interface.rst section 3.2 requires, and
the bench's expectation was wrong. The audit of the whole bench found five
more items that leaned on the ratio (tb/README.rst section 1.3). The most
serious was the power-up reset, which covered two or three reg_clk edges,
so the register port monitor had never started in ten of the twelve runs.
It now runs in every run, and a run without it fails.

Revision 3's CLIP trials took their offsets from the phase of reg_clk,
which moves by four cycles per plateau only at a ratio of ten. At
0.909 ns both schedules gave the same five offsets. The bench now
stretches one low phase of reg_clk before each trial and places the
raise itself (tb/README.rst section 8.3). The trials at 0.909 ns are
listed below, before (tbp-1) and after (tbp-2). Read is the CLIP that a
read raised u cycles ahead of the first saturated sample returned, keep
the CLIP that a clear raised u cycles ahead of the last one left.

=====  ============================  ============================
u      Before: read / keep           After: read / keep
=====  ============================  ============================
17     1 / --                        1 / 0
18     1 / 0                         1 / 0
19     1 / 0                         1 / 0
20     1 / 0                         1 / 0
21     0 / 1 (read 20 saw 1 too)     0 / 1, the clear met the set
22     -- / 1                        0 / 1
23     --                            0 / 1
24     --                            0 / 1
25     --                            0 / 1
26     --                            0 / 1
=====  ============================  ============================

Before, the read 20 cycles ahead and the clear 21 cycles ahead both saw
CLIP, because the raise fell at a different point of the clk cycle in each
trial, so the decode latency moved between 20 and 21 cycles.

The two gaps that the revision 3 record listed are closed. The trials
require the clear to meet the set at exactly u = L, the decode latency,
which pins the edge that sets CLIP from the ports. The probe bench checks
out_clip and sticky[4] edge by edge. Two short schedules assert rst_n in
the cycle of a saturated sample and one cycle ahead of it. Fault copies of
the patched RTL (tb/README.rst section 8.4) showed that the bench of
release 1.2 passed with CLIP set one edge early or late, with out_clip
unreset and with a set that wins over the reset, and that the present
bench or the probe fails on each.

3. Results
==========

The table below gives the verdicts of make bench-periods in tbp-2, the
twelve runs of design.json on rtl/ with the base bench and on the patched
RTL with revision 3's bench.

=========  ==========  ==========  ==========  ==========  =================
Bench      1.0 ns      0.909 ns    0.937 ns    1.25 ns     FIGURE msps
=========  ==========  ==========  ==========  ==========  =================
base       12 pass     12 pass     12 pass     12 pass     500.0, 550.1,
                                                           533.6, 400.0
rev. 3     12 pass     12 pass     12 pass     12 pass     the same
=========  ==========  ==========  ==========  ==========  =================

FIGURE latency_cycles was 4156 in every workload run. The CLIP trials of
revision 3 printed the following::

    1.0 ns    CLIP trials 15 to 24 cycles ahead: the clear 19 cycles ahead met the set and lost
    0.909 ns  CLIP trials 17 to 26 cycles ahead: the clear 21 cycles ahead met the set and lost
    0.937 ns  CLIP trials 16 to 25 cycles ahead: the clear 20 cycles ahead met the set and lost
    1.25 ns   CLIP trials 12 to 21 cycles ahead: the clear 16 cycles ahead met the set and lost

make grade-bench ran the grade's configuration at 0.909 ns::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 44 s
    figures: bench_latency_cycles=4156 bench_msps=550.1

make rev3-clip-probe printed PROBE PASS and BENCH PASS at 1.0 and
0.909 ns, with 57,052 and 58,448 edges of sticky[4] checked, 25 sets, 22
clears, 3 sets in the decode cycle of a clear and one internal reset each
with out_clip high and on the load of a saturated flag.

The sign-off groups of tbp-2 ran on the layouts of layouts-5, whose final
DEFs have the SHA-256 sums of release 1.2 (runs/rev3_1.rst section 7).
Each ended with SIGNOFF PARTIAL and every group passing. The figures are
listed below. They equal those of release-4 (runs/rev3_1.rst section 7),
and each of the 54 drawn mutants of each configuration has the same
verdict as there.

=====================  ====================  ====================  ====================
Check                  Base                  Revision 2            Revision 3
=====================  ====================  ====================  ====================
bench                  16 of 16              16 of 16              16 of 16
coverage, lines        949 of 957 (99.2%)    949 of 957 (99.2%)    958 of 966 (99.2%)
coverage, branches     453 of 458 (98.9%)    453 of 458 (98.9%)    457 of 462 (98.9%)
mutants, all           29 of 30              29 of 30              29 of 30
mutants, control       18 of 20              18 of 20              18 of 20
gatesim                24 of 24              24 of 24              24 of 24
run time               3 min 34 s            3 min 42 s            3 min 57 s
=====================  ====================  ====================  ====================

The survivors are the three known ones of tb/README.rst section 6
(rtl/css_cmul.sv:96, rtl/css_fft.sv:173 and rtl/css_remap.sv:527).
The README's table of targets gave 17 of 20 for the base's control logic
from spares-so-1; release-4 and tbp-2 both catch 18.

CI (.ci/run on a clean checkout of commit 3495e4c, with an empty HOME)
passed in 530 s, with the grade's bench, revision 3's bench and the probe
bench among its steps.

tbp-3 printed FOURSTATE PASS on the patched RTL and on its synthesis, with
ID 0x4353020A read.

4. Not run, and limits
======================

* The grade has no netlist or layout yet, so its four-state check, its
  gatesim, its goals (G3 of doc/design_review.rst) and everything after
  synthesis were not run.
* The whole sign-off of the three revisions was not run again, since no
  RTL, constraint or layout script changed and layouts-5 reproduced the
  released DEFs byte for byte.
* The bench holds from 0.774 to 2.5 ns for all twelve runs. Below
  0.774 ns, r3_switch, r6_mute and r5_cadence run out of cycles for
  their register accesses and fail with "test flow late" (tb/README.rst
  section 4). Revision 3's trials need 0.7 ns or more.
* The trials take the decode latency of the register port from its
  structure. A design with another latency fails the run rather than
  passing it. From the ports alone, a decode one cycle later cannot be
  told from a set one edge earlier; the probe bench tells them apart, and
  the sign-off command does not run it.
* The unit, scan and four-state benches have fixed clocks and take no
  period. The four-state bench's reset of 64 clk cycles gives reg_clk six
  edges at 1 ns and would have to be looked at again if that bench were
  run at another period.
