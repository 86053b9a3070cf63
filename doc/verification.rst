============================
Kurume-SWE verification plan
============================

The testbench ``swe_tb`` checks ``swe_top`` at its ports. It compares every
result with the reference model's expected results, and it checks the
handshake, reset and ring rules of the interface description at every clock
edge. It was written from the specification and the interface description
alone, without the RTL. The bench never probes inside the design, so it also
serves the slice level, where sign-off places the slice under test at
``dut.u_slice0``.

1 Testbench
===========

The bench consists of two modules in ``tb/``. The table lists their parts.

=========================  ========================  ==========================================================
Part                       File                      Function
=========================  ========================  ==========================================================
clocks                     ``swe_tb.sv``             ``core_clk`` from ``+period_ns`` (0.888 ns by default);
                                                     ``ring_clk`` at 8 ns, started at an odd phase offset
resets                     ``swe_tb.sv``             pins changed between edges and held a whole number of
                                                     periods, at or above the minimum lengths
IQ source                  ``swe_tb.sv``             beats of ``NAME.iq.hex`` in stream order, ``iq_first`` on
                                                     beat 0 only, optional random bubbles, random data and
                                                     ``iq_first`` while ``iq_valid`` is low
result sink                ``swe_tb.sv``             compares results in order, optional random ``res_ready``
                                                     and a hold of ``res_ready`` low
ring driver and monitor    ``swe_tb.sv``             packets back to back or with random gaps, a model of every
                                                     register, each returned word checked at its due edge
port checker               ``swe_tb_port_check.sv``  ``iq_ready`` schedule, reset rules, result hold, unknown
                                                     control outputs
watchdog                   ``swe_tb.sv``             ends a run with ``BENCH FAIL`` after a limit set for each
                                                     run
=========================  ========================  ==========================================================

A run is chosen with ``+test=NAME``. ``+seed=N`` (1 by default) changes the
random choices, and ``+ring_phase_ns=T`` overrides the ring clock's phase.
Every run begins by asserting both resets between clock edges, for 24
``core_clk`` cycles and 9 ``ring_clk`` cycles. The sink and the ring monitor
judge nothing before that reset, and the design's assertions are turned on
when it ends, so a run may start from random register and memory values
(``+verilator+rand+reset+2``). A run ends with ``BENCH PASS`` when no
check failed, and otherwise with ``BENCH FAIL`` and the number of errors.
The first twelve result mismatches are printed with their index, the
expected value and the value received. The bench writes no files, uses no
DPI and overrides no parameters.

2 Test vectors
==============

The vectors are the files ``NAME.iq.hex`` and ``NAME.res.hex`` in
``tests/cases/``, made by the model's generator. The first holds 24,576
beats and the second the 600 results at the reset values of the scale
registers. The table lists the cases.

==========  ==============================================================================
Case        Content by bins
==========  ==============================================================================
``wave``    wave toward line 31 and toward line 0 at one frame a line, a slow lag of 0.3
            frame a line, a region without a wave, and a fast wave near the slope floor
``edge``    a wave cut by frame 0, full-scale phase steps, steady motion under a wave toward
            line 0, a clipped wave with samples at -32768, and a silent lane 3
``random``  independent full-range samples
``faint``   waves of 0.02 rad toward line 31 at one frame a line and toward line 0 at 1.5
            frames a line, so that displacements are a few codes after the 12-bit rounding
            and one code in any frame moves the delays
==========  ==============================================================================

3 Checks made in every run
==========================

The table lists the checks that are active throughout every run, once the
first reset has been seen.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Check
     - Rule
   * - ``iq_ready`` and ``res_valid`` low at every ``core_clk`` edge
       while ``core_rst_n`` is low
     - specification 6.2
   * - ``iq_ready`` low at edges 1 to 7 after ``core_rst_n`` rises, and
       high at edge 8
     - specification 6.2
   * - ``iq_ready`` high while waiting for a start, also while beats
       without ``iq_first`` are offered
     - specification 4.1
   * - while loading, ``iq_ready`` high except in the cycle after a beat
       with j = 0; a beat with ``iq_first`` restarts the count
     - specification 4.1
   * - ``iq_ready`` low from the cycle after beat 24,576 for at least
       12,288 cycles
     - specification 4.1, 9
   * - ``res_valid`` stays high, and ``res_data`` and ``res_last`` hold,
       until the result is taken
     - interface description 3.2
   * - every result equal to the expected one, in order, 600 for an
       ensemble, ``res_last`` on result 600 only, none unexpected
     - specification 4.5
   * - each returned ring word sampled exactly 19 ``ring_clk`` edges
       after the ring took it, with the header and data of the
       specification's section 5
     - interface description 4.2, specification 5.1
   * - no ring word out while ``ring_rst_n`` is low, except at its first
       edge; no ring word out that was not due
     - interface description 5
   * - ``iq_ready``, ``res_valid`` and ``ring_out_valid`` known after
       reset, and ``res_last`` and ``res_data`` known while ``res_valid``
       is high
     - specification 6.2

