==================================================
R4 Release run after the top's RTL mends
==================================================

R4 is the fourth ``make -j 3 -k signoff`` from a clean checkout, at commit
``014a494``, and the first since the top's RTL was mended. T18 to T20 were
built stage by stage; R4 builds every stage of both levels again from the
committed files. The runs are named S12 (slice), E6 (change order on S12)
and T21 (top on S12's views). S12 and E6 gave SIGNOFF PASS. T21 failed
the sign-off command's slack item on both revisions, on two hold
endpoints at FF, and so R4 is not a release. Every figure below comes from
the make's log, the flow's logs, the sign-off command or the project's own
checks in R4's build folder.

1 The run
=========

Commit ``014a494`` changes only comments since T20's flow (``85f410b``):
the slice SDC's description of the status crossing and a comment in
``flow/route_retry.tcl``. A first attempt in a fresh clone in another
folder was stopped after 26 minutes, in the slice's detailed routing, once
its synthesized netlist was seen to differ from S11's (section 2), so that
the run could be made again in the build area's own folder path. That
path turned out not to matter: both folders gave the same netlist. The
make then ran in the checkout of ``014a494``, with an empty build folder
and a bare environment (``PATH``, ``HOME``, ``FLOW_HOME`` and
``PYTHON_EXE`` only)::

  make -j 3 -k signoff SIGNOFF_RECORD=--record

==============================================  ========  ========
Step                                            Start     End
==============================================  ========  ========
slice flow to GDS and views                     14:54     15:34
slice sign-off                                  15:35     16:13
change order: copy, synthesis, ECO, cell count  15:35     16:08
changed slice sign-off                          16:08     16:40
top flow to GDS                                 15:34     18:12
top sign-off                                    18:11     19:22
changed top: merge and sign-off                 18:12     19:26
own checks of both revisions                    18:12     19:52
==============================================  ========  ========

The times come from the files that each step wrote. From 17:00 to 17:05
three syntheses of the slice ran in a third folder at a lower priority
(section 2), and at 18:48 two one-thread OpenROAD sessions read T20's and
T21's final databases (section 4). Memory in use was logged once a minute;
the least free memory was 14 GB, from 15:57 to 16:02, while the slice's
sign-off, the change order's routing and the top's routing ran together.

2 Synthesis of the slice
========================

S12's synthesized netlist is S9's and R3's (MD5 ``ac343901``), and not
S11's (``3d9c30aa``). The two differ in 26 lines of one buffer chain of
the CORDIC: the buffers that drive ``u_front.u_cordic.rot_x`` bits 0, 1,
19, 21 and 40 carry those names in another order, with the same cells. The
first attempt's folder gave ``ac343901`` as well, and so did three more
syntheses of the same sources in a third folder (``make slice-synth``, one
after another). S11's synthesis log holds one Yosys run, with the same
commands as S12's apart from the folder paths, and the two runs read the
same ``1_1_yosys_canonicalize.rtlil``. The cause of S11's netlist was not
found. Placement follows from the netlist, so S12 is a layout of its own
and not S11's, and T21 is built on other slice views than T20.

S12's recorded figures are S9's: setup +19.3 ps and hold +10.7 ps, 255,748
um of wire. E6's are E3's: setup +14.1 ps, hold +10.7 ps, 256,550 um. The
GDS files of S9 and E3 are not on this machine, so no byte comparison was
made.

3 Verdicts
==========

=========================  =====================================================================
Configuration              Verdict
=========================  =====================================================================
``swe_slice`` (S12)        SIGNOFF PASS swe_slice: 28 passed; not applicable: frozen, antenna,
                           rebuilt, levels, faults, record
``swe_slice_eco`` (E6)     SIGNOFF PASS swe_slice_eco: 28 passed; not applicable: lock,
                           antenna, rebuilt, levels, faults, record
``swe_top`` (T21)          SIGNOFF FAIL swe_top (not signed off): 28 passed; failed: slack;
                           not applicable: frozen, antenna, rebuilt, faults, record
``swe_top_eco`` (T21, E6)  SIGNOFF FAIL swe_top_eco (not signed off): 28 passed; failed: slack;
                           not applicable: lock, antenna, rebuilt, faults, record
=========================  =====================================================================

The top's slack item, the same on both revisions apart from the shift
figure::

   FAIL  slack        34 of 36 items passed, 230 s
     fail hold/func/FF: -0.001956 ns (at least 0), res_ready to u_fit.u_res_out.port_head$_SDFF_PN0_/D; 1 of 10481 endpoints miss, by 0.001956 ns in all
     fail hold/shift/FF: -0.016669 ns (at least 0), scan_in[9] to u_slice0/scan_in[4]; 2 of 10521 endpoints miss, by 0.01862 ns in all

On the changed revision the shift figure is -17.7 ps (2 endpoints, 19.7
ps in all). Every other item passed, DRC, LVS, the bench, the mutants and
the levels among them. T21's recorded figures: setup +16.6 ps at SS
(``iq_valid`` to ``u_iq_sched.beat_frame[2]``), hold +12.5 ps at SS and
+5.0 ps at TT in both modes, port skew 31.4 ps, clock slew 35.3 ps, IR
drop 1.75 %, 27,053 placed cells, 3,837.9 um2 of cells and 209,361 um of
wire (``runs/excerpts/swe_top_T21.txt``, ``swe_top_eco_T21.txt``,
``swe_slice_S12.txt``, ``swe_slice_eco_E6.txt``). The make's
``--record`` wrote S12's and T21's figures into ``runs/signoff.csv``;
that change was not committed, since T21 is not signed off and the
README's figures stay T20's and S11's.

4 Causes
========

* ``scan_in[9]`` into slice 0 in shift mode. The functional SDC cuts every
  path into a slice's ``scan_in`` (``constraints/swe_top_func.sdc``,
  line 126), and the hold stage times the functional mode only, so no
  stage of the top's flow sees this path. T20 met it by 7.0 ps. In T21
  the capture clock reaches ``u_slice0/ring_clk`` 22.8 ps later at FF: the
  net from ``wire6018`` (BUFx24, at x = 246.9 um) to the ring clock pins
  of slices 0 and 1 runs its 108 um segment between x = 92.6 and 200.6 um
  on M4, where T20's ran on M6. The wire delay to the pin is 83.4 ps
  against 57.7 ps, and the slew at the pin 251 ps against 174 ps (the
  sign-off command's hold report, shift mode, FF). The launch side is the
  same in both (406.4 and 406.7 ps).
* ``res_ready`` into ``u_fit.u_res_out.port_head`` in functional mode. The
  hold stage repaired hold to +10.0 ps at FF on its own view before its
  routing, and read -0.7 ps at the same endpoint after it (setup stage's
  log, ``held, extracted``). No later stage repairs hold. Sign-off reads
  -2.0 ps, with the input delay counted from
  ``g_lane[1].u_iq_lane/slice_data[7]`` at 532.3 ps and the capture clock
  at 613.1 ps.

5 Own checks
============

The table gives what the make's own checks wrote.

=====================  ===================================  ===================================
Check                  Base revision                        Changed revision
=====================  ===================================  ===================================
scan shift             6 of 6 slice checks, 12 of 12 top    6 of 6, 12 of 12
                       (chains 1,540 to 1,541 and 75;
                       6,160 to 6,164, 4,744 and 801)
four-state             3 of 3 and 4 of 4 outputs            3 of 3 and 4 of 4
utilization            52.8 %                               52.8 %
SLVT share             0.0 % at both levels                 0.0 % at both levels
change order cells                                          75 added, none removed, resized
                                                            or moved
128 ensembles          passed
port skew, boundary    passed; at most 39.0 ps at SS        passed; at most 39.1 ps at SS
                       (``core_clk``, ``u_slice1``)         (the same port)
IR split               VDD 0.455 + 1.747 = 2.203 %,         the same
                       VSS 0.656 + 1.561 = 2.217 %
flat timing, setup     +12.6 ps at SS (func), +331.8 ps     +14.1 ps at SS (func), +331.8 ps
                       at SS (shift)                        at SS (shift)
flat timing, hold      FAILS at FF: -10.7 ps (func, 14      FAILS at FF: -9.1 ps (func, 14
                       endpoints, TNS -88.7 ps, worst       endpoints) and -13.4 ps (shift,
                       from ``res_ready`` into              15 endpoints), the same worst
                       ``u_fit.u_res_out.port_head``),      paths
                       -12.5 ps (shift, 15 endpoints,
                       TNS -101.2 ps, worst from
                       ``scan_in[9]`` into slice 0's
                       ``u_ring.status_ensembles[10]``)
=====================  ===================================  ===================================

6 End of the make and what was not run
======================================

The make ran every step and ended at 19:52, 4 hours 58 minutes after it
started. Its summary lists 16 steps as passed and four as failed::

   swe_top              FAIL (1)
   flat-timing          FAIL (2)
   eco-signoff-top      FAIL (2)
   eco-flat-timing      FAIL (2)

``--release`` was not run on R4, since T21 failed. No picture of T21 was
drawn; the README's picture is T20's.

7 S11 and E5 against the new SDC
================================

S11 and E5 (the databases of T20's slice and change order) were signed
off again against the SDC of ``014a494``, in a checkout of that commit
whose build folder is the build area of T20, while R4's top sign-off ran.
The changed slice's patched copy was made again from that checkout
(``make eco-tree``), so that its SDC is the new one::

  signoff run signoff/swe_slice.toml -j 3 --out build/signoff/swe_slice_014a494
  make eco-tree && make eco-signoff-slice ECO_JOBS=3

Both ended in SIGNOFF PASS (the record item ran, since neither run
wrote a record)::

   SIGNOFF PASS swe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS swe_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

T20's sign-off runs read the slice's and the changed slice's GDS and
views and the top's SDC, none of which changed, so they were not run
again.

8 What the next layout needs
============================

* The hold stage times the functional mode alone. The shift mode's paths
  into the slices' ``scan_in`` are cut in the functional SDC, so a stage
  that also reads the shift SDC and repairs hold there, with the shift
  mode's large setup slack, would see the -16.7 ps of T21.
* The ring clock's trunk to slices 0 and 1 is one BUFx24 about 200 um from
  slice 0's pin, and its layer is the router's choice. Holding the top's
  clock trunk nets to the upper layers, or driving each slice pin from a
  nearer buffer, would keep the slice pins' clock arrival from moving by
  tens of picoseconds between layouts.
* No stage repairs hold after the hold stage's routing. A hold check after
  the last routing, with hold buffers and incremental routing, would catch
  the -0.7 ps of the stage's own view and the sign-off's -2.0 ps. The
  flat timing's -10.7 ps on the same path (and 13 more endpoints) is a
  further 8.7 ps beyond sign-off's reading.
