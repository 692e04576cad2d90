==========================================
bhangra-css release notes
==========================================

1. Releases
===========

bhangra_css is released as a set of signed-off levels built from one
commit. Every release was confirmed by ``make signoff`` in a clean
checkout of its commit, which rebuilds every level from synthesis to
GDS, runs the sign-off command on each configuration and then the own
checks of each level. The releases are listed below with that run and
the record in runs/ that holds its detail.

=======  ====  ========  ===================================  ==========  =====================
Release  Tag   Commit    Levels                               Run         Record
=======  ====  ========  ===================================  ==========  =====================
1.0      --    40843fd   base, revision 2                     release-1   runs/signoff_full.rst
1.1      v1.1  83ef5e8   base and revision 2 with spare       release-2   runs/spares_1.rst
                         cells
1.2      v1.2  f6611b3   base, revision 2, revision 3         release-4   runs/rev3_1.rst
1.3      v1.3  0bb37c1   base, revision 2, revision 3,        release-5   runs/grade_1.rst
                         grade 1100
1.4      v1.4  df1f31c   base, revision 2, revision 3,        release-6   runs/compact_1.rst
                         grade 1100, compact derivative
1.5      v1.5  302f50e   the levels of 1.4 and the            release-7   runs/lp_1.rst
                         low-power derivative
1.6      v1.6  6eb8871   the levels of 1.5 and the            release-8   runs/m11_1.rst
                         eleven-macro derivative
1.7      v1.7  0a2110b   the levels of 1.6 and revision 4     release-9   runs/rev4_1.rst
=======  ====  ========  ===================================  ==========  =====================

Release 1.0 has no tag.

Every level is judged by its own sign-off configuration, as listed below.

==================  ===================================
Level               Configuration
==================  ===================================
base                signoff/bhangra_css.toml
revision 2          signoff/bhangra_css_eco.toml
revision 3          signoff/bhangra_css_rev3.toml
grade 1100          signoff/bhangra_css_1100.toml
compact derivative  signoff/bhangra_css_compact.toml
low-power           signoff/bhangra_css_lp.toml
derivative
eleven-macro        signoff/bhangra_css_m11.toml
derivative
revision 4          signoff/bhangra_css_rev4.toml
==================  ===================================

The table of runs in runs/README.rst lists every run named below with
its netlist, stage and figures.

2. Release 1.0
==============

2.1 Contents
------------

Release 1.0 is commit 40843fd. It holds the base and revision 2. The
base is bhangra_css implemented flat in ASAP7 at 1.0 GHz with 13 SRAM
macros. Revision 2 is an ECO on the base's routed layout for the top's
revised floorplan and budgets (the floorplan, section 12, and the
specification, section 15). It moves the output bus 114.384 um west and
raises the stream budgets to 500 ps in and 550 ps out by adding 50
repeaters, with the clock tree, logic, macros and outline unchanged.

The base passed the whole sign-off command in run signoff-5 and
revision 2 in run eco-so-1, each with SIGNOFF PASS, and every own check
of both passed.

2.2 Release run
---------------

release-1 ran ``make signoff`` once in a fresh clone of 40843fd with an
empty build folder. In 63 minutes it rebuilt synthesis, the base to GDS,
revision 2 with ``make eco`` and the views of both revisions, ran the
whole sign-off command on both configurations and then the own checks
of each revision. It ended with every own check passing (8 for the base,
9 for revision 2) and the two verdicts below::

    SIGNOFF PASS bhangra_css: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check passed on both, with 18 and 19 figures within 2% of
runs/signoff.csv. The clone stood outside the project's parent folder,
where no locked copy of the limits is found, so the lock check was not
applicable.

The runs of this release are listed below with the records that hold
them.

===================================  ========================================
Runs                                 Record
===================================  ========================================
synth-1                              runs/synth_counts.rst
place-0, place-1                     runs/placement.rst
cts-1, cts-2                         runs/cts_1.rst
route-1, route-2                     runs/route_1.rst
trial-1                              runs/cmul_trial.rst
route-3, signoff-1 to signoff-5,     runs/signoff_full.rst
release-1
grid-1, ir-1, grid-2, ir-2           runs/ir_drop.rst
eco-1, eco-2, eco-3, eco-so-1        runs/eco_1.rst (eco-so-1 in section 7)
===================================  ========================================

