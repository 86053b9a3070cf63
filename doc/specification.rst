==========================================
Kurume-SWE shear-wave tracking engine
==========================================

Kurume-SWE tracks a shear wave through an ensemble of 64 ultrasound frames
and reports shear speed, Young's modulus and a correlation quality for each
of 600 positions. It is built in ASAP7 at 1.125 GHz as two levels. The
hardened partition ``swe_slice`` is placed eight times (``u_slice0`` to
``u_slice7``) under the block top ``swe_top``. A slice turns five lines of IQ
data into a displacement ensemble, then into arrival delays between adjacent
lines. The top distributes the IQ stream, fits speed across eight lateral
positions and drives the result stream.

The RTL is frozen as of commit 477eb83: a change to it needs a reason
from a report, a review or a failing test, named in its commit.

Ports, registers and the outcome of colliding requests are given in the
interface description (``doc/interface.rst``). This document gives the
function, bit for bit, and the derivation of sizes and budgets. The Python
reference model ``model/swe_model.py`` follows it exactly.

1 Parameters
============

The table lists the fixed sizes. ``LAG_MACS`` is set in ``swe_pkg`` and is
never overridden at an instance, because the slice is hardened.

============  ========  ===============================================
Name          Value     Meaning
============  ========  ===============================================
LAG_MACS      8         lag multiply-accumulators in a slice (4 to 10)
FRAMES        64        frames in an ensemble
LINES         32        lines in the region, four a slice
DEPTHS        96        IQ samples on a line
BINS          24        axial bins on a line
LAGS          16        lags, from -8 to +7
WINDOWS       25        regression windows on a bin
============  ========  ===============================================

2 Data formats
==============

2.1 IQ samples and the input stream
-----------------------------------

An IQ sample is 16-bit I and 16-bit Q, both two's complement. A beat of the
256-bit stream carries eight samples, one for each slice. Lane k is
``iq_data[32k+31:32k]``, with I in the upper half and Q in the lower half.

Within a frame the beats come in a fixed order. For line offset j from 0 to
3, and for depth d from 0 to 95, lane k carries line 4k+j at depth d. The
beat number within the frame is 96j + d. A frame is 384 beats and an
ensemble of 64 frames is 24,576 beats. ``iq_first`` is high on beat 0 of
frame 0 only.

Slice k also needs line 4k+4, the first line of slice k+1, which lane k+1
carries during the beats with j = 0. The top copies that lane to slice k as
``iq_nbr_data``, and slice 7 receives zeros there.

2.2 Fixed-point conventions
---------------------------

All arithmetic is on two's-complement integers. ``x >>> n`` is an arithmetic
shift right, which rounds toward minus infinity. ``floor(a / b)`` is the
mathematical floor for b > 0. ``sat(v, lo, hi)`` clamps v into [lo, hi].

3 Slice processing
==================

3.1 Frame schedule
------------------

A slice processes one sample a cycle. A beat with j = 0 holds two samples
for it (line 0 from its own lane and line 4 from the neighbour lane), so it
takes two cycles. The top never sends a beat in the cycle after a j = 0 beat
(section 4.1). The processing order within a frame is the slot order:

==============  ===================  ============================
Slot s          Line                 Depth
==============  ===================  ============================
0 to 191        0 if s even, 4 odd   s >> 1
192 to 479      1 + (s - 192) / 96   (s - 192) mod 96
==============  ===================  ============================

A frame is therefore 480 slots and, at full input rate, 480 cycles. Slice
line 0 to 3 are region lines 4k to 4k+3, and slice line 4 is region line
4k+4.

3.2 Lag-one products
--------------------

For frame f and slot s, let x be the current sample and y the sample of the
same slot in frame f-1. The lag-one product is x times the conjugate of y::

    P_I = x_I * y_I + x_Q * y_Q
    P_Q = x_Q * y_I - x_I * y_Q

Each product is a 16 by 16 signed product, and each sum fits 33 bits. In
frame 0 both are forced to zero, because the frame has no predecessor.

The previous frame is held in the 256x64 macro as two samples a word, 240
words for 480 slots. Slot s lives in word s >> 1. The word is read when its
even slot arrives and written with both new samples when the odd slot
arrives, so the macro takes one access a cycle at most.

3.3 Axial kernel
----------------

Bin b (0 to 23) of a line sums the lag-one products of depths 4b-2 to
4b+5, clipped to 0 to 95. Bins 0 and 23 therefore have six depths and the
others eight. Each depth falls in one or two bins. The sums R_I and R_Q of a
bin fit 36 bits.

The pixel number is p = 24 * line + b, for slice lines 0 to 4, which is 120
pixels. A bin is complete once its last depth has arrived. While lines 0 and
4 are interleaved, two bins complete in consecutive cycles and then none for
seven cycles, so the stages that follow take one bin a cycle.

3.4 Normalization and CORDIC
----------------------------

The bin sum is first brought into 16 bits by a shared exponent. Let L(v) be
the least width w for which -2^(w-1) <= v < 2^(w-1). Then

    e  = max(0, max(L(R_I), L(R_Q)) - 16)          (0 to 20, 5 bits)
    X0 = R_I >>> e
    Y0 = R_Q >>> e

A vectoring CORDIC of 16 iterations gives the phase of (X0, Y0). It works on
20-bit x and y with two guard bits and a 22-bit angle z in units of
pi / 2^19::

    x = X0 * 4,  y = Y0 * 4,  z = 0
    if X0 < 0:  x = -x,  y = -y,  z = (Y0 >= 0) ? +2^19 : -2^19
    for i = 0 to 15:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]

The right-hand sides use the values from before the iteration. A[i] is
round(atan(2^-i) / pi * 2^19):

======  ========  ======  ========  ======  ========  ======  ========
i       A[i]      i       A[i]      i       A[i]      i       A[i]
======  ========  ======  ========  ======  ========  ======  ========
0       131072    4       10417     8       652       12      41
1       77376     5       5213      9       326       13      20
2       40884     6       2607      10      163       14      10
3       20753     7       1304      11      81        15      5
======  ========  ======  ========  ======  ========  ======  ========

