===================================
T11 Closing stage on the routed top
===================================

Run T11 takes the closing stage ``flow/close_eco.tcl`` (``make
top-close``) on the fix stage's database of run T9, after run T10's
routing left 8 markers. It starts from T9's ``5_3_fix`` database and its
extraction, at eight threads, with the slices of S8.

1 Run T10's markers
===================

T10's report held 6 ``Rect Only`` markers on M5 at the two ends of the
clock net ``chain_6_north_cross_net`` and 2 shorts on M1 at y = 5.6 um. The
rule of double width and spacing on every layer caused the first. The
second had another cause, found in T11's first try, which left the same two
shorts with the wide rule on M6 and M7 only: ``lock_placed`` had locked every
placed cell before the sizing, a resized cell keeps its lock, and the
detailed placer left the BUFx16f drivers ``wire7538`` and ``wire7537`` where
their BUFx2 had stood, overlapping ``wire5590``, ``wire5586`` and
``wire5469`` in the south strip. The stage now releases every cell whose
master changed before legalization and runs ``check_placement`` after it
(its padding check is left out, since the fixed cells were placed without
padding).

2 Run T11
=========

T11 ran the stage of commit ``6af36ab``: that of ``d81f6b9`` with the two
placement fixes of section 1. Its other flow inputs are those of T9.

- Lane clock trim: lane 5's port registers came +26.5 ps from the mean,
  and ``chain_5_south_eco0`` was bypassed, as in T10.
- Drivers sized up in three passes, 27 swaps on 11 drivers: eight BUFx2
  to BUFx16f, two BUFx2 to BUFx6f, and the clock buffer
  ``chain_6_north_cross`` from BUFx12f to BUFx16f.
- Ten nets still over 80 % of the slew limit got the rule ``wide_wire``:
  three times the width and twice the spacing on M6 and M7 (0.096 um wide,
  0.064 um apart), default elsewhere.
- Hold repair with 15 ps more uncertainty at the 217 registers that a
  slice output reaches through repeaters (``CROSSING_HOLD_MARGIN``): 192
  endpoints under that margin were repaired.
- Before routing, on T9's extraction: setup +5.3 ps at SS, hold +8.0 ps at
  FF; 26,865 cells (26,651 in T9). The detailed placer moved 282 cells,
  the 68 resized ones among them, by up to 55.8 um.
- 531 changed nets routed again (540 in the first try): 113 markers after
  the two incremental passes, 2 after the first repair pass and 0 after the
  second. Final, fill and GDS followed.

Sign-off (``signoff run signoff/swe_top.toml -j 8 --record``):

- setup -56.0 ps at SS on 6 of 10,459 endpoints (TNS -164.5 ps), the same
  path as T9's, from ``u_rst_sync.g_core[5].u_pipe/stage[3]`` to
  ``u_dly_collect.quad_last[1]``;
- hold -12.7 ps at FF (-1.5 ps at TT) on one endpoint,
  ``u_dly_collect.stage_data[147]`` to
  ``u_dly_collect.g_mailbox[5].entry_data[46]/SI``, a scan link;
- slew: 9 pins over at SS, worst ``place4683/A`` 549.6 ps against 320
  (631 ps in T9);
- port skew 47.8 ps at SS against 44.4, now at IQ lane 2 (lane 5 in T9,
  46.8 ps);
- DRC (414 of the die's 2,070 windows), LVS, IR (VDD 1.70 %, VSS 1.55 %
  at 459.9 mW with the slices), power, equivalence, the benches on RTL
  and netlists, coverage and mutants all pass; 26,864 placed cells,
  3,824.9 um2 of cells.

The command's last line was "SIGNOFF FAIL swe_top (not signed off): 26
passed; failed: record; open: slack, clocks, electrical". Record failed
only because the pending row ``swe_top:record`` no longer had a miss under
it, since ``--record`` wrote the run's 14 figures to ``runs/signoff.csv``;
the row is removed. Short excerpts of the run's reports are in
``runs/excerpts/swe_top_T11.txt``.

The cause of the setup and slew misses is in the timing report. Design
repair (``repair_design -slew_margin 20``, run ahead of setup repair, which
otherwise stops in the global router's callbacks) read the long nets on
wire-load estimates and put a BUFx2 (``wire7793``, ``wire7794``,
``wire7799`` and others) right behind each new BUFx16f. That buffer's new
net took the long wire, and the wide rule, assigned to the old net, did not
follow: at SS, ``net7793`` reads 3,739 ohm and 45.0 fF, against 3,403 ohm
and 46.4 fF on T9's narrow ``net7529``. The worst path passes
``wire7529`` (BUFx16f, 0.7 fF) and then ``wire7793`` (BUFx2, 46.2 fF,
308 ps of slew, 77 + 173 ps to ``place4673``).

3 Next step, not run
====================

The next run keeps the ten wide nets and their drivers out of design,
setup and hold repair (``set_dont_touch``, released after the repairs), so
that each BUFx16f drives its own wide net. A trial of that change started
in a folder of its own at four threads while T11's sign-off run held the
build's database. Its repair read setup +5.3 ps and hold +8.0 ps before
routing, as T11's did, with 531 nets to route again. Its first routing
pass had reached 40 % after 26 minutes, so the trial could not finish
within the session, and it was stopped. The committed stage is T11's, so
that T11's database rebuilds from this commit.

4 Other runs of this session
============================

- The views: ``make views-top`` wrote the top's views from T11's final
  database in about three minutes, and ``make views VIEWS_REVISION=eco``
  those of the changed slice and of the top merged with it.
- ``make eco-top`` merged the changed slice (E1) into T11's top. It
  stopped at first because the merge's log folder did not exist (the
  target had never run); ``eco/eco.mk`` now makes it. The merged top's sign-off run
  (``make eco-signoff-top ECO_JOBS=4``, ``signoff/swe_top_eco.toml``)
  ended with "SIGNOFF FAIL swe_top_eco (not signed off): 25 passed;
  failed: frozen, slack, clocks, electrical, record". DRC (9,886 s),
  equivalence with the changed RTL, the changed bench on RTL and netlists,
  coverage, mutants, LVS and IR pass. Slack, clocks and electrical fail
  with the base top's figures (setup -56.0 ps, hold -12.7 ps at FF, port
  skew 47.8 ps, 9 slew pins), since the top's own cells and wires are
  T11's, and the configuration has no pending rows of its own. ``frozen``
  fails with "frozen.start is the final layout itself": ``eco-top`` copies
  the base top's database unchanged, so the frozen table compares a file
  with itself. ``record`` fails since the run was made without
  ``--record``.
- ``make flat-timing``, ``port-skew``, ``vt-share``, ``ir-split`` and
  ``scan-shift LEVEL=swe_top`` ran on T11 with S8; their figures are in the
  README and ``signoff/pending``. Scan shift passed all 10 of the top's
  chains (6,160 to 6,164 flops through the slices, 4,699 and 801), the
  first shift of the top's netlist. ``make four-state LEVEL=swe_top``
  passed its 4 control outputs (300 samples each).
