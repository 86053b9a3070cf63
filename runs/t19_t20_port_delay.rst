========================================================
T19 and T20 Port register delay cell and long input wire
========================================================

T18 (``runs/t18_top_rtl.rst``) failed the top's sign-off on two items on
both revisions: setup at SS on 25 input paths, worst -10.1 ps from
``res_ready``, and port skew at the head of scan chain 8. T19 and T20 are
T18 again from its closing database (``5_4_close``), with the hold stage
changed (T19) and a last setup stage added after it (T20). The RTL, the
slice (S11) and the change order (E5) are T18's. Every figure below comes
from the flow's logs, the sign-off command or the project's own checks on
the databases named.

1 Causes in T18
===============

The figures come from OpenROAD sessions that read T18's final database
with the sign-off command's SPEF and the top's functional SDC, one corner
a session, as the command does.

* Head of chain 8. ``u_fit.u_speed_div.triple[1]`` is clocked by a leaf of
  the gated fit clock (``clkbuf_leaf_24_u_fit.fit_clk`` behind
  ``u_fit.u_fit_gate.u_icg``), whose other registers face no port. The
  hold stage trims only groups that face a slice, so nothing moved it. Its
  mean clock arrival was 729.1 ps at SS and 492.6 ps at FF, 108 and 55 ps
  before the mean of the 378 ``core_clk`` registers that a search through
  logic from the ports finds.
* Setup on ``res_ready``. The SDC counts the input's budget from the
  register nearest the mean arrival of all ``core_clk`` registers. At
  sign-off, with one corner loaded, that was
  ``u_fit.g_buffer[1].g_share[0].entry[2][13]`` at 873.8 ps (late) at SS.
  In the hold stage, with SS and FF loaded, it was
  ``u_fit.g_buffer[1].g_share[0].entry[3][17]`` at 856.3 ps. So the stage
  read every input path 17.5 ps better than sign-off. Its hold repair then
  put a second HB4 (``hold8120``, 107 ps at SS) on ``res_ready``'s net. The
  hold repair keeps setup at zero on the stage's own view, and the
  recovery of hold buffers on short setup paths ran before the repair,
  and looked only at the 200 worst endpoints. The same repair put HB4s
  on lanes 2 and 6, whose input paths sign-off read at -8.8 ps.
* At FF the stage's reference lay later than sign-off's, and sign-off read
  52.9 ps of hold on lane 6's input path, where the stage had kept about
  19 ps.

2 Hold stage (commit e4a7337) and T19
=====================================

The hold stage gained three things (``flow/hold_eco.tcl``, specification
section 8):

* A ``core_clk`` register on a port path, found through logic with the
  scan ports included, that lies more than ``PORT_CLOCK_TRIM`` (35 ps)
  before the mean of those registers at SS or FF gets a delay cell of its
  own on its clock pin. A data pin of it that is then under the hold
  margin gets a hold cell of its own.
* The recovery of hold buffers looks at every endpoint under its bound,
  keeps 15 ps more on paths into registers that capture a slice output,
  and runs a second time after the hold repair.
* After the clock trims, the stage measures how far its input reference
  lies before the mean at SS and adds that to its setup repair margin
  (``HOLD_SETUP_MARGIN``, 15 ps) and to the recovery's bound.

A trial of the stage up to routing, on T18's closing database in a folder
of its own, showed the hold repair stopping at +5.3 ps on ``triple[1]``'s
scan input (RSZ-0064, "Unable to repair all hold checks within margin"),
which is why the stage adds its own hold cell there. The stage in the
make (T19) repeated the trial exactly:

* ``triple[1]``: -104.8 ps at SS and -56.6 ps at FF from the mean on the
  stage's extraction; ``port_delay_0`` (HB4xp67_ASAP7_75t_R) brought it to
  -29.7 and -21.1 ps. ``hold_port_0`` (HB1) took its scan input from
  +5.3 to +12.1 ps.
* The reference lay 15.5 ps before the SS mean, so the bounds rose by
  16.3 ps.
* 60 hold buffers were made smaller before the repair and 24 after it,
  ``hold8120`` on ``res_ready`` among them (HB4 to HB1).
* Before routing: setup WNS +22.1 ps at SS, hold WNS +10.0 ps at FF. The
  227 changed nets routed with 116 markers after the incremental passes
  and none after the first repair passes.

The command's runs on T19 (``make -j 3 -k signoff``) read the clocks item
as passed on both revisions, port skew included, and the slack item as
failed on both, with the same line::

  fail setup/func/SS: -0.005684 ns (at least 0), iq_first to u_iq_sched.beat_depth[6]$_SDFFE_PP0P_/D; 2 of 10549 endpoints miss, by 0.01036 ns in all

Every other item that had finished passed on both revisions. The runs were
stopped before drc, mutants, levels and goals had finished, to lay out
T20, so they wrote no verdict and no excerpt. The own checks scan shift,
four-state, utilization and SLVT share passed on both revisions of T19;
flat timing, port skew and IR split had not started.

