=========================================
R3 Release run of both revisions
=========================================

R3 is the third ``make -j 3 -k signoff`` from a clean checkout, at commit
``f17b1e1``, and the first in which both revisions went through in one
run. Every step passed:
the sign-off command gave SIGNOFF PASS for the slice, the top, the changed
slice and the top merged with it, and every own check passed on both
revisions. ``signoff run --release`` passed on all four configurations.
The GDS files and netlists are the same, byte for byte, as those of R2
and of the stage-by-stage build: the slice is S9, the changed slice E3
and the top T17. Release 1.0 is declared on this run.

1 The run
=========

Commit ``f17b1e1`` adds two kinds of step to the target since R2. The own
checks (scan shift, four-state, utilization, SLVT share, flat timing, port
skew and IR split) also run on the changed revision, each into folders of
its own (``make eco-scan-shift`` and so on), and the bench's
``ensembles`` test runs over 128 ensembles (``make long-ensembles``). A
first attempt at ``bad3cf6`` was stopped after 11 minutes, in the
slice's global routing, once it was seen that the target ran no own check
on the changed revision. Commit ``f17b1e1`` was then cloned into a new
folder and run with a bare environment (``PATH``, ``HOME``, ``FLOW_HOME``
and ``PYTHON_EXE`` only)::

  make -j 3 -k signoff SIGNOFF_RECORD=--record

The table gives the times of the run, from the files that each step wrote.

==============================================  ========  ========
Step                                            Start     End
==============================================  ========  ========
slice flow to GDS and views                     02:11     02:48
change order: copy, synthesis, ECO, views       02:48     03:14
slice sign-off                                  02:48     03:19
changed slice sign-off                          03:19     03:46
top flow to GDS                                 02:48     04:46
scan shift, four-state, utilization, SLVT       04:46     05:00
top sign-off                                    04:47     06:04
changed top sign-off                            04:51     06:09
port skew and IR split, both revisions          06:04     06:21
flat timing, both revisions                     06:05     06:39
==============================================  ========  ========

Other runs shared the machine at times. From 02:12 to 02:27 the changed
revision's own checks ran on R2's databases in R2's folder, to try the new
targets, during the slice's flow. From 03:10 to 03:37 ``.ci/run`` ran on
another clone of ``f17b1e1`` at the lowest priority, after the change
order's routing had ended. The slices' ``--release`` runs were started by
hand at 04:13, and the tops' after the top's GDS was written (section 2).
Memory in use
was logged once a minute, so shorter peaks may have been missed. It stood
at 30 to 34 GB from 02:56 to 03:09, while the change order's routing (16.9
GB) and the top's detailed routing (up to 12 GB) ran together, and
reached 36.2 GB for one minute at 03:16, at the end of the top's routing
beside the changed slice's sign-off. It reached 43.1 GB for one minute at
04:55, when the top's two sign-off runs and its ``--release`` run started
within four minutes of each other, beside the slices' ``--release`` runs
and the scan shift simulations. A ``--release`` run of the changed top
started at 05:09 was stopped at 05:10 after that peak was seen, so that
the make could not lose a step to the kernel, and was started again at
06:02 with a guard that would stop it below 6 GB of free memory. The guard
did not act. The least free memory after that was 7.9 GB, at 06:09.

2 Verdicts
==========

The table gives the command's last lines in R3, each recorded
(``--record``). The recorded figures are the same as R2's, so
``runs/signoff.csv`` is unchanged.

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
                           rebuilt, faults, record
=========================  =====================================================================

``signoff run --release`` ran in the same folder on each level and
revision, each into a folder of its own.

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
                           rebuilt, faults (06:02 to 07:42)
=========================  =====================================================================

The make's own summary listed every step as passed::

   swe_slice            pass
   swe_top              pass
   scan-shift           pass
   four-state           pass
   utilization          pass
   vt-share             pass
   flat-timing          pass
   port-skew            pass
   ir-split             pass
   long-ensembles       pass
   eco-cells            pass
   eco-signoff-slice    pass
   eco-signoff-top      pass
   eco-scan-shift       pass
   eco-four-state       pass
   eco-utilization      pass
   eco-vt-share         pass
   eco-flat-timing      pass
   eco-port-skew        pass
   eco-ir-split         pass

The make ended at 06:39, 4 hours 28 minutes after it started.

3 Own checks
============

The table gives the project's own checks on both revisions. The changed
revision's read the changed slice's database and sign-off outputs and the
top merged with it.

=====================  ===================================  ===================================
Check                  Base revision                        Changed revision
=====================  ===================================  ===================================
flat timing            setup +19.3 ps at SS (func), inside  setup +14.1 ps at SS, inside the
                       ``u_slice2``; +301.6 ps (shift);     changed slice; +301.6 ps (shift);
                       hold +3.7 ps at FF in both modes,    hold +4.2 ps at FF, the same
                       a crossing from ``u_slice4``         crossing
port skew, boundary    38.2 ps at SS, 29.5 ps at FF         38.3 ps at SS, 29.6 ps at FF
                       (slice 3), against 44.4              (slice 3)
IR split               VDD 0.455 + 1.705 = 2.160 %,         the same at 460.0 mW
                       VSS 0.656 + 1.568 = 2.224 %
utilization            52.8 %                               52.8 %
SLVT share             0.0 % at both levels                 0.0 % at both levels
scan shift             6 of 6 slice checks, 12 of 12 top    6 of 6, 12 of 12
four-state             3 of 3 and 4 of 4 outputs            3 of 3 and 4 of 4
change order cells                                          75 added, none removed, resized
                                                            or moved
128 ensembles          passes in 55 s
=====================  ===================================  ===================================

4 Same files as before
======================

R3's files were compared with the build area's by MD5. The slice's
synthesized netlist (``ac343901``) and ``final.gds``, the changed slice's
``final.gds``, and the top's synthesized netlist, ``6_final.v`` and
``final.gds`` are the same as S9's, E3's and T17's. The changed top's
``final.gds`` is the same as R2's.

5 Views
=======

``make views`` and ``make views VIEWS_REVISION=eco`` ran in R3's folder
after the make, from 06:39 to 06:47, and wrote the hand-off views of both
levels and revisions from R3's databases. Their GDS files are the same as
those of R2's views, and each level's slow and fast SPEF files differ only
in the date line.
