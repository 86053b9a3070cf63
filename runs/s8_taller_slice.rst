===================================
S8 The taller slice for a 4:1 block
===================================

Run S8 rebuilt the slice from synthesis on the taller outline of the
specification, section 8.1: a die of 98.604 x 206.28 um (20,340 um2)
instead of 116.532 x 173.88 um, so that eight slices in one row give a
block of 899.856 x 223.56 um, 4.03 to 1. The RTL of the slice is that of
run S7. The flow shares its grid, taps and clock procedures between the
levels from this run on.

1 Floorplan
===========

The macro stacks stand in the middle of the new height, with bands of
17.8 um south and 18.1 um north of them, so the read banks stay at the
middle of the slice and the front end and the correlator get equal bands
(specification, section 8.2). The floorplan was worked through again before
the build (review table, O1 to O5). Three findings changed the floorplan
that was first run:

* The placer had raised the density of 0.60 to 0.72 on its own, because
  the halos, keep-outs and taps leave 12,279 um2 to 8,794 um2 of cells:

  ::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [INFO GPL-1004] Minimum Feasible Density        0.7200 (cell_area / free_area)

  The density is now set to 0.72, and the warning is gone.
* The VDD strap on M5 at 16.632 to 16.752 um overlapped the west macros'
  M4 supply stripes by 0.04 um (218 warnings PDN-0110, one via row in four
  lost). The west stack now stands 0.108 um off the edge, and the floorplan
  log has no PDN-0110.
* At the top, slice corners on a 106.272 um pitch fell at eight phases of
  the 5.4 um M5 strap pattern, putting 44 of the row's 648 south pins
  within M5 spacing of a top strap. The slices now step by 10.8 um, so the
  top's straps run on the slices' own.

2 Judged at placement and global routing
========================================

The first global placement of the new slice read -177 ps of setup before
repair, on the previous-frame products (``u_acor.part_*``), which are
logic-bound and were the worst paths of S7 too. After the repair of the
placement stage the slice read -9.7 ps. The table compares S8 with S7 at
the stages before detailed routing. S7's figures come from its record and
logs as committed; those marked n/a were not recorded.

==================================  ===================  ===================
Figure                              S7                   S8
==================================  ===================  ===================
slice die                           116.532 x 173.88 um  98.604 x 206.28 um
placed, setup at SS                 n/a                  -9.7 ps
hold buffers after the tree         1,715                1,556
tree stage, setup / hold            n/a                  +11.2 / +13.3 ps
global route, overflow              0                    0
global route, setup before repair   -31.7 ps             -23.1 ps
global route, setup after repair    n/a                  -17.0 ps
hold buffers at global routing      93                   66
==================================  ===================  ===================

Global routing used 50.3 % of M2, 39.3 % of M3, 23.0 % of M4, 7.6 % of M5
and 4.8 % of M6, with no overflow on any layer, so detailed routing was
started. The worst paths at global routing were the previous-frame
products again (``u_front.u_acor.part_qq_low[19]``, -17.0 ps), not a path
that the new outline lengthens.

Of the 1,556 hold buffers after the tree, the new report by endpoint
counts 1,316 at scan inputs, 236 ahead of logic and one each at three
units' registers. The scan links between flops on different leaves of the
tree, not the macros' inputs, call for them, so the macros' clock lead of
40 ps serves as planned.

3 Sign-off
==========

``signoff run signoff/swe_slice.toml -j 6 --record`` on run S8 (flow at
commit 9b35aaa, slice RTL of S7 at 49939e0) gave:

::

  PASS  slack        36 of 36 items passed, 380 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS swe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed slice's own ECO stage read +19.1 ps of setup and +10.4 ps of
hold on its extraction and changed no net. The table compares S8 with S7,
both from the sign-off command's own extraction and timing.

============================  ==================  ==================
Figure                        S7                  S8
============================  ==================  ==================
slice die (um)                116.532 x 173.88    98.604 x 206.28
die area (goal 20,400 um2)    20,262.6 um2        20,340.0 um2
standard-cell area            7,292 um2           7,266.7 um2
utilization (own check)       53.3 %              52.2 %
placed cells                  55,179              54,904
setup slack, func SS          +11.4 ps            +19.1 ps
hold slack, FF / TT / SS      +10.8 / +14.7 /     +10.4 / +20.1 /
                              +21.2 ps            +31.8 ps
port skew, core_clk (SS)      34 ps               18.8 ps
clock slew (TT, limit 60)     37.0 ps             49.8 ps
power at TT                   55.9 mW             55.9 mW
IR drop (limit 1.0 %)         0.55 %              0.66 %
mutants, main / control       90 % / 75 %         90 % / 75 %
verdict                       PASS                PASS
============================  ==================  ==================

The published insertion delay now counts all 171 port registers. S7's
views counted 102, because the trace from a port stopped at the hold
buffers in front of the IQ registers. The south and north port registers
are clocked within 4 ps of each other (267.0 and 263.4 ps at SS without
derate), so the slice's tree already balances its two edges.
