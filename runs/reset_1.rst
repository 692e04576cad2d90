==========================================
bhangra-css register port reset runs
==========================================

1. Runs
=======

These runs made the layouts up to commit 1853c49, whose documents the
sections below cite. Revisions 2 to 4 of these runs stand on release
1.7's base. runs/reset_2.rst replaces them with revisions on the present
base.

The register port's handshake broke three rules of the interface after a
short reset pulse, a reset with reg_clk stopped, and a cut-off table
write around a switch (doc/spec.rst section 10.2 gives the rules the RTL
now meets). Every level carries the same handshake, so the change reaches
all eight: the base, the grade and the three derivatives are laid out
again from the changed RTL, and revisions 2 to 4 take it as an all-layer
ECO on release 1.7's revision 2 (doc/floorplan.rst section 20). The runs
are listed below.

==============  =============================================================
Run             What was run
==============  =============================================================
reset-bench-1   the new reset bench (tb/unit/css_regs_reset_tb.sv) on the
                RTL of release 1.7: all seven cases fail
reset-bench-2   the bench on 1215375, the first mend: five cases pass
reset-bench-3   the bench on 3860708 and later: seven of seven, on rtl/ and
                on the patched copies of revisions 3 and 4 and both later
                derivatives (make unit, make regs-reset-levels)
reset-so-0      whole sign-off of the base laid out from 3860708, without
                --record: 28 passed, the record check failed
r17-1           release 1.7's base and revision 2 rebuilt from that
                release's RTL and constraints (make r17-base eco)
reset-1         the eight layouts of e004184 and later, built with 8
                threads: make final, grade-gds, compact-gds, lp-gds,
                m11-gds, rev2, rev3 and rev4
reset-so-1      whole sign-off run of each level of reset-1 with --record,
                one at a time, from af5860a on
reset-own-1     the own checks of each level of reset-1, and the own port
                query on each with its sign-off run's extraction
clone-1         the layouts of release 1.7's base and revision 2 and of
                reset-1 rebuilt in a clean checkout of e8e8bc4
==============  =============================================================

2. The faults and the mend
==========================

reset-bench-1 ran the bench in its own clone on release 1.7's RTL. Each
case failed as the fault predicts:

================  =========================================================
Case              Result on release 1.7's RTL
================  =========================================================
idle_release      an ENABLE read 1 after 3 of 200 forced power-up states
pulse_read        the STATUS read after the pulse answered after 54 to 55
                  reg_clk cycles at 15 of 16 leads
pulse_write       the same, and the word in both halves at 14 leads
rst_cut_scratch   SCRATCH written after rst_n at 21 of 32 pulses
rst_cut_slot      ENABLE set after rst_n at 21 of 32 pulses
rst_cut_commit    ARMED after rst_n at 21 of 32 pulses
cut_write         the word in both halves at the lead whose acknowledge
                  the remap holds to the pass boundary
================  =========================================================

The clk side of the handshake took its hold from the level of the
reg_clk side's reset, which that side asserts only at its second reg_clk
edge, or never while reg_clk is stopped. The mend gives css_rst_sync a
released output and lets the clk side leave reset only after it has seen
released low and then high (1215375). A write that a reset cut off after
it was carried out is not carried out again: the reg_clk side marks a
request taken while the previous one is unanswered, and the clk side
drops the marked repeat of its recorded write.

reset-bench-2 on 1215375 left two cases failing at the leads where the
remap holds the acknowledge of an access taken just before the strobe.
The bench's master there presents the STATUS read in place of its
request without lowering reg_req. The STATUS read waited for the held
table access until the pass boundary (54 cycles), and in pulse_write it
was taken as the repeat and read 0. 3860708 drops a repeat only when it
equals the recorded write, clears the mark once reg_req is seen low, and
lets an access that needs no table bus pass a held one. Its unit
comparison needs table bus data bits 30:28, which synthesis had removed
as unused. reset-bench-3 then passed every case on every level's RTL::

    idle_release     PASS  200 power-ups, 0 enables, 0 COMMIT and 0 SCRATCH not 0
    pulse_read       PASS  16 of 20 leads before the strobe, 2 with reg_ack held to the switch, 16 pulses
    pulse_write      PASS  16 of 20 leads before the strobe, 1 with reg_ack held to the switch, 16 pulses
    cut_write        PASS  16 of 20 leads before the strobe, 1 with reg_ack held to the switch, 48 cuts, 3 before reg_ack

