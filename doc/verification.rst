============================
Kurume-SWE verification plan
============================

The testbench ``swe_tb`` checks ``swe_top`` at its ports. It compares every
result with the reference model's expected results, and it checks the
handshake, reset and ring rules of the interface description at every clock
edge. It was written from the specification and the interface description,
without the RTL, with two exceptions. The six reset positions of
``core_reset`` and the two ring reset positions of ``config_crossing``
were chosen from the known transfer period of an earlier RTL's status and
scale crossings (about six ring cycles), so that its faults show in every
run, and a design with a longer transfer period could pass them unseen.
The bench never probes inside the design, so it also
serves the slice level, where sign-off places the slice under test at
``dut.u_slice0``.

1 Testbench
===========

The bench consists of two modules in ``tb/``, which both sign-off
configurations name by file, so that other benches in the folder stay out of
it. The table lists their parts.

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
result sink                ``swe_tb.sv``             takes a result at every edge with ``res_valid`` and
                                                     ``res_ready`` high and compares them in order;
                                                     ``res_ready`` high, random, toggled every cycle or held low
ring driver and monitor    ``swe_tb.sv``             packets back to back or with random gaps, a model of every
                                                     register, each returned word checked at its due edge
pin-fall monitor           ``swe_tb.sv``             ``iq_ready``, ``res_valid`` and ``ring_out_valid`` from
                                                     the fall of their reset pin to the next edge of their clock
port checker               ``swe_tb_port_check.sv``  ``iq_ready`` schedule, reset rules, results held until
                                                     taken, ``res_last`` low from a core reset to the first
                                                     result, unknown control outputs
watchdog                   ``swe_tb.sv``             ends a run with ``BENCH FAIL`` after a limit set for each
                                                     run
=========================  ========================  ==========================================================

A run is chosen with ``+test=NAME``. ``+seed=N`` (1 by default) changes the
random choices, and ``+ring_phase_ns=T`` overrides the ring clock's phase.
Every run except ``config_crossing`` begins by asserting both resets
between clock edges, for 24 ``core_clk`` cycles and 9 ``ring_clk`` cycles.
``config_crossing`` holds both pins low from time 0 and releases
``core_rst_n`` alone after 16 cycles. The sink, the ring monitor and the
pin-fall monitor judge nothing before the third edge of that first reset,
and the design's assertions are turned on when it ends, so a run may start
from random register and memory values (``+verilator+rand+reset+2``). A
run ends with ``BENCH PASS`` when no check failed, and otherwise with
``BENCH FAIL`` and the number of errors.
The first twelve result mismatches are printed with their index, the
expected value and the value received. The bench writes no files, uses no
DPI and overrides no parameters.

2 Test vectors
==============

The vectors are the files ``NAME.iq.hex`` and ``NAME.res.hex`` in
``tests/cases/``, made by the model's generator. The first holds 24,576
beats and the second the 600 results at the reset values of the scale
registers. The table lists the cases. ``make check-cases`` writes the
vectors again from the model and fails on any file that differs from the
committed one or is missing on either side. ``make check-cases-fault``
changes one character of a committed vector, and then removes one, and
must see the comparison fail each time. Both run in ``make ci``.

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
``steps``   one phase step a line on a constant amplitude of 16,384, toward line 31 in bins
            0 to 10 and toward line 0 in bins 13 to 23, so that each step frame gives one
            exact phase code and every other frame gives 0; the codes are -30720 and -16384
            on alternate lines in the upper bins and 30720 and 8192 in the lower
==========  ==============================================================================

The phase code -30720 of ``steps`` is the one value that the CORDIC's
negative clamp would take with bit 11 of its compare wrong. A clamped step
rounds to -2047 instead of -1920 in 12 bits and lowers the quality of every
pair in the upper bins from 212 to 204, so one wrong displacement moves the
results of its windows.

3 Checks made in every run
==========================

The table lists the checks that are active throughout every run, once the
first reset has been seen.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Check
     - Rule
   * - ``iq_ready``, ``res_valid`` and ``ring_out_valid`` unchanged from
       the fall of their reset pin to the next rising edge of their clock
       (edge 1)
     - specification 6.2, interface description 3.2, 5
   * - at edges 1 and 2 after ``core_rst_n`` falls, ``iq_ready`` and
       ``res_valid`` follow the rules of normal operation, and a result
       transferred there is taken and compared; both low from edge 3 for
       as long as ``core_rst_n`` is low
     - specification 6.2, interface description 3.2
   * - ``iq_ready`` low at edges 1 to 7 after ``core_rst_n`` rises, and
       high at edge 8
     - specification 6.2
   * - ``res_valid`` low at edges 1 to 8 after ``core_rst_n`` rises
     - specification 6.2, interface description 3.2
   * - ``iq_ready`` high while waiting for a start, also while beats
       without ``iq_first`` are offered
     - specification 4.1
   * - while loading, ``iq_ready`` high except in the cycle after a beat
       with j = 0; a beat with ``iq_first`` restarts the count
     - specification 4.1
   * - ``iq_ready`` low from the cycle after beat 24,576 for at least
       12,288 cycles
     - specification 4.1, 9
   * - a result is transferred at an edge with ``res_valid`` and
       ``res_ready`` high; after an edge with ``res_valid`` high and
       ``res_ready`` low, ``res_valid`` stays high and ``res_last`` and
       ``res_data`` keep their values
     - interface description 3.2
   * - every result equal to the expected one, in order, 600 for an
       ensemble, ``res_last`` on result 600 only, none unexpected
     - specification 4.5
   * - each returned ring word sampled exactly 19 ``ring_clk`` edges
       after the ring took it, with the header and data of the
       specification's section 5
     - interface description 4.2, specification 5.1
   * - the words due at edges 1 and 2 after ``ring_rst_n`` falls
       returned as usual; no ring word out from edge 3 for as long as
       ``ring_rst_n`` is low; no ring word out that was not due
     - interface description 5
   * - ``iq_ready``, ``res_valid`` and ``ring_out_valid`` known after
       reset, and ``res_last`` and ``res_data`` known while ``res_valid``
       is high
     - specification 6.2