A ring word is accepted by the bench's model only from edge 6 after
``ring_rst_n`` rises (specification 6.2), so a packet sent earlier must not
come back. When a run checks status counters, it reads them at least ten
ring cycles after the count settled and expects the exact value.

4 Results at other scale settings
=================================

The expected files hold results at the reset values. The bench predicts
exactly the results for K_SPEED = 7875, any K_MOD and any SLOPE_FLOOR of
at least 1024. A result's reset speed s bounds abs(N) to the integers above
64,512,000 / (s + 1) and at most 64,512,000 / s. Halving K_SPEED gives the
speed floor(s / 2), because floor(floor(x) / 2) = floor(x / 2). The
modulus then follows from the new speed and K_MOD. A new floor F saturates
the result when the whole interval lies at or below F and leaves it
unchanged when the whole interval lies above. With F = floor(64,512,000 /
m), where m is the median unsaturated speed of the case, every result falls
on one side, so no result is left unpredicted.

The other set used in the runs is therefore K_SPEED 7875, K_MOD 1509 and
SLOPE_FLOOR from the case's median speed. Because the core takes the scale
registers at the start of each bin, the sink checks each bin of 25 results
as a whole. All 25 results of a bin must come from one set. The bin may use
any set that the ring held during the 2,000 core cycles before its first
result. This allowance covers the transfer to the core (8 ring cycles and 8
core cycles) and the time from a bin's start to its first result, which is
within a few bins of correlation at 512 cycles each.

The ``faint`` run writes K_MOD 0x9AC3 (39,619) alone. The modulus
multiplier takes K_MOD four bits at a time, and the digits 9, A, C and 3
give it the patterns that 503 (0x01F7) and 1509 (0x05E5) lack, such as bit 3
without bit 2. With K_SPEED and SLOPE_FLOOR at their reset values every
result is predicted.

5 Runs
======

The table lists the runs in the order of the sign-off configuration. The
core cycles and CPU seconds were measured on the RTL at 0.888 ns, one run
at a time. The eleven runs take about 7.5 s together. The runs marked
"random start" carry ``+verilator+rand+reset+2``.

