# RELEASE 1.2 ECO
# Internal paths are held to the specification's bar of 0 ps plus the difference between the
# flow's timing and sign-off's. The flow times the released layout from the same extraction as
# sign-off, but with both corners loaded, and its hold on scan links and other internal paths
# read at most ECO2_FLOW_ERROR ps above sign-off's (record of the release 1.2 trials).
export ECO2_FLOW_ERROR      = 3
export ECO2_HOLD_MARGIN     = 5

# Paths from and to ports keep the 10 ps that the block holds for the chip's clock skew, with
# the same difference in hand. The ECO leaves their delay cells alone and only checks them.
export ECO2_PORT_HOLD_MARGIN = 15

# Names of the cells that hold repair added. Other delay cells are port buffers and setup or
# slew buffers that repair sized to the same cells, and the ECO keeps them.
export ECO2_HOLD_CELL_NAMES = hold*

# A delay cell goes only where its loads keep this much over the margin without it, since its
# delay is taken from the worse edge of one timing state.
export ECO2_REMOVAL_GUARD = 1

# Delay cell for ends of port paths that the edits took under the port margin.
export ECO2_HOLD_CELL = HB1xp67_ASAP7_75t_R

# Scan order: a step to another clock leaf may give away arrival that later links need; each
# ps of it is priced as this many um of link wire.
export ECO2_ORDER_WEIGHT = 4

# A link short of the hold margin costs a delay cell, which the order prices as this many um of
# link wire. That is above the cell's own switched capacitance (about 5 um of wire), because a
# long link also loads the flop's functional output and can need a slew buffer.
export ECO2_ORDER_DELAY_CELL_UM = 25
