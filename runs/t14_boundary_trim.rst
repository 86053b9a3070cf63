=====================================================
T14 and E3 Boundary clock trim and frozen clock wires
=====================================================

T13 passed the top's sign-off but failed two of the project's own checks:
flat timing (setup -7.2 ps at SS on ``iq_first``) and the boundary port
skew (lane 6's registers 65.0 ps early against slice 5's neighbour input).
T14 changes only the hold stage, the last stage of the top's flow, and
rebuilds the top from the fix stage on, since the fix, closing and hold
stages' scripts had changed after T13's stages ran. E3 applies the change
order to S9 again with the clock nets' wires fixed during its routing.
Every figure comes from the sign-off command or the project's own checks
on the databases named.

1 Causes in T13
===============

A trace of the clock paths on T13's final database with sign-off's SS
parasitics gave the slice pin arrivals below. The spine reaches the taps
of slices 6 and 7 28 to 48 ps before the others, and the timing ECO stage
adds one BUFx4 of about 25 ps ahead of slices 5, 6 and 7. Slice 5, which
needed 16 ps, came out 28 ps after slice 4.

=======  ============  ============
Slice    pin at SS     pin at FF
=======  ============  ============
0        553.5 ps      365.7 ps
1        551.1 ps      364.8 ps
2        560.3 ps      372.3 ps
3        555.1 ps      367.7 ps
4        540.0 ps      356.4 ps
5        568.6 ps      374.5 ps
6        535.6 ps      347.9 ps
7        534.9 ps      347.7 ps
=======  ============  ============

Lane 6's registers (``slice_data``) drive both slice 6's IQ input and
slice 5's neighbour input. Their group came 17 ps before the other lanes
at SS (789.2 against 802.4 to 810.9 ps), so they were 32 ps early against
slice 6 and 65 ps early against slice 5. The hold stage of T13 trimmed
the north groups only.

The flat setup miss ran through ``hold7959`` (HB4xp67, 103 ps at SS) and
``hold7740`` (BUFx4, 37 ps), both from the closing stage's hold repair.
At FF the hold endpoints behind them kept 40.0 ps of slack on the flow's
extraction, against 40.6 ps for the HB4 itself and 15.8 ps for the BUFx4.

2 Hold stage
============

The hold stage (``flow/hold_eco.tcl``) now does three things before its
repair. It balances the slice pins: a pin more than 10 ps
(``SLICE_PIN_TRIM``) from the mean of the eight has up to three of its
delay buffers changed. It trims every group, south as well as north,
against every slice that its registers face and, for a lane's port
registers, against the mean of the block's port registers
(``BOUNDARY_CLOCK_TRIM``, 35 ps). It takes out hold buffers on paths with
less than 30 ps of setup slack at SS (``HOLD_RECOVERY_SETUP``), one at a
time, where the hold slack through the buffer at FF exceeds its own delay.
The stage's own lines on T14's closing database::

  Slice 2: slice_delay_2_1 to BUFx4f_ASAP7_75t_L, worst +5.5 ps
  Slice 5: slice_delay_5_1 to BUFx6f_ASAP7_75t_L, worst +5.7 ps
  Slice 6: slice_delay_6_0 to HB2xp67_ASAP7_75t_L, worst -9.7 ps
  Slice 7: slice_delay_7_0 to HB3xp67_ASAP7_75t_L, worst +5.1 ps
  Group 0_north: chain_0_north_1 to HB3xp67_ASAP7_75t_L, worst -7.9 ps
  Group 3_north: chain_3_north_3 to HB4xp67_ASAP7_75t_L, worst +9.3 ps
  Group 4_north: chain_4_north_3 to HB4xp67_ASAP7_75t_L, worst +7.1 ps
  Group 6_north: chain_6_north_2 to HB4xp67_ASAP7_75t_L, worst -23.5 ps
  Group 6_south: chain_6_south_10 to HB4xp67_ASAP7_75t_L, worst -26.9 ps
  Hold buffer hold7959 (HB4xp67_ASAP7_75t_R) on a path to u_iq_sched.beat_depth[2]$_SDFFE_PP0P_/D: setup +13.4 ps, hold +40.0 ps through it, 40.6 ps at FF
  Hold buffer hold7740 (BUFx4_ASAP7_75t_L) on a path to u_iq_sched.beat_depth[2]$_SDFFE_PP0P_/D: setup +13.4 ps, hold +40.0 ps through it, 15.8 ps at FF
  Hold buffer hold7700 (HB4xp67_ASAP7_75t_R) on a path to u_iq_sched.beat_valid$_SDFF_PN0_/D: setup +26.9 ps, hold +47.8 ps through it, 41.8 ps at FF
  Hold buffers taken out: 2 (hold7740 hold7700)