2.3 Open at release
-------------------

signoff/pending was empty and no open item was listed. The figures
through the memories rest on their typical-only views and are
estimates, and the memories' power is taken from Liberty and the
specification's figures. The sign-off DRC deck ran on 69 of the die's
345 windows, as the command draws them.

3. Release 1.1
==============

3.1 Contents
------------

Release 1.1 is commit 83ef5e8. It adds 36 clusters of 20 spare cells
(720 cells, 0.97% of the other cells' area) to the base, so that a later
change of function can be made in metal only (the floorplan, section
13), and closes both revisions again on that base. RTL, synthesis
netlist, outline, pins, macros, grid, constraints and the ECO script are
those of release 1.0. The base passed the whole sign-off command in run
spares-so-1 and revision 2 in run eco-so-2, each with SIGNOFF PASS.

3.2 Release run
---------------

release-2 ran ``make signoff`` once in a fresh clone of 83ef5e8, beside
the project's folder, with an empty build folder. In 3,453 s (58
minutes) it rebuilt both revisions and their views with the spare lists,
ran the whole sign-off command on both configurations and the own checks
of each. It ended with all 19 own checks passing (9 for the base, 10 for
revision 2) and the two verdicts below::

    SIGNOFF PASS bhangra_css: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check passed in the clone, and the record check passed on both
with 18 and 19 figures within 2% of runs/signoff.csv. The final DEFs of
both revisions equal those of spares-1 and eco-4 byte for byte. CI
(.ci/run on a clean clone of 83ef5e8 with an empty HOME) passed in
795 s, with the spare check on the placed layout and its demonstration
on a copy with one spare input left floating.

The runs of this release are listed below with the record that holds
them.

=================================================  =====================
Runs                                               Record
=================================================  =====================
spares-1, spares-so-1, eco-4, eco-so-2, release-2  runs/spares_1.rst
=================================================  =====================

The spare-cell runs record gives the figures of release 1.0 beside those
of release 1.1 in section 3.

3.3 Open at release
-------------------

signoff/pending was empty and no open item was listed. No metal-only
change had yet been made with the spare cells, so their reach was
judged by the greatest distance to a cluster alone (34.3 um, x plus y).
The spare cells are on no scan chain, so the scan patterns do not test
them. The clock power of the 72 spare flip-flops is inside the sign-off
power figure but was not separated. The figures through the memories
remain estimates.

4. Release 1.2
==============

4.1 Contents
------------

Release 1.2 is commit f6611b3, tagged v1.2. It adds revision 3. On
revision 2's routed layout, 20 spare cells of three clusters are rewired
in metal only to add STATUS.CLIP, a sticky flag for a saturated output
sample, and map version 0x02 (the specification, section 16, and the
floorplan, section 14). No cell was added, moved, removed or resized,
and the GDS differs from revision 2's on V1, M2, V2 and M3 only. The
base and revision 2 are those of release 1.1 and rebuild to the same
DEFs.

Revision 3's whole sign-off run rev3-so-1 ended with::

    SIGNOFF PASS bhangra_css_rev3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

4.2 Release run
---------------

A first release run, release-3, ran ``make signoff`` in a clean checkout
of commit a5068ef. Its three sign-off runs passed, but four own checks
of revision 3 failed (spares_rev3, eco_check_rev3, equivalence_rev3 and
masks_rev3). The proof of revision 3 had been given the patched RTL
through the make variable on which the base's synthesis depends, so the
base was synthesized again from the patched RTL and the net check
refused the new netlist. Commit f6611b3 passes the patched RTL to the
proof in a make variable of its own, and is the release commit.

