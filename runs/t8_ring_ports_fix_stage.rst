==================================================
T8 Ring ports, slew repair and an incremental fix
==================================================

Run T8 rebuilt the top from the floorplan on the views of slice run S7,
which did not change (the slice's ECO stage found no net to change, and
its views came out byte for byte the same). It answers the four classes of
miss of run T7.

1 Changes from T7
=================

The table lists each change with the miss it answers.

==============================  ===============================================  ==================================
T7 miss                         Cause                                            Change
==============================  ===============================================  ==================================
M4.S.2 at (0.24, 95.05)         core_clk's M4 pin lay on a rail's track, 8 nm    west pins keep 0.072 um from every
                                from the M4 pad of the rail's via stack up to    rail (``flow/swe_top/floorplan.tcl``)
                                the first M5 strap
clock slew 66.6 ps on ring_clk  the placer left the 16 ``ring_out_data``         ring port registers moved beside
                                registers halfway along the north strip, with    their pins before the tree, their
                                five repeaters each to the west pins, and their  old repeaters removed
                                leaf spanned 120 um                              (``flow/swe_top/clock_tree.tcl``)
hold -108.2 ps, ring inputs     the ECO chose its port reference before the      constraints read again on the
                                extracted wires                                  extracted wires (committed after T7)
hold up to -30 ps, scan links   each ECO round routes the whole top again        last repair routed incrementally
                                                                                 (``flow/fix_eco.tcl``)
6 pins over the slew limit      no slew repair on the routed top                 slew repair in the ECO stage
==============================  ===============================================  ==================================

2 The ECO rounds
================

The first round, as committed after T7, freed the kit's hold buffers
before its slew repair. That repair then drove a 52 fF reset wire with the
weakest of them, and the next round read setup 187 ps short:

::

  2   52.1  997.0  376.9 1455.9 ^ wire7446/Y (HB1xp67_ASAP7_75t_L)
  u_dly_collect.g_mailbox[3].read_ptr[0]$_SDFFE_PN0P_/D  -187.36 (VIOLATED)

The hold buffers are now freed only for hold repair. With that order the
two rounds read, on their own extraction:

=======================  ====================  ====================
Database                 setup at SS           hold at FF
=======================  ====================  ====================
routed (5_route)         +23.4 ps              -22.7 ps
after round 1 (5_2_eco)  -20.8 ps              -9.7 ps
after round 2 (5_3_eco)  -52.2 ps              -7.1 ps
=======================  ====================  ====================

Each round ends in a full routing of the top, and the new wires move
setup by up to 50 ps and hold by up to 30 ps, the clock nets' wires
included. The rounds therefore do not converge on their own.

3 The fix stage
===============

``flow/fix_eco.tcl`` repairs the extracted result of the second round
once more and routes again only the nets of new, resized or moved cells
and of their neighbours within 1 um. Every other wire, the clock nets'
too, stays as routed. It is not yet part of the chain to ``final.odb``,
and T8's sign-off run is on the second round's result. Its forms so far:

* Setup repair alone stopped with signal 11 in the global router's
  callbacks (``GlobalRouter::addDirtyNet``) and in buffer removal
  (``getPinGridPositions``). Slew repair run first, as in the ECO rounds,
  and setup repair without buffer removal avoid both.
* Hold repair left the IQ valid input's registers short of hold
  (RSZ-0064), because their driver also feeds the paths that are shortest
  of setup at SS. Those endpoints now get a buffer at their own pin where
  their own setup slack allows 25 ps, and the repair then reads:

  ::

    Pass 0: buffers at hold endpoints' pins 21
    Pass 1: buffers at hold endpoints' pins 9
    Pass 2: buffers at hold endpoints' pins 1
    ==== repaired, before routing
    setup slow   WNS 0.4 ps  TNS 0.0 ps
    hold fast    WNS -1.8 ps  TNS -1.8 ps

* The incremental detailed routing stopped three times in its second
  optimization pass, each time on the same pin, with 80, 1,267 and 1,213
  nets to route and with one site of padding round the new cells in the
  last attempt:

  ::

    [ERROR DRT-1231] Pin g_lane\[6\].u_iq_lane/held_data\[21\]$_DFF_P_/SI does not have access point

  The pin's own net was among those routed again in the last two
  attempts, so the missing access point does not come from a new
  neighbour. Each attempt took about 25 minutes on eight threads. The
  next step is to find why that pin loses its access point once the
  router rips up routed nets, and to route the stage's nets from an
  incremental global route.

4 Sign-off run
==============

``signoff run signoff/swe_top.toml -j 12 --record`` ran on the second
round's result (final stage from ``5_3_eco``). Clocks now pass: the ring
clock's slew is within 60 ps and the port skew within its bars. The ring
inputs' hold miss of T7 is gone. LVS, ``equiv``, ``rtl``, the bench on the
routed netlist, coverage and mutants pass. The misses:

::

  fail setup/func/SS: -0.052035 ns (at least 0), res_ready to u_fit.u_res_out.res_data[17]$_DFFE_PP_/D; 12 of 10455 endpoints miss
  fail hold/func/SS: -0.011255 ns (at least 0), iq_valid to u_iq_sched.beat_frame[2]$_SDFFE_PP0P_/D; 2 of 10387 endpoints miss
  fail hold/func/FF: -0.006958 ns (at least 0), iq_valid to u_iq_sched.beat_frame[2]$_SDFFE_PP0P_/D; 3 of 10387 endpoints miss
  fail slew/func/SS: 15 pins over; worst wire5990/A 0.47 ns (at most 0.32)

The setup misses are the ones that the flow's own extraction showed after
the second round (-52.2 ps), and the hold misses those that the fix stage
answers with buffers at the endpoints' pins. The IR check passed at
0.85 %, but its power reads 13.4 mW against 461 mW in T7, which is not
yet explained, so that figure is not taken as a measure of the top's
drop. Flat timing and the boundary port skew were not run on T8.

5 Figures
=========

The table compares the two complete sign-off runs of the top, each from
the sign-off command's own extraction.

==========================  ==========================  ==========================
Figure                      T7                          T8
==========================  ==========================  ==========================
setup slack, func SS        +34.0 ps                    -52.0 ps (12 endpoints)
hold slack, worst corner    -108.2 ps (ring inputs)     -11.3 ps (3 endpoints)
clock slew (TT, limit 60)   66.6 ps                     pass
pins over the slew limit    6                           15
DRC markers, drawn windows  2                           0
placed cells                26,770                      31,101
checks passed               25                          24
==========================  ==========================  ==========================

T8's layout picture was not redrawn; ``runs/pictures`` still shows T7.