The unit bench css_ctrl_regs_bench.sv follows the top's reset wiring.
Its stall check now expects one bus write after reg_rst_n instead of
two, because the held request is no longer carried out a second time;
its other checks are as before, and all four unit benches pass.

3. Layouts
==========

reset-so-0 judged the base laid out from 3860708: 28 items passed, and
the record check failed on one figure that the change moves::

    fail excepted_endpoints: 1394, recorded as 1392 (within 0.02)

cross_repeat was then given the crossing bound of the other held
request bits (e004184). That line names a register that release 1.7's
netlist lacks, so r17-1 builds release 1.7's base and revision 2 from
that release's constraints as well as its RTL (2e67837, af5860a). Both
rebuilt to their released DEFs, 661b1a5e and 579fecf4.

On revision 2 of release 1.7 the change derivation gave::

    cells added 98, pins connected 47, nets added 103
    CHANGE PASS 10926 registers equal to the synthesis over 4096 random patterns

make rev2-change-demo, with the seen flag left out, gave CHANGE FAIL on
2 registers (u_rst_hs_clk.aligned and u_rst_hs_clk.seen). Revision 4's
derivation on the changed revision 3 first failed (CHANGE FAIL on 16
registers of the IFFT's last stage), because it spliced revision 3's
CLIP register into chain 0 at a buffer that also drives functional
logic. Both derives now cut a chain only where the net to scan_out
serves the port alone (6c5d008), and revision 4 gives CHANGE PASS on
10,936 registers. The router's figures of reset-1 are listed below
(setup at SS, hold at FF).

==============  ==========  ==========  ========  ===========================
Level           DEF         Setup (ps)  Hold      Note
                                        (ps)
==============  ==========  ==========  ========  ===========================
base            97fa9ac6    +22.4       +8.9      laid out again
grade 1100      014a3312    +21.6       +7.4      laid out again
compact         d2c5d011    +32.5       +9.1      laid out again
low-power       125432f5    +30.4       +7.3      laid out again
eleven-macro    a4d4bddf    +25.7       +8.3      laid out again
revision 2      375343a8    +32.7       +8.9      98 cells added, 222 nets
                                                  routed again, nothing to
                                                  repair
revision 3      08b2d7e8    +32.7       +8.9      revision 3's table on it
revision 4      2a22def7    +32.7       +8.9      99 cells added, 228 nets
==============  ==========  ==========  ========  ===========================

A clean checkout of e8e8bc4 with an empty HOME (run clone-1)
rebuilt release 1.7's base and revision 2 and all eight layouts with the
same SHA-256 sums as above, in about 23 minutes. Later commits change no
input of a layout.

4. Proofs
=========

The D comparison of each derive is random, not a proof. The sign-off
command's equiv check compared every routed netlist with its level's
synthesis and passed 6 of 6 items in every level (with scan_en = 0), and
the equivalence checker proved every level's synthesis equal to its RTL
(the own equivalence and synthesis-proof checks). For revision 2 the own
check used to be the checker's search from the routed netlist itself. On
the changed revision 2 that search ended without an answer, after 747 s
with the base's new synthesis as hints and after 803 s with release
1.7's, from which the netlist descends, with 84 registers of the RTL left
unpaired (tools/README.rst section 4 quotes the verdict). Revision 2 is
therefore proved as revisions 3 and 4 are, through its synthesis, and its
own check proves the base's synthesis.

5. Sign-off and own checks
==========================

reset-so-1 ran the whole sign-off command with --record on each level,
one at a time, for 533 to 1,036 s each. Revision 2's first run failed
the frozen check on the clock tree, because its three new reg_clk
flip-flops are new sinks of two leaves; the configuration now keeps
ports and outline and leaves the tree to the clock checks (6b4c5d7), and
the second run passed. Every level ended with SIGNOFF PASS, as the
README lists. The main figures against release 1.7 are listed below.

============  ================  ================  ================  ==============
Level         Setup SS (ps)     Hold FF (ps)      Power (mW)        Synthesis cells
============  ================  ================  ================  ==============
base          +42.2 to +40.0    +8.8 to +8.4      108.72 to 108.77  54,861 to 54,887
revision 2    +42.2 to +42.6    +8.7 to +8.8      108.7 to 108.74   the base's
revision 3    +42.2 to +42.6    +8.7 to +8.8      108.7 to 108.74   54,990 to 54,802
grade 1100    +30.6 to +27.2    +8.3 to +6.0      120.02 to 119.58  56,794 to 55,060
compact       +37.4 to +38.5    +4.9 to +8.4      108.69 to 108.58  54,666 to 54,883
low-power     +36.0 to +35.4    +8.7 to +7.0      89.62 to 89.75    55,795 to 55,208
eleven-macro  +30.3 to +30.8    +7.4 to +7.8      85.80 to 85.72    55,592 to 55,699
revision 4    +42.3 to +42.7    +8.1 to +8.8      108.75 to 108.75  54,936 to 55,009
============  ================  ================  ================  ==============

The change adds eight registers in every level, and every level's
record moves excepted_endpoints by 2 and timed_endpoints by 32. The
mutant runs give 29 of 30 and 17 of 20 in every level. The new survivor,
101, takes synced out of u_rst_hs_reg's released::

    survivor 101 (control): rtl/css_rst_sync.sv:53: u_rst_hs_reg.synced stuck at 1 in 'synced & retimed', in the logic of u_rst_hs_reg.released

The reset bench's seven cases passed on it, because the repeat rule
still lets a held write take effect once. The case double_pulse was
added for it and fails on the mutant at 7 of 40 gaps (make
regs-reset-mutant, tests/mutants/101.patch). Given to the sign-off
command as an extra bench, the reset bench did not build in the mutant
run, whose copy of the design lacks the top's hierarchy that the case
reads (Can't find definition of 'u_regs'), so 101 stays a survivor of
the sign-off's count.

The ECO check now lets a revision append flip-flops that the base lacks.
make eco-check-append-demo gives the base one of them as well, and the
check must fail (it names 1 of the base's appended on chain 15).

All 88 own checks of reset-own-1 passed: 9 for the base, 10 for
revision 2, 12 for revision 3, 11 for each of the grade and the three
derivatives, and 13 for revision 4. The own port query gave the
scan-input hold below, against the project's +8 ps for the three levels
that carry it.

============  ===============  ================  ================
Level         Scan-input hold  Streams in (ps)   Streams out (ps)
              FF (ps)        
============  ===============  ================  ================
base          +15.2            +354.6            +377.7
revision 2    +8.9             +261.7            +183.6
revision 3    +9.2             +263.0            +182.3
grade 1100    +12.7            +163.6            +103.0
compact       +9.3             +266.0            +220.6
low-power     +23.9            +283.5            +216.5
eleven-macro  +20.3            +274.0            +219.0
revision 4    +9.0             +261.7            +183.5
============  ===============  ================  ================

6. Open
=======

* Revisions 2 to 4 are proved only through their synthesis (section 4).
* Mutant 101 stays a survivor of the sign-off's count (section 5).
* A STATUS or SCRATCH write that a second reset cuts off while a table
  access from before the first is still held is carried out again
  (doc/spec.rst section 10.2). No test covers it.
* The gates that fed only the old D inputs of the changed registers in
  revisions 2 to 4 stay in place without loads.
* No scan test patterns exist for the new chains, and neither later
  derivative's steady-window power was measured on its new layout.
* No make signoff in a clean checkout was run on this state.
