=================
Kurume-SWE runs
=================

Every run below used four threads, the slow corner (SS) for setup and the
fast corner (FF) for hold, 5 % derates, 10 % on the SRAMs and 27/8 ps of
uncertainty, with ideal clocks and placement parasitics. Figures are
therefore estimates before the clock tree. No run has been routed, so
overflow and DRC counts do not exist yet.

1 Run table
===========

The table lists the runs that decided something, in order.

====  ==========  ==============  ===========  ===========  ==========  ========  =====  ========  ===============
Run   Level       Stage reached   WNS (ps)     TNS (ps)     Hold (ps)   Overflow  DRC    Cells     Std-cell area
====  ==========  ==============  ===========  ===========  ==========  ========  =====  ========  ===============
S1    swe_slice   placed          -258.7       -186,339     -8.1        n/a       n/a    50,938    6,804 um2
S2    swe_slice   placed          -89.4        -6,100       -18.2       n/a       n/a    56,221    7,318 um2
S3    swe_slice   placed          -4.1         -32.4        -18.1       n/a       n/a    52,093    6,916 um2
T1    swe_top     placed          -62.7        -1,877       +2.6        n/a       n/a    24,989    3,527 um2
T2    swe_top     placed          +1.7         0            +2.6        n/a       n/a    24,512    3,479 um2
====  ==========  ==============  ===========  ===========  ==========  ========  =====  ========  ===============

Hold is before any hold repair, which comes after the clock tree. Cells
count every placed instance except the macros, taps included. S3 and T2
come from commit c44136e and repeat exactly at four threads.

2 Records
=========

* ``s1_first_placement.rst``: the first full-size slice, adders and the
  16x16 products too slow.
* ``s2_delay_mapping.rst``: delay-mapped ABC and the split products.
* ``t1_top_placement.rst``: the top, merged lane registers.
