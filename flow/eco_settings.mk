# RELEASE 1.1 ECO
# Hold is mended to 5 ps of the flow's extracted timing. The released layout's tightest hold
# paths read 5.8 ps there and 14.3 ps at sign-off, which times each corner alone, so the flow's
# own margin of 20 ps (or 12) took in hundreds of released paths and 3,000 buffers.
export ECO_HOLD_MARGIN = 5

# The inputs of new flops are mended to 15 ps: their scan links are core-clock paths, which the
# flow times within 2 ps of sign-off, and the block keeps 10 ps at sign-off.
export ECO_LINK_HOLD_MARGIN = 15
export ECO_HOLD_CELL        = HB1xp67_ASAP7_75t_R
