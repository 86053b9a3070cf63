=================
Kurume-SWE runs
=================

Every run below used the slow corner (SS) for setup and the fast corner
(FF) for hold, 5 % derates, 10 % on the SRAMs and 27/8 ps of uncertainty.
Placement used four threads and later stages eight. S1 to S3, T1 and T2
are placements with ideal clocks and estimated parasitics. S4 and S5 are
routed slices, and their figures are the sign-off command's, on its own
extraction. T3 and T4 are the top's clock tree and global routing, on
estimated parasitics. Figures that touch the SRAMs rest on their typical
views and are estimates.

1 Run table
===========

The table lists the runs that decided something, in order.

====  ==========  ==============  ===========  ===========  ==========  ========  =====  ========  ===============
Run   Level       Stage reached   WNS (ps)     TNS (ps)     Hold (ps)   Overflow  DRC    Cells     Std-cell area
====  ==========  ==============  ===========  ===========  ==========  ========  =====  ========  ===============
S1    swe_slice   placed          -258.7       -186,339     -8.1        n/a       n/a    50,938    6,804 um2
S2    swe_slice   placed          -89.4        -6,100       -18.2       n/a       n/a    56,221    7,318 um2
S3    swe_slice   placed          -4.1         -32.4        -18.1       n/a       n/a    52,093    6,916 um2
T1    swe_top     placed          -62.7        -1,877       +2.6        n/a       n/a    24,989    3,527 um2
T2    swe_top     placed          +1.7         0            +2.6        n/a       n/a    24,512    3,479 um2
S4    swe_slice   signoff run     +17.4        0            -0.004      0         0      53,608    7,110 um2
S5    swe_slice   signoff run     +20.6        0            -3.4        0         0      53,606    7,110 um2
T3e   swe_top     clock tree      -142.7       -42,674      -163.1      n/a       n/a    n/a       n/a
T4    swe_top     global route    -1,017.7     -43,244      -495.7      0         n/a    n/a       n/a
T5    swe_top     signoff run     -1,708.5     -1,909,000   -94.3       0         0      n/a       n/a
S6    swe_slice   signoff run     +18.4        0            +16.8       0         0      57,774    7,550 um2
S7    swe_slice   signoff run     +11.4        0            +10.8       0         0      55,179    7,292 um2
T6    swe_top     signoff, part   +17.3        0            -39.6       0         n/a    26,686    3,797 um2
T7    swe_top     signoff run     +34.0        0            -108.2      0         2      26,770    3,811 um2
T8    swe_top     signoff run     -52.0        -492.4       -7.0        0         0      31,101    4,277 um2
S8    swe_slice   signoff run     +19.1        0            +10.4       0         0      54,904    7,267 um2
T9    swe_top     signoff run     -62.3        -162         +8.5        0         0      26,651    3,802 um2
E1    swe_slice   signoff run     +15.7        0            +9.7        0         0      54,979    7,275 um2
T10   swe_top     closing stage   +0.1         0            +10.0       0         8      26,721    3,813 um2
T11   swe_top     signoff run     -56.0        -164.5       -12.7       0         0      26,864    3,825 um2
T12   swe_top     signoff run     +20.0        0            +7.4        0         0      26,860    3,825 um2
S9    swe_slice   signoff run     +19.3        0            +10.7       0         0      54,904    7,267 um2
E2    swe_slice   signoff run     +14.2        0            +10.7       0         0      54,979    7,275 um2
T13   swe_top     signoff run     +0.3         0            +10.0       0         0      26,875    3,827 um2
T14   swe_top     signoff run     +19.6        0            +10.0       0         0      26,864    3,825 um2
E3    swe_slice   signoff run     +14.1        0            +10.7       0         0      54,979    7,275 um2
S10   swe_slice   signoff run     +19.3        0            +10.7       0         0      54,904    7,267 um2
E4    swe_slice   signoff run     +18.9        0            +10.7       0         0      54,979    7,275 um2
T15   swe_top     signoff run     -5.0         -5.0         +9.4        0         0      26,869    3,826 um2
T16   swe_top     signoff run     +23.4        0            +9.4        0         0      26,870    3,826 um2
T17   swe_top     signoff run     +23.6        0            +10.0       0         0      26,865    3,825 um2
S11   swe_slice   signoff run     +19.1        0            +10.4       0         0      54,904    7,267 um2
E5    swe_slice   signoff run     +15.4        0            +10.4       0         0      54,979    7,275 um2
T18   swe_top     signoff run     -10.1        -122.4       met         0         n/a    n/a       n/a
T19   swe_top     signoff, part   -5.7         -10.4        met         0         n/a    n/a       n/a
T20   swe_top     signoff run     +13.8        0            +7.0        0         0      27,081    3,838 um2
S12   swe_slice   signoff run     +19.3        0            +10.7       0         0      54,904    7,267 um2
E6    swe_slice   signoff run     +14.1        0            +10.7       0         0      54,979    7,275 um2
T21   swe_top     signoff run     +16.6        0            -16.7       0         0      27,053    3,838 um2
T22   swe_top     signoff run     +17.0        0            +10.0       0         0      27,121    3,842 um2
====  ==========  ==============  ===========  ===========  ==========  ========  =====  ========  ===============

