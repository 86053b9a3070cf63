=================================================
T18 Top with the mended result port and crossings
=================================================

T18 is the top laid out again for four faults of the top's RTL: a result
port that dropped results refused by a valid/ready sink, a scale set that
a long ring reset never handed to the core, a status crossing that the
core reset stopped and could tear, and three handshake outputs that fell
asynchronously with their reset pin. The mends are in ``top_res_out``,
``top_ring_top``, ``top_iq_sched``, ``top_rst_sync`` and ``top_rst_pipe``
(commits ``cb2e71b`` and ``2eb2099``), and the bench tests each of them
(``doc/verification.rst``). The slice and the change order are unchanged.
The machine had been replaced since R3, so the slice and the change order
were built again as well (S11 and E5). Every figure below comes from the
sign-off command or the project's own checks on the databases named.

1 Slice and change order on the new machine
===========================================

``make signoff-flow-slice`` and ``make signoff-flow-eco`` rebuilt the
slice and the change order from the inputs of S9 and E3. The slice's
synthesized netlist has the same 51,114 cells, but its routing differs
slightly from S9's, so the layouts are new runs. The table compares the
sign-off command's recorded figures.

=====================  ==========  ==========  ==========  ==========
Figure                 S9          S11         E3          E5
=====================  ==========  ==========  ==========  ==========
setup at SS            +19.3 ps    +19.1 ps    +14.1 ps    +15.4 ps
hold at FF             +10.7 ps    +10.4 ps    +10.7 ps    +10.4 ps
wire length            255,748 um  255,722 um  256,550 um  256,535 um
cell area              7,266.7     7,266.7     7,274.6     7,274.6
=====================  ==========  ==========  ==========  ==========

``signoff run signoff/swe_slice.toml -j 4 --record`` and the changed
slice's run in the patched copy both ended in SIGNOFF PASS with 28 checks
(``runs/excerpts/swe_slice_S11.txt``, ``swe_slice_eco_E5.txt``). The
change order's cell count check and the 128-ensemble bench run passed.

2 Top flow
==========

The top's flow ran from synthesis on S11's views. Chain 8 grew from 4,699
to 4,744 flip-flops, mostly the second port entry of the result port, and
chain 9 kept 201 flip-flops of the top. At global routing the worst setup
path was the known one from ``iq_first`` to the beat counter (-82.2 ps
before the later stages), as in the earlier layouts.

The fix stage stopped twice before it routed:

* In its first incremental pass the router stopped on the scan enable pin
  of ``u_fit.u_res_out.entry[1][38]``::

    [ERROR DRT-1231] Pin u_fit.u_res_out.entry\[1\]\[38\]$_DFFE_PP_/SE does not have access point

  Neither the register, its neighbours nor its nets had changed in the
  stage. Started again in the same session with the register's four
  signal nets added, the router lost its connectivity (DRT-0206). In a new
  session from the stage's repaired database, with those nets added, it
  stopped on the same pin again. With the register moved two sites along
  its row and all five of its nets routed again, clock leaf net included,
  the 173 nets routed with 188 markers after the incremental passes and
  none after the first repair pass. The fix, closing and hold stages now
  keep their repaired database and net list before routing, and
  ``flow/route_again.tcl`` does this move in new sessions, twice at most,
  when a stage stops on DRT-1231.
* The closing stage then stopped in its placement check: the fix stage
  had sized ``wire7534`` up from BUFx2 to BUFx3 in place, one site into
  its neighbour ``wire5902``. The fix stage legalizes only the cells that
  it adds. The closing stage now legalizes every cell that overlaps a row
  neighbour with its own resized cells. The fix stage itself still sizes
  in place, which a later rebuild should mend there.

3 Sign-off
==========

The sign-off of T18 on both revisions and the own checks on it were
running when this record was first committed.