A ring word is accepted by the bench's model only from edge 6 after
``ring_rst_n`` rises (specification 6.2), so a packet sent earlier must not
come back. When a run checks status counters, it reads them at least ten
ring cycles after the count settled and expects the exact value.

The checks of the result port, of the ports at a reset pin's fall and of
the two crossings were each seen to fail on the top RTL of commit 42a7940.
There ``res_valid`` is offered for one cycle after a cycle of
``res_ready`` high, the three port signals fall with the reset
synchronizer's output, and each crossing stops while its sending side is in
reset. The runs were made with ``signoff run signoff/swe_top.toml --only
design,bench -j 8`` on a copy of the worktree holding that RTL in
``rtl/top``. The table gives the first error line of each check.
``workload``, ``restart`` and ``faint`` pass on that RTL, and every run
passes on the current one.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Check
     - Run
     - First error on 42a7940
   * - result held until taken, sink at random
     - ``ensembles``
     - "res_valid fell before its result was taken" in ensemble 1 (50 %),
       then "result 0 of wave (bin 0 window 0): expected ff010d0bb8 got
       ff010d0bb6"; the run ends on its watchdog. ``edge`` fails the same
       way.
   * - five results at consecutive edges after a long hold
     - ``stalls``
     - "0 results at consecutive edges after res_ready rose, expected 5"
   * - reset values with ``ring_rst_n`` low from power-up
     - ``config_crossing``
     - "result 0 of wave (bin 0 window 0): expected ff010d0bb8 got
       ff00000000", and 20 of 24 bins "did not use the reset values with
       ring_rst_n low from power-up"
   * - reset values with ``ring_rst_n`` held low through a core reset
     - ``config_crossing``
     - "bin 0 did not use the reset values with ring_rst_n held low through
       a core reset, position 0", 20 of 24 bins; position 3 passes. Seeds
       2 to 4 give the same.
   * - status 0 during a long core reset
     - ``core_reset``
     - "ring packet 0008 returned 0002, expected 0000" for all 14 RESULTS
       reads of the reset at position 1; the other positions and the four
       resets before them pass. Seeds 2 to 8 give the same.
   * - ports unchanged from the pin's fall to the next edge
     - ``core_reset``, ``ring_reset``
     - "iq_ready changed 0.000 ns after core_rst_n fell, 0.243 ns before
       the next edge", "res_valid changed 0.000 ns after core_rst_n fell,
       0.622 ns before the next edge" and "ring_out_valid changed 0.000 ns
       after ring_rst_n fell, 2.120 ns before the next edge".
       ``both_resets``, ``ring_regs`` and ``reset_in_transfer`` fail on
       ``iq_ready`` too.
   * - normal rules at edges 1 and 2 of a reset
     - ``core_reset``, ``ring_reset``
     - "iq_ready 0 after beat 1038, expected 1", "0 results taken in a
       core reset at -0.70 cycles from result 3, expected 1", "ring word
       of packet 0000 missing, due 19 edges after it was taken"
   * - result waiting with ``res_ready`` low at a core reset
     - ``core_reset``
     - "result 3 not waiting with res_ready low at the core reset", then
       "0 results taken in a core reset with result 3 waiting, expected 1"

The count of results before each reset of ``core_reset`` was seen to fail
with the sink ready at 50 % in a copy of the bench, because the results
then no longer come at the predicted edges. It reported two results where
three were expected, and three where two were expected.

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

