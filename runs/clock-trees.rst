Clock trees
===========

The plan puts the dividers at the clock root, ahead of the core tree, and asks that
divided-clock registers arrive within about 40 ps of the core tree's mean. The first trees
were far from that. These notes give the trials, repeated on the placement of run 3, and
what the flow now does.

All arrivals below are the latest at register clock pins at SS, with the 5% late derate,
counted from the ``clk`` port. The trials are estimates on the placement right after the
tree, and the last row is extracted after routing.

Cause
-----

The tree builder started at the ``clk`` port and treated the core clock mux as one more gate
in the tree. It balanced the nine registers on the root net (the dividers, the alignment
sample and the phase plan) against the 19,000 core registers, so the dividers were clocked
as late as the core registers. Both divided clocks then began behind a late divider, its
``QN`` inverter and their mux, and their registers arrived 430 to 500 ps after the core
registers (trial 1).

The macros were a second problem. The tree gave each macro clock pin a branch of its own.
In a trial on the placement of run 1 the event queue's ``rclk`` arrived at 251 ps against
400 ps for the ``clk_div4`` registers that it serves.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Core mean (ps)
     - Core max (ps)
     - clk_div2 mean (ps)
     - clk_div4 mean (ps)
   * - 1: stock tree from the port
     - 409
     - 426
     - 842
     - 906
   * - 2: trees started at the three mux outputs
     - rejected
     -
     -
     -
   * - 3: root registers taken off the tree
     - 420
     - 443
     - 473
     - 443
   * - 4: as 3, with SLVT clock buffers, trunks on M5 to M7, no mux copies
     - 300
     - 311
     - 348
     - 328
   * - 5: as 4, with macros hung on the register tree and fast divider cells (the flow)
     - 279
     - 294
     - 298
     - 281
   * - Run 3, extracted after routing
     - 266
     - 283
     - 287
     - 262

The core figures leave out the nine root registers, which sit at about 25 ps from trial 3 on.

Trial 2, on the placement of run 1, gave no tree to the branches behind the clock gates. A gate drove up to 584
registers directly, with slews of several nanoseconds, so it was dropped.

Trial 3 moved the dividers to the root but left the trees slow, because the trunks were
priced on the lower layers and built of RVT buffers. The trunks on M5 to M7 and SLVT
buffers (trial 4) brought the core tree within the 350 ps limit, but the divided registers
still came 48 ps (``clk_div2``) and 28 ps (``clk_div4``) after the core mean, because the
divider was an RVT ``DFFHQNx1`` behind an ``INVxp33``. The tree builder had also copied the
core clock mux into the tree twelve times; the flow now keeps the one mux at the root.

What the flow does
------------------

- The divider registers take ``DFFHQNx2`` SLVT cells and their inverters ``INVx2`` SLVT.
  This is delay that only the divided clocks see, so the divided trees can stay short.
- The registers on the root net come off it for the tree and go back on after, so they are
  clocked straight from the port (about 25 ps).
- The macro clock pins come off their nets for the tree. Each then gets a buffer of its own
  beside the pin, of the same cell as the nearest leaf buffer and fed from that buffer's
  input net, so a macro is clocked at the level of the registers around it.
- Clock wires are estimated on M5 and trunks are routed on M5 to M7.

After routing in run 3 the macros arrive at 269 to 296 ps against 256 to 283 ps for the
core registers, and the two event queue ``rclk`` pins at 274 ps against 257 to 266 ps for
the ``clk_div4`` registers.
