Run 19: release 1.4
===================

Run 19 built release 1.4, the staging pacing that holds credits one cycle in four, in the
working tree's build folder on a new machine, from commit ``7d26ac4`` for the layout and
``d73dc95`` for the sign-off run, whose only change is the hand-off views that the layout
gave. It is not a clean-clone run: ``build/`` was empty at the start of the session, and the
layout and its hold recovery stage ran as ``make build/flow/final.gds build/flow/final.png
build/flow/rcx.spef eco2-layout`` (15:56 to 16:32 UTC, with the bench and script tests
beside it), then ``make handoff-views``, then ``make signoff-run SIGNOFF_ARGS=--record``. No
second build was made to compare the DEFs with.

Function
--------

On the release 1.3 RTL the new bench run ``late_credit_rate`` (a hub that spends each credit
0 to 12 cycles late, the 13 shapes of ``shape_rate``, 6,000-cycle windows, passed at 99.5%
of ``min(1, F / 2B)``) missed 61 of 182 patterns: the six F = 3, B = 2 shapes whose every
line has a half in one staging macro from 4 cycles late (0.737 of 0.750 at 4, 0.728 at 10)
and 128-byte payloads at offset 16 from 6 (0.809 of 0.833 at 12). On release 1.4 all 24
bench runs pass with the bench figures of release 1.3, and so did a probe of 45 pairs of
shapes in turn at 0, 4, 8 and 12 cycles late (180 patterns; 20 missed on 1.3), which is not
in the bench. The pacing trials are in the commit message of ``7d26ac4``.

Layout
------

Synthesis gave 62,288 cells, 21,889 of them registers, 23,825.7 um2 with the macros (run 18:
62,211 cells, 21,888 registers). The flow's own worst setup slack over the three clocks, in
ps, and hold at FF:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
   * - Placement
     - -176.1
     -
   * - Clock trees
     - -212.7
     - -71.2
   * - Global route
     - +29.5
     - +20.0
   * - Final, before recovery
     - +44.0
     - +15.1
   * - Final, after recovery
     - +34.4
     - +8.1

From the recovery stage's log:

.. code-block:: text

    eco2: start, 94836 cells, 17966 delay cells, hold 14.917556762695312
    eco2: 30 buffers on scan links over 30 um
    eco2: 21101 scan inputs relinked, 20875 of them to another flop, 13875 delay cells of old links removed
    eco2: 1262 functional delay cells removed; 484 strings on port paths judged at the port margin
    eco2: repaired, hold 8.075263977050781
    eco2: delay cells 17966 at the start, 2969 after the hold work
    eco2: setup 34.369140625 at the hold stage's end
    eco2: cells added 169, removed 15137, resized 1, moved 0

The abstract equals the committed one byte for byte; the timing models and the scan chain
listing are new (integration notes, Release 1.4).

Sign-off
--------

.. code-block:: text

    FAIL  goals        5 of 6 items passed, 0 s
            fail cell_area_um2: 13104 (at most 12910)
    SIGNOFF FAIL erx (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

Every check of the limits passed, and the power goal too. The pending row for the area miss,
written after run 18 as ``cell_area_um2``, is a key that the sign-off command does not read
(its help gives ``NAME:CHECK:ITEM``), so the run gave FAIL and not OPEN. The row now reads
``erx:goals:cell_area_um2``; no run has been made with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 (1.3)
     - Run 19 (1.4)
   * - Setup slack (SS)
     - +84.2 ps
     - +48.1 ps
   * - Hold slack inside the block (FF)
     - +4.8 ps
     - +5.8 ps
   * - Output hold (FF)
     -
     - +43.7 ps
   * - Port register skew, ``clk``
     - 42.7 ps
     - 11.3 ps (FF), 9.4 ps (SS)
   * - IR drop, VDD / VSS
     - 1.34% / 0.78%
     - 1.34% / 0.78%
   * - Cell area (goal)
     - 13,231.9 um2 (12,910)
     - 13,104.3 um2 (12,910)
   * - Workload power (goal)
     - 110.25 mW (114.3)
     - 109.56 mW (114.3)
   * - Clock tree power
     - 6.75 mW
     - 6.14 mW
   * - RTL coverage, lines / branches
     - 98.7% / 96.6%
     - 98.7% / 96.6%
   * - Mutants caught, all / control
     - 96.7% / 95.0%
     - 96.7% / 95.0% (survivors 22 and 99, as before)

The worst setup path runs from a context register's read index into the eager diverter's
free-slot search; the worst internal hold is a scan link into a staging queue entry.

Own scripts
-----------

All own scripts passed: clock trees passed (insertion at SS 316.3 / 303.1 / 287.8 ps and skew 37.0 / 14.7 /
16.2 ps for ``clk`` / ``clk_div2`` / ``clk_div4``), crossings passed (worst FF hold within
``clk`` 5.8 ps), the cell mix gives 72,770 placed cells with SLVT 7.1% of them, utilization
61.8% (cells 13,104.3 um2), the alignment simulation passed (five runs, zero-delay and timed
at SS and FF), and the scan shift simulation passed (8 chains, 21,874 flops). The layout tests
passed (9), as did the hand-off checks: LEF, pins, the scan chain listing against the
hand-off netlist (8 chains, 21,874 flops), the example top (largest difference 1.67 ps of
setup and 1.13 ps of hold, 3 ps allowed) and its tests (9). The flow's hold at the stage's
end read at most 5.15 ps above sign-off on internal endpoints and 4.82 ps on port ones.
``make signoff-run`` ended with status 2, from the sign-off run's FAIL alone.
