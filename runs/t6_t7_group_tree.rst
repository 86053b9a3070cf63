=============================================
T6 and T7 Clock groups and the routed ECO
=============================================

Runs T6 and T7 rebuilt the top with a new clock structure, a denser supply
mesh, channels kept free of signal wires, and a timing ECO stage on the
routed database. T6 was built on the views of slice run S6 and T7 on those
of run S7.

1 Clock groups
==============

Run T5 drove the west region from the spine's root through a chain of 27
delay buffers, and every column from its tap through one chain. The chain
was balanced at SS only. Buffers and wire scale differently between the
corners, so the top came apart at FF and hold repair, which could cost
setup, strung hold cells onto the regression's paths.

In T6 the top's registers are split into groups: the south and the north
strip of each column, which lie 180 um apart across the slice, and the
west region in parts of at most 400 registers. Every group hangs on a tap
of the spine (the west region on the tap of slice 0) through delay buffers
beside the tap and a driver for its local tree. The chains are sized
against the slice's insertion at SS and at FF together. At the tree stage
of T6 every group came within 15 ps of its target at both corners, for
example:

::

  Group 2_south: registers at 913.2 ps against 906.2 at SS, 582.1 against 585.8 at FF, 9 delay buffers
  Group 2_north: registers at 911.7 ps against 906.2 at SS, 598.9 against 585.8 at FF, 4 delay buffers
  ==== clock tree, repaired
  setup slow   WNS -0.3 ps  TNS -0.3 ps
  hold fast    WNS 4.1 ps  TNS 0.0 ps

Hold repair may no longer cost setup, and the shift mode's reset paths
(the reset pins bypass their synchronizers there) are repaired as well.

2 Routing and supply
====================

Run T5 missed the slew limit on lane nets that the router had taken
through a channel on M2 and M3. Routing obstructions on M2 to M6 now keep
the channels for power and fill, so signals cross on M7 as they do over
the slices. The M8 and M9 mesh was halved in pitch to 10.8 um, and each
bump pad now feeds the two straps of its rail under it over the pad's
16 um (integration notes, section 3). Chain 9 now takes the top's ring
flip-flops after slice 7, so no slice input is rewired.

3 Routed, before the ECO
========================

The routed T6, without the ECO stage, was run through ``signoff run`` with
all checks but the bench, coverage, mutants, gatesim, DRC, LVS and
levels. Setup passed at every corner (+17.3 ps at SS), as did ``equiv``,
``rtl``, ``crossings``, ``ir`` (1.74 % against 2.0 %) and the clock slew
(54.9 ps at TT). Three checks stayed open:

::

  hold/func/FF: -0.039553 ns, u_dly_collect.g_mailbox[2].entry_data[50]$_DFFE_PP_/QN
    to u_dly_collect.g_mailbox[1].entry_data[70]$_DFFE_PP_/SI; 84 of 10387 endpoints miss
  port_skew/func/SS/core_clk: 0.062412 ns (at most 0.0444),
    u_fit.u_res_out.res_data[18]$_DFFE_PP_/CLK at 0.7907, mean 0.8531
  slew/func/SS: 7 pins over; worst chain_1_north_0/A 0.3804 ns (at most 0.32)

The extracted wires had moved the groups apart. The west region came out
75 ps early and the north groups of columns 1, 4 and 6 up to 62 ps late,
and the slice pins themselves spread over 48 ps:

::

  Group west_1: SS 802.6 ps against 876.5, FF 541.7 against 578.7
  Group 1_north: SS 949.7 ps against 887.8, FF 646.2 against 589.3

The slew misses are the inputs of the north strips' drivers. The tree
builder had moved those drivers into the north strip, so a delay buffer
drove the wire across the slice. The tree stage now puts them back beside
their taps.

4 The ECO stage
===============

The timing ECO stage corrects the slice pins and the groups by whole delay
buffers on the extracted wires, then repairs setup and hold. Its first two
forms failed on T6:

* Extracting in the same session dropped the router's patches from the
  database, and the detailed router then found 425 broken nets and
  crashed. The extraction now runs in a session of its own, and the ECO
  reads its SPEF.
* Routing only the changed nets stopped on an untouched neighbour:

  ::

    [ERROR DRT-1231] Pin u_dly_collect.in_data\[95\]$_DFF_P_/SI does not have access point

  The stage now removes every signal wire and routes the top again from a
  new global route, once, after all changes.

5 Run T7
========

Run T7 is the top on the views of slice run S7, with the strong buffer of
each distant group beside its tap and the ECO stage's first round. The
slice pins came out within 9 ps of each other after routing, and the ECO
moved the west region and six north groups by one or two delay buffers.
The first round ran an earlier form of ``flow/timing_eco.tcl``, with a hold
margin of 5 ps and without reading the constraints again on the extracted
wires; ``flow/flow.mk`` now runs two rounds of the committed form, and that
has not yet been taken to sign-off.

``signoff run signoff/swe_top.toml -j 10 --record`` gave SIGNOFF FAIL with
25 checks passed, ``levels`` among them, since the slice's own run passes
on the same GDS. Setup passed at every corner and mode (+34.0 ps at SS),
as did ``equiv``, ``rtl``, LVS, the bench on the routed netlist, coverage,
mutants and IR drop (1.75 % against 2.0 %). Four checks failed:

::

  hold/func/FF: -0.10824 ns (at least 0), ring_in_valid to u_ring_top.in_valid$_SDFF_PN0_/D; 34 of 10387 endpoints miss
  slew/func/TT: 66.638 ps (at most 60), u_ring_top.ring_out_data[5]$_DFF_P_/CLK; 3 of 4902 pins over
  slew/func/SS: 6 pins over; worst wire6011/A 0.3659 ns (at most 0.32)
  rule/M4.S.2 fail 2 of 'Min. horizontal spacing between M4 : 40nm' at (0.24, 95.05) in swe_top

The 17 ring input registers miss hold by 79 to 108 ps. The port budgets
count from the register nearest the clock's mean arrival, which the
constraints choose when they are read. The ECO read them before the
extracted wires, chose another ``ring_clk`` register, and saw no miss. The
other 17 misses, up to 30 ps, lie on scan links of the delay collector and
the ring node that the new routing moved after the repair. The slew misses
are three leaf pins of the ring clock's tree and six repeaters of long
wires, which the ECO stage did not repair. The two DRC markers lie at the
west edge beside the clock pins.

The second ECO round (committed) reads the constraints again on the
extracted wires, repairs slew before timing, and keeps a hold margin of
20 ps.

6 Figures
=========

The table compares the routed tops, each from the sign-off command's own
extraction.

==========================  ================  ================  ================
Figure                      T5                T6 (no ECO)       T7
==========================  ================  ================  ================
die (um)                    1062.72 x 191.16  1035.07 x 191.16  1035.07 x 191.16
setup slack, func SS        -1,708.5 ps       +17.3 ps          +34.0 ps
hold slack, func FF         -94.3 ps          -39.6 ps          -108.2 ps (ring
                                                                inputs), -30 ps
                                                                elsewhere
port skew, core_clk SS      199 ps            62 ps             pass
clock slew (TT, limit 60)   398.7 ps          54.9 ps           66.6 ps
pins over the slew limit    194               7                 6
IR drop (limit 2.0 %)       3.20 %            1.74 %            1.75 %
power at TT                 457 mW            461 mW            461 mW
equiv, rtl                  fail              pass              pass
checks passed               22                partial run       25
==========================  ================  ================  ================
