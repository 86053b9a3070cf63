=================================
Kurume-SWE integration notes
=================================

Kurume-SWE is delivered as one hard block, ``swe_top``, with eight copies of
the hardened ``swe_slice`` inside it. These notes give what chip integration
must provide around the block: its outline and pins, its clocks and resets,
its supply and the bump assumption behind the static IR-drop figure, and the
hand-off views of the base and the changed revision.

1 Outline and pins
==================

The block is a strip of 899.856 x 223.56 um that lies between the beamformer
and the image back-end. The table gives its edges.

==========  ==============================================================
Edge        Pins
==========  ==============================================================
south       IQ stream, lane k under slice k
north       result stream, at the west end
west        register ring, clocks, resets and scan
east        none
==========  ==============================================================

Signal pins are on M5 across the long edges and on M4 at the west end. The
block uses M2 to M7 for signals and M7 to M9 for its grid, so the chip may
route over it on layers above M9 only.

2 Clocks and resets
===================

``core_clk`` (1.125 GHz) and ``ring_clk`` (125 MHz) enter at the west end
and are asynchronous to each other. The block's constraints take every
input, the clock pins among them, as driven by the kit's BUFx4 buffer, and
the block's trees hold the clock slew at its flip-flops to 60 ps at the
typical corner (specification, section 8.3). The block's own trees drive
every register, so the chip only balances its tree to the two pins. Port
budgets in the specification count from the mean clock arrival at the
block's port registers, and the block's timing views carry that insertion
delay.

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and are
synchronized inside the block, so either may fall at any time and each
domain may be reset alone. The block closes its handshake outputs on edges
of their own clock. A beat or a result can still be transferred at the
first two ``core_clk`` edges that find ``core_rst_n`` low, and ``iq_ready``
and ``res_valid`` are low from the third. In the same way ``ring_out_valid``
is low from the third ``ring_clk`` edge that finds ``ring_rst_n`` low, so
the ports change only on clock edges around a reset. Note that ``res_valid``
can fall at a core reset while a result is offered and not yet taken. That
result is withdrawn and not offered again, and the next ensemble must be
sent from its first beat, with ``iq_first``.

After release, the first beat can be taken at the eighth ``core_clk`` edge
and the first ring packet must begin at the sixth ``ring_clk`` edge, counted
from the first edge that finds the pin high. A ring reset restores the scale
registers, which then reach the core, so software that uses other values
must write them again after every ring reset. A core reset keeps them. The
minimum reset lengths and the edges are given in the specification, section
6.2, and the outcome of a reset during a transfer in the interface
description, section 5.

In scan test, ``scan_mode`` and ``scan_en`` are held high and both clocks
run at 200 MHz. The chains, their lengths and the chain order are given in
the specification, section 7.

3 Supply and bumps
==================

The block has one supply, VDD at 0.7 V nominal, and ground VSS. Its grid
ends in vertical M9 straps of 1.6 um, VDD and VSS 3.2 um apart in pairs on
a 10.8 um pitch. The first VSS strap is centred 4.0 um from the west
edge, and its VDD strap 3.2 um east of it.

The chip is taken to feed the block from its flip-chip bump array, with no
redistribution layer between a bump and the block's straps. The table gives
the assumption on which the block's IR-drop figure rests.

==========================  ===========================================
Item                        Assumption
==========================  ===========================================
bump pitch                  43.2 um east to west, 46.8 um north to south
pad size                    16 um
rail order                  VDD and VSS alternate along rows and columns
pad position                centred midway between two strap pairs
bump to block               each pad connects to the two M9 straps of its
                            rail that lie under it, along the pad's 16 um
bumps over the block        40 VDD and 40 VSS (20 columns, 4 rows)
==========================  ===========================================

The feed points given to sign-off are generated from this table by
``scripts/power_sources.py`` into ``signoff/swe_top_power.toml``. A chip
whose bumps are sparser than this must either add a redistribution layer
or repeat the block's drop analysis with its own bump map.

The static IR-drop limit of 3 % a rail is shared out between the levels,
1.0 % inside a slice and 2.0 % in the top, because the drops add. Memory
power is taken as 3 mW for each 256x64 macro and 5 mW for each 256x128
macro, and logic power comes from the workload run.

4 Hand-off views
================

Each level is handed off as a set of views of its final routed database.
The top's set and the slice's set together describe the block, since the
top holds the slice eight times as a macro of 98.604 x 206.28 um.
``make views`` writes both sets, into ``build/views/swe_slice/`` and
``build/views/swe_top/``, after the layout flow has built both levels
(``make signoff`` does so from a clean checkout). ``make views-slice`` and
``make views-top`` write one level.

4.1 Files
---------

The table lists the files of a level, with LEVEL for the level's name,
CORNER for ``slow``, ``typical`` or ``fast`` and MODE for ``func`` or
``shift``, and how each is produced.