release-4 ran ``make signoff`` in a clean checkout of f6611b3 in 59
minutes (3,553 s). It ended with exit 0, all 31 own checks passing and
the three verdicts below::

    SIGNOFF PASS bhangra_css: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check passed against runs/signoff.csv (18, 19 and 19
items). The final DEFs of the base and revision 2 are byte for byte
those of release 1.1, and their SHA-256 sums and revision 3's are given
in the revision 3 run record, section 7.

The runs of this release are listed below with the record that holds
them.

===============================================  =====================
Runs                                             Record
===============================================  =====================
rev3-t1, rev3-t2, rev3-1, rev3-so-0, rev3-so-1,  runs/rev3_1.rst
release-3, release-4
===============================================  =====================

4.3 Open at release
-------------------

signoff/pending was empty. The items below stood open. All but the last
are given in section 6 of the revision 3 run record, and the last in the
sign-off notes.

* Revision 3's routed netlist is proved against its RTL only through its
  synthesis, because the direct search ends with no answer.
* The two flip-flops that revision 3 takes into use are on no scan
  chain.
* The net check proves each tapped net alone. The combined set logic is
  proved only by the equivalence checks.
* The sign-off DRC deck samples 69 of 345 windows.
* The bench cannot see the exact clk edge on which CLIP is set.
* The figures through the memories remain estimates.

5. Release 1.3
==============

5.1 Contents
------------

Release 1.3 is commit 0bb37c1, tagged v1.3. It adds the speed grade
bhangra_css_1100, which carries revision 3's function with clk at 909 ps
(550 MS/s), synthesized afresh at that period and laid out on the base's
die (228.96 x 143.10 um) with the stream pins at revision 2's places
(the specification, section 17, and the floorplan, section 15). The
first placement had a WNS of -30.4 ps at SS, inside the 45 ps allowed
before routing, and global routing ended without overflow. The routed
layout met setup and hold with the base's flow and no setting of its
own, so no RTL move was needed.

The testbench is the one frozen at commit 3495e4c and is unchanged. The
grade's constraints are constraints/func_1100.sdc and shift_1100.sdc,
its settings flow/settings_1100.tcl, and its views are written by
``make views`` into build/views/grade.

The grade's whole sign-off run grade-so-2 (with --record) ended with::

    SIGNOFF PASS bhangra_css_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base, revision 2 and revision 3 are those of release 1.2. Rebuilt
from a clean clone of commit 588ea23 (run layouts-6), their final DEFs
are byte for byte those of release 1.2.

5.2 Release run
---------------

release-5 ran ``make signoff`` in a clean checkout of 0bb37c1 in 79
minutes (4,734 s). It ended with all 42 own checks passing (9 for the
base, 10 for revision 2, 12 for revision 3 and 11 for the grade) and the
four verdicts below::

    SIGNOFF PASS bhangra_css: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_rev3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each record check passed against runs/signoff.csv. The final DEFs of the
base, revision 2 and revision 3 are byte for byte those of release 1.2,
and the grade's is that of grade-1. The checkout stood outside the
folder that holds the lock, so the lock check was not applicable there.
It passed for all four configurations in a second clean checkout of
0bb37c1 beside the lock. CI (.ci/run in a clean clone with an empty
HOME) passed on 0bb37c1 in 12 minutes 46 seconds, with the grade's flow
to placement and its early sign-off run.

The runs of this release are listed below with the records that hold
them.

=================================================  ==========================
Runs                                               Record
=================================================  ==========================
tbp-0 to tbp-3, layouts-5                          runs/bench_periods_1.rst
grade-1, grade-so-1, grade-so-2, layouts-6,        runs/grade_1.rst
release-5
=================================================  ==========================

5.3 Open at release
-------------------

signoff/pending was empty. The items below stood open. Those of
revision 3 are given in section 6 of the revision 3 run record, those of
the grade in section 8 of its first-layout record, and the last in the
sign-off notes.

* Revision 3's routed netlist is proved against its RTL only through its
  synthesis, because the direct search ends with no answer. The grade's
  routed netlist is proved directly, with scan_en at 0.
* Revision 3's two new flip-flops are not scanned. The grade's are on
  its chains, but no test pattern set was generated for the grade's
  chains.
