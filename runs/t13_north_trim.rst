==============================================
S9, E2 and T13 Clean rebuild and north trim
==============================================

The build area was lost between sessions, so every level was built again
from the committed files: the slice (S9, commit ``d5aa3ba``), the change
order on it (E2) and the top (T13). The slice and the top's stages up to
the closing stage ran through ``make`` with their fixed thread counts. T13
adds the north clock trim to the hold stage, against the figure that the
boundary port skew check reads.

1 Slice and change order again
==============================

``make slice-final slice-abstract`` took 45 minutes to GDS and views.
``signoff run signoff/swe_slice.toml -j 4 --record`` ended with "SIGNOFF
PASS swe_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record". The netlist and cell count are S8's, but the
routing did not repeat exactly. The table compares the recorded figures.

========================  ===========  ===========
Figure                    S8           S9
========================  ===========  ===========
placed cells (flow)       54,904       54,904
setup at SS               +19.1 ps     +19.3 ps
hold at FF                +10.4 ps     +10.7 ps
wire length               255,722 um   255,748 um
power                     55.857 mW    55.857 mW
========================  ===========  ===========

The change order ran on S9 (``make eco-tree eco-final eco-abstract``). Its
first sign-off run in the patched copy failed ``size``, ``equiv`` and
``gatesim`` with "there is no file ../synth/results/1_synth.v": ``make
signoff`` never synthesized the changed RTL, which the earlier sessions had
done by hand. ``eco-synth`` now runs before the change order in ``make
signoff``. After it, "SIGNOFF PASS swe_slice_eco: 28 passed; not
applicable: lock, antenna, rebuilt, levels, faults, record", with setup
+14.2 ps (E1 +15.7), hold +10.7 ps (E1 +9.7) and 54,979 cells as in E1.
``make eco-cells`` still fails on 19 clock nets (E1: 20) whose wires the
router's repair passes moved, with 75 cells added and no cell on a clock
net.

2 Cause of the boundary port skew
=================================

The boundary check compares each top register behind a slice pin with
the slice pin's arrival plus the slice's mean port register insertion, as
``scripts/port_skew.tcl`` finds the port registers on the slice. The tree
and the timing ECO stage aim the groups at the figure that the slice's
view step writes (``flow/abstract.tcl``). On S9 the two figures differ:

=========================  ================  ==============  ==============
Figure                     registers (SS)    SS              FF
=========================  ================  ==============  ==============
view step, all edges       171               264.8 ps        167.6 ps
port skew check            94                290.1 ps        177.4 ps
=========================  ================  ==============  ==============

The view step follows buffers only and takes any register reached from a
port, so its list holds registers beyond the ports (``u_back.u_lag_mac.
operand_e``, ``u_front.u_cordic.rot_z``, ``u_front.u_acor.read_x``) and
counts the lane registers at both edges. The check missed the slice's
delay output registers, since the QN-only scan flop drives each output
through an inverter; it now follows inverters as well (71 port registers
before, 94 after, with the same mean of 290 ps at SS). The north groups,
aimed 25 ps early at SS, then came out 45 to 54 ps early in T12 once the
closing stage's wide crossing nets were routed. On T13's closing
database the hold stage read the north groups at -47.4 to -17.0 ps at SS
against the check's figure, and at -22.0 to +8.3 ps against the view
step's.

3 Hold stage with the north trim
================================

The hold stage now reads the check's figure, which ``make`` writes beside
the views (``views/ports/swe_slice_SS.tsv`` and ``swe_slice_FF.tsv``),
and trims every north group whose registers lie more than 35 ps from it.
Group 6 clocks the registers beside slices 6 and 7. The stage's own lines:

::

  North group 0_north: chain_0_north_1 to HB3xp67_ASAP7_75t_L, -7.9 to -4.5 ps at SS, +4.0 to +7.2 ps at FF
  North group 2_north: chain_2_north_3 to HB4xp67_ASAP7_75t_L, -1.5 to +3.9 ps at SS, +6.4 to +10.5 ps at FF
  North group 3_north: chain_3_north_3 to HB4xp67_ASAP7_75t_L, -4.1 to -3.0 ps at SS, +4.4 to +5.7 ps at FF
  North group 4_north: chain_4_north_3 to HB4xp67_ASAP7_75t_L, -4.9 to -0.4 ps at SS, +4.2 to +7.1 ps at FF
  North group 5_north: chain_5_north_3 to HB4xp67_ASAP7_75t_L, -3.9 to -2.1 ps at SS, +6.6 to +8.4 ps at FF
  North group 6_north: chain_6_north_2 to HB4xp67_ASAP7_75t_L, -3.3 to +0.5 ps at SS, +2.6 to +5.7 ps at FF

Group 1 (-20.8 to -17.0 ps at SS) was left as it was. The trim clocks the
delay collector about 17 ps later at FF, so the stage's hold repair now
keeps the closing stage's extra 15 ps at the 217 registers that capture a
slice output. It put in 6 hold buffers, and 61 nets were routed again.

The closing stage of T13 ran from commit ``71c9335``, before its crossing
hold code moved into ``flow/route_procs.tcl`` unchanged, and the hold
stage from ``53a2b24`` on a copy of the closing database, run by hand with
the stage's own command line, while the same stage without the trim was
stopped. Its result was taken into the build area and the final stage
run with ``make``, the hold database taken as made.

