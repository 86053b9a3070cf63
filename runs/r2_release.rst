==================================================
R2 Release run from a clean checkout, and run T17
==================================================

R2 is the second ``make -j 3 -k signoff`` from a clean checkout, at commit
``f134b8a``. The base revision went through in one run: the slice and the
top gave SIGNOFF PASS and every own check passed. The change order's
routing was killed by the kernel for lack of memory, and its chain and
checks were completed in the same folder by two further ``make`` commands,
with the same rules. The GDS files and netlists that R2 wrote are the
same, byte for byte, as those built stage by stage in the project's build
area: the slice is S9, the changed slice E3, and the top T17.

1 The run
=========

A first attempt at ``e1499c3`` was stopped after 28 minutes, once its
synthesis log showed two interleaved Yosys runs (section 2). Commit
``f134b8a`` was then cloned into a new folder and run with a bare
environment (``PATH``, ``HOME``, ``FLOW_HOME`` and ``PYTHON_EXE`` only)::

  make -j 3 -k signoff SIGNOFF_RECORD=--record

The table gives the times of the run.

==============================================  ========  ========
Step                                            Start     End
==============================================  ========  ========
slice flow to GDS and views                     20:47     21:23
top flow to GDS                                 21:23     23:18
slice sign-off                                  21:23     21:57
top sign-off                                    23:18     00:29
flat timing, port skew, IR split                00:29     01:00
==============================================  ========  ========

The make's own summary was not printed, because its change order steps
had failed (section 3). The exit codes that it kept in ``build/steps``
are 0 for ``swe_slice``, ``swe_top``, ``scan-shift``, ``four-state``,
``utilization``, ``vt-share``, ``flat-timing``, ``port-skew`` and
``ir-split``.

2 Synthesis ran twice
=====================

The platform's rule for ``1_2_yosys.v`` names ``1_2_yosys.sdc`` as a
second target of the same recipe. Under the job server of ``make -j 3``
its sub-make starts the recipe once for each target, so two Yosys runs
wrote the same netlist. In the first attempt at ``e1499c3`` they ended
with different log hashes (``616cc08f15`` and ``83ed47be4c``), and the
netlist named the four tie-driven bits of the CORDIC's ``rot_x`` (0, 1,
20 and 21) in a third order, after the stage-by-stage build's and R1's.
This was the cause of R1's different layouts. Synthesis alone, with or
without ``-j 3``, gave the stage-by-stage netlist three times out of
three, with two overlapping runs in the ``-j 3`` case. The order
therefore seems to depend on how the two runs overlap beside the other
jobs of ``make signoff``; that was not traced further.

Commit ``f134b8a`` runs the platform's synthesis as one job at both
levels and in the change order's copy. R2's slice log holds one Yosys
run, and its netlist is the stage-by-stage one (MD5 ``ac343901``).

3 The change order killed for memory
====================================

At 21:36 the kernel killed the change order's routing::

  Out of memory: Killed process 21262 (openroad.bin) total-vm:17566736kB,
  anon-rss:16905732kB
  make[2]: *** [/opt/orfs/flow/Makefile:839: run] Error 137

The machine has 47 GB and no swap. At that moment the top's detailed
routing held 16.4 GB and the change order 16.9 GB, beside the slice's
sign-off, its ``--release`` run and the sign-off of T17 in the build area
(section 4), which were started by hand. R1 had run the same graph with
only the slice's ``--release`` beside it. ``make -j 3 signoff`` therefore
needs about 40 GB with nothing else running, by these figures, and
should be run alone.

With ``-k`` the make went on with everything that did not need the
change order. The change order was then completed in the same folder,
while the top's sign-off ran, by::

  make eco-final eco-abstract
  make -k step-eco-cells step-eco-signoff-slice step-eco-signoff-top SIGNOFF_RECORD=--record

The second command runs the same rules as ``make signoff`` for those
three steps. The first ran from 23:09 to 23:31 and the second from 23:31
to 01:27, and the exit codes that the second kept in ``build/steps`` are
0 for ``eco-cells``, ``eco-signoff-slice`` and ``eco-signoff-top``. No
stage of the base revision ran again.

4 Same files as the stage-by-stage build
========================================

The stage-by-stage build area holds S9 and E3, and its top was taken from
T14's closing database through the hold stage of ``4d848a8`` and the
final stage at ``f134b8a`` with ``make top-final``. That top is T17. Its
hold stage made two HB4 buffers on the ``iq_valid`` paths smaller and
read +23.7 ps of setup::

  Hold buffer hold7959 to HB1xp67_ASAP7_75t_R: hold +16.9 ps through it
  Hold buffer hold7700 to HB1xp67_ASAP7_75t_R: hold +17.3 ps through it
  Hold buffers taken out: 0 ()
  Hold buffers made smaller: 2 (hold7959 hold7700)
  [INFO RSZ-0032] Inserted 3 hold buffers.
  setup slow   WNS 23.7 ps  TNS 0.0 ps

