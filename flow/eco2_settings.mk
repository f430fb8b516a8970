# RELEASE 1.2 ECO
# Hold is judged in a session of the fast corner alone, as sign-off judges it. Internal paths
# are held to the specification's bar of 0 ps plus the flow's largest error against sign-off:
# on trial 2 of the ECO the flow read internal endpoints at most 7.1 ps above sign-off (99% of
# them within 2.8 ps), where the nets that the ECO routed were extracted by the router.
export ECO2_HOLD_MARGIN = 8

# Paths from and to ports keep the 10 ps that the block holds for the chip's clock skew, plus
# the flow's largest error on them, which was 8.8 ps above sign-off in shift mode.
export ECO2_PORT_HOLD_MARGIN = 19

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

# Each chain runs through windows of its flops this wide, out along the lower half of its rows
# and back along the upper half, so that a link seldom leaves its window. Without windows the
# greedy order left scattered flops for its end and joined them by links up to 360 um long.
export ECO2_ORDER_WINDOW_UM = 20

# A scan link longer than this gets a buffer beside the flop ahead. A 30 um link adds about
# 6 fF to an output whose functional load is a few fF, and one of 124 um slowed an hw_addr
# output by 146 ps at SS on trial 3.
export ECO2_LINK_BUFFER_UM = 30
export ECO2_LINK_BUFFER    = BUFx2_ASAP7_75t_R

# A link short of the hold margin costs a delay cell, which the order prices as this many um of
# link wire. That is above the cell's own switched capacitance (about 5 um of wire), because a
# long link also loads the flop's functional output and can need a slew buffer.
export ECO2_ORDER_DELAY_CELL_UM = 25