The table lists the runs in the order of the sign-off configurations. The
top and the slice list the same twelve runs, and the slice's sign-off
judges the slice under test at ``dut.u_slice0`` through them. The core
cycles and CPU seconds were measured on the RTL at 0.888 ns, one run at a
time, by the commands that ``signoff run signoff/swe_top.toml --only
design,bench -j 8 --out build/signoff/top_bench`` left beside its logs, on
a host shared with other jobs (load average about 9 on 15 cores). The
twelve runs take 19.8 s together, of which ``ensembles`` takes 4.2 s and
``core_reset`` 3.1 s, against the 40 s that sign-off allows for all runs.
The runs marked "random start" carry ``+verilator+rand+reset+2``.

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
     - 87,000, 1.3 s
   * - ``stalls``
     - ``wave`` with 25 % bubbles and 60 % random ``res_ready``;
       ``res_ready`` held low for 20,000 cycles from the end of loading,
       then high for eight cycles; the start beat of ``edge`` offered from
       then on; RESULTS read throughout
     - results exact and complete, so no beat was taken while the slices
       still read the ensemble; a result at each of the five edges from
       the first edge with ``res_ready`` high, four held by the block and
       one by the regression, and none at the sixth; each RESULTS read
       within the counts of the last eight ring cycles
     - interface description 3.1, 3.2 (throughput after a hold), 3.3, 5
       (``res_ready`` low during correlation, ``iq_valid`` while the
       slices correlate, read of a counter while it counts)
     - 71,000, 1.4 s
   * - ``edge``
     - ``edge`` then ``steps``, with 5 % bubbles and 90 % random
       ``res_ready``
     - results exact; status counters
     - specification 3.4, 3.6, 3.8, 4.4; exact phase codes next to the
       clamps
     - 90,000, 1.4 s
   * - ``restart``
     - 800 beats without ``iq_first`` while waiting; four rounds, each a
       partial load restarted with no gap after a beat of lines 1 to 3 at
       depth 4b + 1 + r in round r (b from 1 to 22, frames 1 to 15);
       ``random`` restarted by ``wave``, and before that by its own start
       beat at a random beat from 100 to 383; then ``wave`` by ``random``,
       ``random`` by ``wave`` and ``wave`` by ``random``
     - only the results of the four restarting ensembles; RESTARTS = 5 and
       ENSEMBLES = 4 at every slice; RESULTS, ENSEMBLES and the scale
       registers of the top
     - specification 3.10, 4.1; interface description 5 (``iq_first``
       inside an ensemble, beat without ``iq_first`` while waiting); a
       completed bin in each stage of the front end at some restart
     - 187,000, 3.0 s
   * - ``core_reset``
     - random start; the other set written in three writes; core reset at
       minimum length at a random beat from 500 to 3,000, in a cycle with
       ``iq_ready`` high; then nine ensembles of ``random``, each ended
       after its second result by a core reset of 72 ring cycles. In the
       first four the sink is always ready, and the reset is placed
       against the edge at which result 3 is due, predicted from the
       spacing of results 1 and 2 (nine cycles): 0.1 cycle after it, and
       4.4, 0.7 and 0.05 cycles before it. In the other five, result 3
       waits with ``res_ready`` low, which rises at edge 1 of the reset.
       A last ensemble is taken whole and followed by the same long
       reset. These six resets fall in the core cycle after a ring edge
       whose count from the last core release is 0 to 5 modulo six, and
       every long reset releases ``core_rst_n`` 0.1 ns after a falling
       edge of ``ring_clk``. The next start beat is offered during each
       reset.
     - exactly three results taken before the first placed reset and two
       before the others; result 3 taken at edge 1 of the resets 0.7 and
       0.05 cycles before it is due, at edge 2 of the resets with it
       waiting, and in no other reset; from the pin's fall to the end of
       the next load, ``res_valid`` high at exactly those edges and at
       edge 1 of the resets with result 3 waiting; start beat taken at edge 8
       after each reset; in every long reset RESULTS and ENSEMBLES read
       back to back, each 0 once its data word reaches node 0 eight ring
       cycles or more after core edge 5 of the reset; scale registers
       read back and status counters 0 after the resets; RESULTS = 600
       and ENSEMBLES = 1 after the whole ensemble, which is exact with the
       other set
     - specification 5.2, 6.2; interface description 3.2 (``res_valid``
       and ``iq_ready`` in the first cycles of a core reset), 5 (core
       reset during a transfer, status during a core reset); core reset
       after an odd number of writes
     - 336,000, 3.1 s
   * - ``ring_reset``
     - random start; ``random``; the other set written during loading,
       then a ring reset at minimum length with three packets in flight; a
       packet at release edges 4 and 5 and one at edges 6 and 7; a second
       ring reset after 100 results; after the ensemble, a third in the
       cycle in which the header of a read leaves the block, with a second
       read behind it
     - packets in flight and the early packet never return; the packet at
       edge 6 returns the reset value; results exact at the reset values;
       RESULTS still counting after the ring reset; the header and data
       word of the cut read returned at edges 1 and 2 of the third reset,
       the second read not
     - specification 5.2, 6.2; interface description 4.1, 5 (ring reset
       during a packet, during a returning packet and during a transfer)
     - 45,000, 0.8 s
   * - ``both_resets``
     - random start; ``random`` with bubbles, back-pressure and random ring
       traffic to every node, to listed and unlisted addresses; both resets
       together at minimum length at a random beat from 500 to 12,000;
       ``edge`` offered during the resets
     - start beat at edge 8; words due at edges 1 and 2 of the ring reset
       returned; ring read at edge 6 returns the reset values; status
       counters 0; ``edge`` exact
     - specification 6.2; resets together from a random state
     - 46,000, 0.7 s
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
     - 9,000, 0.1 s
   * - ``config_crossing``
     - both pins low from time 0, ``core_rst_n`` released after 16 cycles
       and ``ring_rst_n`` held low through a whole ensemble of ``wave``;
       then the other set written in four writes, a core reset and
       ``wave``; after bin 1, three writes and a ring reset; once a bin
       has used the reset values, four writes; once a bin has used them, a
       ring reset; last, twice, K_SPEED, K_MOD and SLOPE_FLOOR written as
       60,000, 60,000 and 3 and given 16 ring cycles to reach the core,
       then ``ring_rst_n`` pulled low 2 ns after a ring edge whose count
       from the last ring release is 0, then 3, modulo six, a core reset
       at minimum length 8 ring cycles after that, and a whole ensemble of
       ``wave`` before ``ring_rst_n`` rises
     - every bin of the three ensembles with the ring in reset uses the
       reset values; in the second ensemble the bins use the other set,
       the reset values, the other set and the reset values in turn, each
       within the allowance of section 4; status counters
     - specification 5.2; interface description 4.2, 5 (ring write while
       the core uses a register, core reset while the ring is in reset);
       each reset after odd and even write counts
     - 177,000, 2.1 s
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
     - 45,000, 0.8 s
   * - ``ensembles``
     - ``wave``, ``edge``, ``random``, ``steps``, ``faint``, ``random``,
       ``wave`` and ``edge``, back to back, source always valid;
       ``res_ready`` random at 50, 15, 85 and 30 % for the first four
       ensembles and toggled every cycle for the others
     - 4,800 results exact; results held for ``res_ready`` in every
       ensemble, and none for more than one edge while ``res_ready``
       toggles; ENSEMBLES = 8 at the top and at every slice, RESULTS =
       4,800
     - interface description 3.2 (results held until taken), 4.1 (bit 3
       of every ENSEMBLES counter)
     - 346,000, 4.2 s