* The four-state bench runs at its own fixed clock of 1 ns on the
  grade's synthesis netlist, without delays.
* At 550 MS/s the grade's bin spacing is 537.16 kHz instead of
  488.28 kHz, and the slot plan of a top that runs the grade must use
  it.
* The sign-off DRC deck samples 69 of 345 windows.
* The figures through the memories remain estimates.

6. Release 1.4
==============

6.1 Contents
------------

Release 1.4 is commit df1f31c, tagged v1.4. It adds the compact derivative
bhangra_css_compact, which carries revision 3's function at 1 GHz on a
die of 204.768 x 127.980 um (26,206 um2, 80.0% of the base's area), for
a chip whose spine is shorter (the specification, section 18, and the
floorplan, section 16). Its utilization of 64.65% departs from the
requirement's 52% by design, because 52% and the 80% area bound cannot
both hold; its floorplan check holds it to 63% to 67%. The first
placement had a WNS of -6.2 ps at SS and global routing ended without
overflow, but its output registers stood up to 123 um from their pins.
The final layout, compact-4, fixes every stream register at the free
site nearest its pin and takes a spare plan of its own. Its whole
sign-off run compact-so-4 (with --record) ended with::

    SIGNOFF PASS bhangra_css_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its eleven own checks passed. The testbench is unchanged. The
derivative's constraints are constraints/func_compact.sdc and
shift_compact.sdc, its settings flow/settings_compact.tcl, its records
flow/bhangra_css_compact.macros and .pins, and its views are written by
``make views`` into build/views/compact.

The base, revision 2, revision 3 and the grade are those of release 1.3.
Rebuilt from a clean clone of commit 7e021ec (run layouts-7), their
final DEFs are byte for byte those of release 1.3.

The release also corrects records: the synthesis tables of the grade's
record now say which netlist they count and whether the macros are in,
and the floorplan's section 15.2 gives the measured places of the
grade's port registers.

6.2 Release run
---------------

release-6 ran ``make signoff`` in a clean checkout of df1f31c beside the
lock in 63 minutes (3,766 s). It ended with all 53 own checks passing
(9 for the base, 10 for revision 2, 12 for revision 3, 11 for the grade
and 11 for the derivative) and the five verdicts below::

    SIGNOFF PASS bhangra_css: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check and the record check passed for every level. The final
DEFs of the base, revision 2, revision 3 and the grade are byte for byte
those of release 1.3, and the derivative's is that of compact-4. CI
(.ci/run in a clean clone with an empty HOME) passed on 0c914a1 in 12
minutes 18 seconds, with the derivative's flow to placement, its
floorplan check and demonstration and its early sign-off run. The
commits between 0c914a1 and df1f31c change records only.

The runs of this release are listed below with the record that holds
them.

=================================================  ==========================
Runs                                               Record
=================================================  ==========================
compact-0 to compact-4, compact-so-1 to            runs/compact_1.rst
compact-so-4, layouts-7, release-6
=================================================  ==========================

6.3 Open at release
-------------------

signoff/pending was empty. The items below stood open, each with its
record.

* Revision 3's routed netlist is proved against its RTL only through its
  synthesis, and its two new flip-flops are not scanned.
* The grade's output registers stand 125 to 150 um from their pins,
  against the rule that every port is registered at its pin; its output
  budget is met with +107.5 ps, and the grade is not changed.
* The derivative's hold slack at FF is +4.9 ps, on a scan input into an
  SI pin in the func mode, and its greatest spare distance is 35.8 um
  against 36 um.
* No test pattern set was generated for the chains of the grade or the
  derivative.
* The sign-off DRC deck samples windows (55 of 273 on the derivative).
* The figures through the memories remain estimates.

7. Release 1.5
==============

7.1 Contents
------------

Release 1.5 is commit 302f50e, tagged v1.5. It adds the low-power
derivative bhangra_css_lp, which carries revision 3's function at 1 GHz
on the base's die with revision 2's pins and budgets, and draws at most
92.5 mW at SS over the bench's whole workload run, against revision 3's
108.7 mW (the specification, section 19, and the floorplan, section 17).
Its RTL is revision 3's with eco/lp/rtl.patch: a clock gate on each of
the 17 macro clock pins, enabled from the register that drives the
macro's access, with an assertion in each wrapper that no access loses
its clock edge, and u_d64 of both transforms repacked to two points a
word. Each gate stands at its macro's tap point and is tuned by the tap
rounds, so the macro pins keep their early clock. The first layout with
the derivative's netlist met every target. Its power is 89.6 mW over the
whole run and 96.9 mW in the steady window, against revision 3's 108.7
and 113.3 mW. Its whole sign-off run lp-so-2 (with --record) ended
with::

    SIGNOFF PASS bhangra_css_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and its eleven own checks passed. The locked testbench is unchanged. A
bench beside it, tests/lp/, catches the one new survivor of the
derivative's mutant draw. The derivative's constraints are
constraints/func_lp.sdc and shift_lp.sdc, its settings
flow/settings_lp.tcl, its records flow/bhangra_css_lp.macros and .pins,
and its views are written by ``make views`` into build/views/lp.

The base, revision 2, revision 3, the grade and the compact derivative
are those of release 1.4, and their final DEFs are byte for byte those
of release 1.4.

7.2 Release run
---------------

release-7 ran ``make signoff`` in a clean checkout of 302f50e beside the
lock in 73 minutes (4,394 s). It ended with all 64 own checks passing
(9 for the base, 10 for revision 2, 12 for revision 3 and 11 for each of
the grade and both derivatives) and the six verdicts below::

    SIGNOFF PASS bhangra_css: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock check and the record check passed for every level, and the
derivative's fault was caught. The final DEFs of the base, revision 2,
revision 3, the grade and the compact derivative are byte for byte those
of release 1.4, and the derivative's is that of lp-3. CI (.ci/run in a
clean clone with an empty HOME) passed on ed91cb1 in 814 s, with the
derivative's bench, flow to placement, floorplan check and demonstration
and early sign-off run. The commits between ed91cb1 and 302f50e change
records only.

