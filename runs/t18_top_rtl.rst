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

``make -j 3 -k signoff SIGNOFF_RECORD=--record`` ran from the built stages,
with the slice's steps, the change order's cell count and slice sign-off
and the 128-ensemble run taken from their earlier runs (``-o``), since the
slice and the change order had not changed. The top's sign-off failed on
two items, on both revisions alike::

  fail setup/func/SS: -0.010144 ns (at least 0), res_ready to u_fit.u_res_out.port_valid[0]$_SDFFE_PN0P_/D; 25 of 10549 endpoints miss, by 0.1224 ns in all
  fail port_skew/func/SS/core_clk: 0.09126 ns (at most 0.0444), u_fit.u_speed_div.triple[1]$_DFFE_PP_/CLK at 0.7291, mean 0.8203; 1 of 367 port registers over

Both come from the clock arrival of registers in the west region against
the mean of the top's port registers, which the input and output delays
take as their reference:

* ``res_ready`` now reaches the head register, the two valid flags and
  the transfer counter's register of the result port, which sit in the
  clock group ``west_3``. That group's registers are clocked 67 ps before
  the mean at SS on the flow's extraction (789.1 against 856.3 ps), and
  the hold repair put two HB4 buffers (``hold8120``, ``hold7550``, 109 and
  113 ps at SS) and a BUFx4 on the pin's net for hold at FF. The flow's
  extraction gave +4.4 ps on this path after the hold stage, and the
  sign-off command's -10.1 ps. The old port had one register behind the
  pin. The port's registers (367 now, against 321 in T17, since both port
  entries drive ``res_data``) also move the mean.
* Chain 8 now begins at ``u_fit.u_speed_div.triple[1]``, which the
  stitching picked by location as the register behind ``scan_in[8]``.
  It is clocked 91 ps before the mean at SS. In T17 the chain began
  elsewhere; its length grew by 45 with the result port's second entry.

Neither was mended in this run. The next layout should clock the result
port's registers, and the first register of chain 8, in a group that the
hold stage trims toward the port register mean, as it does for the IQ
lanes, and then repair hold on ``res_ready`` against that clock.

The command's last lines::

  SIGNOFF FAIL swe_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF FAIL swe_top_eco (not signed off): 27 passed; failed: slack, clocks; not applicable: lock, antenna, rebuilt, faults, record

Every other check passed on both revisions, DRC and LVS among them, and
the frozen check of the changed revision (18 of 18). ``runs/signoff.csv``
now holds T18's figures for the top, which the command recorded although
the runs failed, and S11's and E5's for the slices.

The own checks on T18 gave:

=========================  ==============================  ==============================
Check                      Base revision                   Changed revision
=========================  ==============================  ==============================
scan shift                 pass, chains of 4,744 and 801   pass
four-state                 pass                            pass
utilization                52.8 %                          52.8 %
SLVT share                 0 %                             0 %
port skew (own)            fail, 113.7 ps at SS on the     not finished
                           head of chain 8
IR split                   pass                            not finished
flat timing                not finished                    not finished
=========================  ==============================  ==============================

