==========================================
bhangra-css runs
==========================================

1. Table of runs
================

Each run that decided something is listed below with the stage it
reached. Slack is setup slack at SS in the func mode, in ps. A dash marks
a figure that the stage does not give. The records beside this file give
the details.

============  ==================  ============  ======  ======  =====  ========  =====  ========  =========================
Run           Netlist             Stage         WNS     TNS     Hold   Overflow  DRC    Area um2  Record
============  ==================  ============  ======  ======  =====  ========  =====  ========  =========================
synth-1       55,519 cells        synthesis     +2      --      --     --        --     14,920    synth_counts.rst
place-0       55,709 cells        placement     -29.7   -929    --     --        --     --        placement.rst
place-1       55,519 cells        placement     0       0       --     --        --     16,218    placement.rst
cts-1         55,513 cells        clock tree    +27.6   0       +10.0  --        --     --        cts_1.rst
cts-2         55,513 cells        clock tree    +23.1   0       +10.0  --        --     --        cts_1.rst
route-1       55,513 cells        detail route  --      --      --     0         1,307  --        route_1.rst
route-2       55,513 cells        final         +32.6   0       +8.9   0         0      16,516    route_1.rst
route-3       54,861 cells        final         +44.0   0       +8.7   0         0      16,442    signoff_full.rst
trial-1       56,000 cells        placement     -20.1   --      --     --        --     15,039    cmul_trial.rst
signoff-1     route-2             sign-off      --      --      --     --        0      --        signoff_full.rst
signoff-2     route-2             sign-off      +32.6   0       +8.9   --        0      9,360     signoff_full.rst
signoff-3     route-3             sign-off      +44.0   0       +8.7   --        0      9,286     signoff_full.rst
signoff-4     route-3, rebuilt    sign-off      +44.0   0       +8.7   --        0      9,286     signoff_full.rst
grid-1        54,861 cells        final         +24.2   0       +8.9   12        0      16,438    ir_drop.rst
ir-1          grid-1              power, ir     --      --      --     --        --     --        ir_drop.rst
grid-2        54,861 cells        final         +29.1   0       +8.6   1         0      16,439    ir_drop.rst
ir-2          grid-2              power, ir     --      --      --     --        --     --        ir_drop.rst
signoff-5     grid-2              sign-off      +39.9   0       +5.9   --        0      9,283     signoff_full.rst
eco-1         route-3 + 50 cells  ECO final     +44.0   0       +8.7   --        0      --        eco_1.rst
eco-2         grid-1 + 50 cells   ECO final     +28.6   0       +8.7   --        0      --        eco_1.rst
eco-3         grid-2 + 50 cells   ECO final     +29.1   0       +8.6   --        0      16,445    eco_1.rst
eco-so-1      eco-3               sign-off      +39.9   0       +5.9   --        0      9,289     eco_1.rst
release-1     both, clean clone   sign-off      +39.9   0       +5.9   --        0      9,283     signoff_full.rst
spares-1      54,861 + 720 spare  final         +32.7   0       +8.9   5         0      16,526    spares_1.rst
spares-so-1   spares-1            sign-off      +42.2   0       +8.8   --        0      9,370     spares_1.rst
eco-4         spares-1 + 50       ECO final     +32.7   0       +8.9   --        0      16,532    spares_1.rst
eco-so-2      eco-4               sign-off      +42.2   0       +8.7   --        0      9,376     spares_1.rst
release-2     both, clean clone   sign-off      +42.2   0       +8.8   --        0      9,370     spares_1.rst
rev3-t1       eco-4 + 17 spares   ECO final     +32.7   0       +8.9   --        0      16,532    rev3_1.rst
rev3-t2       eco-4 + 20 spares   ECO final     +32.7   0       +8.9   --        0      16,532    rev3_1.rst
rev3-1        eco-4 + 20 spares   ECO final     +32.7   0       +8.9   --        0      16,532    rev3_1.rst
rev3-so-0     rev3-1              sign-off      +42.2   0       +8.7   --        0      --        rev3_1.rst
rev3-so-1     rev3-1              sign-off      +42.2   0       +8.7   --        0      9,376     rev3_1.rst
release-3     three, clean clone  sign-off      +42.2   0       +8.7   --        0      9,376     rev3_1.rst
release-4     three, clean clone  sign-off      +42.2   0       +8.7   --        0      9,376     rev3_1.rst
tbp-0         RTL, release 1.2    bench 0.909   --      --      --     --        --     --        bench_periods_1.rst
tbp-1         RTL, rev. 3         bench 0.909   --      --      --     --        --     --        bench_periods_1.rst
tbp-2         RTL and netlists    bench, gates  --      --      --     --        --     --        bench_periods_1.rst
tbp-3         rev. 3 synthesis    four-state    --      --      --     --        --     --        bench_periods_1.rst
layouts-5     three, rebuilt      final         --      --      --     --        --     --        bench_periods_1.rst
grade-1       56,807 cells        synthesis     -245    --      --     --        --     15,012    grade_1.rst
grade-1       56,807 cells        placement     -30.4   -271    --     --        --     16,446    grade_1.rst
grade-1       56,807 cells        final         +24.1   0       +9.0   0         0      16,764    grade_1.rst
grade-so-1    grade-1             sign-off      +30.6   0       +8.3   --        0      9,608     grade_1.rst
grade-so-2    grade-1, --record   sign-off      +30.6   0       +8.3   --        0      9,608     grade_1.rst
layouts-6     four, clean clone   final         --      --      --     --        --     --        grade_1.rst
release-5     four, clean clone   sign-off      +30.6   0       +8.3   --        0      9,608     grade_1.rst
compact-1     54,679 cells        synthesis     +2      --      --     --        --     14,847    compact_1.rst
compact-1     54,679 cells        placement     -6.2    -6      --     --        --     16,205    compact_1.rst
compact-1     54,679 cells        final         +32.9   0       +9.3   0         0      16,517    compact_1.rst
compact-0     54,679 cells        global route  +21.8   0       +10.0  0         --     --        compact_1.rst
compact-1b    54,679 cells        global route  +26.4   0       +10.0  0         --     --        compact_1.rst
compact-2     54,679 cells        final         +28.0   0       +9.0   0         0      16,517    compact_1.rst
compact-3     54,679 cells        final         +34.1   0       +8.9   0         0      16,516    compact_1.rst
compact-4     54,679 cells        placement     -5.0    -5      --     --        --     16,208    compact_1.rst
compact-4     54,679 cells        final         +31.3   0       +8.1   0         0      16,482    compact_1.rst
compact-so-4  compact-4           sign-off      +37.4   0       +4.9   --        0      9,342     compact_1.rst
layouts-7     five, clean clone   final         --      --      --     --        --     --        compact_1.rst
release-6     five, clean clone   sign-off      +37.4   0       +4.9   --        0      9,342     compact_1.rst
rev3-pw-1     rev3-1              power         --      --      --     --        --     --        lp_1.rst
rev3-pw-2     rev3-1, steady      power         --      --      --     --        --     --        lp_1.rst
lp-rtl-1      55,808 cells        synthesis     +2      --      --     --        --     14,959    lp_1.rst
lp-0          hand-made gates     final         +25.3   0       +8.6   0         0      --        lp_1.rst
lp-1          55,808 cells        placement     0       0       --     --        --     16,341    lp_1.rst
lp-1          55,808 cells        final         +26.3   0       +8.5   0         0      --        lp_1.rst
lp-3          55,808 cells        clock tree    +19.2   0       +10.0  --        --     --        lp_1.rst
lp-3          55,808 cells        final         +26.0   0       +8.6   0         0      16,590    lp_1.rst
lp-pw-1       lp-3                power         --      --      --     --        --     --        lp_1.rst
lp-pw-2       lp-3, steady        power         --      --      --     --        --     --        lp_1.rst
lp-so-1       lp-3                sign-off      +36.0   0       +8.7   --        0      9,434     lp_1.rst
lp-so-2       lp-3, --record      sign-off      +36.0   0       +8.7   --        0      9,434     lp_1.rst
release-7     six, clean clone    sign-off      +36.0   0       +8.7   --        0      9,434     lp_1.rst
m11-rtl-1     55,603 cells        synthesis     0       --      --     --        --     14,649    m11_1.rst
m11-1         55,603 cells        placement     0       0       --     --        --     16,014    m11_1.rst
m11-1         55,603 cells        detail route  --      --      --     0         3      --        m11_1.rst
m11-2         55,603 cells        placement     0       0       --     --        --     16,012    m11_1.rst
m11-2         55,603 cells        clock tree    +20.3   0       +10.0  --        --     --        m11_1.rst
m11-2         55,603 cells        final         +19.6   0       +7.4   0         0      16,319    m11_1.rst
m11-pw-2      m11-2, steady       power         --      --      --     --        --     --        m11_1.rst
m11-so-1      m11-2               sign-off      +30.3   0       +7.4   --        0      9,546     m11_1.rst
m11-so-2      m11-2, --record     sign-off      +30.3   0       +7.4   --        0      9,546     m11_1.rst
release-8     seven, clean clone  sign-off      +30.3   0       +7.4   --        0      9,546     m11_1.rst
rev4-rtl-1    54,949 cells        synthesis     +4      --      --     --        --     14,875    rev4_1.rst
rev4-1        rev3-1 + 99 cells   ECO edit      --      --      +8.9   --        --     16,542    rev4_1.rst
rev4-1        rev3-1 + 99 cells   ECO final     +32.8   0       +8.9   --        0      16,542    rev4_1.rst
rev4-so-1     rev4-1              sign-off      +42.3   0       +8.1   --        0      9,386     rev4_1.rst
rev4-so-2     rev4-1, --record    sign-off      +42.3   0       +8.1   --        0      9,386     rev4_1.rst
release-9a    eight, clean clone  final         --      --      --     --        --     --        rev4_1.rst
release-9     eight, clean clone  sign-off      +42.3   0       +8.1   --        0      9,386     rev4_1.rst
reset-so-0    base, 3860708       sign-off      +38.6   0       +6.8   --        0      9,377     reset_1.rst
r17-1         release 1.7 base    final         --      --      --     --        --     --        reset_1.rst
reset-1       base, 54,887 cells  final         +22.4   0       +8.9   --        0      --        reset_1.rst
reset-1       rev2 + 98 cells     ECO final     +32.7   0       +8.9   --        0      --        reset_1.rst
reset-so-1    base                sign-off      +40.0   0       +8.4   --        0      9,367     reset_1.rst
reset-so-1    revision 2          sign-off      +42.6   0       +8.8   --        0      9,388     reset_1.rst
reset-so-1    revision 3          sign-off      +42.6   0       +8.8   --        0      9,388     reset_1.rst
reset-so-1    grade 1100          sign-off      +27.2   0       +6.0   --        0      9,507     reset_1.rst
reset-so-1    compact             sign-off      +38.5   0       +8.4   --        0      9,391     reset_1.rst
reset-so-1    low-power           sign-off      +35.4   0       +7.0   --        0      9,498     reset_1.rst
reset-so-1    eleven-macro        sign-off      +30.8   0       +7.8   --        0      9,567     reset_1.rst
reset-so-1    revision 4          sign-off      +42.7   0       +8.8   --        0      9,399     reset_1.rst
clone-1       eight, clean clone  final         --      --      --     --        --     --        reset_1.rst
repeat-1      base, 54,959 cells  final         +30.0   0       +8.9   --        0      --        reset_2.rst
repeat-1      rev2 + 50 cells     ECO final     +30.0   0       +8.9   --        0      --        reset_2.rst
repeat-1      rev3, table found   final         +30.0   0       +8.9   --        0      --        reset_2.rst
repeat-1      rev3 + 97 cells     ECO final     +30.0   0       +8.9   --        0      --        reset_2.rst
repeat-so-0   base, older GDS     sign-off      +37.3   0       +8.6   --        --     9,364     reset_2.rst
repeat-so-1   base                sign-off      +37.3   0       +8.6   --        0      9,364     reset_2.rst
repeat-so-1   revision 2          sign-off      +37.3   0       +8.6   --        0      9,370     reset_2.rst
repeat-so-1   revision 3          sign-off      +37.3   0       +8.6   --        0      9,370     reset_2.rst
repeat-so-1   grade 1100          sign-off      +36.1   0       +8.1   --        0      9,518     reset_2.rst
repeat-so-1   compact             sign-off      +28.6   0       +8.2   --        0      9,405     reset_2.rst
repeat-so-1   low-power           sign-off      +30.1   0       +2.6   --        0      9,539     reset_2.rst
repeat-so-1   eleven-macro        sign-off      +36.8   0       +8.6   --        0      9,599     reset_2.rst
repeat-so-1   revision 4          sign-off      +37.3   0       +8.6   --        0      9,380     reset_2.rst
clone-2       eight, clean clone  final         --      --      --     --        --     --        reset_2.rst
============  ==================  ============  ======  ======  =====  ========  =====  ========  =========================

The synthesis slack is the synthesis tool's estimate of the layout. The
placed slack comes from the placed database with placement parasitics
and ideal clocks, the clock-tree slack from the flow's own timing with
placement parasitics, and the routed and sign-off slack from extracted
parasitics (sign-off's own where a sign-off run exists). Hold is at FF.
Overflow is that of global routing at its end, and DRC the router's
markers (route-1: pins with no access point) or the sign-off deck. Area is
the cell area of the netlist (synthesis, macros included), the design
area of the layout, or sign-off's standard-cell area.

The netlist column gives the cell count of the synthesis log, which
counts the 13 macros, except route-3, grid-1, grid-2 and spares-1, whose
54,861 cells are the base's standard cells without them (54,874 with
them, runs/synth_counts.rst section 6).