.. list-table::
   :header-rows: 1
   :widths: 12 34 30 16 8

   * - Run
     - Stimulus
     - Checks beyond section 3
     - Rules covered
     - Cycles, CPU
   * - ``workload``
     - ``wave`` then ``random``, back to back, source always valid, sink
       always ready
     - 1,200 results; ``FIGURE push_cycles N``, the cycles between the two
       start beats, fails above 43,500; status counters
     - specification 4.1, 4.5, 9; an ensemble right after a correlation
     - 87,000, 1.2 s
   * - ``stalls``
     - ``wave`` with 25 % bubbles and 60 % random ``res_ready``;
       ``res_ready`` held low for 20,000 cycles from the end of loading;
       the start beat of ``edge`` offered from then on; RESULTS read
       throughout
     - results exact and complete, so no beat was taken while the slices
       still read the ensemble; each RESULTS read within the counts of the
       last eight ring cycles
     - interface description 3.1, 3.2, 3.3, 5 (``res_ready`` low during
       correlation, ``iq_valid`` while the slices correlate, read of a
       counter while it counts)
     - 71,000, 1.1 s
   * - ``edge``
     - ``edge`` with 5 % bubbles and 90 % random ``res_ready``
     - results exact
     - specification 3.4, 3.6, 3.8, 4.4
     - 45,000, 0.5 s
   * - ``restart``
     - 800 beats without ``iq_first`` while waiting; ``random`` restarted
       by its own start beat at a random beat from 100 to 383, then by the
       start beat of ``wave`` with no gap after a beat at depth 4b + 1 (b
       from 1 to 23), from beat 1,157 to 6,141
     - only the results of ``wave``; RESTARTS = 2 and ENSEMBLES = 1 at every
       slice; RESULTS, ENSEMBLES and the scale registers of the top
     - specification 3.10, 4.1; interface description 5 (``iq_first``
       inside an ensemble, beat without ``iq_first`` while waiting); a
       restart with a bin-completing sample in flight
     - 50,000, 0.6 s
   * - ``core_reset``
     - random start; the other set written in three writes; core reset at
       minimum length at a random beat from 500 to 3,000, and again after
       110 results; the next start beat offered during each reset
     - start beat taken at edge 8 after each reset; scale registers read
       back after each reset; status counters 0 after the reset; final
       ensemble exact with the other set
     - specification 5.2, 6.2; interface description 5 (core reset during
       a transfer); core reset after an odd number of writes
     - 80,000, 0.9 s
   * - ``ring_reset``
     - random start; ``random``; the other set written during loading,
       then a ring reset at minimum length with three packets in flight; a
       packet at release edges 4 and 5 and one at edges 6 and 7; a second
       ring reset after 100 results
     - packets in flight and the early packet never return; the packet at
       edge 6 returns the reset value; results exact at the reset values;
       RESULTS still counting after the ring reset
     - specification 5.2, 6.2; interface description 4.1, 5 (ring reset
       during a packet and during a transfer)
     - 44,000, 0.5 s
   * - ``both_resets``
     - random start; ``random`` with bubbles, back-pressure and random ring
       traffic to every node, to listed and unlisted addresses; both resets
       together at minimum length at a random beat from 500 to 12,000;
       ``edge`` offered during the resets
     - start beat at edge 8; ring read at edge 6 returns the reset values;
       status counters 0; ``edge`` exact
     - specification 6.2; resets together from a random state
     - 46,000, 0.6 s
   * - ``ring_regs``
     - random start; every register of nodes 0 to 8, patterns 0x0000,
       0xFFFF, 0xA5C3 and 0x5A3C; consecutive writes; read-only and unlisted
       addresses; nodes 9 to 15; packets that arrive with done set; a core
       reset of 300 cycles during ring traffic
     - ID values; read-back; error set with read data 0 and nothing
       changed; node field less 9 and done 0 past node 8; done packets
       untouched; the ring unaffected by the core reset
     - specification 5.1; interface description 4.1, 4.2, 5 (two writes in
       consecutive packets)
     - 9,000, 0.05 s
   * - ``config_crossing``
     - the other set written in four writes, then a core reset; ``wave``;
       after bin 1, three writes and a ring reset; once a bin has used the
       reset values, four writes; once a bin has used them, a ring reset
     - the bins use the other set, the reset values, the other set and the
       reset values in turn, each within the allowance of section 4
     - specification 5.2; interface description 4.2, 5 (ring write while
       the core uses a register); each reset after odd and even write
       counts
     - 44,000, 0.5 s
   * - ``reset_in_transfer``
     - random start; 90 ring resets at minimum length, 0 to 89 core cycles
       after the data word of a K_SPEED write; 90 core resets at minimum
       length, 0 to 89 core cycles after a K_SPEED write, alternating the
       value and ending on the other set; then ``random``
     - after every ring reset a read at edge 6 returns 15750; after every
       core reset ``iq_ready`` rises at edge 8; every bin of ``random``
       uses the other set
     - interface description 5 (ring reset and core reset during a
       transfer to the core); specification 6.2
     - 87,000, 0.8 s
   * - ``faint``
     - K_MOD 0x9AC3 written; ``faint``, source always valid, sink always
       ready
     - results exact, every bin with K_MOD 0x9AC3; status counters
     - specification 3.4, 3.6, 3.8, 4.4; one displacement code reaching
       the results; the modulus multiplier's digit patterns
     - 45,000, 0.5 s

6 Readings of the interface description
=======================================

Where the documents leave a detail open, the bench takes the reading in the
table.

===============================================  ===================================================
Detail                                           Reading taken by the bench
===============================================  ===================================================
the 19th edge of the ring latency                a word taken at edge E is sampled on ``ring_out`` at
                                                 edge E + 19, one edge per register of the 19
``ring_out`` at the start of a ring reset        a word launched before the pin fell may be sampled
                                                 at the first edge; nothing after that
data word of a write                             returned unchanged, also for a write that sets error
status counters after a ring reset               0 or the current value; the current value once
                                                 counting has gone on for eight ring cycles
``iq_ready`` after a correlation                 may rise at any time from 12,288 cycles after beat
                                                 24,576; rising too early is caught by the results
result in the cycle of a core reset              ``res_valid`` already low at the first edge after
                                                 ``core_rst_n`` falls
width of the scale registers                     16 bits
===============================================  ===================================================

7 Not covered
=============

Scan is not simulated by this bench. ``scan_en`` and ``scan_mode`` are held
at 0, and the scan shift simulation covers the chains. The bench runs in
Verilator, which has two states, so its unknown checks only act on
the random start values of a gate-level run. The four-state check after
reset is a separate Icarus simulation. The delay stream between the slices
and the top, the writer queue and the clock gates are judged only through
the results. The change order's invalid samples are not in these cases.
Periods other than 0.888 ns were run by hand only. The minimum correlation
time of 12,288 cycles holds for every LAG_MACS from 4 to 10.

8 Mutant survivors
==================

