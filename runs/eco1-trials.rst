ECO trials for release 1.1
==========================

Release 1.1 adds ``RING_DISCARDS`` and the ID revision (interface specification, Registers)
as one functional ECO on the routed release 1.0 database. The ECO stage (``flow/eco.tcl``)
takes the resynthesized netlist of the patched copy into the 1.0 final database, legalizes
the new and changed cells with the released ones locked, routes the changed nets
incrementally, and repairs only what then fails. These five trials ran on an earlier 1.0
layout kept in the working build (the same RTL and flow as run 6, before its final grid),
with four threads, to settle the stage before it ran on run 7's layout (run 8). The open-line
fix was not yet part of the patch set, so the trials carry 35 new flops, not 36.

The netlist
-----------

A first synthesis of the patched RTL was compared with the 1.0 synthesis by the structure of
each register's input cone. A single changed constant (the ID) left 14,348 of about 20,000
register inputs with another structure, because synthesis restructures the whole design. A
structural patch was therefore dropped in favour of the router's own netlist update, which
proves nets equal with a solver and keeps every cell that still serves.

Taken directly, the resynthesized netlist turned all 19,719 scan flops into plain flops
(24,897 cells out, 19,734 in), since it has no scan. ``scripts/eco_scan_netlist.py`` now gives
it the layout's register cells, scan enables, scan inputs and scan-out sources, traced through
the layout's buffers and inverter pairs, and appends the new flops as scan flops to the chain
of their clock tree. With that netlist only the function changed: 85 register inputs took
another signal, 339 gates came from the new netlist, and 117 cells went and 535 came.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells added / removed / moved
     - Setup SS, hold FF (flow, ps)
     - Result
   * - 1
     - new flops without scan
     -
     -
     - stopped at the placement check: six new cells had taken the names of removed cells
       and were locked as released at illegal places
   * - 2
     - scan-preserving netlist; a released cell is one with its name, master and place
     - not finished
     - -655.6, +5.8 before repair
     - the new logic came at synthesis sizes without buffers (a 0.33-drive NAND2 with a
       fanout of 23 on the ``read_data`` paths); hold repair to the flow's 20 ps margin took
       on 6,470 endpoints and was stopped
   * - 3
     - setup repair; hold margin 12 ps
     - 3,601 / 111 / 6
     - +6.0, +13.8
     - 3,069 hold buffers for 377 endpoints under 12 ps, nearly all on released paths, which
       the flow times pessimistically (5.8 ps there against 14.3 ps at sign-off)
   * - 4
     - hold margin 5 ps
     - 2,251 / 111 / 6
     - +6.0, +8.0
     - 1,719 hold buffers although no endpoint missed 5 ps: the repair pads endpoints that
       meet the margin unless told to mend only misses
   * - 5
     - hold repair on misses only
     - 532 / 111 / 6
     - +6.0, +5.8
     - no hold buffer; router DRC 0, antennas 0, overflow 0; the frozen check then ran
       (below)

Trial 5's ``frozen`` check failed as expected with no exceptions listed (35 flops added to the
clock trees, 117 placement changes: 111 removed cells and 6 new cells at removed cells'
names), and with the list written by ``scripts/eco_frozen.py`` it failed once more on one
exception: a cell resized in place changes no kept item, and the check refuses an exception
that matches no change. The script now lists removed and moved cells and added flops only.

What followed
-------------

- The ECO's setup repair aims at the flow's 15 ps margin, which the released paths meet by
  30 ps or more, with no cell moved and the clock trees left as they are.
- Hold is mended only where it misses 5 ps of flow timing (``flow/eco_settings.mk``).
  Whether the new paths keep the block's 10 ps at sign-off is read from the sign-off run of
  the ECO (run 8), since the flow's timing of the released paths is 8 ps pessimistic.
- The trials did not run the sign-off command beyond ``frozen``, and measured no IR drop.
