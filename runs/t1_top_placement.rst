===================================
T1 and T2 Placement of the top
===================================

The top was placed with eight abstracts of the placed slice (S3) in one
row, R0, 7.884 um channels, a 30.24 um west region and the south and north
strips. The die is 1047.6 by 187.38 um.

1 Figures
=========

The table compares the two top runs.

=========================  ==============  ==============
Figure                     T1              T2
=========================  ==============  ==============
placed cells               24,989          24,512
cell area                  3,527 um2       3,479 um2
setup WNS, SS (ps)         -62.7           +1.7
setup TNS, SS (ps)         -1,877          0
hold WNS, FF (ps)          +2.6            +2.6
=========================  ==============  ==============

2 Cause
=======

In T1 one register of lane 0 drove the IQ valid of every slice, up to
1,000 um away::

  Startpoint: g_lane[0].u_iq_lane.slice_valid$_SDFF_PN0_
  Endpoint: u_slice7 (rising edge-triggered flip-flop clocked by core_clk)
  ...   nine buffers of 90 to 150 ps each
                             -62.7   slack (VIOLATED)

The RTL has one such register in each lane, next to its slice. Flat
synthesis found them equal and kept one. The nine core reset pipelines had
been merged the same way.

3 Fix
=====

Each reset pipeline became a module of its own (``top_rst_pipe``), and the
flow keeps the eight lane modules and nine pipeline modules
(SYNTH_KEEP_MODULES, by the per-instance names that the SystemVerilog
reader gives them). T2 meets setup. An earlier trial with the IQ control
pins at mid-edge had missed by 90 ps on ``iq_ready``, whose driver sits at
the reset synchronizer in the west region, so those pins were moved west.

4 Not checked
=============

The slice views come from a placed slice with ideal clocks, so the slice's
clock insertion delay is zero in them. The top's timing across the slice
boundary is therefore only an estimate until the slice has its tree and
flat timing is run.