The displacement is the rounded angle, clamped so that the code 0x8000 is
never produced::

    phase = sat((z + 8) >>> 4, -32767, +32767)

Its full scale of +-32768 is +-pi. A zero input (X0 = 0 and Y0 = 0) gives
phase 0, because the iterations would otherwise leave the sum of the table
(about 1.74 rad) in z. The final x, shifted right by 2, is the magnitude
(17 bits, with the CORDIC gain of 1.647), and e is its exponent. Both travel
with the phase to the ensemble writer for the change order (section 10).

The CORDIC takes one input a cycle.

3.5 Ensemble memory
-------------------

Four 256x128 macros hold the displacement ensemble, eight frames of one
pixel a word, 16 bits a frame. Frame f of pixel p is held as follows:

=========  ===================================
Field      Value
=========  ===================================
macro      f >> 4
address    2p + ((f >> 3) & 1)
bits       16 * (f & 7) + 15 to 16 * (f & 7)
=========  ===================================

The macros have no write mask. The first frame of a word (f & 7 = 0) writes
the whole word, with zeros in the other seven fields. Frames 1 to 7 of a
word read it, merge the new field and write it back. Frame 0 is stored as
displacement 0 whatever the CORDIC gives. Consecutive displacements belong
to different pixels, so a merge never meets an earlier write to the same
word still in flight. The writer queues displacements in at least two
entries, because each merge takes two macro cycles and the bins complete in
bursts.

3.6 Ensemble read and rounding
------------------------------

In the correlation phase the four macros are read at one address, 512 bits
and 32 frames at once. A series is the 64 frames of one pixel and takes the
two reads at 2p and 2p+1. Every displacement v is rounded to 12 bits::

    r(v) = -2048                              if v = -32768 (0x8000)
    r(v) = sat((v + 8) >>> 4, -2047, +2047)   otherwise

so that -2048 stands only for the invalid code of the change order. The
read address reaches the lag multipliers as an operand within four cycles.

3.7 Lag correlator
------------------

The correlator works bin by bin, from bin 0 to bin 23. For bin b it takes
the four pairs n = 0 to 3 in order, each pair being series A of pixel
24n + b and series B of pixel 24(n+1) + b. Series B of one pair is series A
of the next, so a bin needs five series loads. The next series is loaded
while the current pair is correlated.

For each lag tau from -8 to +7 the correlator forms

    S[tau] = sum over f = 0..63 of A[f] * B[f + tau]

where B outside frames 0 to 63 counts as zero. A product of two 12-bit
values fits 24 bits, and a sum of 64 fits 30 bits. The series energies are

    EA = sum of A[f]^2,  EB = sum of B[f]^2     (29 bits, unsigned)

The lags are taken LAG_MACS at a time. Pass m of a pair computes the lags
-8 + m * LAG_MACS onward, one frame a cycle for 64 cycles, with MAC i
accumulating A[f] * B[f + tau_i]. A pair takes ceil(16 / LAG_MACS) passes;
lags past +7 in the last pass are computed and discarded. Each accumulator
closes its loop in one cycle, with the product registered ahead of it.

3.8 Peak, interpolation and quality
-----------------------------------

Let k be the lag index (0 to 15, tau = k - 8) of the largest S. Among equal
largest sums the lowest k is taken. The fraction comes from a parabola
through S[k-1], S[k] and S[k+1]::

    num  = S[k+1] - S[k-1]
    den  = 2 * S[k] - S[k-1] - S[k+1]
    frac = 0                                            if k = 0, k = 15 or den = 0
    frac = sign(num) * min(128, floor((abs(num) * 128 + (den >> 1)) / den))   otherwise

The delay, in units of 1/256 frame, and the quality are

    delay   = 256 * (k - 8) + frac
    quality = min(255, floor(512 * S[k] / (EA + EB)))   if S[k] > 0
    quality = 0                                           otherwise

When EA = 0 or EB = 0 the delay and the quality are both 0. This covers
lines with no signal, such as slice 7's neighbour line and, in the changed
revision, pixels whose samples are all invalid. 2S / (EA + EB) is the
correlation normalized by the mean energy of the two series, which never
exceeds 1.

A positive delay means that the wave reaches line n+1 after line n.

3.9 Delay stream
----------------

A slice sends one 24-bit delay word ``{quality[7:0], delay[15:0]}`` for each
pair, 96 for an ensemble, in the order bin 0 pair 0, bin 0 pair 1, and so on
to bin 23 pair 3. ``dly_last`` marks the last. The handshake is given in the
interface description: ``dly_ready`` is a permission, and every delay is
received exactly once.

When the slice's delay queue is full, the correlator waits before it starts
the next pair.

3.10 Phases
-----------

A slice is idle, loading or correlating. An accepted beat with ``iq_first``
starts loading at frame 0. After the last displacement write of frame 63 the
slice correlates, and after handing the last delay to its queue it is idle
again. A beat with ``iq_first`` during loading restarts the ensemble at frame
0, and the slice's restart count is incremented. Beats without ``iq_first``
while idle are ignored. The top never sends beats while a slice correlates.

3.11 Slice structure
--------------------

The table lists the units of a slice in data-flow order with the clock of
each. The front-end and correlator clocks are ``core_clk`` behind the clock
gates ``u_fe_gate`` and ``u_be_gate``.

===============  ======================================  ==============
Unit             Function                                Clock
===============  ======================================  ==============
lane_in          IQ port registers, sample schedule      core_clk
acor             lag-one products, previous frame        front end
kernel           axial bin sums                          front end
cordic           phase, magnitude and exponent           front end
ens_wr           ensemble write and merge                front end
ensemble macros  four 256x128 macros                     core_clk
ens_rd           ensemble read, rounding, series         correlator
lag_mac          lag multiply-accumulators               correlator
peak             peak, fraction and quality              correlator
dly_out          delay queue and delay port              core_clk
seq              phases, gate enables, status counters   core_clk
ring_node        ring node and slice registers           ring_clk
===============  ======================================  ==============