The last mutant check, on the RTL before the current revision, left seven
of the 30 mutants of the main draw and three of the 20 control mutants. The
table gives each by its number in ``mutants.csv`` and what now answers it.
Each was reproduced on a copy of the current RTL, in the one instance the
draw named, against the runs of section 5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - No.
     - Mutant
     - Answer
   * - 4
     - ``top_speed_div``: bit 10 of ``partial[1]`` inverted in
       ``partial[1] & partial[3]``
     - caught by ``faint``. The term differs when a digit of K_MOD has
       bit 3 set, the square has bit 7 set, and bit 2 of the digit and bit
       8 of the square are not both set. 503 and 1509 have bit 3 only in
       their third digit, where the error is 2^15 of the product and seldom
       reaches the modulus. Digit 9 of 0x9AC3 puts it at 2^23.
   * - 6
     - ``slice_acor``: ``!rst_n || start`` stuck at 0 for ``oper_valid``
     - caught by ``restart``. The sample in the read stage at a restart
       then goes on. At depth 4b + 1 (b of 1 to 23) or 95 it completes a
       bin, and the extra bin moves every pixel of the new ensemble. The
       last restart now follows such a beat; the old run's one restart
       followed a depth that completes none.
   * - 7
     - ``slice_seq``: bit 3 of ``ensembles + 1`` stuck at 0
     - not caught. ENSEMBLES reaches 8 only after eight correlations
       since a core reset, at least 8 x (30,720 + 12,288) = 344,064 core
       cycles, about 5 s of CPU. The runs reach 2.
   * - 11
     - ``slice_lag_mac``: bit 2 of ``{2'b00, op_frame} + lag`` stuck at 1
       (product clear)
     - none possible. The compare with 64 reads bits 7 and 6 of the sum
       only.
   * - 17
     - ``slice_kernel``: ``prod_depth[4]`` stuck at 0 in
       ``quad != 5'(BINS - 1)``
     - none possible. Depths 94 and 95 then also load and add a bin 24
       into the even accumulator. Bin 22 left it at depth 93, and the next
       line loads it at depth 0 before it is read.
   * - 25
     - ``sram_256x64``: clock of the previous-frame macro inverted
     - none in a zero-delay simulation. The macro then takes each access
       half a cycle early. The access after a read is the write of the
       same word, which returns the old word, or none, except at a restart,
       whose sample is dropped. The fault shows only with delays.
   * - 26
     - ``slice_cordic``: ``y[12]`` stuck at 0 in ``x - (y >>> 5)``
       (iteration 5)
     - caught by ``faint``. x off by 128 turns some late iterations, which
       moves the phase by a code of 16 bits or so. Only in ``faint`` do such
       codes reach the delays through the 12-bit rounding. In the model, 19
       of 31 random single-bit CORDIC mutants change ``faint``'s results,
       against 16 for the other three cases together.
   * - 95
     - ``top_dly_collect``: reset value of ``last_seen`` inverted
       (control)
     - none possible. ``all_last`` is then high from the reset to a few
       cycles after the first start beat, and the IQ schedule reads it only
       while draining, a whole load after that start.
   * - 97
     - ``slice_acor``: ``!rst_n`` stuck at 0 for ``prod_valid``
       (control)
     - none for a core reset of two cycles or more. ``mult_valid`` is
       reset and clears ``prod_valid`` one cycle later, and the kernel's
       ``bin_valid`` is reset meanwhile.
   * - 107
     - ``top_ring_top``: copy condition of ``results_ring`` inverted
       (control)
     - none in a zero-delay simulation. RESULTS is then copied in every
       ring cycle without a new request, so reads are fresher, and the
       specification bounds only their age. Copying the holding register
       while it may change is a crossing fault, which a zero-delay
       simulation cannot show.

Lost resets are answered by the random start of five runs. A lost reset of
a slice's RESTARTS counter, for instance, fails those five and passes every
run from zeros.

The mutant check on the current revision (commit "Bench: faint-wave case,
random start states, two restarts") caught 27 of 30 in the main draw and
17 of 20 in the control draw, both above their bars. The table lists its
survivors, which stay open as weaknesses of the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - No.
     - Mutant
     - Reading
   * - 6
     - ``slice_ring_node``: ``status_ensembles[7]`` stuck at 0
     - the ENSEMBLES copy reaches 128 only after 128 correlations; the
       runs reach 2
   * - 25
     - ``sram_256x64``: clock of the previous-frame macro inverted
     - as number 25 above, seen only with delays
   * - 26
     - ``slice_cordic``: ``rounded[11]`` inverted in the clamp compare
       ``rounded < -PHASE_MAX``
     - the negative clamp can never fire (the least angle after rounding
       is exactly -32767), so only a value near the bound shows it; not
       reached by any case
   * - 96
     - ``slice_peak``: ``scan_tail`` inverted
     - not analysed yet
   * - 97
     - ``top_dly_collect``: reset value of ``last_seen`` inverted
     - as number 95 above
   * - 106
     - ``top_ring_top``: status request condition inverted
     - as number 107 above
