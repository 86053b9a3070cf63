==================================
Kurume-SWE interface description
==================================

This document gives what is seen at the ports and registers of ``swe_top``
and ``swe_slice``, fully enough to verify the block from. The function
behind the ports is in the specification (``doc/specification.rst``).

1 Top ports
===========

The table lists the ports of ``swe_top`` by interface. Budgets are the
specification's, in the ``func`` mode, and apply to both directions of an
interface.

=================  ========  =======  =========  ========  ==============================================
Port               Dir       Width    Clock      Edge      Function
=================  ========  =======  =========  ========  ==============================================
core_clk           in        1                   west      core clock, 1.125 GHz
ring_clk           in        1                   west      register ring clock, 125 MHz
core_rst_n         in        1        async      west      core reset, active low
ring_rst_n         in        1        async      west      ring reset, active low
iq_valid           in        1        core_clk   south     beat offered
iq_first           in        1        core_clk   south     first beat of an ensemble
iq_data            in        256      core_clk   south     eight IQ samples, lane k under slice k
iq_ready           out       1        core_clk   south     beat accepted when high with iq_valid
res_valid          out       1        core_clk   north     result offered, held until taken
res_ready          in        1        core_clk   north     result taken when high with res_valid
res_last           out       1        core_clk   north     last result of an ensemble
res_data           out       40       core_clk   north     {quality, modulus, speed}
ring_in_valid      in        1        ring_clk   west      ring word in
ring_in_data       in        16       ring_clk   west
ring_out_valid     out       1        ring_clk   west      ring word out
ring_out_data      out       16       ring_clk   west
scan_en            in        1                   west      scan shift enable, 0 in func
scan_mode          in        1                   west      scan test mode, 0 in func
scan_in            in        10                  west      scan chain inputs
scan_out           out       10                  west      scan chain outputs
=================  ========  =======  =========  ========  ==============================================

Budgets: IQ stream 400 ps, result stream 355 ps, ring 4 ns, and 2 ns for
every port in ``shift``.

2 Slice ports
=============

Every slice port is registered next to its pin. The resets are synchronous,
from the top's reset pipelines.

=================  ========  =======  =========  ==========================  ======================================
Port               Dir       Width    Clock      Edge                        Function
=================  ========  =======  =========  ==========================  ======================================
core_clk           in        1                   south                       core clock
ring_clk           in        1                   south                       ring clock
core_rst_n         in        1        core_clk   south                       synchronous core reset, active low
ring_rst_n         in        1        ring_clk   south                       synchronous ring reset, active low
iq_valid           in        1        core_clk   south                       accepted beat for this slice
iq_first           in        1        core_clk   south                       first beat of an ensemble
iq_data            in        32       core_clk   south                       own lane, line 4k+j
iq_nbr_data        in        32       core_clk   south                       lane k+1, line 4k+4 when j = 0
dly_valid          out       1        core_clk   north                       one delay, for one cycle
dly_ready          in        1        core_clk   north                       permission for one delay
dly_last           out       1        core_clk   north                       last delay of an ensemble
dly_data           out       24       core_clk   north                       {quality, delay}
ring_in_valid      in        1        ring_clk   north, west corner          ring word in
ring_in_data       in        16       ring_clk   north, west corner
ring_out_valid     out       1        ring_clk   north, east corner          ring word out
ring_out_data      out       16       ring_clk   north, east corner
scan_en            in        1                   south                       scan shift enable
scan_in            in        5                   south                       chains 0 to 3 core, 4 ring
scan_out           out       5                   south                       chains 0 to 3 core, 4 ring
=================  ========  =======  =========  ==========================  ======================================

3 Streams
=========

3.1 IQ stream
-------------

A beat is taken in a cycle in which ``iq_valid`` and ``iq_ready`` are both
high. ``iq_data`` and ``iq_first`` are sampled with it. ``iq_ready`` may be
high while ``iq_valid`` is low, and the source may drop ``iq_valid`` between
any beats. The beat order and the ``iq_ready`` schedule are in sections 2.1
and 4.1 of the specification.

3.2 Result stream
-----------------

The result stream is a valid/ready stream. Edge n is a rising edge of
``core_clk``, and a signal's value at edge n is the value that a register
samples there.