``signoff run signoff/swe_top.toml -j 4`` on T17 in the build area ended
with "SIGNOFF PASS swe_top: 30 passed; not applicable: frozen, antenna,
rebuilt, faults".

R2's files were compared with the build area's by MD5. The slice's
netlist, floorplan, placement, tree, global routing, ``final.odb``,
``final.gds``, LEF and Liberty views are the same as S9's. The changed
slice's ``final.odb``, ``final.gds`` and views are the same as E3's. The
top's synthesized netlist, placement and tree, ``6_final.v`` and
``final.gds`` are the same as T17's. The top's ODB files from global
routing on differ in length by 20 bytes at most and its SDC in the date
line only.

5 Verdicts
==========

The table gives the command's last lines in R2, each recorded
(``--record``) in the release folder.

=========================  =====================================================================
Configuration              Verdict
=========================  =====================================================================
``swe_slice`` (S9)         SIGNOFF PASS swe_slice: 28 passed; not applicable: frozen, antenna,
                           rebuilt, levels, faults, record
``swe_top`` (T17)          SIGNOFF PASS swe_top: 29 passed; not applicable: frozen, antenna,
                           rebuilt, faults, record
``swe_slice_eco`` (E3)     SIGNOFF PASS swe_slice_eco: 28 passed; not applicable: lock,
                           antenna, rebuilt, levels, faults, record
``swe_top_eco`` (T17, E3)  SIGNOFF PASS swe_top_eco: 29 passed; not applicable: lock, antenna,
                           rebuilt, faults, record (frozen 18 of 18)
=========================  =====================================================================

``signoff run --release`` ran in the same folder on each level and
revision, each at three jobs into a folder of its own.

=========================  =====================================================================
Configuration              Verdict with ``--release``
=========================  =====================================================================
``swe_slice``              SIGNOFF PASS swe_slice: 29 passed; not applicable: frozen, antenna,
                           rebuilt, levels, faults
``swe_top``                SIGNOFF PASS swe_top: 30 passed; not applicable: frozen, antenna,
                           rebuilt, faults
``swe_slice_eco``          SIGNOFF PASS swe_slice_eco: 29 passed; not applicable: lock,
                           antenna, rebuilt, levels, faults
``swe_top_eco``            SIGNOFF PASS swe_top_eco: 30 passed; not applicable: lock, antenna,
                           rebuilt, faults
=========================  =====================================================================

6 Figures
=========

The table compares R2 with the figures of the README before this run (S9,
E3 and T14). Slice and changed slice figures are the sign-off command's.

=====================================  ==================  ==================
Figure                                 before              R2
=====================================  ==================  ==================
slice setup at SS, hold at FF          +19.3, +10.7 ps     +19.3, +10.7 ps
changed slice setup, hold              +14.1, +10.7 ps     +14.1, +10.7 ps
change order                           75 cells            75 cells, 392 of
                                                           392 clock nets
top setup at SS                        +19.6 ps            +23.6 ps
top hold at FF                         +10.0 ps            +10.0 ps
top port skew at SS                    33.8 ps             33.8 ps
top IR drop, VDD                       1.70 %              1.70 %
top placed cells                       26,864              26,865
changed top setup, hold                +19.6, +10.0 ps     +23.6, +10.0 ps
=====================================  ==================  ==================

The project's own checks gave the results below in R2.

=====================  ===========================================================  ======
Check                  Result                                                       State
=====================  ===========================================================  ======
flat timing            setup +19.3 ps at SS (func), inside ``u_slice2``; +301.6 ps  pass
                       (shift); hold +3.7 ps at FF in both modes, a crossing from
                       ``u_slice4``
port skew              both levels and corners pass; across the boundary worst      pass
                       38.2 ps at SS (slice 3), against 44.4
IR split               VDD 0.455 + 1.705 = 2.160 %, VSS 0.656 + 1.568 = 2.224 %     pass
utilization, SLVT      52.8 %, 0.0 % at both levels                                 pass
scan shift             6 of 6 slice checks and 12 of 12 top checks                  pass
four-state             3 of 3 and 4 of 4 control outputs known after reset          pass
change order cells     75 added, none removed, resized or moved, 392 clock nets     pass
                       unchanged
=====================  ===========================================================  ======

Excerpts are in ``runs/excerpts/swe_top_T17.txt`` and
``runs/excerpts/swe_top_eco_T17.txt``. The slice's and the changed
slice's runs read the databases of S9 and E3, whose excerpts stand.

7 Not run
=========

The change order's part of R2 was not one uninterrupted run, for the
reason in section 3, so release 1.0 is not declared on it.

``make views`` and ``make views VIEWS_REVISION=eco`` ran in R2's folder
after the base revision's checks and wrote the hand-off views of both
levels and revisions from R2's databases. Their slow and fast SPEF files
differ only in the date line, as before.