The runs of this release are listed below with the record that holds
them.

=================================================  ==========================
Runs                                               Record
=================================================  ==========================
rev3-pw-1, rev3-pw-2, lp-rtl-1, lp-0 to lp-3,      runs/lp_1.rst
lp-pw-1, lp-pw-2, lp-xb-1, lp-so-1, lp-so-2,
release-7
=================================================  ==========================

7.3 Open at release
-------------------

signoff/pending was empty. The items below stood open, each with its
record.

* Revision 3's routed netlist is proved against its RTL only through its
  synthesis, and its two new flip-flops are not scanned.
* The grade's output registers stand 125 to 150 um from their pins; its
  output budget is met, and the grade is not changed.
* The compact derivative's hold slack at FF is +4.9 ps on a scan input,
  and its greatest spare distance is 35.8 um against 36 um.
* No test pattern set was generated for the chains of the grade or the
  derivatives.
* The sign-off DRC deck samples windows (69 of 345 on the low-power
  derivative).
* The power and the figures through the memories rest on their
  typical-only views and remain estimates. The derivative's saving
  depends on the traffic, because the macros are gated only while idle.
* Mutants 29, 97 and 100 survive in the derivative's draw and change no
  output (tests/lp/README.rst).

8. Release 1.6
==============

8.1 Contents
------------

Release 1.6 is commit 6eb8871, tagged v1.6. It adds the eleven-macro
derivative bhangra_css_m11, which carries the low-power derivative's
function at 1 GHz on the base's die with revision 2's pins and budgets,
with each transform's 128 and 64 delay lines in one fakeregfile_128x64,
so eleven macros instead of thirteen (the specification, section 20,
and the floorplan, section 18). Its RTL is the low-power copy with
eco/m11/rtl.patch: one owner bit a transform shares the file's two
ports, the IFFT's 64 line writes and reads one edge earlier, each line
keeps the word it read at the first edge after the read, and the
wrapper asserts that no port is asked for by both lines and that the
line without the port makes no request. It draws 85.8 mW over the
bench's whole workload run and 93.1 mW in the steady window, against
the low-power derivative's 89.6 and 96.9 mW and a goal of 86.5 mW. The
second layout met every target, after the first routed with three
markers at a register-file pin. Its whole sign-off run m11-so-2 (with
--record) ended with::

    SIGNOFF PASS bhangra_css_m11: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and its eleven own checks passed. The locked testbench is unchanged. A
