==========================================
bhangra-css register port repeat runs
==========================================

1. Runs
=======

The repeat rule of the register port (doc/spec.rst section 10.2) failed
where two resets follow each other. A write that the port took after an
acknowledged one could be lost, a table write cut off twice landed in
both halves, and a STATUS write cut off while a table access was held was
carried out again. The clk side compared a marked repeat with the table
bus registers, which DECODE loads in reset and with the unmapped address
of a dropped repeat, and which a held table access keeps. The mend keeps
the last write carried out in registers of its own and clears the record
whenever the reg_clk side takes another request. Every level carries the
change, so the base, the grade and the three derivatives are laid out
again from the changed RTL, and revision 2 is once more the output-bus ECO on the base, under revision
3's table and revision 4's change. The runs are listed below.

==============  =============================================================
Run             What was run
==============  =============================================================
repeat-bench-1  the reset bench with four new cases on the RTL of 1853c49:
                the four new cases fail, the first eight pass
repeat-bench-2  the bench on 13bff81 and later: twelve of twelve on rtl/ and
                on the patched copies of revisions 3 and 4 and both later
                derivatives (make unit, make regs-reset-levels), and
                mutants 101, 102 and 112 caught (make regs-reset-mutant)
repeat-1        the eight layouts of 65a0f52 and later, built with 8 threads: make
                final, gds, rev2, rev3, rev4, grade-gds, compact-gds, lp-gds
                and m11-gds
repeat-so-1     whole sign-off run of each level of repeat-1 with --record,
                one at a time
repeat-own-1    the own checks of each level of repeat-1, and the own port
                query on each with its sign-off run's extraction
clone-2         the eight layouts of repeat-1 rebuilt in a clean checkout of
                b8395ed with an empty HOME
==============  =============================================================

2. The faults and the mend
==========================

repeat-bench-1 swept a second reg_rst_n pulse around the edge that takes
a write, each point from its own power-up (tb/README.rst section 10).
On the RTL of 1853c49 the cases failed as below.

=================  =========  =============================================
Case               Failed     What came out
=================  =========  =============================================
lost_next_write    4 of 40    SCRATCH read W after A was acknowledged
table_write_twice  29 of 40   X in both halves after the switch
status_repeat      24 of 24   the repeat cleared OFFGRID again
same_write_again   95 of 164  the second, equal STATUS write acknowledged
                              without being carried out
=================  =========  =============================================

The last case is not in the list of faults that the bench started from.
It was added because, by reasoning and not by a run, a record that is
cleared only when the clk side itself takes another request would still
fail it: the reg_clk side can take a request in the two reg_clk edges
between a fall and its own reset, while the clk side is already in
reset, and that request, equal to the recorded write, would then be
taken for its repeat. 13bff81 keeps address and data of the last write
carried out (last_valid, last_addr, last_wdata), never loads them from a
dropped repeat, and clears last_valid at any rise of cross_req for a
request that is not a marked repeat of it, in reset too. repeat-bench-2
then passed every point of every case:

::

    lost_next_write    PASS  40 attempts on 2 phases, second fall 0.25 to 9.75 ns after the edge that takes A, no point failed
    table_write_twice  PASS  40 attempts, second pulse 0.25 to 9.75 ns after the edge that takes X again, 40 cut reg_ack, no point failed
    status_repeat      PASS  24 attempts on 3 phases, second fall 6.25 to 9.75 ns after the edge that takes the STATUS write, no point failed
    same_write_again   PASS  164 attempts on 2 phases, second fall -30.25 to 10.25 ns from the edge that takes the second V, no point failed

The compare of the held request with the record feeds last_valid, which
the crossing bound of the held request bits now covers
(constraints/crossings.sdc).

3. Layouts
==========

The base was laid out again, and revision 2 was made on it by
eco/eco.tcl, as in release 1.7. The base names its nets afresh, so 15
of the 19 nets that revision 3's spares tap have new names.
eco/rev3/find_nets.py found each by its function (one match each, the
clk-side reset among 19 buffers, the SCRATCH and table read selects
among 2, the nearest taken), and make check-nets passed on all 19. The
first route then stopped with 6 pins without an access point, all
nearest pins of branches that the frozen wires shut in. With new anchors
for those, the router left 6 markers of end-of-line spacing at two
branches' pins, which another anchor for one branch and a first for the
other removed (eco/rev3/anchors.txt, seven anchors in all). The
spliced layout then failed its final check::

    final: 1 router markers, 0 antenna violations, 2 wiring faults
    Open spare_c34_lo M1 (164.321, 25.244)

splice.py had removed a tie wire that led to a cut via, and with it the
via onto M3 at its far end, where a via from a kept pin also landed.
It now keeps such a stack and a patch of 54 nm on M2 for its minimum
area, and revision 3 ended clean (0 markers, 0 antenna violations, 0
wiring faults). Revision 4's derivation gave::

    cells added 97, pins connected 100, nets added 121
    CHANGE PASS 10975 registers equal to the synthesis over 4096 random patterns

The router's figures of repeat-1 are listed below (setup at SS, hold at
FF).

==============  ==========  ==========  ========  ===========================
Level           DEF         Setup (ps)  Hold      Note
                (SHA-256)               (ps)
==============  ==========  ==========  ========  ===========================
base            8f9f3c6a    +30.0       +8.9      laid out again
revision 2      3602dbdd    +30.0       +8.9      the output bus moved on the
                                                  base
