==================================================
T22 Trunk stage, hold view and last hold rounds
==================================================

T22 is the top laid out again from T21's closing stage with the three
parts of the flow that answer R4's causes (``runs/r4_release.rst``,
section 4). It was built in a copy of R4's build folder, so its stages up
to the closing stage are T21's, and the slice and change order under it
are S12 and E6. It is a trial of the committed flow and not a clean run:
the issue of a clean ``make signoff`` stays open until one has run with
these parts. Every figure below comes from the flow's logs, the sign-off
command or the project's own checks in T22's build folder.

1 The changes
=============

* Hold view (``flow/top_view.tcl``, ``hold_view_sdc``). The functional
  SDC cuts the scan links into the slices' ``scan_in`` and to the
  ``scan_out`` ports, which only the shift mode times. The hold, setup and
  last hold stages read a copy of that SDC in which the two false paths
  cut setup alone, so that the links' hold at FF is repaired with the
  functional mode's. Both modes give the links the same clock edges, hold
  uncertainty (8 ps), derates and least input and output delays (0 at the
  clock's mean arrival).
* Trunk stage (``flow/trunk_route.tcl``, ``5_4_trunk``). The twelve nets
  on the slices' sixteen clock pins lose their wires and are routed again
  with every layer under ``TRUNK_MIN_LAYER`` closed to their global
  routing, after the closing stage and before the hold stage's trims. The
  stage, and the hold stage after it, stop where one of these nets has
  more than 10 um of wire under that layer.
* Last hold rounds (``flow/last_hold.tcl``, ``5_7_hold`` and
  ``5_8_hold``). Each reads the routed and extracted result of the stage
  before. Every endpoint under its target at FF gets a hold cell of its
  own before its pin: the smallest of HB1 to HB4 that reaches the target,
  or the largest that keeps the path's setup slack at SS above 15 ps plus
  the distance between the session's input reference and sign-off's. The
  target is 10 ps, plus 10 ps on a path from an input port and 15 ps at a
  register that captures a slice output. Only the new cells' nets are
  routed again.

Before they were committed, the last round's repair ran on T21's setup
stage without its routing (a copy of the script that stops before the
routing). The stock hold repair (``repair_timing -hold``) in its place
took setup at SS from +14.9 ps to -15.5 ps on that view: on the path from
``iq_data[195]`` into lane 6, which had 99.4 ps of setup, it put a third
HB4 of 107.7 ps at SS. The cells of ``hold_cell`` brought hold at FF from
-16.6 ps to +10.0 ps with 82 cells and kept setup at +14.9 ps.

2 The trunk stage's layers
==========================

Four tries of the trunk stage ran from T21's closing stage. The table
gives the wire of the four long nets under the least layer, as the
stage's report measured it after routing.

===========================  ===================================================================
Try                          Result
===========================  ===================================================================
clock layer range M5 to M7,  the four long nets ran 107.7 to 169.9 um on M2 (the router's clock
signal range unchanged       range does not reach nets that end on the slices' clock pins);
                             the run was stopped
every layer under M5 closed  the global router put all twelve nets on M5 and M6; the detailed
to the global routing        router put 108.1 um of ``net6017`` on M4 (44.4 um on M6), and the
                             stage stopped on its check
every layer under M6 closed  the same: ``net6017`` 108.1 um on M4, and the stage stopped
every layer under M4 closed  ``clknet_1_0_3_ring_clk`` 169.8 um, ``clknet_1_1_3_ring_clk``
(T22)                        168.1 um, ``net6017`` 150.4 um and ``net6018`` 154.1 um on M4,
                             at most 2.9 um under M4; the eight slice delay nets 3 to 5 um,
                             mostly on M5
===========================  ===================================================================

T21 had ``clknet_1_1_3_ring_clk`` 51.2 um on M2 and 119.1 um on M4,
``net6017`` and ``net6018`` about 153 um on M4, and
``clknet_1_0_3_ring_clk`` 158.8 um on M6. T22 was built with
``TRUNK_MIN_LAYER=M4`` on make's command line, which the commit after it
writes into ``flow/swe_top/stages.mk``. Why the detailed router leaves the
M6 guide of ``net6017`` was not found.

3 The stages
============

The make ran in a checkout of the committed flow with T22's build folder
(a copy of R4's), with a bare environment::

  make top-final TRUNK_MIN_LAYER=M4

Its content stamps left every stage up to the closing stage as built in
R4, and ran the trunk stage and every stage after it. The stages' own
views (SS for setup, FF for hold, the flow's extraction) read:

=============================  =========  ==========  ==============================================
Stage (log written)            Setup      Hold        What it did
=============================  =========  ==========  ==============================================
trunk (22:13)                                         12 nets routed again, no marker left
hold, its input (22:43)        +10.6 ps   -13.4 ps    slice pins and groups trimmed (11 clock
                                                      buffers changed), 11 hold buffers taken out
                                                      and 9 made smaller, 18 hold buffers added,
                                                      one port register given a delay cell
setup, its input (23:08)       -10.7 ps   -0.8 ps     one BUFx12f repeater half way on the 150 um
                                                      net into ``u_iq_sched.beat_frame[0]``
last hold 1, input (23:32)     +17.0 ps   -0.2 ps     66 hold cells (53 HB1, 12 HB2, 1 HB3), all on
                                                      paths from input ports: 57 from ``iq_data``,
                                                      4 from ``res_ready``, 3 from ``scan_in``, one
                                                      each from ``iq_first`` and ``ring_in_valid``
last hold 2, input (23:55)     +17.0 ps   +10.0 ps    one HB1 before ``u_slice0/scan_in[2]``
                                                      (+15.4 ps against its target of 20 ps)
=============================  =========  ==========  ==============================================

Each stage's setup figure is read against the flow's two-corner input
reference, which lay 17.5 ps before sign-off's in T18
(``runs/t18_top_rtl.rst``). The hold stage's repair, which reads the hold
view, took the scan link from ``scan_in[9]`` into slice 0 with it: the
last rounds found no endpoint on it. Round 1's routing left each of its
66 endpoints at or above its target on round 2's extraction, and moved
one other, ``u_slice0/scan_in[2]``, from above its target to +15.4 ps. The top's
flow from the trunk stage to GDS took 2 hours 7 minutes (21:49 to 23:56),
beside the tries of section 2 for its first 55 minutes.

4 Sign-off
==========

The sign-off command ran on T22 twice. The first run, in the checkout
that built it, kept the committed ``signoff/pending`` with R4's rows for
``swe_top``; it passed every item of the slack check and failed that
check on those rows alone::

   fail pending/hold/func/FF: nothing fails under the pending row swe_top:slack:hold/func/FF: remove the row
   fail pending/hold/shift/FF: nothing fails under the pending row swe_top:slack:hold/shift/FF: remove the row
   SIGNOFF FAIL swe_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

The second ran in a copy of that checkout whose ``signoff/pending`` has no
``swe_top`` rows, into a folder of its own::

   signoff run signoff/swe_top.toml -j 3 --out build/signoff/swe_top_t22

It passed every check::

   SIGNOFF PASS swe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The changed revision (T22 merged with E6, ``make eco-top``) was signed off
in the patched copy of R4's build folder. Its first run failed only the
record check, since that copy's ``runs/signoff.csv`` held T21's figures,
which R4's ``--record`` had written there (hold -17.7 ps recorded, +10.0
ps read)::

   fail hold_slack_ns: 0.010014, recorded as -0.017715 (within 0.0178)
   SIGNOFF FAIL swe_top_eco (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults

Its slack check passed all 36 items. Run again with the committed
``runs/signoff.csv`` into a folder of its own (``--out
build/signoff/swe_top_eco_t22``), it passed every check::

   SIGNOFF PASS swe_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

``runs/excerpts/swe_top_eco_T22.txt`` comes from that second run, and
``runs/pictures/t22_swe_top_routed.png`` is T22's routed top, drawn by
``make flow-pictures`` in its build folder.

T22's figures (``runs/excerpts/swe_top_T22.txt``,
``swe_top_eco_T22.txt``), the same on both revisions but for the
changed slice's own: setup +17.0 ps at SS (``iq_valid`` to
``u_iq_sched.beat_frame[2]``), hold +10.0 ps at FF in both modes (a scan
path inside ``u_fit``), +16.7 ps at TT and +22.6 ps at SS; port skew
31.4 ps at SS; clock slew 35.3 ps; IR drop 1.75 % (VDD) and 1.56 % (VSS);
27,121 placed cells, 3,842.2 um2 of cells and 209,436 um of wire, against
T21's 27,053 cells and 3,837.9 um2; the last hold rounds added 67 of the
cells.

5 Own checks
============

The project's own checks ran on T22 in its build folder, after the first
sign-off run (base revision) and after the changed revision's first run
(flat timing and port skew of the changed revision).

=====================  ===================================  ===================================
Check                  Base revision                        Changed revision
=====================  ===================================  ===================================
scan shift             6 of 6 slice checks, 12 of 12 top    not run
four-state             passed                               not run
utilization            52.8 %                               not run
SLVT share             0.0 % at both levels                 not run
flat timing, setup     +13.0 ps at SS (func), +331.8 ps     +12.2 ps at SS (func), +331.8 ps
                       at SS (shift)                        at SS (shift)
flat timing, hold      +2.8 ps at FF in both modes, the     +3.2 ps at FF in both modes, the
                       crossing from ``u_slice2``'s         same crossing
                       ``dly_valid`` into the delay
                       collector
port skew, boundary    passed; at most 38.6 ps at SS        passed; at most 38.7 ps at SS
                       (``core_clk``, ``u_slice1``)         (the same port)
IR split               VDD 0.455 + 1.749 = 2.205 %,         not run
                       VSS 0.656 + 1.560 = 2.216 %
=====================  ===================================  ===================================

Flat timing's hold at FF was -10.7 ps (func) and -12.5 ps (shift) on T21,
on paths from input ports and on ``scan_in[9]`` into slice 0. On T22 no
endpoint is under zero. The worst flat hold is now the crossing from
slice 2's ``dly_valid``, +2.8 ps, about as thin as on T20 (+0.3 ps): the
last round read that register at or above its target of 25 ps on the
top's view, so flat timing reads it at least 22 ps worse.

6 What is open
==============

* T22 is not a clean run: ``make signoff`` from a clean checkout has not
  run with these stages. Until it passes, R4's misses stay in
  ``signoff/pending``. A clean run that passes will fail the slack item
  on those rows ("nothing fails under the pending row"), and the rows go
  then.
* The trunk's layer floor is M4, not M6: with M5 or M6 the detailed
  router put 108 um of ``net6017`` back on M4, for a cause not found.
  The floor keeps the trunk off M2 and M3, and the four long nets on M4
  in T22; which of M4 and M6 they take is still the global router's.
* Flat hold at FF is +2.8 ps on the crossing from slice 2.
