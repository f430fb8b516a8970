Run 17: release 1.3 with six-line queues from a clean checkout
==============================================================

Run 17 built release 1.3 with staging write queues of six lines from a clean clone of commit
``d867385``, with ``build/`` empty, ``../shared`` beside the clone and an empty ``HOME``, and
signed it off. ``make signoff SIGNOFF_ARGS=--record`` built the layout from synthesis to GDS
and its hold recovery stage in 8.5 minutes (06:36 to 06:44 UTC). The first invocation's
sign-off run was stopped seconds after its start by a command meant for run 16's run, and a
second ``make signoff SIGNOFF_ARGS=--record`` in the same clone found both layouts up to date
and ran the rest: the hand-off views, the whole sign-off run of ``signoff/erx.toml``, the own
scripts, the hand-off checks and the comparison of the flow's hold with sign-off's. It missed
the power goal and one own script, and the design changed again (run 18).

The final DEFs before and after the recovery stage equal those of a build of the same commit
in another folder byte for byte (SHA-256 ``57004f1c...`` and ``702a86eb...``), and the hand-off
views equal the committed ones.

Layout
------

Synthesis gave 65,753 cells, 21,888 of them registers. The flow's own timing, ``clk`` /
``clk_div2`` / ``clk_div4`` setup WNS in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Notes
   * - Placement
     - +26.0 / +228.4 / -6.7
     - before the clock trees, one ``clk_div4`` endpoint
   * - Clock trees
     - +33.2 / +219.8 / +132.5
     -
   * - Global route
     - +21.4 / +196.4 / +143.0
     - no overflow
   * - Final, before recovery
     - +18.5 / +202.0 / +157.8
     - router DRC 0, hold +15.5 ps in the session of both corners
   * - Final, after recovery
     - +30.9 / +202.5 / +158.5
     - router DRC 0, antenna 0, hold +8.0 ps at FF

From the recovery stage's log:

.. code-block:: text

    eco2: start, 95743 cells, 15251 delay cells, hold 14.787231445312502
    eco2: 41 buffers on scan links over 30 um
    eco2: 20936 scan inputs relinked, 20728 of them to another flop, 11164 delay cells of old links removed
    eco2: 1109 functional delay cells removed; 885 strings on port paths judged at the port margin
    eco2: repaired, hold 7.970428466796875
    eco2: 2 delay cells on ends of port paths
    eco2: delay cells 15251 at the start, 3092 after the hold work
    eco2: setup 30.862075805664062 at the hold stage's end
    eco2: cells added 155, removed 12273, resized 0, moved 0

The scan order left 210 links short of the 8 ps margin, against 4,607 of the stitched order.
The release 1.2 recovery of the 1.1 layout had started from 13,543 delay cells and kept 3,188.

Sign-off
--------

.. code-block:: text

    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 114.47 (at most 114.3)
    SIGNOFF FAIL erx (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

Every check of the limits passed: setup +39.7 ps, hold +6.8 ps, IR drop 1.34%, port skew
27.4 ps, DRC and LVS clean, bench, coverage (98.7% / 96.6%) and mutants (96.7% / 95.0%, the
survivors 22 and 99). The cell area was 13,404.4 um2 against its goal of 13,440, and the
workload power 114.47 mW against 114.3: 82.85 mW in the macros, 7.78 mW in the clock trees.
The six queue entries of each macro clocked all their 3,156 flops in every cycle.

Of the own scripts, the clock tree and crossing checks passed, and the scan shift simulation
passed through 8 chains of 21,873 flops. The alignment check failed two of its five runs, the
timed ones at SS and FF, on ``ID reads 0x45525803``: its bench still expected the release 1.2
value. The layout tests and the hand-off checks did not finish: a command that restarted run 18
stopped this make as well.

Run 18 takes both misses: each queue entry gets its own clock gate, and the alignment bench
expects 0x45525803.