revision 3      f9251849    +30.0       +8.9      revision 3's table on it
revision 4      e08d970f    +30.0       +8.9      97 cells added, 221 nets
grade 1100      0ca475c1    +28.6       +8.2      laid out again
compact         5357438a    +24.0       +8.4      laid out again
low-power       b225b22a    +24.7       +4.2      laid out again
eleven-macro    2725a1b7    +28.8       +9.3      laid out again
==============  ==========  ==========  ========  ===========================

The own checks rebuilt revisions 3 and 4 once more after a checkout that
renewed the dates of their scripts, and both came out with the same
sums. clone-2 rebuilt all eight layouts in a clean checkout of b8395ed
with an empty HOME, in 798 s, to the same SHA-256 sums as above.

4. Sign-off and own checks
==========================

repeat-so-0, the first whole run of the base, compared the new DEF with
the GDS of the layout before, which make final does not write::

    fail gds/wires: 1136705 wires, vias or pins of the database are missing from the GDS

The drc and lvs checks failed on it, and the other 26 items passed. make
gds wrote the GDS, and repeat-so-1 then ran the whole sign-off command
with --record on each level, one at a time, for 596 to 1,128 s each.
Every level ended with SIGNOFF PASS, as the README lists. Revision 2's
frozen check held ports, clock tree, logic and outline against the base
(4 of 4 items), with 50 cells touched. The main figures against
repeat-so-1's predecessor reset-so-1 are listed below.

============  ================  ================  ================  ==============
Level         Setup SS (ps)     Hold FF (ps)      Power (mW)        Synthesis cells
============  ================  ================  ================  ==============
base          +40.0 to +37.3    +8.4 to +8.6      108.77 to 108.41  54,887 to 54,959
revision 2    +42.6 to +37.3    +8.8 to +8.6      108.74 to 108.43  the base's
revision 3    +42.6 to +37.3    +8.8 to +8.6      108.74 to 108.44  54,802 to 54,864
grade 1100    +27.2 to +36.1    +6.0 to +8.1      119.58 to 119.49  55,060 to 55,337
compact       +38.5 to +28.6    +8.4 to +8.2      108.58 to 108.79  54,883 to 55,115
low-power     +35.4 to +30.1    +7.0 to +2.6      89.75 to 89.75    55,208 to 56,016
eleven-macro  +30.8 to +36.8    +7.8 to +8.6      85.72 to 85.84    55,699 to 55,946
revision 4    +42.7 to +37.3    +8.8 to +8.6      108.75 to 108.45  55,009 to 55,404
============  ================  ================  ================  ==============

Revisions 2 to 4 now share the base's paths, so their setup slack is the
base's. The low-power derivative's hold at FF fell from +7.0 to +2.6 ps
in its new layout, on an internal path, and is met. The mutant runs
give 29 of 30 in every level and 16 of 20, the eleven-macro derivative
15 of 20. The change moves the draw by one, and one survivor is new::

    survivor 101 (control): rtl/css_regs_host.sv:75: the value after 'unanswered <= 1'b0;' inverted, in the logic of u_regs.u_host.unanswered
    survivor 102 (control): rtl/css_rst_sync.sv:53: u_rst_hs_reg.synced stuck at 1 in 'synced & retimed', in the logic of u_rst_hs_reg.released

With the mark kept after an acknowledge, a write presented right after
an equal one without lowering reg_req is dropped. The locked bench does
not catch it, and the reset bench's same_write_again fails on it at all
164 points (make regs-reset-mutant, tests/mutants/101.patch). 102 is the
earlier 101, which double_pulse catches. The eleven-macro level draws one more in the new logic::

    survivor 112 (control): rtl/css_regs_core.sv:113: '!tbl_req' inverted, in the logic of u_regs.u_core.carry

It records a table write while it waits for the bus instead of when it
is put on it, and table_write_twice fails on it at all 40 points
(tests/mutants/112.patch). The sign-off command cannot run the reset
bench, whose double_pulse case reads inside the top, so all three stay
survivors of its count.

All 88 own checks of repeat-own-1 passed: 9 for the base, 10 for
revision 2, 12 for revision 3, 11 for each of the grade and the three
derivatives, and 13 for revision 4. Revision 2's own proof is again the
equivalence checker's search from its routed netlist, which proved it in
31 s. The same search from the routed netlists of revisions 3 and 4
ended without an answer (exit 2): revision 3's after 870 s beside the
sign-off runs and after 687 s alone, revision 4's after 842 s. Revision 4's port query first failed on the extraction
of the earlier sign-off run, which names nets that the new layout lacks
(STA-0100), and passed on repeat-so-1's. The own port query gave the
figures below, against the project's +8 ps of scan-input hold for the
three levels that carry it.

============  ===============  ================  ================
Level         Scan-input hold  Streams in (ps)   Streams out (ps)
              FF (ps)
============  ===============  ================  ================
base          +13.4            +374.0            +377.8
revision 2    +13.4            +273.4            +172.9
revision 3    +13.4            +273.0            +173.3
grade 1100    +12.3            +164.8            +110.0
compact       +8.9             +225.3            +214.6
low-power     +34.5            +271.2            +226.3
eleven-macro  +25.0            +225.5            +192.6
revision 4    +13.4            +273.1            +173.1
============  ===============  ================  ================

5. Open
=======

* Revisions 3 and 4 are proved only through their synthesis, as their
  direct searches ended without an answer (section 4).
* Mutants 101, 102 and 112 stay survivors of the sign-off's count
  (section 4).
* The reset bench's last four cases read only the ports and place their
  pulses from the port's latency on rtl/ (tb/README.rst section 10.4).
* No scan test patterns exist for the new chains, and neither later
  derivative's steady-window power was measured on its new layout.
* No make signoff in a clean checkout was run on this state.