bench beside it, tests/m11/, takes a clk-domain reset alone in
mid-traffic and a first block start at both parities of the IFFT's jump.
The derivative's constraints are constraints/func_m11.sdc and
shift_m11.sdc, its settings flow/settings_m11.tcl, its records
flow/bhangra_css_m11.macros and .pins, and its views are written by
``make views`` into build/views/m11.

The own port query (flow/port_slacks.tcl) now runs in openroad on the
sign-off run's extraction and equals the command's port figures within
1 ps. The records of the low-power and compact derivatives give their
stream input slacks from it (+258.9 and +257.0 ps) in place of release
1.5's +223.1 and +254.2 ps. The surviving mutants 29, 97 and 100 of both
later derivatives have committed patches and output comparisons
(tests/mutants/). The base, revision 2, revision 3, the grade, the
compact derivative and the low-power derivative are those of release
1.5, and their final DEFs are byte for byte those of release 1.5.

8.2 Release run
---------------

release-8 ran ``make signoff`` in a clean checkout of 6eb8871 beside the
lock in 84 minutes (5,027 s). It ended with all 75 own checks passing
(9 for the base, 10 for revision 2, 12 for revision 3 and 11 for each of
the grade and the three derivatives) and the seven verdicts below::

    SIGNOFF PASS bhangra_css: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bhangra_css_m11: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock check and the record check passed for every level, and both
derivatives' faults were caught. The SHA-256 sums of the final DEFs are
listed below.

====================  ==========  ==================================
Level                 Sum         Against release 1.5
====================  ==========  ==================================
base                  661b1a5e    the same
revision 2            579fecf4    the same
revision 3            b40e425e    the same
grade 1100            b66bdd4d    the same
compact derivative    ea914c25    the same
low-power derivative  906e9dcf    the same
eleven-macro          9eb153e1    new, equal to m11-2's
derivative
====================  ==========  ==================================

CI (.ci/run in a clean clone with an empty HOME) passed on 6eb8871 in
985 s, with the eleven-macro derivative's bench, flow to placement,
floorplan check and its demonstration on the low-power derivative's
layout, and early sign-off run.

8.3 Open at release
-------------------

signoff/pending was empty. The items below stood open, each with its
record.

* Revision 3's routed netlist is proved against its RTL only through its
  synthesis, and its two new flip-flops are not scanned.
* The grade's output registers stand 125 to 150 um from their pins; its
  output budget is met, and the grade is not changed.
* The compact derivative's hold slack at FF is +4.9 ps on a scan input,
  and its greatest spare distance is 35.8 um against 36 um.
* The eleven-macro derivative's hold at FF is +7.4 ps on an internal scan
  path, and the layout flow's stages read the stream outputs about 35 ps
  short at SS in the router's timer.
* No test pattern set was generated for the chains of the grade or the
  derivatives.
* The sign-off DRC deck samples windows of the die.
* The power and the figures through the memories rest on their
  typical-only views and remain estimates.
* Mutants 29, 97 and 100 survive in both later derivatives. They stand on
  output comparisons over every bench run, not on proofs.

9. Release 1.7
==============

9.1 Contents
------------

