Runs 8 and 9: the release 1.1 ECO on run 7's layout
====================================================

Runs 8 and 9 are the functional ECO of release 1.1 (``RING_DISCARDS``, the ID revision and the
open-line flush of a line shared with a held packet) on the routed database of run 7, made by
``make eco1-layout`` in the working build with eight threads, each judged by the whole sign-off
run of ``signoff/erx_eco1.toml`` and the own scripts on the ECO's layout. The stage was settled
on an earlier layout first (record of the ECO trials).

Netlist and targets
-------------------

The patched copy synthesized to 61,323 cells and 19,770 registers (release 1.0: 60,661 and
19,734, counted alike), but the ECO takes only what changed. Given the layout's register cells
and scan wiring, with the 36 new flops appended as scan flops to chain 0 of the core clock
tree, the netlist step changed the inputs of 178 registers, macros and outputs, brought 416
gates from the new netlist, removed 244 cells and added 674, and changed the pins of 1,350
nets. The ECO's goals were derived from these counts before placement and routing, with room
for a tenth more cells from repair, for new cells that take a removed cell's name elsewhere,
and for neighbouring wires that the router moves to make way: cells added at most 750, removed
at most 270, moved at most 25, nets rerouted at most 2,000.

Run 8
-----

The new logic came at synthesis sizes, and the routed timing missed setup by 291 ps on the
``read_data`` paths. One round of repair (slew, setup to the flow's 15 ps margin with no cell
moved and the clock trees kept, hold only where it missed 5 ps) brought setup to +23.7 ps with
no hold buffer. A first sign-off timing run (frozen, slack and goals only) passed, but read
+3.6 ps of hold at FF on the new scan link from ``low_full[6]`` to ``cnt_ring_discard``, below
the 10 ps that the block keeps for the top, where the flow had given 5.4 ps. The inputs of new
flops were then mended on their own to 15 ps of flow timing (one hold cell), and the whole
sign-off run passed:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 757 s
    PASS  slack        42 of 42 items passed, 1126 s
    PASS  mutants      2 of 2 items passed, 3732 s
    PASS  clocks       16 of 16 items passed, 4830 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS erx_eco1: 30 passed; not applicable: antenna, levels, faults, record

Two things failed beside it:

- The own clock-tree check: ``SS clk: skew 100.6 ps between
  u_cmd_event/u_registers/low_full[6]$_DFFE_PP_/CLK and
  u_place/u_diverter/u_eager_low/u_macro/clk, above 80 ps``. The netlist step had hung
  ``count_pulse[6]`` and ``low_full[6]`` on a shallow net of the tree that feeds three clock
  gates, 57 ps ahead of every other register of ``clk``. That early clock was also why the scan
  link out of ``low_full[6]`` had needed a hold cell. Every other own script passed (crossings,
  SLVT share and utilization, alignment with the patched bench, scan shift through 8 chains
  and 19,755 flops).
- The mutants check passed its limits at 27 of 30 and 18 of 20, but the patched RTL draws other
  sites than release 1.0's, and three new draws survived: bit 7 of the eager diverter's accept
  index (0), bit 6 of a token write's codeword flip (26), and the open-line table taking an
  eager header for a direct one (107). Mutant 22 is the known invisible one, and 99 is the
  write-error mutant that the formal proof covers for release 1.0.

The ECO now moves each new flop to the leaf below its given net whose nearest released flop
is nearest to it, and the bench gained a check for each of the three mutants (each seen to
fail with its mutant planted, on 1.1 and on 1.0).

Run 9
-----

Run 9 repeated the ECO from the netlist step with that change, which moved two new flops to
flop leaves. No hold cell was needed, since the early clock had caused the tight link; flow
setup came to +15.6 ps and flow hold to +12.2 ps (a released path). The own scripts passed on
its layout, with the flow's extraction, which equals the sign-off run's: clock trees (``clk``
insertion 260.1 to 303.8 ps, skew 43.7 ps at SS), crossings, SLVT share 5.2%
and utilization 61.2%, alignment with the patched bench (four runs), scan shift through 8
chains and 19,755 flops, and the hand-off checks (abstract and pin file 0 faults, example top
within 1.82 ps setup and 1.24 ps hold). The whole sign-off run, with the bench that kills the
three mutants, gave:

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed, 10 s
    PASS  frozen       7 of 7 items passed, 810 s
    PASS  slack        42 of 42 items passed, 1532 s
    PASS  ir           2 of 2 items passed, 2871 s
    PASS  mutants      2 of 2 items passed, 3169 s
    PASS  clocks       16 of 16 items passed, 4921 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS erx_eco1: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 7)
     - Run 8
     - Run 9
   * - Cells added / removed / moved / resized
     -
     - 678 / 242 / 5 / 23
     - 677 / 242 / 6 / 22
   * - Nets rerouted (sign-off)
     -
     - 1,658
     - 1,669
   * - Setup, SS, functional (flow / sign-off)
     - +45.3 / +56.2 ps
     - +23.9 / +43.9 ps
     - +15.6 / +30.5 ps
   * - Hold, FF (flow / sign-off)
     - +12.6 / +14.3 ps
     - +12.2 / +14.1 ps
     - +12.2 / +13.6 ps
   * - ``clk`` insertion and skew, SS (own script)
     - 260.0 to 303.5, 43.5 ps
     - 203.2 to 303.8, 100.6 ps
     - 260.1 to 303.8, 43.7 ps
   * - IR drop, VDD / VSS
     - 1.34% / 0.78%
     - 1.34% / 0.78%
     - 1.34% / 0.78%
   * - Power on the workload
     - 111.1 mW
     - 111.2 mW
     - 111.2 mW
   * - Mutants caught, all / control
     - 96.7% / 95.0%
     - 90.0% / 90.0%
     - 96.7% / 95.0%
   * - Global-route overflow, router DRC, antennas
     - 0, 0, 0
     - 0 (one edge before repair), 0, 0
     - 0 (two edges before repair), 0, 0
   * - Cells synthesized (placed)
     - 60,663 (80,487)
     - 61,325 (80,923)
     - 61,325 (80,922)

Moved cells are new gates that took the names of removed ones at other places; the resized
cells kept their places. The frozen check counts the removed and moved cells and the new flops
on the clock trees, which ``scripts/eco_frozen.py`` writes into the configuration's exceptions
from the stage's list of changes.

Hand-off
--------

The 1.1 views were built from run 9's layout with ``make handoff-views
HANDOFF_FROM=build/eco1/flow HANDOFF_DIR=build/eco1/handoff``. The abstract equals release
1.0's byte for byte (``diff views/erx.lef views/eco1/erx.lef`` prints nothing). The timing
models differ where the ECO changed paths behind ports; the integration notes give the
comparison.

Not done
--------

Runs 8 and 9 are not release runs: they were built in the working build on run 7's layout,
not by one ``make signoff`` from a clean checkout, and ``signoff run signoff/erx_eco1.toml
--release`` has not run. Both are needed for release 1.1. The write-error proof
(``make mutant-proof``) was not run on the 1.1 registers, whose miter lacks the new port.
Run 10 did all three after these runs (record of run 10).
