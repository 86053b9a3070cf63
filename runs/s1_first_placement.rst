=====================================
S1 First placement of the slice
=====================================

The first full-size slice was synthesized with the flow's default ABC
script (which maps for area against the clock target) and LVT and RVT
cells, then floorplanned, scan-replaced and placed with timing repair.

1 Figures
=========

Synthesis gave 47,775 cells, 5,734 of them flip-flops, and 5,946 um2 of
standard cells. The outline derived from 52 % utilization was 114.48 by
172.80 um. The table gives the placement.

===========================  ==================
Figure                       Value
===========================  ==================
cells at global placement    50,938
cell area                    6,804 um2
utilization                  51.1 %
setup WNS, SS                -258.7 ps
setup TNS, SS                -186,339 ps
hold WNS, FF                 -8.1 ps
===========================  ==================

2 Cause
=======

The worst path was the lag-one product, one 16x16 multiply in a single
stage::

  Startpoint: u_front.u_acor.oper_y_q[7]$_SDFF_PP0_
  Endpoint: u_front.u_acor.mult_iq[31]$_DFF_P_
  ...   28 cells, about 40 ps each
                            1095.7   data arrival time
                            -258.7   slack (VIOLATED)

The 1,713 failing endpoints were spread over the products, the kernel's
36-bit adders (-205 ps), the CORDIC stages (-203 ps), the lag MACs
(-209 ps) and the peak unit's divider (-196 ps). A 36-bit add took 23
levels of logic, so the adders had been mapped as long chains rather than
as parallel-prefix trees.

3 Fix
=====

Run S2 set ABC_AREA = 1, whose script maps for delay, and Booth products
(SYNTH_ARGS -booth). The 16x16 products were split into two 16x8 halves
summed in the next stage (commit "Lag-one products as two 16x8 halves").