6 Readings of the interface description
=======================================

Where the documents leave a detail open, the bench takes the reading in the
table.

===============================================  ===================================================
Detail                                           Reading taken by the bench
===============================================  ===================================================
the 19th edge of the ring latency                a word taken at edge E is sampled on ``ring_out`` at
                                                 edge E + 19, one edge per register of the 19
``ring_out`` at the start of a ring reset        the words due at edges 1 and 2 after the pin falls,
                                                 as in normal operation; nothing from edge 3
data word of a write                             returned unchanged, also for a write that sets error
status counters after a ring reset               0 or the current value; the current value once
                                                 counting has gone on for eight ring cycles
status counters during a core reset              cleared at core edge 5 after ``core_rst_n`` falls;
                                                 0 in a read whose data word reaches node 0 eight
                                                 ring cycles or more after that edge
``iq_ready`` after a correlation                 may rise at any time from 12,288 cycles after beat
                                                 24,576; rising too early is caught by the results
``res_valid`` after a core reset                 low at edges 1 to 8 after ``core_rst_n`` rises, because
                                                 the core logic has left reset by edge 8 and the reset
                                                 abandons every result
width of the scale registers                     16 bits
===============================================  ===================================================

``iq_ready``, ``res_valid`` and ``ring_out_valid`` are each closed by a
register of their own clock. Counting as edge 1 the first rising edge after
the reset pin falls, a port keeps its value until edge 1, may change there
as in normal operation, and is driven low at edge 2, so a sink first
samples it low at edge 3 (specification, section 6.2). The bench takes a result transferred at edge
1 or 2 and checks the ring words due there. The logic behind the ports is
reset at core edge 5 and ring edge 4. ``core_reset`` places four resets
around the edge at which a result is due and five with a result waiting
(section 5).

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
time of 12,288 cycles holds for every LAG_MACS from 4 to 10. The
``ensembles`` run takes ENSEMBLES to 8, the long run of section 8.2 takes
it to 128, and ``restart`` takes RESTARTS to 5, so bits 4 to 6 and 8 to
15 of ENSEMBLES and bits 3 to 15 of RESTARTS are read only as 0. RESULTS wraps
once in the long run. That
``res_valid``, ``res_last`` and ``res_data`` come from registers cannot be
seen in a zero-delay simulation and is left to the timing checks, except
that the bench sees any change of a port between the fall of its reset pin
and the next edge. The resets 0.7 and 0.05 cycles before a result's edge
are judged with zero delay only. The six placed resets of ``core_reset``
cover a status transfer that repeats within six ring cycles, and the two
of ``config_crossing`` a scale set request that holds each level for three
ring cycles. Other periods would leave some phases unchecked.

8 Mutant survivors
==================

8.1 Current check
-----------------

