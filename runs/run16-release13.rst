Run 16: release 1.3, ECO trials and a first new layout
======================================================

Release 1.3 mends two faults of the released function. At a core reset asserted in the last
``clk`` cycle before a ``clk_div4`` edge, ``evt_valid`` was still high at the second
``clk_div4`` edge, and before a ``clk_div2`` edge the host register loaded a staged beat of a
dropped packet. Direct packets whose lines all have a half in one staging macro ran below
``min(1, F / 2B)``: 64-byte payloads at offset 48 without a contiguous successor at 0.625 flits
a cycle against 0.75. The RTL, the two new bench runs and the reasons are in the commit that
brought them (``fed2bd4``); the specification, Credits, derives the queue depth and the pacing.

The mends were first tried as a functional ECO on the routed 1.2 database. Neither trial
converged, and the release was laid out anew, first with staging write queues of five lines.
A review of that design by cases found a pair of shapes that still lost 1.1% of its rate, and
the queues became six lines. Run 17 builds that final design from a clean checkout.

ECO trials
----------

Both trials took the deeper queue in an earlier, shift-register form (1,580 new flops, 6,330
more cells after synthesis than release 1.1) into the 1.2 final database with the 1.1 ECO
stage, its netlist step and margins.

.. list-table::
   :header-rows: 1

   * - Trial
     - New cells placed
     - Global route
     - Detailed route
     - Setup
     - Stopped
   * - 1
     - legalized where the netlist step put them, beside the staging macros
     - congested, overflow 24,019 before rerouting
     - 54,490 violations, 35,502 after six passes
     - not reached
     - in detailed routing
   * - 2
     - a global placement of the new cells alone at density 0.75, every released cell
       locked, then legalized
     - 1,274 edges over the adjusted capacity, all within the real one
     - 22,202 violations, 4,614 after twelve passes; 6,524 after the second repair round
     - -6.5 ns at the first routed timing, -51 ps after two repair rounds, the misses at the
       new queue entries
     - after the second repair round

In both trials the new flops stayed on the few clock leaf nets that the netlist step gave
them. The router's messages are in the tools notes. A ring form of the queue, which stores a
half where it arrives and moves only a head pointer, synthesizes to 3,953 more cells than
release 1.1 and keeps the queue logic off the late write decision, but the leaf loading and
the congestion beside the staging macros would have stayed. A new layout places the new
cells and builds their clock tree with the rest.

While trial 2 was prepared, make rebuilt the 1.1 layout from a changed ECO script with the
trial's spread setting in the environment. The 1.1 layout was built again with the committed
script, and its final DEF equals run 15's byte for byte (SHA-256 ``38082787...``).

The first new layout
--------------------

This layout has queues of five lines. It is the flow of release 1.0 (synthesis to GDS, with its floorplan, pins, power grid
and scan stitching) on the release 1.3 RTL, followed by the release 1.2 recovery, which now
runs as the layout's last stage (``tools/eco2.mk``, results in ``build/recovery/flow``).
Synthesis gave 65,294 cells, 21,362 of them registers (release 1.1: 61,341 and 19,770). The
flow's own timing at each stage, ``clk`` / ``clk_div2`` / ``clk_div4`` in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Notes
   * - Placement
     - +14.7 / +171.4 / -7.2
     - before the clock trees, one ``clk_div4`` endpoint
   * - Clock trees
     - +47.0 / +192.5 / +160.1
     -
   * - Global route
     - +41.1 / +143.4 / +176.2
     - no overflow
   * - Final, before recovery
     - +51.4 / +143.6 / +182.4
     - router DRC 0, hold +15.3 ps in the flow's session of both corners
   * - Final, after recovery
     - +51.2 / +165.2 / +173.4
     - router DRC 0, antenna 0, hold +8.0 ps at FF

From the recovery stage's log:

.. code-block:: text

    eco2: start, 93529 cells, 14141 delay cells, hold 13.53759765625
    eco2: 27 buffers on scan links over 30 um
    eco2: 20448 scan inputs relinked, 20230 of them to another flop, 10622 delay cells of old links removed
    eco2: 557 functional delay cells removed; 452 strings on port paths judged at the port margin
    eco2: repaired, hold 7.95849609375
    eco2: 6 delay cells on ends of port paths
    eco2: delay cells 14141 at the start, 3052 after the hold work
    eco2: setup 51.15885925292969 at the hold stage's end
    eco2: cells added 117, removed 11179, resized 0, moved 0

The scan order left 165 links short of the 8 ps margin, against 3,597 of the stitched order.
The abstract equals that of releases 1.0 to 1.2 byte for byte.

Sign-off
--------

The hand-off views of this layout were built, and ``make signoff-run SIGNOFF_ARGS=--record``
ran the whole sign-off run of ``signoff/erx.toml`` on it. 24 checks passed (lock, rebuilt,
size, structure, bench, placement, design, grid, crossings, coverage, lvs, equiv, macros,
rtl, power, gatesim, electrical, parasitics, slack, corners, ir, routing, drc, mutants) and
none failed. The run was stopped 46 minutes in, with the timing audits (clocks, sdc,
constrained, exceptions) and the goals, faults, levels and record checks not yet done,
because the design had moved on to six-line queues and run 17 needed the machine's memory.
No own script ran on this layout.

Review by cases
---------------

A review of the two mends worked cases through the bench on the five-line RTL: 34 single
shapes, 24 round-robin pairs and triples, 40 random sets of two to four flows, ``flush_cycles``
of 1 to 8, eager traffic beside direct, ``hw_ready`` held low for 3,000 cycles and released,
and 72 core resets at the eight points of ``reset_phases`` under three ``hw_ready`` patterns.
Every reset case passed. One pair missed its rate: 64-byte with 128-byte payloads at offset
48, two flows in turn, ran at 0.7905 of 0.8000 flits a cycle (0.988). A per-cycle trace showed
the free staging lines swinging between 31 and 36, across the pacing's level of 34, and the
macro B queue climbing from three to five while the pacing was off. Each of the 59 host
cycles lost in the window was a read held by the full queue.

The ``mix_rate`` run now sends that pair with three others. It failed on the five-line RTL
(0.7909 of 0.8000) and passes with six lines, as do every case of the review and the whole
bench (``make test``). The specification, Credits, gives the sixth line's reason.

.. list-table::
   :header-rows: 1

   * - Queue lines
     - 64 at 48 with 128 at 48
     - 64 at 16 with 128 at 16
     - Worst single shape of ``shape_rate``
   * - 5
     - 0.7909 of 0.8000
     - 0.8004 of 0.8000
     - 0.751 of 0.750
   * - 6
     - 0.7980 of 0.8000
     - 0.8004 of 0.8000
     - 0.751 of 0.750