The slice pins then lay within -10.7 to +5.1 ps of their mean at SS (was
-14.9 to +18.8 ps). The first try of the stage stopped with a segmentation
fault in ``get_property`` on a timing path while it walked the setup
paths and searched hold paths between them. With the candidates collected
first it ran through. OpenROAD's ``remove_buffers`` removed none of the named
buffers ("Removed 0 buffers") in a trial on the closing database, so the
stage moves the loads to the buffer's input net itself.

The hold repair that follows put in 16 buffers, among them an HB4xp67
(``hold8009``) at ``beat_valid``'s own input, and 51 nets were routed
again, with 96 markers after the incremental passes and none after four
repair passes. The stage's figures on the flow's extraction:

=====================================  ==========  ==========
Figure (flow extraction)               before      after
=====================================  ==========  ==========
setup at SS                            +13.4 ps    +23.7 ps
hold at FF                             -21.9 ps    +10.0 ps
=====================================  ==========  ==========

The hold before repair reads the trims, which clock several groups later.

3 Rebuild and repeatability
===========================

``make top-final`` at commit ``b2527d0`` ran the fix, closing and hold
stages and the final stage (about 70 minutes at eight threads). The hold
stage read the rebuilt closing database exactly as it had read T13's in a
trial before the rebuild (the same slice pin, group and hold buffer
figures), so the procedures shared in the last session changed nothing
that the stage sees. T13's fix and closing logs were overwritten and were
not compared.

The trim procedures were then shared within the stage (commit
``0ff477e``). Two ``make`` runs started side by side in the same build
folder, one for the top's checks and one for the change order, both saw
the stage's new content and ran it, and the second ran it once more before
merging the changed slice. All three runs wrote a ``final.odb`` and
``final.gds`` byte for byte equal to the first (``cmp``), so T14 is the
layout of ``0ff477e``. Only one ``make`` may run in a build folder at a
time; ``make -j 3 signoff`` is the way to run steps side by side.

4 Sign-off of T14
=================

``signoff run signoff/swe_top.toml -j 8 --record`` on T14 ended with
"SIGNOFF PASS swe_top: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record". The table compares it with T13.

=====================================  =====================  ======================
Figure                                 T13                    T14
=====================================  =====================  ======================
setup at SS (func)                     +0.3 ps, ``iq_first``  +19.6 ps, ``iq_valid``
hold at FF (func and shift)            +10.0 ps               +10.0 ps
hold at TT                             +17.4 ps               +16.4 ps
hold at SS                             +27.0 ps               +21.9 ps
setup at TT, FF                        +132.7 ps, +202.9 ps   +142.7 ps, +206.8 ps
port skew at SS (limit 44.4 ps)        19.3 ps                33.8 ps, lane 6
slew at SS, worst pin                  268.1 ps               268.1 ps (``wire7800/A``)
IR drop, VDD and VSS (limit 2 %)       1.70 %, 1.57 %         1.70 %, 1.57 %
power with the slices                  459.9 mW               459.9 mW
placed cells                           26,875                 26,864
cell area                              3,826.6 um2            3,825.5 um2
=====================================  =====================  ======================

Lane 6's port registers now lie 33.8 ps after the mean of the top's port
registers, since the trim moved them toward both slices. Excerpts are in
``runs/excerpts/swe_top_T14.txt``.

5 Own checks on T14 with S9
===========================

The project's own checks ran on the two sign-off runs' outputs (S9 and
T14) through ``make -j 3 -k`` on the steps of ``make signoff``. The table
gives their results.