For S1 to T2, hold is before any hold repair, which comes after the clock
tree, and cells count every placed instance except the macros, taps
included. For S4 and S5, cells are the sign-off command's placed cells and
area its cell area, both without taps and fill. T3e is before the tree
stage's repair, and T4 before global routing's repair, which was not run.
S3 and T2 come from commit c44136e, S4 from 9fc8dcb, S5 from bcd7291 and
T5 from 375afae. T5's TNS is the sign-off command's total over 1,926
endpoints. S6 and S7 use the derived outline; S7 (flow 0754796, RTL
49939e0) is the first slice with SIGNOFF PASS. T6 is the routed top on
S6's views before the timing ECO stage, run through every check but the
bench, coverage, mutants, gatesim, DRC, LVS and levels. T7 is the routed top on
S7's views after one round of the timing ECO stage (tree and ECO of
ce9d901), the first complete sign-off run of the top; its two DRC markers
lie in the 416 windows that the deck drew of the die's 2,080. T8 is
the top rebuilt from the floorplan on the same views, with the ring port
registers beside their pins, the west pins clear of the rails and two ECO
rounds (flow 9c59051, final stage from the second round). S8 is the slice
on the taller outline of 98.604 x 206.28 um (flow 9b35aaa, RTL 49939e0).
T9 is the top on S8's views at 4.03 to 1 (RTL a64924d, flow 536d9f5),
with the sign-off command's figures on its final database. E1 is the
changed slice of the change order (flow 7514804), with its own sign-off
run. T10 is the closing stage on T9's routed database; its figures are the
flow's extraction before routing, and DRC counts the markers that its
routing left, so it has no final database. T11 is the closing stage
again, with the wide rule on M6 and M7 only and resized cells legalized,
routed to 0 markers and run through sign-off (stage of 6af36ab on T9's
fix-stage database). T12 is the closing stage with its wide nets kept out
of repair and the hold stage after it (a25a8be, on T9's fix-stage
database), the top's first SIGNOFF PASS; its cell count is the hold
stage's before routing. S9, E2 and T13 are the clean rebuild of
every level after the build area was lost: S9 the slice (d5aa3ba, same
netlist as S8, routing not repeated exactly), E2 the change order on S9,
and T13 the top on S9's views, with the north clock trim in the hold stage
(hold stage of 53a2b24 on the closing database of 71c9335); its cell
count is the hold stage's before routing. T13 merged with E2 passed the
changed top's sign-off too (``swe_top_eco``, 29 checks). T14 is the top
rebuilt from the fix stage with the hold stage's slice pin balance,
boundary clock trim and hold buffer recovery (layout of 0ff477e, rebuilt
byte for byte there), and E3 the change order on S9 with the clock nets'
wires fixed for its routing (be2e4f4). S10, E4 and T15 are the release
run R1, the first ``make signoff`` from a clean checkout (92f2c98,
continued at 684b264 after its hold stage stopped on a missing
prerequisite). T15 merged with E4 failed the changed top's sign-off on
the same path as T15. T16 is T15 again from the hold stage, with hold
buffers on short setup paths made smaller instead of taken out (hold
stage of 4d848a8, in a copy of R1's folder). T17 is T14 again from the hold stage
with that stage and the final stage of f134b8a, in the build area. The
release run R2 (f134b8a) rebuilt S9, E3 and T17 byte for byte from a
clean checkout, and the release run R3 (f17b1e1) did so again in one run
of both revisions, with the own checks on each. S11 and E5 are S9 and E3 built again on a
replaced machine from the same inputs (at 42a7940): the same cells, but
a synthesized netlist that names five buffered CORDIC nets in another
order than S9's (``runs/r4_release.rst``, section 2), and so a layout of
its own. T18 is the top with the mended result port,
crossings and port closing registers (RTL of 2eb2099, flow of 71be518) on
S11's views (``runs/t18_top_rtl.rst``); its figures are the sign-off
command's failed setup item and the hold items that passed, read from the
make's log before the command had written its report. T19 is T18 again
from its closing database with the hold stage of e4a7337, and T20 is T19's
held database with the setup stage of 85f410b
(``runs/t19_t20_port_delay.rst``). T19's runs were stopped after the
slack item had failed; its figures are that item's line. T20's hold is
the shift mode's at FF (functional mode +10.1 ps). S12, E6 and T21 are the
release run R4, ``make signoff`` from a clean checkout of 014a494
(``runs/r4_release.rst``): S12's netlist is S9's, and S12's and E6's
recorded figures are S9's and E3's. T21 failed the top's slack item on
both revisions; its hold is the shift mode's at FF (functional mode -2.0
ps). T22 is T21 again from its closing stage with the trunk stage, the
hold view of the scan links and the two last hold rounds (flow of
39df3b7, in a copy of R4's folder, ``runs/t22_trunk_last_hold.rst``); its
hold is the same in both modes.

2 Records
=========

* ``s1_first_placement.rst``: the first full-size slice, adders and the
  16x16 products too slow.
* ``s2_delay_mapping.rst``: delay-mapped ABC and the split products.
* ``t1_top_placement.rst``: the top, merged lane registers.
* ``s4_first_routed_slice.rst``: scan chains, the slice's clock tree,
  routing and the first complete sign-off run.
* ``s5_slice_rebuild.rst``: the macro clock fix, the recorded run.
* ``t3_top_clock_tree.rst``: the builder's tree, then the spine and the
  delay chains.
* ``t4_top_global_route.rst``: wrong insertion targets and the west
  region's overflow into the strips.
* ``t5_first_routed_top.rst``: the first routed top and its sign-off run.
* ``s6_s7_derived_outline.rst``: the derived outline, the RTL's register
  names and the first slice sign-off pass.
* ``t6_t7_group_tree.rst``: clock groups balanced at both corners, the
  supply mesh and the timing ECO on the routed top.
* ``t8_ring_ports_fix_stage.rst``: ring port registers beside their pins,
  slew repair without the hold buffers, and the incremental fix stage.
* ``s8_taller_slice.rst``: the taller slice for a block of 4 to 1, judged
  at placement and global routing, and its sign-off pass.
* ``t9_block_4to1.rst``: the top at 4 to 1, hold buffers by cause, one ECO
  round, the fix stage routed pass by pass, T9's sign-off, and the
  closing stage T10, whose routing left 8 markers.
* ``e1_change_order_eco.rst``: the change order on the routed slice, its
  routing and its sign-off.
* ``t11_closing_stage.rst``: T10's markers explained, the closing stage
  routed clean, T11's sign-off and the cause of its setup and slew misses.
* ``t12_closing_and_hold.rst``: the wide nets kept out of repair, the
  lane trim at 15 ps, the hold stage on routed parasitics and the top's
  first sign-off pass.
* ``t13_north_trim.rst``: the clean rebuild of both levels and the change
  order, ``make signoff`` without the changed synthesis, the cause of the
  boundary port skew and the north trim in the hold stage.
* ``t14_boundary_trim.rst``: the slice pins balanced, every group trimmed
  against the slices that it faces, hold buffers taken off short setup
  paths, T14's sign-off with every own check passing, and the change
  order with its clock wires kept (E3).
* ``r1_release.rst``: the first ``make signoff`` from a clean checkout,
  its stop on a missing prerequisite, the top's setup miss behind
  ``iq_valid`` and its cause in the hold stage, and T16.
* ``r2_release.rst``: the second ``make signoff`` from a clean checkout,
  synthesis started twice by the platform's rule, the change order's
  routing killed for memory, and T17.
* ``r3_release.rst``: the third ``make signoff`` from a clean checkout,
  both revisions in one run with the own checks on each, release 1.0.
* ``t18_top_rtl.rst``: the slice and the change order built again on a
  replaced machine (S11, E5), the top laid out again for the mended result
  port and crossings (T18), the router's stop on a pin without access
  point and the cell moved for it, and T18's sign-off on both revisions.
* ``t19_t20_port_delay.rst``: the causes of T18's misses (a chain head on
  a leaf that faces no port, and an input reference 17.5 ps apart from
  sign-off's), the hold stage's delay cell, second recovery and raised
  setup bounds (T19), the repeater on ``iq_first``'s wire (T20), and
  T20's sign-off on both revisions.
* ``r4_release.rst``: the fourth ``make signoff`` from a clean checkout,
  the slice's netlist that differs from S11's, S12 and E6 signed off, and
  T21's two hold misses at FF with their causes.
* ``t22_trunk_last_hold.rst``: the hold view of the scan links, the trunk
  stage and its four tries of the least layer, the last hold rounds, and
  T22's sign-off and own checks.

3 Report excerpts
=================

``runs/excerpts/`` holds short excerpts of sign-off runs: the verdict, the
items of the slack, clocks, electrical and IR checks, and the worst setup
path at SS and hold path at FF of each mode. They are generated by
``scripts/report_excerpts.py`` from the command's output folder, for
example::

    python3 scripts/report_excerpts.py build/signoff/swe_top \
      runs/excerpts/swe_top_T11.txt --run T11 --commit 6af36ab

``swe_slice_S8.txt`` comes from the command rerun on S8's database on
2026-12-24 (SIGNOFF PASS, 29 checks passed), ``swe_slice_eco_E1.txt`` from
E1's run in the patched copy, and ``swe_top_T11.txt`` and
``swe_top_T12.txt`` from T11's and T12's runs. ``swe_slice_S9.txt``,
``swe_slice_eco_E2.txt`` and ``swe_top_T13.txt`` come from the runs of the
clean rebuild on 2026-12-25, and ``swe_top_eco_T13.txt`` from the changed
top's run on T13 merged with E2. ``swe_top_T14.txt`` and
``swe_slice_eco_E3.txt`` come from the runs of T14 and E3, and
``swe_top_eco_T14.txt`` from the changed top's run on T14 merged with E3.
``swe_slice_S10.txt``, ``swe_slice_eco_E4.txt`` and ``swe_top_T15.txt``
come from the release run R1, and ``swe_top_T16.txt`` from T16's run.
``swe_top_T17.txt`` and ``swe_top_eco_T17.txt`` come from the release run
R2. ``swe_slice_S11.txt`` and ``swe_slice_eco_E5.txt`` come from the runs
of S11 and E5 (layout of ``42a7940``), and ``swe_top_T20.txt`` and
``swe_top_eco_T20.txt`` from T20's runs on both revisions (layout of
``85f410b``). ``swe_slice_S12.txt``, ``swe_slice_eco_E6.txt``,
``swe_top_T21.txt`` and ``swe_top_eco_T21.txt`` come from the release run
R4 (layout of ``014a494``), and ``swe_top_T22.txt`` and
``swe_top_eco_T22.txt`` from T22's runs (layout of ``39df3b7``).