4 Sign-off of T13
=================

``signoff run signoff/swe_top.toml -j 12 --record`` on T13's final
database ended with "SIGNOFF PASS swe_top: 29 passed; not applicable:
frozen, antenna, rebuilt, faults, record". The table compares it with
T12.

=====================================  =====================  ======================
Figure                                 T12                    T13
=====================================  =====================  ======================
setup at SS (func)                     +20.0 ps               +0.3 ps
hold at FF (func and shift)            +7.4 ps                +10.0 ps
hold at TT                             +12.2 ps               +17.4 ps
slew at SS, worst pin                  260.8 ps               268.1 ps (``wire7800/A``)
port skew at SS (limit 44.4 ps)        29.9 ps, IQ lane 4     19.3 ps, result port
IR drop, VDD and VSS (limit 2 %)       1.70 %, 1.57 %         1.70 %, 1.57 %
power with the slices                  459.9 mW               459.9 mW
cell area                              3,824.8 um2            3,826.6 um2
DRC windows judged                     414 of 2,070           414 of 2,070
=====================================  =====================  ======================

The worst setup path is still ``iq_first`` to ``u_iq_sched.beat_depth
[2]``. It now passes ``hold7959``, an HB4xp67 of 103 ps at SS that the
closing stage's hold repair put in for the hold paths from the same input
(``hold/func/SS`` +27.0 ps at ``beat_depth[3]``). The hold stage read this
endpoint at +13.4 ps on the flow's extraction, above its setup margin of
5 ps, so it left the path alone; sign-off reads it 13 ps worse. Excerpts
are in ``runs/excerpts/swe_top_T13.txt``.

5 Own checks on T13 with S9
===========================

The project's own checks ran on the two sign-off runs' outputs (S9 and
T13). The table gives their results.

=====================  ===========================================================  ======
Check                  Result                                                       State
=====================  ===========================================================  ======
flat timing            setup -7.2 ps at SS (func; TNS -20.3 ps, 3 endpoints),       fail
                       ``iq_first`` to ``u_iq_sched.beat_depth[2]``; +301.6 ps
                       (shift); hold +2.7 ps at FF in both modes, worst the
                       crossing from ``u_slice2`` ``dly_valid`` to
                       ``u_dly_collect.in_valid[2]``
port skew, boundary    lane 6's copy registers into ``u_slice5/iq_nbr_data``        fail
                       65.0 ps early at SS and 52.0 ps at FF (limit 44.4); every
                       other slice within 43.4 ps at SS and 34.2 ps at FF
IR split               VDD 0.455 + 1.701 = 2.156 %, VSS 0.656 + 1.569 = 2.225 %     pass
SLVT share             0.0 % at both levels                                         pass
utilization            52.8 % of the slice's free core area                         pass
scan shift             5 chains of the slice, 10 of the top (6,160 to 6,164 flops   pass
                       through the slices, 4,699 and 801) and the chain reports
four-state             3 control outputs of the slice and 4 of the top, 300 each    pass
=====================  ===========================================================  ======

The north trim did what it was for: the delay collector's registers,
which T12 left 45.1 to 54.2 ps early at SS, no longer fail. Two results
got worse. The crossing hold at FF fell from +12.8 ps (T12 with S8) to
+2.7 ps, since the collector is now clocked later. Flat setup on
``iq_first`` reads -7.2 ps, 7.5 ps below the top's own sign-off, which
itself fell from +20.0 to +0.3 ps on the hold buffer of section 4.

The boundary check now finds 94 port registers in the slice instead of
71, because it follows an inverter between an output port register and
its pin. That brought in the pairs between lane 6's copy registers and
slice 5's neighbour input. They are clocked with lane 6's group, which
follows slice 6's pin, and slice 5's pin arrives 33 ps later than slice
6's at SS (562.7 against 529.8 ps). In T12 the check did not follow the
inverter, so the pair was not judged there.

The top's scan shift failed twice to build: Verilator 5.046, given four
build jobs, verilated the slice's hierarchical block twice at once, and
one compile read ``Vswe_slice___024root.h`` while the other run was
writing it ("unterminated #ifndef"). ``scripts/scan_shift.tcl`` now builds
the hierarchical top with one job, and the third build passed (279 s).

6 Changed revision at the top
=============================

``make eco-top`` merged T13's layout with E2's GDS, and ``make
eco-signoff-top ECO_JOBS=12 ECO_RECORD=--record`` gave "SIGNOFF PASS
swe_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults,
record", with ``frozen`` 18 of 18 against T13's final DEF, setup +0.3 ps
and hold +10.0 ps as in T13, and 460.0 mW. A first run at four jobs was
stopped after the base top's run had ended and started again at twelve.
Excerpts are in ``runs/excerpts/swe_top_eco_T13.txt``.

7 Not run or still failing
==========================

- The project's own flat timing (setup -7.2 ps) and boundary port skew
  (lane 6's copies into slice 5) fail; both stand in ``signoff/pending``.
- ``make eco-cells`` fails on 19 clock nets, as in E1.
- The fix, closing and hold stages' scripts changed after T13's fix and
  closing stages ran, with no change of function, so ``make`` runs them
  again; T13's database was not rebuilt from the final commit.
- The hand-off views (``make views``) were not written again from S9, E2
  and T13, and ``signoff run --release`` was not run on them.
