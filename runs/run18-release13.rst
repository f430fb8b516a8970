Run 18: release 1.3 from a clean checkout
=========================================

Run 18 built release 1.3 from a clean clone of commit ``535fff6``, with ``build/`` empty,
``../shared`` beside the clone and an empty ``HOME``: staging write queues of six lines, each
entry on a clock gate of its own, and the alignment bench expecting ``ID`` 0x45525803 (the two
misses of run 17). ``make signoff SIGNOFF_ARGS=--record`` built the layout from synthesis to
GDS and its hold recovery stage in 8.7 minutes (07:38 to 07:47 UTC), then the hand-off views,
the whole sign-off run of ``signoff/erx.toml``, the own scripts, the hand-off checks and the
comparison of the flow's hold with sign-off's. A first start of this run from the commit before, whose alignment
bench still expected the old ``ID``, was stopped in placement.

The final DEFs before and after the recovery stage equal those of a build of the same RTL in
another folder byte for byte (SHA-256 ``2e68d524...`` and ``51730bef...``), and the hand-off
views equal the committed ones.

Layout
------

Synthesis gave 62,211 cells, 21,888 of them registers, 23,829.5 um2 with the macros (run 17:
65,753 cells, 24,311.8 um2). The flow's own timing, ``clk`` / ``clk_div2`` / ``clk_div4`` setup
WNS in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Notes
   * - Placement
     - -36.5 / +227.4 / -9.2
     - before the clock trees
   * - Clock trees
     - +1.2 / +279.1 / +114.5
     - after the stage's repair
   * - Global route
     - +56.4 / +140.3 / +170.7
     - no overflow
   * - Final, before recovery
     - +70.6 / +140.8 / +187.5
     - router DRC 0, hold +14.6 ps in the session of both corners
   * - Final, after recovery
     - +71.1 / +166.8 / +187.6
     - router DRC 0, antenna 0, hold +7.9 ps at FF

From the recovery stage's log:

.. code-block:: text

    eco2: start, 94843 cells, 17709 delay cells, hold 14.785446166992188
    eco2: 39 buffers on scan links over 30 um
    eco2: 21124 scan inputs relinked, 20870 of them to another flop, 13262 delay cells of old links removed
    eco2: 1328 functional delay cells removed; 444 strings on port paths judged at the port margin
    eco2: repaired, hold 7.89306640625
    eco2: delay cells 17709 at the start, 3289 after the hold work
    eco2: setup 71.11837768554688 at the hold stage's end
    eco2: cells added 209, removed 14590, resized 0, moved 0

The scan order left 278 links short of the 8 ps margin, against 5,928 of the stitched order.

Sign-off
--------

.. code-block:: text

    FAIL  goals        5 of 6 items passed, 0 s
            fail cell_area_um2: 13232 (at most 12910)
    SIGNOFF FAIL erx (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

Every check of the limits passed, and the power goal too. The cell area goal, 12,910 um2,
adds a tenth to release 1.2's 12,228.2 um2 for the synthesized 618.5 um2 of the release 1.3
logic. With the queue entries on clock gates synthesis gave 482 um2 less than in run 17, but
the layout only 172.5 um2 less: the recovery stage kept 1,638 hold cells (run 17: 1,275) and
the tree 1,174 clock buffers (1,108), on the gated branches and their scan links. The miss
now stands in signoff/pending with its figure, so the release run, which allows nothing open,
was not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - Setup slack (SS)
     - +39.7 ps
     - +84.2 ps
   * - Hold slack inside the block (FF)
     - +6.8 ps
     - +4.8 ps
   * - Hold slack on port paths (FF)
     - +18.3 ps
     - +18.1 ps
   * - Port register skew
     - 27.4 ps
     - 42.7 ps
   * - IR drop, VDD / VSS
     - 1.34% / 0.78%
     - 1.34% / 0.78%
   * - Cell area (goal)
     - 13,404.4 um2 (13,440)
     - 13,231.9 um2 (12,910)
   * - Workload power (goal)
     - 114.47 mW (114.3)
     - 110.25 mW (114.3)
   * - Clock tree power
     - 7.78 mW
     - 6.75 mW
   * - Placed cells
     - 76,722
     - 73,559

The worst internal hold is a command register's path into the receive unit's held command
in shift mode. Port-path hold is read from the sign-off run's timing tables at FF:
``rx_data[15]`` in shift mode (+18.1 ps) and ``clk_align`` in functional mode (+22.1 ps).

Own scripts and hand-off checks
-------------------------------

All passed: clock trees (insertion at SS 311.4 / 303.3 / 283.3 ps and skew 41.8 / 10.8 /
17.1 ps for ``clk`` / ``clk_div2`` / ``clk_div4``), crossings, SLVT share (5.0%) and
utilization (62.1%), the alignment simulation (five runs, zero-delay and timed at SS and FF),
the scan shift simulation (8 chains, 21,873 flops), the layout tests (9 passed), the LEF, pin
and scan chain checks of the hand-off views, the example top (largest difference 1.37 ps of
setup and 1.04 ps of hold, 3 ps allowed) and its tests. The flow's hold at the stage's end
read at most 4.63 ps above sign-off on internal endpoints and 2.48 ps on port ones, inside
the stage's margins of 8 and 19 ps.
