======================================
S2 and S3 Delay mapping and products
======================================

S2 repeated S1 with ABC_AREA = 1 on the same RTL. S3 added the split
lag-one products, the final correlator RTL and Booth multipliers.

1 Figures
=========

The table compares the three slice runs.

=========================  ==============  ==============  ==============
Figure                     S1              S2              S3
=========================  ==============  ==============  ==============
synthesized cells          47,775          53,241          50,512
flip-flops                 5,734           6,169           6,237
outline (um)               114.5 x 172.8   123.3 x 172.8   120.0 x 172.8
placed cells               50,938 (gpl)    56,221          52,093
utilization                51.1 %          49.3 %          48.5 %
setup WNS, SS (ps)         -258.7          -89.4           -4.1
setup TNS, SS (ps)         -186,339        -6,100          -32.4
hold WNS, FF (ps)          -8.1            -18.2           -18.1
=========================  ==============  ==============  ==============

2 Diagnosis
===========

Delay mapping removed the long adder chains, so the kernel, CORDIC, MAC
and divider paths closed. In S2 only the whole 16x16 product still
failed::

  -85.616 ps  u_front.u_acor.mult_ii[24]$_DFF_P_/D   (repair, last iteration)

S3 is within 5 % of the period (-44 ps) at placement. Its 34 remaining
misses are the lag-one partial-product adders (u_front.u_acor.part_*)
at -4.1 ps. S3 also lifts the case analysis on scan_en for port
buffering and electrical repair, because scan_en otherwise drove 6,239
scan pins with no buffer tree. The -18 ps of hold is at the macro inputs
(55 + 8 ps needed) and is repaired after the clock tree. S3 uses LVT and
RVT cells only, so its SLVT share is 0 %.

3 Size
======

With LAG_MACS = 8 the slice has about 50,500 synthesized cells, twice the
estimate of 26,000 but within the specification's limit of 52,000. Four
MACs would save about 2,500 cells and double the correlation phase to
24,576 cycles, which breaks the push goal of 43,500 cycles; 8 is the least
that meets it, so LAG_MACS stays at 8. The largest parts are the CORDIC
(17 pipeline stages of about 69 flip-flops), the four lag-one products,
the 1,536 flip-flops of the rotating series rings, and the nine 12x12
products of the MACs and the energy. The outline is therefore 120 um wide
where 77 um was planned, and the block is longer than planned.