Release 1.7 is commit 0a2110b, tagged v1.7. It adds revision 4,
bhangra_css_rev4: revision 3's function with the inversion of every
slot of a table half (SLOT_MODE.INVERT staged, ACTIVE_MODE.INVERT
active, map version 0x03; the specification, section 21), made as an
all-layer ECO on revision 3's routed layout with the clock tree kept
(the floorplan, section 19). The RTL is revision 3's with
eco/rev4/rtl.patch. The added logic is cut at register boundaries and
mapped alone (eco/rev4/logic.sv), and eco/rev4/derive.py binds it to
revision 3's nets, takes the eight new registers from spare flip-flops,
copies four shared decode gates for the I half and appends the ten
functional flip-flops that were off the chains (the eight new ones and
revision 3's two) to clk chains 13 and 14. The change adds 99 cells and
removes, resizes and moves none, against a goal of at most 1,500 touched
cells. Its whole sign-off run rev4-so-2 (with --record) ended with::

    SIGNOFF PASS bhangra_css_rev4: 30 passed; not applicable: antenna, rebuilt, levels, record

and its ten own checks passed. Against revision 3, setup at SS is
+42.3 ps (+42.2), hold at FF +8.1 ps (+8.7) on the same scan input,
the streams +262.0 and +183.1 ps, and power 108.75 mW, the same to the
0.1 mW. The bench beside the locked one (eco/rev4/tb.patch and
tests/cases/invert_*) passes 16 of 16 items and catches the conjugation
fault. The base, revision 2, revision 3, the grade and the three
derivatives are those of release 1.6.

CI runs its parts in eight groups side by side, revision 4's bench and
configuration among them, and stops at once on a make older than 4.4.

9.2 Release run
---------------

release-9 ran ``make signoff`` in a clean checkout of 0a2110b beside the
lock, with an empty build folder and an empty HOME, in 255 minutes
(15,305 s), alone on the machine. It rebuilt every level from synthesis
to GDS with its views, ran the whole sign-off command on the eight
configurations (1,127 to 1,903 s each) and then the own checks of each
level. It ended with all 88 own checks passing (9 for the base, 10 for
revision 2, 12 for revision 3, 11 for each of the grade and the three
derivatives, and 13 for revision 4) and the eight verdicts below::

    SIGNOFF PASS bhangra_css: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bhangra_css_m11: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bhangra_css_rev4: 31 passed; not applicable: antenna, rebuilt, levels

The lock check and the record check passed for every level, and the
faults of revision 4 and of both derivatives were caught. Revision 4's
figures equal those of rev4-so-2: setup +42.3 ps at SS, hold +8.1 ps at
FF, power 108.75 mW, 99 cells touched. The SHA-256 sums of the final
DEFs are listed below.

====================  ==========  ==================================
Level                 Sum         Against release 1.6
====================  ==========  ==================================
base                  661b1a5e    the same
revision 2            579fecf4    the same
revision 3            b40e425e    the same
grade 1100            b66bdd4d    the same
compact derivative    ea914c25    the same
low-power derivative  906e9dcf    the same
eleven-macro          9eb153e1    the same
derivative
revision 4            2c9143d9    new, equal to rev4-1's
====================  ==========  ==================================

CI (.ci/run in a clean checkout with an empty HOME) passed on 0a2110b
in 537 s, as it landed.

9.3 Open at release
-------------------

signoff/pending was empty. The items below stood open, each with its
record.

* The routed netlists of revisions 3 and 4 are proved against their RTL
  only through their synthesis. Revision 4's D comparison of its change
  is random (4,096 patterns), not a proof.
* Revision 4's scan-input hold at FF is +8.1 ps against the +8 ps limit,
  a margin of 0.1 ps.
* The grade's output registers stand 125 to 150 um from their pins; its
  output budget is met, and the grade is not changed.
* The compact derivative's hold slack at FF is +4.9 ps on a scan input,
  and its greatest spare distance is 35.8 um against 36 um.
* The eleven-macro derivative's hold at FF is +7.4 ps on an internal scan
  path, and the layout flow's stages read the stream outputs about 35 ps
  short at SS in the router's timer.
* No test pattern set was generated for the chains of the grade, the
  derivatives or revision 4's new chain lengths.
* The sign-off DRC deck samples windows of the die.
* The power and the figures through the memories rest on their
  typical-only views and remain estimates.
* Mutants 29, 97 and 100 survive in both later derivatives and in
  revision 4's draw, where none lies in the change (tb/README.rst
  sections 6 and 9). They stand on output comparisons and the reasons
  of section 6, not on proofs.