4 Release runs
==============

``signoff run NAME.toml --release`` applies the release bars, under which
an open item fails. It ran on 2026-12-24 and 2026-12-25 on the databases
of S8 and E1, and again on 2026-12-25 on S9, T14, E3 and T14 merged with
E3 once ``signoff/pending`` was empty, each with a folder of its own
(``--out``), at three or four jobs. The table gives the command's last
lines of the later runs (``runs/t14_boundary_trim.rst``, section 7).

=================  ==================================================================
Configuration      Verdict
=================  ==================================================================
``swe_slice``      SIGNOFF PASS swe_slice: 29 passed; not applicable: frozen,
                   antenna, rebuilt, levels, faults (S9)
``swe_top``        SIGNOFF PASS swe_top: 30 passed; not applicable: frozen,
                   antenna, rebuilt, faults (T14)
``swe_slice_eco``  SIGNOFF PASS swe_slice_eco: 29 passed; not applicable: lock,
                   antenna, rebuilt, levels, faults (E3, run in the patched copy,
                   where the lock comparison does not apply)
``swe_top_eco``    SIGNOFF PASS swe_top_eco: 30 passed; not applicable: lock,
                   antenna, rebuilt, faults (T14 with E3, run in the patched copy)
=================  ==================================================================

In the release run R1 it ran again on S10 and E4 and gave SIGNOFF PASS
with 29 checks on each (``runs/r1_release.rst``, section 3). It was not
run on T15, whose normal run failed, nor on T16.

In the release run R2 it ran in the release folder on S9, T17, E3 and T17
merged with E3, beside the make's own runs (``runs/r2_release.rst``,
section 5). S9 and E3 gave SIGNOFF PASS with 29 checks, T17 with 30, and
T17 merged with E3 with 30.

In the release run R3 it ran again on the same four databases, rebuilt in
R3's folder (``runs/r3_release.rst``, section 2). S9 and E3 gave SIGNOFF
PASS with 29 checks, T17 with 30, and T17 merged with E3 with 30.

On 2026-12-27 it ran on S11 and on E5 (in the patched copy), each into a
folder of its own, and both gave SIGNOFF PASS with 29 checks (the reports
were written at 05:28 and 05:29). It was not run on T18, whose normal runs
failed, nor on T19. Its runs on T20 are in ``runs/t19_t20_port_delay.rst``,
section 6.