Both gates are integrated clock gates with their test enable on ``scan_en``.
The front-end gate is enabled in the cycle of the registered start beat, so
that the gated logic takes that beat, and from then on while the slice
loads, up to and including the cycle in which the last displacement write
of frame 63 is issued. The correlator gate is enabled from the cycle of the
sequencer's start pulse up to and including the cycle in which the last
delay enters the delay queue. Both enables are held at 1 while the slice's
core reset is asserted, so that the gated registers are reset. The
sequencer gives the single port of the ensemble macros to the front end
while the slice loads and to the correlator while it correlates, and
selects no macro while the slice is idle. A beat with ``iq_first`` in the
cycle of the last displacement write restarts the load, and no correlation
starts.

The counters ENSEMBLES and RESTARTS are kept on ``core_clk`` and reach the
ring node through a toggle request and acknowledge, each through a
two-stage synchronizer. Whenever no request is pending, the core loads both
counters into a holding register and toggles the request, so the holding
register never changes while the ring node copies it. The ring node copies
the word at the ring edge after the synchronized request changes, and that
copy is the acknowledge. A transfer takes at most three ring cycles and the
acknowledge three core cycles, one more of each when a synchronizer resolves
late, so a status read returns a value at most seven and a half ring cycles
old. The core reset leaves the crossing running, and the cleared counters
reach the ring with the next transfer. The ring reset clears the copied
counters and the ring side of the handshake. The first request after it is
acknowledged without a copy, because its word may have been held through
the reset, so the status reads 0 for at most eight ring cycles after a ring
reset.

4 Top processing
================

4.1 IQ scheduling
-----------------

The top accepts a beat when ``iq_valid`` and ``iq_ready`` are both high. It
keeps its own beat count and lowers ``iq_ready`` in the cycle after each
accepted beat with j = 0, so that each slice has two cycles for it.

====================================  ============================================
State                                 ``iq_ready``
====================================  ============================================
core logic in reset                   0
waiting for a start                   1; beats without ``iq_first`` are dropped
loading                               1, except the cycle after a j = 0 beat
24,576 beats taken                    0 until ``dly_last`` from all eight slices
====================================  ============================================

A beat with ``iq_first`` restarts the count at beat 0 whenever it is taken.
With the source always valid, an ensemble is taken in 30,720 cycles.

4.2 Delay collection
--------------------

Delays travel west on one register chain in the north strip, tagged with
the slice that sent them. For bin b, delay i (0 to 31) is pair i mod 4 of
slice i / 4. It is the delay from region line i to line i+1. Delay 31 pairs
slice 7's last line with zeros and is dropped.

4.3 Regression
--------------

For each bin the arrival times are summed along the lines, in 1/256 frame::

    t[0] = 0,   t[i+1] = t[i] + delay[i]   for i = 0 to 30

Window j (0 to 24) spans lines j to j+7 and its weighted sum is

    N_j = sum over x = 0..7 of (2x - 7) * t[j + x]

The slope is N_j / (84 * 256) frames a line (the weights 2x - 7 give
twice the centred positions, whose sum of squares is 42).

4.4 Speed, modulus and quality
------------------------------

The three scale registers K_SPEED, K_MOD and SLOPE_FLOOR (interface
description) set the units. For each window::

    if abs(N_j) <= SLOPE_FLOOR:
        speed = 65535,  modulus = 65535,  quality = 0
    else:
        speed   = min(65535, floor(K_SPEED * 4096 / abs(N_j)))
        modulus = min(65535, floor(K_MOD * speed * speed / 2^24))
        quality = min of the quality bytes of delays j to j+6

A flat arrival time means that no wave was tracked, so the floor gives
saturated speed and zero quality rather than a division by a small number.
In still tissue with noise the delays scatter and the slope seldom stays at
the floor. Such windows are flagged by their low quality, because the
correlation of noise is weak. The modulus is computed from the speed after
its clamp.
The core takes the scale registers once at the start of each bin, so every
result uses one complete set.

With the reset values (K_SPEED 15750, K_MOD 503) a slope of one frame a
line gives speed 3000 and modulus 269. With a line pitch of 0.3 mm and a
frame period of 100 us these are mm/s and 0.1 kPa at a density of 1 g/cm3.

4.5 Result stream
-----------------

A result is ``{quality[7:0], modulus[15:0], speed[15:0]}``. An ensemble gives
600, in the order bin 0 window 0 to 24, then bin 1, and so on. ``res_last``
marks the last. The stream is a plain valid/ready stream. A result is
transferred at an edge at which ``res_valid`` and ``res_ready`` are both
high, and an offered result stays on the port, unchanged, until it is taken
(interface description, section 3.2).

Results pass from the regression through a queue of two entries to two
port entries, which are filled and emptied in turn. The queue moves its
head to the next port entry whenever that is empty, a decision made from
registers alone, and a head register selects the entry that drives the
port. ``res_ready`` reaches only the head register, the entries' valid
flags and the register that counts transfers, which keeps it off the
queue's logic and the result registers' enables and within the port
budget of 355 ps. When ``res_ready`` is held low, the
output stage fills with four results, the regression finishes a fifth and
waits with it, the delay chain fills and the slices' correlators wait.
Nothing is lost, and after a long stall the five held results leave on
consecutive edges once ``res_ready`` is high.

5 Register ring
===============

5.1 Packets
-----------

The ring runs on ``ring_clk`` through the top and the eight slices and back
to the top. A packet is two words on consecutive cycles with
``ring_in_valid`` high: a header and a data word. Packets may follow each
other with no gap. The header holds:

=======  ========  ==========================================================
Bits     Field     Meaning
=======  ========  ==========================================================
15       write     1 write, 0 read
14       done      set by the target node
13       error     set by the target for an unknown or read-only address. An
                   error bit that arrives set may be kept or cleared
12:9     node      0 the top, 1 to 8 slices 0 to 7
8:0      address   register address within the node
=======  ========  ==========================================================

Each node holds a word for one cycle. A node that receives a header with
done = 0 and node = 0 is the target. It performs the access and sets done,
and for a read it replaces the data word with the register value. Any other
node with done = 0 decrements the node field. The packet leaves on
``ring_out`` with done = 0 if no node matched.

