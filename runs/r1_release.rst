===================================================
R1 Release run from a clean checkout, and run T16
===================================================

R1 is the first ``make -j 3 -k signoff`` from a clean checkout. It
rebuilt both levels and the change order into a new folder and gave
SIGNOFF PASS for the slice and the changed slice, but SIGNOFF FAIL for
the top and the changed top, each on one setup path of -5.0 ps at SS from
``iq_valid``. T16 takes R1's top through a changed hold stage and passes
the top's sign-off. Release 1.0 is therefore not reached: it needs one
uninterrupted ``make signoff`` of the current commit.

1 The run
=========

Commit ``92f2c98`` was cloned into a new folder and run with a bare
environment (``PATH``, ``HOME``, ``FLOW_HOME`` and ``PYTHON_EXE`` only)::

  make -j 3 -k signoff SIGNOFF_RECORD=--record

The run names are S10 (slice), E4 (change order on S10), T15 (top) and
T15 with E4 (the changed top). The slice's flow took 45 minutes to GDS
and views. The top's flow, beside the slice's sign-off and the change
order, then stopped in its hold stage after 1 hour 55 minutes::

  Error: hold_eco.tcl, 178 couldn't open ".../build/flow/swe_slice/views/ports/swe_slice_SS.tsv":
  no such file or directory

The hold stage reads the slice's port register figures, which only the
rule of ``flow/flow.mk`` for those files makes. Nothing in ``make
signoff`` asked for them, and in the stage-by-stage build they had been
made by hand. Commit ``684b264`` makes the hold stage's stamp wait for
them (an order-only prerequisite, so their hash is taken after they are
made). The same folder was then taken to that commit and ``make -j 3 -k
signoff`` was started again. Every stamp but the hold stage's matched, so
no stage before it ran again. The sign-off runs of the slice and the
changed slice and the change order's cell count ran a second time, as
steps of the new ``make``, on the same databases. The first part took 2
hours 41 minutes and the second 2 hours 6 minutes, both with three jobs.

2 Difference from the stage-by-stage build
==========================================

S10 is not S9. The release folder's synthesis of the slice named four
nets of the CORDIC (``rot_x`` bits 0, 1, 20 and 21) in another order than
the stage-by-stage build, and placement followed from there. The same
slice sources synthesized in two other folders (the CI test folder at
``959fce9`` and a probe folder at ``684b264``) matched the stage-by-stage
netlist byte for byte. Every later stage of R1 therefore made a layout of
its own. Placed cells, area and outline are the same as before.

The cause was found after R1, when a second clean run at ``e1499c3``
wrote yet another order. Its synthesis log holds two Yosys runs that
interleave. The platform's rule for ``1_2_yosys.v`` names
``1_2_yosys.sdc`` as a second target of the same recipe, so a sub-make
under the job server of ``make -j 3`` starts Yosys once for each target,
on the same files. The two runs ended with different log hashes
(``616cc08f15`` and ``83ed47be4c``), and the netlist is whichever was
written last. Run alone, the synthesis ran Yosys once and gave the
stage-by-stage netlist three times out of three, and ``make -j 3
slice-synth`` with no other job running also did so, though with two
runs. Commit ``f134b8a`` runs the platform's synthesis as one job at both
levels and in the change order's copy. ``make -j 3 slice-synth`` then runs
Yosys once and writes the stage-by-stage netlist.

3 Verdicts
==========

The table gives the command's last lines in R1, each recorded
(``--record``) in the release folder.

=========================  =====================================================================
Configuration              Verdict
=========================  =====================================================================
``swe_slice`` (S10)        SIGNOFF PASS swe_slice: 28 passed; not applicable: frozen, antenna,
                           rebuilt, levels, faults, record
``swe_slice_eco`` (E4)     SIGNOFF PASS swe_slice_eco: 28 passed; not applicable: lock,
                           antenna, rebuilt, levels, faults, record
``swe_top`` (T15)          SIGNOFF FAIL swe_top (not signed off): 28 passed; failed: slack;
                           not applicable: frozen, antenna, rebuilt, faults, record
``swe_top_eco`` (T15, E4)  SIGNOFF FAIL swe_top_eco (not signed off): 28 passed; failed:
                           slack; not applicable: lock, antenna, rebuilt, faults, record
=========================  =====================================================================

Both top runs failed on the same line::

  fail setup/func/SS: -0.004991 ns (at least 0), iq_valid to u_iq_sched.beat_depth[1]$_SDFFE_PP0P_/D;
  1 of 10459 endpoints miss, by 0.004991 ns in all

``signoff run --release`` ran on S10 (SIGNOFF PASS swe_slice: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults) and on E4
(SIGNOFF PASS swe_slice_eco: 29 passed; not applicable: lock, antenna,
rebuilt, levels, faults), each at three jobs into a folder of its own. It
was not run on T15, which fails its normal run.

4 Figures
=========

The table compares R1 with the figures of the README before this run
(S9, E3 and T14).

=====================================  ==================  ==================
Figure                                 before              R1
=====================================  ==================  ==================
slice setup at SS, hold at FF          +19.3, +10.7 ps     +19.3, +10.7 ps
slice wire length                      255,748 um          255,776 um
changed slice setup, hold              +14.1, +10.7 ps     +18.9, +10.7 ps
change order                           75 cells            75 cells, 392 of
                                                           392 clock nets