=============  ===  =====  ===============================================================
Port           Dir  Width  Meaning
=============  ===  =====  ===============================================================
res_valid      out  1      a result is offered, and it stays offered until it is taken
res_ready      in   1      the sink takes the offered result at an edge at which both
                           ``res_valid`` and ``res_ready`` are high
res_last       out  1      with the result: last result of an ensemble
res_data       out  40     with the result: ``{quality, modulus, speed}``
=============  ===  =====  ===============================================================

Rules:

* A result is transferred at every edge at which ``res_valid`` and
  ``res_ready`` are both high, with ``res_data`` and ``res_last`` sampled at
  the same edge.
* Once ``res_valid`` is high, it stays high and ``res_data`` and
  ``res_last`` stay unchanged up to and including the edge at which the
  result is transferred. A core reset that closes the port is the one
  exception.
* ``res_ready`` may be high while ``res_valid`` is low, and it may be low
  for any number of cycles. No result is lost, and none is offered twice.
* ``res_data`` and ``res_last`` are defined only at edges at which
  ``res_valid`` is high, except that ``res_last`` is low from the core
  reset until the first result after it is offered.
* ``res_last`` and ``res_data`` come from one of two port entries,
  selected by a head register, and ``res_valid`` from that entry's valid
  flag and the closing register. None of them depends on ``res_ready`` in
  the same cycle, so the sink may derive ``res_ready`` from ``res_valid``.
* ``res_ready`` reaches only the head register, the two entries' valid
  flags and the register that counts transfers. It is kept off the result
  queue and off the enables of the result registers, so that its path fits
  the port budget of 355 ps.

Reset: ``res_valid`` is gated by a register of ``core_clk`` that samples
the first stage of the core reset pipeline, so it changes only on clock
edges. Counting as edge 1 the first ``core_clk`` edge that finds
``core_rst_n`` low, a result can still be transferred at edges 1 and 2, and
``res_valid`` is low at every edge from edge 3 until the core leaves reset
(specification, section 6.2). A result that is offered and not taken by
edge 2 is withdrawn, together with the rest of its ensemble. The first
result after the reset belongs to the next ensemble.

Throughput: with ``res_ready`` held high, one result can be transferred at
every edge, as fast as the regression produces them (at most one per slot
of nine cycles). The output stage holds four results: two in the result
queue and two in the port entries. When
``res_ready`` stays low, the regression finishes one more result and waits
with it, so the block holds five results in all, about 45 cycles of
production. After a long stall the five are transferred at five
consecutive edges once ``res_ready`` is high, and processing then resumes
(section 5).

The counters RESULTS and ENSEMBLES count transfers: edges at which
``res_valid`` and ``res_ready`` are both high, and for ENSEMBLES
``res_last`` as well. Each counter takes its new value at the edge after
the transfer.

The example starts after a long stall, with results R0 to R4 held in the
block.

===============  ====  ====  ====  ====  ====  ====  ====  ====  ====
Edge             1     2     3     4     5     6     7     8     9
===============  ====  ====  ====  ====  ====  ====  ====  ====  ====
``res_ready``    0     1     1     0     0     1     1     1     1
``res_valid``    1     1     1     1     1     1     1     1     0
``res_data``     R0    R0    R1    R2    R2    R2    R3    R4    x
transfer         none  R0    R1    none  none  R2    R3    R4    none
===============  ====  ====  ====  ====  ====  ====  ====  ====  ====

R0 waits at edge 1 and is taken at edge 2. R2 is offered from edge 4 and
stays on the port while ``res_ready`` is low, until it is taken at edge 6.
R4, the result that the regression held, follows R3 at the next edge, and
at edge 9 the block has no result to offer.

3.3 Delay stream (slice)
------------------------

``dly_ready`` grants permissions. The slice registers it, and in a cycle in
which its registered copy is 1 and its queue holds a delay, it drives
``dly_valid`` high for one cycle with that delay. A delay is sent once and
never repeated. The top reserves room for a delay in every cycle in which
it drives ``dly_ready`` high, until the delay could have arrived three
cycles later, so it always accepts ``dly_valid``.

4 Register ring
===============

4.1 Nodes and registers
-----------------------