Both levels were checked on the RTL with the valid/ready result stream
(commit ``6743082``), against the twelve runs of section 5, with the
default draw, by ``make ci`` on a fresh clone at the lowest priority beside
a layout run. The table gives the commands and the counts. Each top count
before comes from the same check at ``2eb2099``, whose bench did not yet
hold ``res_last`` low from a core reset to the first result, so that
control mutant 99 (reset of the port entries' last flags lost) survived.
The slice's counts before come from the check of section 8.3's last
entry. The top's check took 14 min and the slice's 6 min of wall-clock
time at eight jobs.

.. list-table::
   :header-rows: 1
   :widths: 8 52 12 14 14

   * - Level
     - Command
     - Draw, bar
     - Before
     - After
   * - top
     - ``signoff run signoff/swe_top.toml --only mutants -j 8 --out
       build/signoff/top_mutants``
     - main, 26
     - 28 of 30
     - 28 of 30
   * - top
     - same run
     - control, 14
     - 16 of 20
     - 17 of 20
   * - slice
     - ``signoff run signoff/swe_slice.toml --only mutants -j 8 --out
       build/signoff/slice_mutants``
     - main, 26
     - 27 of 30
     - 27 of 30
   * - slice
     - same run
     - control, 14
     - 15 of 20
     - 15 of 20

The two commands printed these verdicts, and ``report.json`` gave these
items::

   PASS  mutants      2 of 2 items passed, 857 s
   SIGNOFF PARTIAL swe_top (not signed off): 1 passed; not run: lock, ...
     all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
     control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

   PASS  mutants      2 of 2 items passed, 364 s
   SIGNOFF PARTIAL swe_slice (not signed off): 1 passed; not run: lock, ...
     all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
     control  75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

The survivors are the same mutants as in the previous check, and the
top's control mutant of the status copy now carries number 107. The slice's
control mutants carry other numbers than before. Only number 6 of the top
could be shown at the ports. It needs more cycles than the budget allows
and is caught by a run of its own outside sign-off (section 8.2). The
others change no port value under any stimulus that the specification
permits, for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 8 6 30 56

   * - Level
     - No.
     - Mutant
     - Reading
   * - top
     - 6
     - ``slice_ring_node`` in ``u_slice4``: ``status_ensembles[7]`` stuck
       at 0
     - caught by ``make long-ensembles`` (section 8.2), which runs
       outside sign-off. Bit 7 of ENSEMBLES first rises after 128
       correlations since a core reset, at least 128 x 43,008 = 5.5
       million core cycles, which no run within the 40 s budget of the
       twelve reaches. Bits 0 to 3 of the same register are read as 8 by
       ``ensembles``.
   * - top
     - 25
     - ``sram_256x64`` in ``u_slice7``: clock of the previous-frame macro
       inverted
     - none in a zero-delay simulation. The macro then takes each access
       half a cycle early. The access after a read is the write of the
       same word, which returns the old word, or none, except at a restart,
       whose sample is dropped. The fault shows only with delays.
   * - top
     - 96
     - ``slice_peak`` in ``u_slice3``: ``scan_tail`` inverted (control)
     - none possible. With its output inverted, the register takes the
       inverted value back in every cycle that it holds, so what the logic
       sees alternates. It is read only in the eighth cycle after the load,
       because both passes scan eight lags at LAG_MACS = 8, and in that
       cycle the logic sees the loaded value. The proof ran out of time on
       the sequence.
   * - top
     - 97
     - ``top_dly_collect``: reset value of ``last_seen`` inverted (control)
     - none possible. ``all_last`` is then high from the reset to a few
       cycles after the first start beat, and the IQ schedule reads it only
       while draining, a whole load after that start.
   * - top
     - 107
     - ``top_ring_top``: copy condition of ``results_ring`` inverted
       (control)
     - none in a zero-delay simulation. RESULTS is then copied in every
       ring cycle except the one in which a new request arrives, so reads
       are fresher, and the specification bounds only their age. The top's
       request and acknowledge are never reset, so the copy is never older
       than the design's. Copying the holding register while it may change
       is a crossing fault, which a zero-delay simulation cannot show.
   * - slice
     - 9, 104
     - ``clock_gate``: test enable of ``u_fe_gate`` inverted;
       ``slice_seq``: ``!rst_n`` stuck at 1 in ``fe_enable`` (control)
     - none possible. The front-end clock then runs in every cycle.
       Outside loading the lane registers pass no sample, and every
       front-end register either holds while its valid is low or is
       cleared by the next start beat before it is used. The gate only
       saves power.
   * - slice
     - 14, 20
     - ``swe_slice``: ``ens_ce[0]`` stuck at 1; ``slice_ens_rd``:
       ``fetch`` stuck at 1 in ``ens_ce``
     - none possible. The ensemble macros then also read in idle cycles,
       but they write only with their own write enables. Every reader
       takes the data at the edge after its read, the writer for its merge
       and the correlator for its series, and an extra read changes the
       data only after that edge.
   * - slice
     - 91, 102
     - ``slice_acor``: ``!read_odd`` stuck at 1, and the whole condition
       stuck at 1, in the capture of ``odd_previous`` (control)
     - none possible. Between an even slot's read and its odd slot the
       only access to the previous-frame macro is the odd slot's write of
       the same word, which returns the word unchanged, so a capture in
       any of those cycles takes the same half. A restart between them
       drops the odd slot.
   * - slice
     - 94
     - ``slice_peak``: reset of ``push`` lost (control)
     - none for a core reset of two cycles or more. ``push`` follows
       ``finishing``, which is reset, so it is 0 from the second cycle of
       the reset, and a core reset lasts at least 16 cycles.
   * - slice
     - 106
     - ``slice_ring_node``: copy condition of ``status_restarts`` stuck at
       1 (control)
     - none possible. The copy then runs in every ring cycle. It can show a
       word that the core held through a ring reset only at ring edges 2
       and 3 after the release, before the first ring word, taken at edge
       6, reaches a slice. Otherwise it is fresher than the design's, and
       the specification bounds only the age. A trial run with a restart
       during a ring reset read the new count of RESTARTS at the first
       read, where the design returns 0, and both are allowed.

Lost resets are answered by the random start of five runs. A lost reset of
a slice's RESTARTS counter, for instance, fails those five and passes every
run from zeros.

8.2 Ensemble counters
---------------------

An earlier check left number 7, bit 3 of ``ensembles + 1`` stuck at 0 in
``slice_seq``, because no run completed eight correlations. The current
draw does not hold it. It was therefore made by hand in a copy of the RTL,
together with the same fault in the three registers that carry ENSEMBLES
to the ring, and each copy was built with the bench of ``make bench``. A
change in a slice module acts in all eight slices. The table gives the
outcome at seed 1.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Mutant, bit 3 held at 0
     - Other eleven runs
     - ``ensembles``
   * - ``slice_seq``: ``ensembles + 1``
     - all pass
     - fails, ENSEMBLES of slices 0 to 7 read 0, 8 expected
   * - ``slice_ring_node``: ``status_ensembles``
     - not run
     - fails, ENSEMBLES of slices 0 to 7 read 0, 8 expected
   * - ``top_res_out``: ``ensembles_count``
     - not run
     - fails, ENSEMBLES of the top read 0, 8 expected
   * - ``top_ring_top``: ``ensembles_ring``
     - not run
     - fails, ENSEMBLES of the top read 0, 8 expected

The first copy ended with these lines::

   ERROR at 307091000 ps (core cycle 345823): ring packet 0208 returned 0000, expected 0008
   ERROR at 307123000 ps (core cycle 345859): ring packet 0408 returned 0000, expected 0008
   BENCH FAIL ensembles: 8 errors

Bit 7 needs 128 correlations, so its check is a run of its own.
``make long-ensembles`` builds the bench with Verilator
(``scripts/long_bench.sh``, with ``models/icg_cell.sv`` for the clock gate
cell, whose model the sign-off command otherwise builds from Liberty) and
runs ``ensembles`` with ``+ensembles=128``. The eight sink patterns repeat
sixteen times, and at the end ENSEMBLES must read 128 at the top and at
every slice, and RESULTS 76,800 mod 2^16 = 11,264, which also takes the
result counter through its wrap. ``make long-ensembles-fault`` makes a copy
of the RTL with bit 7 of ``status_ensembles`` held at 0
(``tests/cases/ensembles_bit7_fault.sed``) and must fail. Both run in
``make ci``, and the first also in ``make signoff``. On this host the build took about 20 s and each run 54 s of
5.5 million core cycles. The fault run ended with these lines::

   ERROR at 4904195000 ps (core cycle 5522742): ring packet 0208 returned 0000, expected 0080
   ERROR at 4904227000 ps (core cycle 5522778): ring packet 0408 returned 0000, expected 0080
   FAIL 128 ensembles on build/long_bench/fault_rtl, see build/long_bench/fault/run.log

8.3 Earlier checks
------------------

An earlier mutant check of the top left seven of the 30 mutants of the
main draw and three of the 20 control mutants. The table gives each by its
number in ``mutants.csv`` and what answers it. Each was reproduced at the
time on a copy of the RTL, in the one instance the draw named.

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
     - caught by ``ensembles``, which completes eight correlations and
       reads every ENSEMBLES counter (section 8.2).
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

The mutant check on the revision of commit "Bench: faint-wave case,
random start states, two restarts" caught 27 of 30 in the main draw and 17
of 20 in the control draw of the top. The slice's configuration then ran
``workload`` alone, and its check caught 25 of 30 and 15 of 20, one short
of the main bar of 26. With the eleven runs of the previous revision, ``signoff run signoff/swe_top.toml --only mutants -j 8 --out
build/signoff/mut_top`` caught 28 of 30 and 17 of 20, and ``signoff run
signoff/swe_slice.toml --only mutants -j 8 --out build/signoff/mut_slice``
caught 27 of 30 and 15 of 20. Three survivors of the checks before were
caught then. The table names the run that catches each.

Three survivors of the checks before are now caught. The table names the
run that catches each.

.. list-table::
   :header-rows: 1
   :widths: 8 6 30 56

   * - Level
     - No.
     - Mutant
     - Answer
   * - top
     - 27
     - ``slice_cordic`` in ``u_slice5``: ``rounded[11]`` inverted in the
       clamp compare ``rounded < -PHASE_MAX``
     - caught by ``edge``. The ``steps`` case gives the phase code -30720
       on every even line of the upper bins, in every slice, and the
       mutant clamps it to -32767 (section 2).
   * - slice
     - 19
     - ``slice_cordic``: the reset and start clear of ``rot_valid[11]``
       lost
     - caught by ``restart``. A bin that completed before the restart beat
       passes stage 11 and reaches the writer as an extra displacement,
       which moves every later displacement to the next pixel. Only a
       restart that finds a valid bin in stage 10 shows it, and the four
       rounds place one in every stage.
   * - slice
     - 24
     - ``slice_cordic``: ``!rst_n || start`` stuck at 0 for
       ``shift_valid``
     - caught by ``restart`` in the same way, at the shift stage.

An extra draw of the slice, ``signoff run signoff/swe_slice.toml --only
mutants -j 8 --seed 2 --out build/signoff/mut_slice_seed2``, caught 27 of
30 and 16 of 20. No other seed was run.

9 Coverage
==========

Sign-off's coverage check asks that all runs together reach 90 % of the
RTL's lines and of its branches. The table gives the figures at both
levels before this revision, when the slice ran ``workload`` alone, and
after it. Both come from ``signoff run signoff/swe_top.toml --only coverage
-j 8 --out build/signoff/cov_top`` and ``signoff run signoff/swe_slice.toml
--only coverage -j 8 --out build/signoff/cov_slice``, whose folders now hold
the later runs.

=======  ==========================  ==========================
Level    Before                      After
=======  ==========================  ==========================
top      lines 99.92 % (1242/1243)   lines 99.92 % (1242/1243)
         branches 99.62 % (522/524)  branches 99.62 % (522/524)
slice    lines 99.31 % (724/729)     lines 100 % (729/729)
         branches 98.94 % (279/282)  branches 100 % (282/282)
=======  ==========================  ==========================

On the current RTL with the twelve runs (commit ``6743082``), ``make
ci`` gave lines 99.92 % (1272/1273) and branches 99.62 % (531/533) at the
top, and 100 % of both at the slice (729/729 and 282/282).

The two branches that the top leaves out cannot be reached by this bench.
The reset synchronizer's bypass needs ``scan_mode``, which the bench holds
at 0, and the empty default of the top's register write needs a write that
the error flag already stops. The slice's negative phase clamp is reached
only in the random-start runs, by register values that pass the CORDIC
before the reset ends, because no input gives a rounded phase below -32767.

The Makefile's ``coverage`` target runs both checks at ``-j 4`` into
``build/signoff/top_coverage`` and ``build/signoff/slice_coverage``, and
``ci-bench`` now depends on it as well as on ``bench`` and ``mutants``. The
``mutants`` target now also checks the slice. The table gives the time of
each sign-off command that ``ci-bench`` runs, measured one at a time with
the target's ``-j`` into the out folder named.

.. list-table::
   :header-rows: 1
   :widths: 30 40 12 18

   * - Check
     - Out folder
     - Time
     - Run by CI before
   * - top bench, ``-j 4``
     - ``build/signoff/cov_ci_top_bench``
     - 31 s
     - yes
   * - slice bench, ``-j 4``
     - ``build/signoff/cov_ci_slice_bench``
     - 30 s
     - yes
   * - top coverage, ``-j 4``
     - ``build/signoff/cov_ci_top``
     - 38 s
     - no
   * - slice coverage, ``-j 4``
     - ``build/signoff/cov_ci_slice``
     - 37 s
     - no
   * - top mutants, ``-j 8``
     - ``build/signoff/mut_top``
     - 509 s
     - yes
   * - slice mutants, ``-j 8``
     - ``build/signoff/mut_slice``
     - 167 s
     - no

The new commands add about 4 minutes to ``ci-bench``, which now takes about
13.5 minutes one command after another. The top's mutant check took 498 s
on the previous bench, and the bench commands were not timed on it.

10 Gate-level simulation checks
===============================

Two checks simulate the gate-level netlists of the databases with the
kit's cell models and the SRAM models in ``models/``. OpenROAD writes each
netlist without its tap, filler and decap cells, and at the top the slice's
netlist stands beside the top's for the eight instances. The kit ships RVT
models only, so the scripts make the LVT models from them by renaming,
under ``build/simcheck``. A cell without a model fails the check, and so
does a missing database, tool, report or report section, an unparsed line,
a crash or a time-out. The table lists the targets.

======================  ================================================================
Target                  Passes when
======================  ================================================================
``scan-shift``          every chain of each level repeats its pattern after its length
``scan-shift-fault``    the check fails on all five chains of the unstitched slice, and
                        on chain 2 alone of the stitched slice with that chain cut
``four-state``          no control output of either level is unknown after reset
``four-state-fault``    the check fails on ``dly_valid`` alone of a slice whose
                        ``dly_valid`` floats
======================  ================================================================

Both levels run by default, or the one named by ``LEVEL``, on the
``final.odb`` of each level unless ``SLICE_ODB`` and ``TOP_ODB`` name other
databases. The chain lengths come from ``scan_chains.txt`` in each level's
results, or from the simulation when ``SLICE_CHAINS`` or ``TOP_CHAINS`` is
set empty. The fault targets make their inputs from ``SLICE_ODB`` with
``tests/cases/scan_fault.tcl`` and ``tests/cases/four_state_fault.tcl``, and
take the unstitched slice from ``3_1_global_place.odb``
(``UNSTITCHED_ODB``).

The scan shift (``scripts/scan_shift.tcl``, ``tb/scan_shift_tb.sv``) holds
``scan_en`` at 1, and ``scan_mode`` at 1 at the top, with both resets high
and both clock ports at 200 MHz in phase. Each chain takes its own PRBS-31
sequence. A chain of L flops must repeat it exactly L cycles later, over at
least 256 cycles, and inverted when L is odd, because each SDFH flop drives
only QN. At the top, chains c and c + 4 pass through chain c of four slices
each, chain 8 is the top's own, and chain 9 is the top's ring segment
followed by the ring chain of every slice. The number of scan flops in each
netlist must also equal the total of its report. The script prints a line
for each chain with its length and verdict, and a summary line.

Verilator runs the shift. It updates the kit's flip-flop primitives at
once, so that on the first trial each chain showed its pattern after about
half its length. The script therefore names the primitive instances in its
copies of the models and leaves the primitives out, and the bench stores in
their place with nonblocking updates. The combinational part of each cell
stays the kit's. At the top the slice is one hierarchical block, verilated
once for its eight instances, since the flat build had not finished after
15 minutes. ``SIMULATOR=icarus`` runs the kit's models unchanged in Icarus
Verilog, about four times slower on the slice.

The four-state check (``scripts/four_state.tcl``, ``tb/four_state_tb.sv``)
runs in Icarus Verilog, where every flop and SRAM word starts unknown.
``core_clk`` runs at 888 ps and ``ring_clk`` at 8 ns, offset by 1.234 ns.
Both resets are low from the start until 8 rising ring edges and at least
16 rising core edges have passed, which takes 74 core cycles. They are
released between edges, the ring reset first. ``scan_en`` and
``scan_mode`` stay at 0, ``iq_valid`` and ``ring_in_valid`` at 0,
``res_ready`` and ``dly_ready`` at 1, and every data input at 0. From 32
core cycles after the release, the control outputs are sampled at every
falling core edge for 300 cycles, and an X or Z in any sample fails. They
are ``iq_ready``, ``res_valid``, ``res_last`` and ``ring_out_valid`` at the
top, and ``dly_valid``, ``dly_last`` and ``ring_out_valid`` at the slice.
The slice has no reset synchronizers, so its resets are held for the same
lengths with both clocks running.

The table lists the runs made so far, with wall-clock times at four
threads at most. The slice databases and ``scan_chains.txt`` come from
the current flow run.

.. list-table::
   :header-rows: 1
   :widths: 16 30 40 14

   * - Check
     - Input
     - Result
     - Time
   * - scan shift
     - stitched slice, ``3_place.odb``
     - chains 0 to 4 at 1,540, 1,540, 1,540, 1,541 and 76 flops, all as
       reported, and 6,237 scan flops in both the netlist and the report
     - 44 s, of which 42 s build
   * - scan shift
     - slice after the clock tree and after global routing, ``4_cts.odb``
       and ``5_1_grt.odb``
     - the same lengths, all pass
     - 47 s, 52 s
   * - scan shift in Icarus
     - ``3_place.odb`` and ``4_cts.odb``
     - the same lengths, all pass
     - 186 s, 158 s
   * - scan shift
     - unstitched slice, ``3_1_global_place.odb``
     - fails, every chain with "pattern never seen"
     - 43 s
   * - scan shift
     - ``broken.odb``, the scan input of flop 771 of chain 2 cut
     - fails on chain 2 alone
     - 47 s
   * - scan shift
     - earlier placed top, ``swe_top/results/3_place.odb``, with the
       netlist of the stitched slice
     - chains 0 to 7 at 6,160 flops (6,164 for chains 3 and 7) and chain 9
       at 608, with the lengths from the simulation. Chain 8 fails, since
       this top has no stitched chains of its own.
     - 127 s, of which 114 s build
   * - four-state
     - ``3_place.odb``, ``4_cts.odb`` and ``5_1_grt.odb``
     - every control output known in all 300 samples, each unknown before
       the first clock edge
     - 11 to 14 s
   * - four-state
     - ``floating.odb``, the driver of ``dly_valid`` disconnected
     - fails on ``dly_valid``, Z in all 300 samples
     - 12 s
   * - four-state
     - earlier placed top with the stitched slice
     - every control output known in all 300 samples
     - 101 s, of which 58 s simulation

The final databases of both levels do not exist yet, so ``make
scan-shift`` and ``make four-state`` with their defaults fail now, each
level with a message that names the missing database. The top has not been
run on a stitched top database or against a top chain report. Capture
cycles and the shift with cell and wire delays are not simulated, and the
timing of the shift is left to static timing.