top setup at SS                        +19.6 ps            -5.0 ps
top hold at FF                         +10.0 ps            +9.4 ps
top port skew at SS                    33.8 ps             34.2 ps
top IR drop, VDD                       1.70 %              1.70 %
top placed cells                       26,864              26,869
=====================================  ==================  ==================

The project's own checks gave the results below on S10 and T15.

=====================  ===========================================================  ======
Check                  Result                                                       State
=====================  ===========================================================  ======
flat timing            setup -15.5 ps at SS (func) on the same ``iq_valid`` path,   fail
                       4 endpoints; +304.2 ps (shift); hold +4.3 ps at FF in both
                       modes
port skew              both levels and corners pass; across the boundary worst      pass
                       38.4 ps at SS (slice 3), against 44.4
IR split               VDD 0.455 + 1.705 = 2.160 %, VSS 0.656 + 1.568 = 2.224 %     pass
utilization, SLVT      52.8 %, 0.0 % at both levels                                 pass
scan shift             6 of 6 slice checks and 12 of 12 top checks                  pass
four-state             3 of 3 and 4 of 4 control outputs known after reset          pass
change order cells     75 added, none removed, resized or moved, 392 clock nets     pass
                       unchanged
=====================  ===========================================================  ======

5 Cause of the setup miss
=========================

The path runs from the ``iq_valid`` pin through five gates and an HB4
hold buffer (``hold8057``, 110 ps at SS) into the scheduler's beat
counter. The hold stage's log shows how the buffer got there::

  Hold buffer hold7791 (HB4xp67_ASAP7_75t_R) on a path to u_iq_sched.beat_depth[1]$_SDFFE_PP0P_/D:
    setup +6.5 ps, hold +51.9 ps through it, 41.0 ps at FF
  Hold buffers taken out: 3 (hold7795 hold7791 hold7697)
  [INFO RSZ-0032] Inserted 6 hold buffers.

The recovery took the HB4 out with 10.9 ps of hold left, and the repair
that follows, with its 10 ps margin, put an HB4 back on the same net.
The stage read +4.2 ps of setup after it and sign-off -5.0 ps. T14's
worst path (``hold8009``, +19.6 ps) came about the same way.

The hold stage now takes a buffer out only where 15 ps of hold remains
(``HOLD_RECOVERY_MARGIN``: the repair's 10 ps and 5 ps for the rerouted
nets). Otherwise it gives an HB buffer the smallest HB master that keeps
those 15 ps.

6 Run T16
=========

T16 is R1's top run again from the hold stage with the stage of commit
``4d848a8``, in a copy of the release folder, with ``make top-final``.
The stage's own lines::

  Hold buffer hold7795 to HB1xp67_ASAP7_75t_R: hold +23.9 ps through it
  Hold buffer hold7791 to HB1xp67_ASAP7_75t_R: hold +21.5 ps through it
  Hold buffer hold7697 to HB1xp67_ASAP7_75t_R: hold +17.4 ps through it
  Hold buffer hold7739 to HB2xp67_ASAP7_75t_R: hold +19.6 ps through it
  Hold buffers made smaller: 4 (hold7795 hold7791 hold7697 hold7739)
  [INFO RSZ-0032] Inserted 17 hold buffers.
  setup slow   WNS 23.4 ps  TNS 0.0 ps
  hold fast    WNS 10.0 ps  TNS 0.0 ps

The repair's 17 buffers went to scan inputs (6), the delay collector's
registers (6) and other logic (5), against 6, 6 and 7 in T15. The
``iq_valid`` paths got none.

``signoff run signoff/swe_top.toml -j 6 --record`` on T16 ended with
"SIGNOFF PASS swe_top: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record". The project's flat timing, port skew and IR
split checks ran on its output with S10's. The table compares T16 with
T15.

=====================================  ======================  ======================
Figure                                 T15                     T16
=====================================  ======================  ======================
setup at SS (func)                     -5.0 ps, ``iq_valid``   +23.4 ps, ``u_fit``
hold at FF, TT, SS                     +9.4, +16.4, +21.9 ps   +9.4, +16.4, +21.9 ps
port skew at SS (limit 44.4 ps)        34.2 ps                 34.2 ps
IR drop, VDD (limit 2 %)               1.70 %                  1.70 %
placed cells                           26,869                  26,870
flat setup at SS (func)                -15.5 ps                +18.1 ps,
                                                               ``u_iq_sched``
flat hold at FF (both modes)           +4.3 ps                 +4.3 ps
boundary port skew at SS               38.4 ps                 38.4 ps
IR split, VDD and VSS                  2.160 %, 2.224 %        2.160 %, 2.224 %
=====================================  ======================  ======================

Excerpts are in ``runs/excerpts/swe_top_T15.txt`` and
``runs/excerpts/swe_top_T16.txt``.

7 Not run
=========

T16 is a continuation of R1, not a clean run, and the changed top was
not merged with it. ``signoff run --release`` did not run on T15, T16 or
the changed top. Release 1.0 needs one ``make -j 3 signoff`` of the
current commit from a clean checkout, uninterrupted.