The ring's packet format is in section 5 of the specification. Node 0 is
the top and nodes 1 to 8 are slices 0 to 7. The top's registers are:

=========  ============  ======  ========  ====================================================
Address    Name          Access  Reset     Function
=========  ============  ======  ========  ====================================================
0x000      ID            RO      0x5357    identifies the top
0x001      K_SPEED       RW      15750     speed scale
0x002      K_MOD         RW      503       modulus scale
0x003      SLOPE_FLOOR   RW      1024      largest abs(N) that gives no speed
0x008      RESULTS       RO      0         results taken on the result stream, mod 2^16
0x009      ENSEMBLES     RO      0         results taken with res_last, mod 2^16
=========  ============  ======  ========  ====================================================

Each slice has these registers:

=========  ============  ======  ========  ====================================================
Address    Name          Access  Reset     Function
=========  ============  ======  ========  ====================================================
0x000      ID            RO      0x5353    identifies a slice
0x008      ENSEMBLES     RO      0         correlations completed, mod 2^16, counted at the
                                           ``core_clk`` edge after the one at which the slice's
                                           last delay of the ensemble enters its delay queue
0x009      RESTARTS      RO      0         loads restarted by iq_first, mod 2^16, counted at
                                           the fifth ``core_clk`` edge after the one at which
                                           the top takes the restarting beat
=========  ============  ======  ========  ====================================================

A read of a listed register returns its value with done set. A write to an
RW register takes the data with done set. A write to an RO register, and any
access to an address not listed, sets done and error and changes nothing.
A read then returns 0. The status counters are reset by the core reset and
read as 0 after a ring reset until the next status transfer. Otherwise a
read returns a value that the counter held in the eight ring cycles before
the read's data word leaves the node.

4.2 Timing
----------

A word sampled from ``ring_in`` at one ``ring_clk`` edge is driven on
``ring_out`` after the 19th edge counted from that one: two registers in the
top's node, an input and an output register in each slice, and the top's
return register, which drives ``ring_out``. A written scale register reaches the
core within 8 ring cycles and 8 core cycles, and the core uses it from the
next bin that starts after that. Bin b (0 to 23) starts once its delays
have arrived: at the earliest (4b + 4) x 128 + 98 cycles after the edge
that takes the ensemble's last beat, never before the first result of the
bin before it has been transferred, and always before its own first result
is offered. All 25 results of a bin use the set that the core held when
the bin started.

5 Collisions and order
======================

The table gives the outcome wherever two requests meet on one address or
resource.

==========================================================  ===============================================================
Case                                                        Outcome
==========================================================  ===============================================================
ring write to a scale register while the core uses it       each bin uses the complete set that the core held when the
                                                            bin started, the old one or the new one (order free)
two writes to one register in consecutive packets           the later one stands
read of a status counter while it counts                    a value that the counter held in the eight ring cycles before
                                                            the read's data word leaves the node (section 4.1)
``iq_first`` on a beat inside an ensemble                   the ensemble restarts at beat 0 of frame 0, the old one gives
                                                            no results, and every slice's RESTARTS counts one
beat without ``iq_first`` while waiting for a start         taken and dropped
``iq_valid`` while the slices correlate                     not taken, ``iq_ready`` is low
``res_ready`` low during correlation                        the offered result stays on the port, the block holds five
                                                            results and then the slices' correlators wait. No result is
                                                            lost or repeated, and the push takes longer
core reset during a transfer                                a beat or a result can still be transferred at the first two
                                                            ``core_clk`` edges that find ``core_rst_n`` low and none
                                                            from the third (specification, section 6.2). The ensemble
                                                            is abandoned and results restart with the next ensemble
ring reset during a packet                                  the packet is lost. Words taken at the first three
                                                            ``ring_clk`` edges that find ``ring_rst_n`` low never come
                                                            out, and later words are dropped. ``ring_out_valid`` is low
                                                            from the third such edge, so a packet whose header leaves
                                                            ``ring_out`` at the second loses its data word
ring reset during a transfer to the core                    the core ends with the reset values, which the next transfer
                                                            hands over whatever the length of the ring reset
core reset during a transfer to the core                    the core copies nothing while in reset and takes the ring's
                                                            current set with the first transfer after it, whether or
                                                            not the ring is in reset
==========================================================  ===============================================================