====================  ==========================================  ==========================================
File                  swe_slice                                   swe_top
====================  ==========================================  ==========================================
LEVEL.gds             copy of the final layout                    copy of the final layout, which holds
                                                                  the slice's
LEVEL.lef             copy of the view step's abstract            ``write_abstract_lef
                                                                  -bloat_occupied_layers``
LEVEL_CORNER.lib      copy of the view step's timing model        ``write_timing_model``
LEVEL_CORNER.spef     ``extract_parasitics``, ``write_spef``      as for the slice
LEVEL.v               ``write_verilog``, cells without signal     as for the slice
                      pins left out
LEVEL_pg.v            ``write_verilog -include_pwr_gnd``, every   as for the slice
                      instance
LEVEL_MODE.sdc        copy of the level's constraints             as for the slice
sources.txt           size and date of every input                as for the slice
====================  ==========================================  ==========================================

Every file that is not a copy is written in OpenROAD from the level's
final database, in one session a corner with only that corner's libraries
loaded, because with several corners loaded the fast model takes the slow
clock to output. The slice's view step (``make slice-abstract``) works in
the same way on the same database, and its abstract and timing models are
copied. The top's abstract and both levels' netlists with supplies are
written in the slow session, and the netlists without supplies in a
session of their own. Parasitics are extracted with the kit's rules, as in
the flow's own timing repair.

The timing models are taken in the ``func`` mode, with the clock trees
propagated and the parasitics read back from the level's SPEF. Their
constraints are the level's ``func`` SDC without its outside driver, which
would otherwise count into every arc, so the chip applies its own drivers.
The models carry the clock insertion delay of section 2. The top's models
take the slice's models of the same corner. Timing in ``shift`` is taken
from the netlist, the parasitics and the ``shift`` SDC.

The netlist without supplies leaves out the taps, fill and decaps, which
have no signal pins, and serves simulation and timing. The netlist with
supplies keeps every instance and connects VDD and VSS for LVS and power
analysis.

Both SDC files of a level read the sign-off command's procedures, which
set the port delays against the layout's mean clock arrival at the port
registers. A tool that reads the constraints must therefore have those
procedures too.

4.2 Corners
-----------

The table gives each corner's cell libraries and conditions, as the
headers of the slice's timing models from run S9 give them.

=========  =============  ========  ===========
Corner     Cell library   Supply    Temperature
=========  =============  ========  ===========
slow       SS             0.63 V    100 C
typical    TT             0.70 V    25 C
fast       FF             0.77 V    0 C
=========  =============  ========  ===========

The layout flow repairs timing at the slow and fast corners only, so the
typical corner is checked by sign-off alone.

4.3 Estimates
-------------

The SRAM macros have typical models only (0.7 V and 25 C), which the slow
and fast sessions load unchanged. Every figure that touches a macro is
therefore an estimate. This covers the delay of paths that start or end at
a macro at the slow and fast corners, the macros' input hold, which is
judged on the typical model alone (specification, section 8.3), and their
power, which is taken as a fixed figure a macro (section 3). The boundary
arcs of the slice's models run between its pins and its port registers and
pass through no macro, because every slice port has its register beside
the pin.

The kit's extraction rules hold a single process corner. The three SPEF
files of a level therefore carry the same parasitics. In the views of the
release run R3 (S9, E3, T17 and T17 merged with E3), as in every views run
before, the slow and fast files differed only in their header. Corner differences
come from the cell libraries alone.

4.4 Inputs
----------

A missing input stops ``make views`` with a line that names the file and
the make target that writes it. So does a slice abstract or timing model
older than the slice's final database, a top layout older than the slice
layout that it holds, and a top of the changed revision older than the
base top's database. ``sources.txt`` records the inputs when a level
starts, and the level fails if any of them has changed when it ends,
because a layout run may rewrite a database while its views are taken.
``make views`` takes both levels even when one fails, and fails if either
did.

5 Changed revision
==================

The changed revision carries the low-signal change order (specification,
section 11), which changes logic inside the slices alone. Its slice is the
routed base slice with the change applied as an ECO. The floorplan, macros,
pins, power grid and clock tree are kept, and only the changed cells and
the nets whose pins changed are placed and routed again. The top keeps its
routed database, and its layout is merged again with the changed slice's.
The changed slice's abstract must equal the base slice's, and the top's
merge step stops if it does not.

For integration, therefore, only the timing views differ: the slice's
timing models, and the top's models that are built on them. The block's
outline, pins, power grid and clock tree are frozen, so its abstract, pin
positions and supply connection are those of the base revision. The
layout, netlists and parasitics of the slice change inside its outline
and are delivered again.

``make views VIEWS_REVISION=eco`` writes the changed revision's views with
the same rules, into ``build/views/swe_slice_eco/`` from the changed
slice's final database and its view step, and into
``build/views/swe_top_eco/`` from the merged top. The constraints are those
of the base revision.
