# ------------------------------------------------------------------------------
# stages.mk : top settings of the stages after synthesis
# ------------------------------------------------------------------------------

# Placement
export PLACE_DENSITY      = 0.60
export SETUP_SLACK_MARGIN = 0

# Scan chains of the top's own flops. Chains 0 to 7 pass through the slices
# only, and chain 9 takes the top's ring flops after every slice's ring
# chain.
export SCAN_CORE_CHAINS = 8
export SCAN_RING_CHAINS = 9

# Hold repair margin. Hold repair may not cost setup here: in run T5 it
# strung hold cells onto the regression's paths.
export HOLD_SLACK_MARGIN   = 10
export HOLD_PROTECTS_SETUP = 1

# Clock groups corrected and timing repaired on the extracted routed
# database, with this hold margin. Its full routing moves hold by up to
# 30 ps (run T7), which the fix stage after it repairs with only the changed
# nets routed again. A margin of 20 ps here took about 4,000 hold buffers
# in run T8.
export CLOCK_GROUP_ECO = 1
export ECO_HOLD_MARGIN = 10

# Last repair on the extracted database, with only the changed nets routed
# again. The margin covers the difference to the sign-off extraction.
export FIX_HOLD_MARGIN = 10

# A lane whose port registers are clocked this many ps after the mean port
# register loses one delay buffer in the closing stage. Sign-off read the
# worst register of a lane 25 ps further out than the stage's lane mean
# (lane 2 in run T11: +22.6 ps in the stage, 47.8 ps at sign-off).
export LANE_CLOCK_TRIM = 15

# A slice clock pin this many ps from the mean of the eight pins gets other
# delay buffers in the hold stage
export SLICE_PIN_TRIM = 10

# A group whose registers lie this many ps from their slice's port
# registers, or from the block's port registers, gets other delay buffers
# in the hold stage. The limit is 44.4 ps, and the group's arrivals move by
# a few ps once its nets are routed again.
export BOUNDARY_CLOCK_TRIM = 35

# A register on a port path this many ps before the mean of those registers
# at SS or FF gets a delay cell of its own on its clock pin in the hold
# stage. The limit is 44.4 ps.
export PORT_CLOCK_TRIM = 35

# Hold buffers on paths with less setup slack than this at SS are taken out
# in the hold stage where hold allows. The stage read the iq_first path
# 13 ps better than sign-off in run T13.
export HOLD_RECOVERY_SETUP = 30

# Hold slack at FF that a recovered path keeps, the repair's margin and
# 5 ps for the rerouted nets
export HOLD_RECOVERY_MARGIN = 15

# The closing stage's setup margin: repair before routing read +0.1 ps in
# run T10, with no room for the rerouted nets
export CLOSE_SETUP_MARGIN = 5

# The hold stage's setup margin, on top of the distance between its input
# reference and sign-off's (flow/hold_eco.tcl): the routing of the stage's
# nets moves setup by a few ps, and the closing stage's margin of 5 ps left
# sign-off at -1.8 ps on the path from iq_first in run T18.
export HOLD_SETUP_MARGIN = 15

# Last setup stage on the held top: a net of a path with less setup slack
# than this at SS, whose driver lies farther than REPEATER_SPAN um from the
# middle of its loads, gets a repeater half way. On T19's held database
# this stage read the worst path at -5.8 ps, and sign-off at -5.7 ps.
export SETUP_REPEATER_BOUND = 40
export REPEATER_SPAN        = 100
export REPEATER_MASTER      = BUFx12f_ASAP7_75t_L

# Least layer of the nets on the slices' clock pins, which the trunk stage
# routes again. In run T21 the ring clock net to slices 0 and 1 ran on M4,
# where T20's ran on M6, and slice 0's clock arrived 22.8 ps later at FF;
# another ring clock net ran 51 um on M2. With M5 or M6 here, the global
# router put all twelve nets on M6, and the detailed router put 108 um of
# net6017 back on M4 both times, which the stage's check stops (run T22's
# tries). From M4 up, all four long nets ran on M4 and none under it.
export TRUNK_MIN_LAYER = M4

# Extra hold margin of the last hold rounds at registers on paths from an
# input port: flat timing read those paths 8.7 ps worse than sign-off in
# run T21, since its input reference counts the slices' registers too
export INPUT_HOLD_MARGIN = 10

# Extra hold margin of the closing stage at registers that capture a slice
# output: flat timing (run T9 with S8) read these crossings up to 12.7 ps
# worse at FF than the top did with the slice's timing view
export CROSSING_HOLD_MARGIN = 15

# Reset pins that bypass their synchronizers in shift mode, with their clocks
export SHIFT_DATA_RESETS = core_rst_n core_clk ring_rst_n ring_clk