5.2 Crossing to the core
------------------------

The scale registers are held in the ring domain, and the core keeps a copy
of the whole set. The set crosses to the core, and the top's status
counters cross back, each by a toggle request and acknowledge through
two-stage synchronizers. The sending side loads a holding register and
toggles the request whenever no request is outstanding, and the receiving
side copies the holding register at the edge after the synchronized request
changes. The holding register therefore never changes while it is copied.

The sending side of the scale set (K_SPEED, K_MOD and SLOPE_FLOOR of node 0)
is on ``ring_clk`` and is reset by nothing. It loads the ring's current
registers each time, so the core takes the whole set again continually,
within a few ring cycles of any write. A ring reset restores the registers
to 15750, 503 and 1024, and the next transfer hands these to the core,
whatever the length of the ring reset. The core follows the request through
its own reset without copying, and it takes the ring's current set with the
first transfer after it leaves reset, whether or not the ring is in reset.

The sending side of the status (RESULTS and ENSEMBLES of node 0) is on
``core_clk`` and is out of every reset. The core reset clears the counters
alone, and the cleared values cross with the next transfer. The ring side
clears its copies during a ring reset and follows the request without
copying. A slice's node carries its own ENSEMBLES and RESTARTS in the same
way, except that its ring side discards the first request after a ring
reset (section 3.11). A status read returns a value at most eight ring
cycles old (interface description, section 4.1).

The result therefore never depends on how many ring writes came before a
reset of either domain.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

=========  =========  ===============================  ============
Clock      Port       func                             shift
=========  =========  ===============================  ============
core_clk   core_clk   888 ps (1.125 GHz)               5 ns
ring_clk   ring_clk   8 ns, asynchronous to core_clk   5 ns
=========  =========  ===============================  ============

Both modes use a setup uncertainty of 27 ps and a hold uncertainty of 8 ps.
``scan_en`` and ``scan_mode`` are 1 in ``shift`` and 0 in ``func``.

6.2 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is
asserted at once by its synchronizer at the top and released two edges after
the pin rises. A pipeline of equal depth then takes it to every slice and to
the top's own logic, so that all of one domain leaves reset on one edge. The
core pipeline has four stages. Its third stage goes to the slices, which
add their own fourth, and its fourth resets the top's core logic. The ring
pipeline has three stages. Its second goes to the slices, which add their
own third, and its third resets the top's ring logic. In ``scan_mode`` the
pins bypass the synchronizers. Every other flip-flop has a synchronous
reset or none, because the kit's scan flip-flop has none.

``iq_ready``, ``res_valid`` and ``ring_out_valid`` are each gated by a
register of their own clock that samples the first stage of a pipeline, so
they change only on clock edges. The table counts as edge 1 the first
rising edge of the domain's clock that finds its pin low, and a signal's
value at an edge is the value that a register samples there.

==========================================  ============  ============
Edge after the pin falls                    core_rst_n    ring_rst_n
==========================================  ============  ============
first pipeline stage falls                  1             1
closing register falls                      2             2
last edge at which a transfer can occur     2             2
``iq_ready`` and ``res_valid`` low          from 3
``ring_out_valid`` low                                    from 3
top's logic reset                           5             4
slices' logic reset                         5             4
==========================================  ============  ============

The ports stay low until the domain leaves reset. If the pin falls within
the synchronizer's setup window before edge 1, every edge of the table may
come one edge later. Ring words taken at edges 1 to 3 of a ring reset do
not come back out, and later words are dropped. A packet whose header left
on ``ring_out`` at edge 2 loses its data word.

Counting as edge 1 the first rising edge of the domain's clock that finds
its pin high:

================  ==================  ====================================
Reset             Minimum length      First transfer after release
================  ==================  ====================================
core_rst_n        16 core_clk cycles  a beat can be taken at edge 8
ring_rst_n        8 ring_clk cycles   a ring word is taken at edge 6
================  ==================  ====================================

A packet must begin at edge 6 or later. A word before it is dropped, and
the word after a dropped header is taken as a header. The slices then frame
every later packet one word out of step until the next ring reset.

Clock gates are held open while their domain is in reset, so that gated
registers see the reset. A reset of one domain leaves the other running:

* A core reset abandons the ensemble and any results in flight. The ring
  keeps its registers, and the core takes the whole set with the first
  transfer after it leaves reset.
* A ring reset drops any packet in the ring and restores the scale
  registers, which the next transfer hands to the core. Processing goes on,
  and bins that start after that transfer use the reset values.

7 Scan and clock gating
=======================

Scan uses the kit's mux-D scan flip-flop, which has only an inverted output,
so data inverts along a chain. Chains never mix clock domains. A slice has
four ``core_clk`` chains (``scan_in[3:0]``) and one ``ring_clk`` chain
(``scan_in[4]``). At the top, chain c (0 to 3) runs through chain c of
slices 0 to 3 and chain c + 4 through chain c of slices 4 to 7. Chain 8
holds the top's own ``core_clk`` flip-flops, and chain 9 runs through
chain 4 of every slice and then through the top's ring-domain flip-flops,
so that no slice input is rewired. The reset synchronizers are left out of
the chains.

Chains are stitched after global placement by location, each core chain a
vertical band of the slice that it runs up and back down, so that both its
ends lie near the scan pins on the south edge. The table gives the lengths
in the layouts of the last clean build, release run R4: slice run S12 and
top run T21, as the scan stitching wrote them and the scan shift check
counted them on both revisions (the change order moves no flip-flop).
S9's and T18's to T20's chains had the same lengths.

=========================  ==========  =================================
Chain                      Clock       Flip-flops
=========================  ==========  =================================
slice chains 0 to 3        core_clk    1,540 each (1,541 in chain 3)
slice chain 4              ring_clk    75
top chains 0 to 7          core_clk    6,160 (6,164 in 3 and 7), 4 slices
top chain 8                core_clk    4,744, the top's own
top chain 9                ring_clk    801: 600 in slices, then 201 of the top
=========================  ==========  =================================