3 Setup stage (commit 85f410b) and T20
======================================

The path from ``iq_first`` has no hold buffer. Its pin lies at x = 40 um
and the IQ scheduler at 190 to 206 um, and the pin's input buffer
(``input296``, BUFx12f) drove 150 um of wire (31 fF); the first gate's
arrival held about 95 ps of it. The hold stage repairs setup by sizing
alone. A new stage after it (``flow/setup_eco.tcl``, ``5_6_setup``) puts a
BUFx12f half way along each net of a path with less than 40 ps of setup
slack at SS whose driver lies more than 100 um from the middle of its
loads, and routes the changed nets again. On T19's held database the
stage read -5.8 ps at SS (sign-off: -5.7 ps) and found one such net among
the 44 on paths under its bound: ``net296``, 150.0 um, with
``repeater_0`` placed at x = 117.5 um.

The stage's 2 nets routed with 92 markers after the incremental passes
and none after the fourth repair pass. The final stage, the pictures and
the make's checks then ran as for T18 (``make -j 3 -k signoff
SIGNOFF_RECORD=--record`` at 85f410b, started 09:32, with the slice's
steps, the change order's cell count and slice sign-off and the
128-ensemble run taken from their runs of S11 and E5 with ``-o``, since
neither had changed).

4 Sign-off of T20
=================

The command's last lines::

  SIGNOFF PASS swe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS swe_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``runs/excerpts/swe_top_T20.txt`` and ``swe_top_eco_T20.txt`` hold the
items. The figures, the same on both revisions except where the table
says otherwise:

=========================================  ===================================================
Figure                                     T20
=========================================  ===================================================
setup at SS                                +13.8 ps, ``iq_valid`` to ``u_iq_sched.beat_frame[2]``
setup at SS from ``iq_first``              +19.9 ps to ``beat_depth[6]`` (T19: -5.7 ps)
setup at SS from ``res_ready``             +61.5 ps (T18: -10.1 ps)
setup at SS from ``iq_data``               +47.7 ps, lane 5 (T18: -8.8 ps, lane 6)
hold, functional mode                      +10.1 ps at FF, +16.9 ps at TT, +30.0 ps at SS
hold, shift mode at FF                     +7.0 ps (base), +5.5 ps (changed), ``scan_in[9]``
                                           into slice 0's ring chain
port skew                                  36.2 ps (at most 44.4)
clock slew at TT                           37.1 ps
IR drop                                    1.75 %
placed cells, cell area                    27,081, 3,838.1 um2
wire length                                209,503 um
=========================================  ===================================================

T18's sign-off read the shift mode's hold at FF at +7.3 ps on the same
path, which the hold stage does not touch.

5 Own checks on T20
===================

``make -j 3 -k signoff`` ran the project's checks on the command's
outputs of both revisions:

=========================  ==================================  ==================================
Check                      Base revision                       Changed revision
=========================  ==================================  ==================================
scan shift                 pass, chains of 1,540 to 1,541 and  pass, the same chains
                           75 (slice), 6,160 to 6,164, 4,744
                           and 801 (top)
four-state                 pass                                pass
utilization                52.8 %                              52.8 %
SLVT share                 0 %                                 0 %
port skew across levels    pass, at most 38.1 ps at SS         pass, at most 38.4 ps at SS
                           (``u_slice0``), 31.6 ps at FF       (``u_slice0``), 31.7 ps at FF
                           (``u_slice5``)                      (``u_slice5``)
IR split                   2.201 % (VDD), 2.215 % (VSS)        2.202 %, 2.215 %
flat timing, setup at SS   +7.1 ps into                        +6.3 ps, the same register
                           ``u_iq_sched.beat_frame[2]``
flat timing, hold at FF    +0.3 ps, ``u_slice2``'s             +0.6 ps, the same crossing
                           ``dly_valid`` into the delay
                           collector (functional and shift)
=========================  ==================================  ==================================

Flat timing's hold at that crossing is thinner than R3's (+3.7 ps, on a
crossing from slice 4); the top alone reads at least +10.1 ps there in
functional mode. The own port skew check finds a port's registers through
buffers and inverters only, and lists 67 of the top's ports with no
register behind them on that search (the result port's data, behind the
head entry's multiplexer, among them); the command's port skew item covers
them (36.2 ps).

6 Release runs
==============

``signoff run --release`` ran on T20 beside the make's last checks, each
revision into a folder of its own at six jobs (the changed revision in the
patched copy), from 11:51 and 11:59 to 13:12 and 13:16::

  SIGNOFF PASS swe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS swe_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

A first ``--release`` run of the base revision, started at 10:16, was
stopped at 10:58 to leave the cores to the make's sign-off runs.

7 What was not run
==================

* T19's runs were stopped before drc, mutants, levels and goals, and its
  flat timing, port skew and IR split did not run.
