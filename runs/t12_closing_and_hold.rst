==================================================
T12 Closing stage with kept wide nets, hold stage
==================================================

Run T12 repeats the closing stage (``flow/close_eco.tcl``) on the fix
stage's database of run T9, as T11 did, with the three changes below, and
adds a hold stage (``flow/hold_eco.tcl``, ``make top-hold``) on the
closing stage's extracted result. It ran at eight threads with the slices
of S8, from commit ``a25a8be``.

1 Changes from T11
==================

The table gives each T11 miss, the report line that gave its cause and the
change.

=============================  ===============================================  ==================================
T11 miss                       Cause, from the report                           Change
=============================  ===============================================  ==================================
setup -56.0 ps at SS on 6      the path runs ``wire7529`` (BUFx16f, 0.7 fF)     the ten wide nets and their
endpoints; 9 slew pins,        then ``wire7793`` (BUFx2, 46.2 fF, 308 ps of     drivers are ``set_dont_touch``
worst ``place4683/A``          slew): design repair had buffered each wide      for design, setup and hold
549.6 ps                       net on its narrow-wire parasitics, and the new   repair, and released after them
                               net took the long wire without the wide rule
hold -12.7 ps at FF on         the closing stage's hold repair read the link    a hold stage after the closing
``u_dly_collect.stage_data     at +8 ps or more before routing; the wide        stage: extraction of its routed
[147]`` to ``g_mailbox[5].     ``chain_6_north_cross_net`` (launch side) was    result, repair on those
entry_data[46]/SI``            routed after it and brought group 6 north's      parasitics, and only the changed
                               clock earlier (``wire5609/Y`` 90 ps at FF)       nets routed again
port skew 47.8 ps at SS,       the stage trims a lane by the mean of its port   ``LANE_CLOCK_TRIM`` from 25 to
IQ lane 2                      registers against the mean of all, and read      15 ps, so lanes 2, 3 and 5 each
                               lane 2 at +22.6 ps; sign-off's worst register    lose the head buffer of their
                               of that lane stood 47.8 ps from its mean         south delay chain
=============================  ===============================================  ==================================

The project's own extraction reads T11 as sign-off does. The hold stage,
tried first on T11's closing database, read setup -56.0 ps (TNS -164.5 ps)
and hold -12.7 ps on ``g_mailbox[5].entry_data[46]/SI`` before its repair,
the figures of T11's sign-off run to the tenth of a picosecond, and the
same nine slew pins. That trial was stopped during its routing, once T12's
closing stage had routed.

2 Closing stage
===============

- Lane clock trim: lanes 2, 3 and 5 at +22.6, +16.2 and +26.5 ps from the
  mean; ``chain_2_south_11``, ``chain_3_south_11`` and
  ``chain_5_south_eco0`` bypassed.
- Driver sizing as in T11 (27 swaps on 11 drivers), and the same ten wide
  nets, now kept with their drivers out of repair.
- Design repair put 19 buffers on 5 nets, none of them wide. Setup repair
  found 103 endpoints below its 5 ps margin after the three trims (worst
  -27.5 ps at ``g_lane[5].u_iq_lane/port_data[9]``, an IQ input) and
  cleared them by 107 resizes, 106 of them to a lower threshold voltage.
- Before routing, on T9's extraction: setup +9.7 ps, hold +8.0 ps.
- 633 nets routed again: 122 markers after the two incremental passes,
  3 after the first repair pass and 0 after the second.

On its own extraction the routed result read setup +21.6 ps at SS, no pin
over the slew or capacitance limits, and hold -21.8 ps at FF on 5
endpoints (TNS -27.5 ps), worst the same scan link as T11's.

3 Hold stage
============

The stage keeps the 98 nets with a routing rule (the 10 wide nets and the
clock tree's) and their drivers out of repair. Design repair changed
nothing, setup repair found no endpoint below 5 ps, and hold repair put 6
buffers on the 5 endpoints (5 on logic paths, 1 at a scan input), which
left hold at +9.9 ps before routing. 12 nets were routed again.

The stage's routing took its two incremental passes and four repair
passes (100 markers after the incremental passes, then 8, 8, 8 and 0, all
M2 spacing), about 75 minutes for 12 nets, since each pass visits every
worker grid of the die. Final, fill
and GDS followed.

4 Sign-off
==========

``signoff run signoff/swe_top.toml -j 8 --record`` on T12's final
database ended with "SIGNOFF PASS swe_top: 29 passed; not applicable:
frozen, antenna, rebuilt, faults, record", the top's first pass. The rows
``swe_top:slack``, ``swe_top:clocks`` and ``swe_top:electrical`` were
taken out of ``signoff/pending`` before the run. The table compares the
figures with T11's.

=====================================  ======================  ======================
Figure                                 T11                     T12
=====================================  ======================  ======================
setup at SS (func)                     -56.0 ps, 6 endpoints   +20.0 ps
hold at FF (func and shift)            -12.7 ps, 1 endpoint    +7.4 ps
hold at TT                             -1.5 ps                 +12.2 ps
slew at SS, worst pin                  549.6 ps, 9 pins over   260.8 ps (``wire7801/A``)
port skew at SS (limit 44.4 ps)        47.8 ps, IQ lane 2      29.9 ps, IQ lane 4
IR drop, VDD and VSS (limit 2 %)       1.70 %, 1.55 %          1.70 %, 1.57 %
power with the slices                  459.9 mW                459.9 mW
cell area                              3,824.9 um2             3,824.8 um2
DRC windows judged                     414 of 2,070            414 of 2,070
=====================================  ======================  ======================

The worst setup and hold paths now both end at
``u_iq_sched.beat_depth`` from the ``iq_first`` input, whose budget the
specification fixes. Excerpts of the run's reports are in
``runs/excerpts/swe_top_T12.txt``.

5 Own checks on T12 with S8
===========================

The project's own checks ran on the two sign-off runs' outputs (S8 and
T12). The table gives their results.

=====================  ===========================================================  ======
Check                  Result                                                       State
=====================  ===========================================================  ======
flat timing            setup +2.3 ps at SS (func), +305.7 ps (shift); hold +4.5 ps  pass
                       at FF in both modes; worst crossing +12.8 ps at FF,
                       ``u_slice1`` ``dly_data[15]`` to ``u_dly_collect.in_data
                       [36]``, no failing crossing of 930
port skew, boundary    the delay collector's input registers beside slices 0, 3,    fail
                       4, 6 and 7 are 45.1 to 54.2 ps early at SS against the
                       slices' port registers (limit 44.4); FF passes
IR split               VDD 0.455 + 1.699 = 2.155 %, VSS 0.656 + 1.569 = 2.225 %     pass
SLVT share             0.0 % of the top's cells (LVT 35.2 %, RVT 64.8 %)            pass
scan shift             all 10 chains of the top (6,160 to 6,164 flops through the   pass
                       slices, 4,699 and 801) and both chain reports
four-state             4 control outputs, 300 samples each                          pass
=====================  ===========================================================  ======

The boundary port skew is the one own check that fails. In T11 it read
slices 0, 3 and 4 (54.2, 45.1 and 46.1 ps); T12 adds slices 6 and 7 at
46.2 and 45.5 ps. The north clock groups that carry these registers
arrive ahead of the slices' published insertion delay, and a later clock
at those groups is the next change, against the crossings' hold at FF.