Clock gates are the kit's ICG cells behind ``clock_gate``, with the test
enable on ``scan_en``. The front-end gate opens on a beat with ``iq_first``
and closes after the last displacement write of frame 63. The correlator's
gate is open while the slice correlates. The top's regression is gated
while idle. Port registers and the sequencers are never gated, so a start
beat is always seen.

8 Floorplan and budgets
=======================

8.1 Outline
-----------

The slice outline follows from its utilization of 52 % (standard cells with
taps, buffers and clock tree, over the core less the macros). The first
estimate is:

====================  ===========================================
Item                  Estimate
====================  ===========================================
standard cells        26,000 cells, about 3,600 um2
macros                702 + 4 x 1,404 = 6,320 um2
core                  6,320 + 3,600 / 0.52 = 13,240 um2
outline               about 77 x 172 um
row of slices         8 x 77 + 7 x 8 = 672 um
block                 about 705 x 185 um (3.8 to 1)
====================  ===========================================

The first full-size synthesis gave about twice the estimated cells (50,512
cells, 6,281 um2 with 6,237 flip-flops, at LAG_MACS = 8). The outline is
derived again from it, with 455 um2 for the scan flip-flops, 10 % for
repair and the clock tree, and 82 um2 of taps, so the standard cells are
planned at 7,491 um2:

====================  ===========================================
Item                  Derived
====================  ===========================================
slice core            6,320 + 7,491 / 0.52 = 20,725 um2
slice core height     640 rows of 0.27 um = 172.8 um
slice outline         119.988 x 173.88 um, with two rows of margin
row of slices         8 slices at a pitch of 127.872 um, channels 7.884 um
block                 1047.6 x 187.38 um (5.6 to 1)
====================  ===========================================

The block is therefore longer than the 4 to 1 of the plan. The height is
fixed by the two stacked 84 um macros, so the extra area goes into the
width.

The first routed slice (run S4) measured the standard cells at the end of
the flow: 7,110 um2 of cells with the clock tree, repair and hold buffers,
and 73 um2 of taps, without fill. Over the present core less the macros
(14,414 um2) that is 49.8 %. The outline that gives exactly 52 % keeps the
height and narrows the slice, and the block follows from it with the same
channels and regions:

====================  ===========================================
Item                  Derived at 52 % from run S4
====================  ===========================================
slice standard cells  7,110 + 73 = 7,183 um2
slice core            6,320 + 7,183 / 0.52 = 20,133 um2
slice outline         116.532 x 173.88 um (core 116.532 x 172.8 um)
row of slices         pitch 124.416 um, channels 7.884 um
block                 1019.952 x 187.38 um (5.4 to 1)
block, T5 regions     1035.072 x 191.16 um (5.4 to 1), with the west
                      region at 45 um and the north strip at 10.8 um
====================  ===========================================

Runs S6 to S7 used this outline, a slice die of 116.532 x 173.88 um
(20,262.6 um2) and a block die of 1035.072 x 191.16 um, 5.4 to 1. The
customer's strip is about 4 to 1, so the slice keeps its area and takes a
taller shape. With the top's west region and strips unchanged, the block's
ratio follows from the slice's width and height:

====================  ===========================================
Item                  Derived for a block of about 4 to 1
====================  ===========================================
slice core            98.604 x 205.2 um (1,826 sites, 760 rows)
slice die             98.604 x 206.28 um = 20,340 um2 (at most 20,400)
slice core less       20,234 - 6,320 = 13,914 um2, which holds the
macros                7,292 um2 of run S7 at 52.4 %
row of slices         pitch 108 um (10.8 um steps), channels
                      9.396 um
block                 899.856 x 223.56 um = 201,172 um2 (at most
                      202,000), 4.03 to 1
====================  ===========================================

The block's die is the west region (43.2 um), eight slices at their
pitch and 2 um at the east end, by the slice die and the two strips
(6.48 and 10.8 um). The slice corners step by 10.8 um, the common step of
the site, the M5 track and the M5 strap pattern, so the top's straps run
on the slices' own and the slice pins, which clear those, clear both. The project's floorplan check holds the ratio of the
placed block between 3.6 and 4.4.

8.2 Slice floorplan
-------------------

The floorplan follows the data flow from the IQ pins at the south edge to
the delay pins at the north edge. The table lists the regions from south
to north, with their extent in the slice's own coordinates.

==========================  ==================  ==========================================
Region                      y (um)              Contents
==========================  ==================  ==========================================
south band                  0.54 to 18.36       lane and neighbour port registers, clock,
                                                reset and scan pins, front-end logic
front end                   18.36 to 65.4       previous-frame macro (4.32 to 46.32, middle
                                                column), products, kernel, CORDIC, ensemble
                                                writer beside the lower macros' write pins
read banks                  65.4 to 140.7       512-bit corner-turn read, rounding, series
                                                registers A, B and next
correlator                  140.7 to 187.68     lag MACs, energies, peak unit
north band                  187.68 to 205.74    delay port registers, ring nodes under the
                                                ring pins at both corners
==========================  ==================  ==========================================

Ensemble macros 0 (lower) and 1 (upper) stand against the west edge with
their pins facing east, macro 0 in R180 and macro 1 in MY. Macros 3 (lower)
and 2 (upper) stand against the east edge with their pins facing west,
macro 3 in MX and macro 2 in R0. A macro's read pins take the lower 37 um of
its pin edge in R0, so these orientations bring all four read banks to
y = 65.4 to 140.7 um, the middle of the slice's height. The stacks stand at
y = 18.36 and 103.68 um, on the 2.16 um step of the macros' M4 pins (the
flipped lower macros 1.08 um off it), which leaves bands of 17.8 um south
and 18.1 um north of them. The west stack stands 0.108 um off the west
edge, so that its pin edge clears the VDD strap on M5 at 16.632 to
16.752 um. The previous-frame macro stands at the south end
of the middle column, centred, with its pins facing east.