=====================  ===========================================================  ======
Check                  Result                                                       State
=====================  ===========================================================  ======
flat timing            setup +10.6 ps at SS (func), ``iq_valid`` to                 pass
                       ``u_iq_sched.beat_valid`` through ``hold8009``; +301.6 ps
                       (shift); hold +3.7 ps at FF in both modes, worst the
                       crossing from ``u_slice4`` ``dly_valid``
port skew, boundary    worst 38.2 ps early at SS (slice 3's south group) and 29.5   pass
                       ps at FF, against 44.4; slice 5's neighbour input 29.2 ps
                       at SS (was 65.0)
port skew, levels      slice 18.5 ps; top's port registers 773.7 to 824.8 ps at     pass
                       SS around a mean of 804.4 ps
IR split               VDD 0.455 + 1.705 = 2.160 %, VSS 0.656 + 1.568 = 2.224 %     pass
SLVT share             0.0 % at both levels                                         pass
utilization            52.8 % of the slice's free core area                         pass
scan shift             5 of 5 slice chains and 12 of 12 top chains                  pass
four-state             no control output unknown after reset, both levels           pass
=====================  ===========================================================  ======

6 Change order with frozen clock wires (E3)
===========================================

``make eco-cells`` failed in E1 and E2 on 19 or 20 clock nets. Decoding
each clock wire of E2 and of S9 showed that 15 of them had really moved
and 4 differed only in encoding. After the two incremental passes, 39 of
the 52 markers were M1 and M2 spacing between a clock net and a rail:
read back from the database, the clock nets' tapered pin stubs take their
rule's double spacing. The repair passes then ripped up those clock nets.
The detailed router never rips up a net whose wire is FIXED and writes
nothing back for it, so ``flow/eco/apply.tcl`` now encodes every clock
net's wire again as FIXED for the route and as ROUTED after it, and fails
unless each comes back exactly as stored. An earlier trial that set the
wire type of the whole net (E1's record, section 4) had left 12 markers
that did not fall.

E3 is the change order on S9 at commit ``be2e4f4``::

  Wires fixed for routing: 392
  Markers after routing: 0
  Wires routed as before: 392
  Change order: cells added 75, nets routed again 243

``make eco-cells`` now passes::

  cells added 75, removed 0, resized 0, moved 0; fill changed 238
  PASS cells changed 75, at most 300
  PASS no new cell on a clock net
  PASS clock nets unchanged: 392
  signal nets rerouted 250 of 55085

The changed slice's sign-off (``make eco-signoff-slice``, run in the
patched copy at four jobs, recorded) ended with "SIGNOFF PASS
swe_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels,
faults, record". Its ``frozen`` check counts 75 cells added, none
removed, resized or moved, and 248 nets rerouted, with 0 changes to the
clock tree, placement, pins and outline. The table compares it with E2.

=====================================  ==============  ==============
Figure                                 E2              E3
=====================================  ==============  ==============
setup at SS                            +14.2 ps        +14.1 ps
hold at FF                             +10.7 ps        +10.7 ps
placed cells                           54,979          54,979
wire length                            256,552 um      256,550 um
power                                  55.866 mW       55.865 mW
clock nets as in S9 (own check)        373 of 392      392 of 392
=====================================  ==============  ==============

``make eco-top`` merged E3's layout into T14's, and the changed top's
sign-off (``make eco-signoff-top``, four jobs, recorded) ended with
"SIGNOFF PASS swe_top_eco: 29 passed; not applicable: lock, antenna,
rebuilt, faults, record", with the ``frozen`` check's 18 items unchanged
against T14, setup +19.6 ps at SS, hold +10.0 ps at FF, port skew 33.8 ps
and IR drop 1.70 %, as T14. Excerpts are in
``runs/excerpts/swe_slice_eco_E3.txt`` and
``runs/excerpts/swe_top_eco_T14.txt``.

7 Release runs
==============

With ``signoff/pending`` empty, ``signoff run NAME.toml --release`` ran on
each level and revision, each into a folder of its own (``--out``), at
three or four jobs and beside the runs above. The table gives the
command's last lines.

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

8 Not run
=========

``make signoff`` did not run in one go from a clean checkout: the slice
(S9) was not rebuilt, and its sign-off run of the last session stands
beside the release run above. The checks of this record ran through
``make -j 3 -k`` on the steps of ``make signoff`` with the slice's
sign-off step left out (``-o step-swe_slice``).