The middle column is 65.04 um wide between the macro stacks, 57.5 um after
the 1.08 um halos and the 2.7 um keep-outs in front of the pin edges. The
keep-outs are soft blockages for global placement, room for about five
hold buffers an input at half density, and no M4 strap crosses them. With
the halos, keep-outs and taps, 12,279 um2 of the core is left to the
cells, which take 8,794 um2 at global placement, so the placement density
is set to 0.72, the least that the placer accepts. The
table gives the wiring figures that decide the column's width and the
read banks' place.

=====================================  ==============================================
Item                                   Figure
=====================================  ==============================================
read pins a macro                      128 on 37 um of pin edge, on 770 M4 tracks
horizontal tracks over the read band   907 free on M4 (661 of 1,568 blocked by the rails'
                                       via pads at the M5 straps) and 1,176 on M6, less
                                       the M6 straps (about 13 %), for 512 read wires
read wire, pin to series register      about 30 um (pin edge to the column's middle)
read latency                           4 cycles, address register to MAC operand
south pins                             81 at 0.48 um, 41.9 um of the 98.6 um edge
north pins                             17 ring entry over the west column, 27 delay
                                       in the middle, 17 ring exit over the east
                                       column
=====================================  ==============================================

The read takes the address register, the macro (240 ps derated clock to
output and at most 60 ps of wire to the capture register), the rounding
and the series register, and the operand reaches the MACs in the fourth
cycle. Write data and addresses reach the lower macros from the front end
directly and the upper macros' write pins (y = 140.7 to 187.68 um) over
about 120 um of wire in the middle column. No slice pin is on the west or
east edge.

8.3 Timing budgets
------------------

Setup at the slow corner is judged with 5 % OCV, 27 ps of uncertainty and
the macros' 10 % derate.

========================================  ==========================================
Path                                      Budget
========================================  ==========================================
macro clock to output                     218 ps, 240 ps derated, then 60 ps of wire
IQ input pin to lane register             888 - 400 - 27 = 461 ps
result register to output pin             888 - 355 - 27 = 506 ps
port registers' clock arrival             within 44 ps of the mean
macro input hold (typical view only)      63 ps with derate and uncertainty
clock slew at flip-flops (typical)        60 ps
========================================  ==========================================

The slice's own port budgets follow from its registered boundary. Every
slice port has a register next to its pin, and so has the top on the other
side, with at most 20 um of wire between them. The table gives the budgets
that the slice's constraints and sign-off configuration use.

==========================  ===============  ===============  =====================================
Ports                       Input delay      Output delay     Reason
==========================  ===============  ===============  =====================================
core_clk ports, ``func``    20 to 400 ps     0 to 400 ps      half the period each side, less margin
ring_clk ports, ``func``    20 ps to 4 ns    0 to 4 ns        half the ring period, as at the top
every port, ``shift``       20 ps to 2 ns    0 to 2 ns        as at the top
==========================  ===============  ===============  =====================================

The least input delay of 20 ps is the fast corner's clock-to-output of the
top's launching register, so the slice sees its own boundary hold paths.

8.4 Clock trees
---------------

In the slice, the tree builder drives the registers of ``core_clk``, of
the two clock gates and of ``ring_clk``. The macros are kept off that tree
and each clock pin gets a buffer of its own, fed from the tree of the clock
that the RTL gives it (``core_clk`` for the ensemble macros, the front-end
gate's output for the previous-frame macro). The tap is chosen so that the
macro is clocked about 40 ps ahead of the registers' mean arrival, which
covers most of its input hold. Hold buffers cover the rest.

The top cannot use the builder's own tree, which gave 1.3 ns of insertion
over a 1 mm strip. ``core_clk`` instead runs from the west pin on a
balanced binary spine of buffers in the south strip, with the same wire
and the same buffers to a tap under each slice's clock pin, so all eight
slices are clocked together. Each slice pin hangs on its tap. The top's own
registers are split into seventeen groups: the west region, and the south
and north strips of each slice's column, which lie about 214 um apart. Each group
hangs on its column's tap (the west region on that of slice 0) through a
buffer beside the tap, so that every tap drives the same loads, and then a
chain of delay buffers beside the group. The chain is sized until the
group's registers are clocked the slice's insertion delay after the slice
pin, at SS and at FF together. That delay is the mean clock arrival at the
slice's port registers, which the slice's view step writes beside its
timing views for each corner (``swe_slice_insertion_slow.txt`` and
``swe_slice_insertion_fast.txt``). Where a group's local tree alone is
later than its target, every slice pin gets the same number of delay
buffers ahead of it. The builder then makes each group's local tree, the
trees behind the top's clock gates and the ``ring_clk`` tree, whose 8 ns
period leaves room for a plain tree. Before that tree is built, the ring's
port registers are moved beside their west pins, so that no ``ring_clk``
leaf spans the north strip.

The chains are sized on placement parasitics, and the routed wires move the
groups and the slice pins apart by up to 90 ps (run T6). A timing ECO stage
on the routed database therefore extracts the wires and corrects the tree
once more, by whole delay buffers at the head of each chain: first every
slice pin that comes early against the latest, then every group against
its slice's pin plus the insertion delay of the edge that the group faces
(the south strip against the slice's south port registers, the north
strip against its north ones, the west region against the mean). Setup
and hold are then repaired with a hold margin of 10 ps, and the top is
routed again. A full routing moves setup and hold by up to 50 ps (run T8),
so a last stage repairs the round's extracted result and routes again only
the nets of the cells that it added, resized or moved. The clock wires of
the spine and the groups then stay as the round left them. The detailed
router is run pass by pass on those nets, on worker grids at offsets 0 and
-2 alone, because its stock third pass (offset -5) stopped on an untouched
scan input without an access point in runs T8 and T9 (DRT-1231). The stage
fails if any marker remains.

Two more stages close the top in the same way. The closing stage removes
the head buffer of any IQ lane's south chain whose port registers are
clocked more than 15 ps after the mean of the top's port registers, sizes
up the drivers of long strip-to-strip nets and routes the nets that stay
over 80 % of the slew limit with wires three times as wide on M6 and M7.
Those nets and their drivers are kept out of its design, setup and hold
repair, which would otherwise buffer them on the narrow wires' parasitics
(run T11). A wide clock net moves its group's arrival once routed, so the
hold stage repairs hold once more on the closing stage's extracted result
and routes only the changed nets again (run T12). Before that repair it
trims the clock once more, in three steps, and takes out hold buffers that
the routed paths no longer need.

The first step balances the slice pins. The timing ECO stage delays a
slice pin by whole BUFx4 buffers of about 25 ps, and in run T13 the pins
spread from 534.9 to 568.6 ps at SS, with slice 5's pin 33 ps after slice
6's. A slice pin more than 10 ps from the mean of the eight, at SS or FF,
has up to three of its delay buffers changed to the master (BUFx4f, BUFx5,
BUFx6f, or a hold buffer HB1 to HB4) that brings it nearest to that mean.
The scan links between neighbouring slices had 85 ps of hold or more at FF
in run T13, so this step does not endanger them.

The second step trims the groups. The tree and the timing ECO stage aim the
groups at the mean arrival that the slice's view step writes, which counts
registers deeper than the ports and lies about 25 ps before the port
registers' mean at SS and 10 ps at FF (run S9). The delay collector's
registers beside five slices therefore came 45 to 54 ps early at SS in run
T12, and lane 6's registers 65 ps early against slice 5's neighbour input
in run T13, against 44.4. The hold stage takes the port registers' mean as
the project's port skew check finds it on the slice, written beside the
views (``views/ports/swe_slice_SS.tsv`` and ``swe_slice_FF.tsv``). Each
register of a group is judged against every slice whose pins it drives or
reads, at that slice's pin arrival plus this mean. A lane's registers face
two slices, their own and the slice to the west through its neighbour
input, and the lane's port registers are held to the mean of the top's
port registers as well. A group whose registers lie more than 35 ps from a
reference, at SS or FF, has up to three of the delay buffers of its chain
changed to the master (BUFx4f, or HB1 to HB4) that brings the group
nearest.

The third step moves single registers. The sign-off command holds every
register on a port path within 44.4 ps of the mean of those registers,
registers behind logic and behind the scan ports among them, and the
group trim moves only whole groups that face a slice. In run T18 the
stitching put a register of the gated fit clock at the head of scan chain
8, behind ``scan_in[8]``, 91 ps before that mean at SS, on a leaf whose
other registers face no port. The hold stage therefore finds the
``core_clk`` registers on port paths through logic up to the next
register, and gives each one that lies more than 35 ps before their mean,
at SS or FF, a delay cell of its own on its clock pin: the hold buffer
master, HB1 to HB4 in LVT or RVT, that brings it nearest the mean at both
corners. A data pin of such a register that is then left under the hold
margin gets a hold buffer of its own beside it, since the hold repair
stopped short of its margin there in a trial.

The SDC counts the ports' budgets from the register whose clock arrives
nearest the mean of all the clock's registers at every corner loaded. The
sign-off command loads one corner a run and so counts from the register
nearest the SS mean at SS, while the stage, with SS and FF loaded, takes
the one nearest both, and its clock trims move the mean after the SDC is
read. In run T18 the stage's reference arrived 17.5 ps before sign-off's
at SS, and sign-off read 25 input paths (``res_ready``, lanes 2 and 6 of
``iq_data``, ``iq_first``) below zero where the stage had read +4.4 ps at
worst. After the trims, the stage measures that distance and adds it to
its setup repair margin of 15 ps and to the setup bound of the hold buffer
recovery below.

The closing stage repairs hold before its last routing, and some of its
hold buffers are more than the routed paths need. In run T13 an HB4 of 103
ps at SS sat on the path from ``iq_first`` into the IQ scheduler, which read
+0.3 ps of setup at sign-off and -7.2 ps in flat timing. A hold buffer on a
path with less than 30 ps of setup slack at SS, plus the reference distance
above, is taken out, one at a time, where the hold slack through it at FF,
less its own delay there, keeps 15 ps. That is the repair's 10 ps margin
and 5 ps for the rerouted nets; a path that ends at a register capturing a
slice output keeps 15 ps more. An HB buffer that cannot go takes the
smallest HB master that keeps the same margin. A buffer taken out with less
left is put back by the repair, as happened on the ``iq_valid`` path of the
release run R1. The hold repair that follows puts back what the endpoints
still need and keeps the closing stage's extra margin at the registers
that capture a slice output. That repair may spend setup down to zero on
the stage's view, and in run T18 it put a second HB4 on ``res_ready``, so
the recovery runs once more after it, on every endpoint under the bound.

The hold stage repairs setup by sizing alone, and a long wire on a short
setup path stays as it is. In run T19 the input buffer of ``iq_first``, at
x = 40 um, drove 150 um of wire to the IQ scheduler, and sign-off read
-5.7 ps at SS into its beat counter. The setup stage therefore puts a
BUFx12f repeater half way along each net of a path with less than 40 ps of
setup slack at SS whose driver lies more than 100 um from the middle of its
loads, legalizes it and routes the changed nets alone again. Port nets and
clock nets are left as they are.

Three parts of the flow follow from release run R4, whose top T21 missed
hold at FF by 2.0 ps in functional mode and 16.7 ps in shift mode.

* The functional SDC cuts the scan links into the slices' ``scan_in`` and
  to the ``scan_out`` ports, which only the shift mode times, and no stage
  timed that mode. Both modes clock the links with the same edges and give
  them the same hold uncertainty, derates and least input and output
  delays, so the hold, setup and last hold stages read a copy of the
  functional SDC in which those two false paths cut setup alone. The
  links' setup stays the shift mode's, at 200 MHz.
* The nets that drive the slices' clock pins run up to 200 um from their
  buffers, and their layer was the router's choice: T21's ring clock net
  to slices 0 and 1 ran its 108 um segment on M4, where T20's ran on M6,
  and slice 0's clock came 22.8 ps later at FF; another ring clock net
  ran 51 um on M2. A trunk stage after the closing stage routes these
  nets again with every layer under M4 closed to their global routing,
  ahead of the hold stage, whose pin and group trims then measure the
  arrivals that these wires give. The router's clock layer range does not
  reach these nets: with it alone, a first try put them on M2. With M5 or
  M6 as the least layer the global router put the nets on M6, and the
  detailed router put 108 um of one of them back on M4 each time; from M4
  up, all four long nets run on M4. The stage, and the hold stage after
  it, stop where a net has more than 10 um under M4, as a retry of the
  trunk stage's routing could leave it.
* No stage repaired hold after the hold stage's routing, which took the
  path from ``res_ready`` from +10.0 ps to -0.7 ps on the stage's own view.
  Two last hold rounds follow the setup stage, each on the routed and
  extracted result of the stage before. Each endpoint under its target at
  FF gets a hold cell of its own before its pin: the smallest of HB1 to
  HB4 that reaches the target, or the largest that keeps the path's setup
  slack at SS above the hold stage's setup margin (15 ps plus the
  reference distance). The target is 10 ps, 10 ps more on a path from an
  input port, where flat timing reads the input reference from every
  register of the block and read T21's input paths 8.7 ps worse than
  sign-off, and 15 ps more at a register that captures a slice output.
  The stock hold repair was not used here: on T21's setup stage it put a
  third HB4 (107.7 ps at SS) on a path from ``iq_data`` that had 99.4 ps
  of setup. Only the nets of the new cells are routed again, and a round
  with nothing under its targets changes nothing.

9 Throughput
============

Loading takes 64 x 480 = 30,720 cycles. Correlation takes 24 bins x 4 pairs
x ceil(16 / LAG_MACS) passes x 64 cycles, which is 12,288 with 8 MACs. With
up to about 490 cycles for the pipeline fills, the series loads at each bin
and the delay chain, an ensemble repeats every 43,500 cycles or fewer. The
workload run prints ``FIGURE push_cycles N``, the cycles between the first
beats of consecutive ensembles with the source always valid and the sink
always ready.

10 Change order provisions
==========================

The base revision is laid out so that the change order needs about 80 gates
and four flip-flops a slice. The CORDIC carries the magnitude and exponent
to the ensemble writer, and those registers are kept through synthesis. The
write data passes one multiplexer, where the invalid code 0x8000 will be
selected. The 12-bit rounding keeps -2048 for that code alone. Each MAC's
first product register and each energy register has a synchronous clear of
one gate, so that the change can leave out an invalid sample in the cycle
its operands enter.

11 Low-signal change order
==========================

In the changed revision a displacement whose lag-one magnitude is too small
to carry a phase is stored as invalid, and the correlator leaves it out of
its sums. The change is made in the ensemble writer and the lag MACs at the
places that section 10 provides. Every other unit, the memory map and the
delay format are as in the base revision.

11.1 Level
----------

Let m be the CORDIC magnitude (17 bits) and e its exponent, as carried to
the ensemble writer (section 3.4). The displacement of a bin is below the
level when

    m * 2^e < 2^14,   that is   e = 0 and m[16:14] = 0

A magnitude of exactly 16384 at exponent 0 is valid. With a nonzero exponent
one of X0 and Y0 is at least 2^14 in magnitude, so m is at least 26,980 and
the level is a single threshold on the bin sum. A bin is below the level
when sqrt(R_I^2 + R_Q^2) is below about 16384 / 1.6468 = 9,949. Speckle at
an eighth of full scale gives exponents of 10 and more, while noise of 41
codes rms alone gives bin sums of a few thousand, below the level.

11.2 Stored displacement
------------------------

Frame 0 is never invalid. Its lag-one products are forced to zero, so its
magnitude is always 0 and says nothing about the pixel, and it is stored as
0 as in the base revision. The stored value of frame f is selected in the
order of the table.

=============================  ==============================
Condition                      Stored value
=============================  ==============================
f = 0                          0
e = 0 and m < 16384            0x8000 (invalid)
otherwise                      phase
=============================  ==============================

The phase is clamped to +-32767 (section 3.4), so the base revision never
writes 0x8000 and the code marks invalid samples alone.

11.3 Correlation
----------------

The rounding of section 3.6 maps 0x8000 to -2048 and no other code to it,
so -2048 in a series marks an invalid sample. An invalid sample contributes
nothing to a lag product sum or to either energy::

    S[tau] = sum over f of A[f] * B[f + tau], over f with A[f] and B[f + tau] both valid
    EA     = sum of A[f]^2 over valid A[f]
    EB     = sum of B[f]^2 over valid B[f]

The peak search, the fraction and the quality of section 3.8 are unchanged
and work on these sums. 2S / (EA + EB) still never exceeds 1. A series whose
frames 1 to 63 are all invalid has zero energy, so both pairs that use it
give delay 0 and quality 0, as for zero energy in section 3.8. A whole line
below the level therefore gives zero words for its two pairs in every bin.

11.4 Implementation
-------------------

The writer tests both queue entries where they are held, and the head's
result selects the invalid code at the write-data multiplexer, ahead of the
merge registers. Each lag MAC tests its two operand registers, and the
energy stage its one, in the operands' own cycle, and the tests join the
existing synchronous clear of the first product register. The table lists
the signals that the change reads and drives.

==================  ====================================  ====================================
Unit                Reads                                 Drives
==================  ====================================  ====================================
ens_wr              bits 16 to 14 of ``queue_magnitude``  ``write_value``, so ``ens_wdata``
                    and all of ``queue_exponent`` in      and ``issue_value`` bits 15 to 0
                    both entries, ``queue_head``,
                    ``head_frame``
lag_mac, each MAC   ``operand_a``, ``operand_b``,         ``product_clear`` of ``partial_sum``
                    ``keep``                              and ``partial_carry``
lag_mac, energy     ``operand_e``, ``keep_e``             ``energy_clear`` of ``square_sum``
                                                          and ``square_carry``
==================  ====================================  ====================================

The change adds no flip-flop. Synthesized alone, the writer grows from 1,171
to 1,188 cells and the lag MAC unit from 8,172 to 8,250, about 95 cells a
slice, most of them the ten 12-bit compares with the code -2048.
