Run 10: release 1.1 from a clean checkout, both levels, and its release run
===========================================================================

Run 10 is the release run of 1.1. Commit ``9357d7d`` was cloned into a new folder with
``build/`` linked to an empty one, and ``make signoff SIGNOFF_ARGS=--record`` built both
levels with eight layout threads: release 1.0 from synthesis to GDS, its extraction and
hand-off views, the sign-off run of ``signoff/erx.toml``, the own scripts and the hand-off
checks; then the patched copy, its synthesis, the ECO stage on the routed 1.0 database
(``make eco1-layout``), its GDS, extraction and views, the frozen-list check, the sign-off
run of ``signoff/erx_eco1.toml``, and the own scripts and hand-off checks on the ECO layout.
``make handoff`` for 1.1 and ``signoff run signoff/erx_eco1.toml --release`` then ran on the
same build. The commit holds the bench and proof additions made after run 9 (the table-entry
cases of ``burst_open_line``, the write-error proof and the four-state reset check on the 1.1
copy); the RTL, scripts and patches of both levels are those of runs 7 and 9.

Release 1.0 level
-----------------

The layout was run 7's (flow WNS +45.3 ps on ``clk``, +186.1 and +186.5 ps on the divided
clocks, TNS 0; 80,487 placed cells), and the views built from its extraction equalled the
committed ones of release 1.0:

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed, 9 s
    PASS  slack        42 of 42 items passed, 813 s
    PASS  ir           2 of 2 items passed, 2558 s
    PASS  mutants      2 of 2 items passed, 2856 s
    PASS  clocks       16 of 16 items passed, 3631 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS erx: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures are run 7's: setup +56.2 ps at SS (shift +906.7 ps), hold +14.3 ps at FF in both
modes, IR drop 1.34% on VDD, port register skew 26.2 ps, power 111.1 mW, coverage 98.9% of
lines and 97.1% of branches, mutants 96.7% and 95.0%, router and kit DRC clean, LVS clean.
The bench's R7 runs now record their straddle rates, so ``runs/signoff.csv`` gained three
rows for ``erx`` (50%, 67% and 66%); no recorded figure changed. The own scripts passed
(clock trees, crossings, SLVT share and utilization, alignment with three zero-delay seeds and
the timed SS run, scan shift through 8 chains and 19,719 flops, 9 layout tests), and so did
the hand-off checks (abstract 0 faults, pin file 0 faults, example top within 1.83 ps setup
and 1.24 ps hold).

ECO level
---------

The patched copy synthesized to 61,325 cells and 19,770 registers. The ECO stage repeated run
9 exactly, as the thread count is pinned:

.. code-block:: text

    ECO-0023: of 87390 cells 244 go and 674 come; 228 pins of cells that stay change nets; 1350 nets have other pins
    eco: 2 new flops moved to the nearest leaf of their clock
    eco: overflow 2.0 edges 2 violations 0 setup -286.4 hold 12.2   (after the incremental route)
    eco: overflow 0.0 edges 0 violations 0 setup -65.4 hold 12.2    (after the first repair)
    eco: overflow 0.0 edges 0 violations 0 setup 15.6 hold 12.2     (final)
    eco: 0 hold cells on the inputs of new flops
    eco: cells added 677, removed 242, resized 22, moved 6

The frozen-list check found the configuration's exceptions equal to the stage's list of
changes (``eco_frozen: PASS, 284 exceptions match``), and the views built from the ECO's
extraction equalled the committed ones in ``views/eco1``. The sign-off run of the ECO level:

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed, 8 s
    PASS  frozen       7 of 7 items passed, 592 s
    PASS  slack        42 of 42 items passed, 1315 s
    PASS  ir           2 of 2 items passed, 2662 s
    PASS  mutants      2 of 2 items passed, 2923 s
    PASS  clocks       16 of 16 items passed, 4677 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS erx_eco1: 30 passed; not applicable: antenna, levels, faults, record

The own scripts then passed on the ECO layout: clock trees (insertion 260.1 to 303.8 ps on
``clk``, 279.5 to 290.2 ps on ``clk_div2`` and 262.8 to 286.5 ps on ``clk_div4`` at SS, skew
43.7, 10.7 and 23.7 ps), crossings, SLVT share 5.2% and utilization 61.2%, alignment with the
patched bench (three zero-delay seeds and the timed SS run), and scan shift through 8 chains
and 19,755 flops, chain 0 holding the 36 new flops. The frozen-list check had passed before
the sign-off run. The hand-off checks passed on the 1.1 views: abstract against the DEF
(1,301 pins, 0 faults), pin file (0 faults), and the example top with the 1.1 models against
the flat top (largest difference 1.82 ps setup and 1.24 ps hold, 3 ps allowed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 10, 1.0 level)
     - Release 1.1 (run 10, ECO level)
   * - Cells added / removed / moved / resized (goals 750 / 270 / 25)
     -
     - 677 / 242 / 6 / 22
   * - Nets rerouted (goal 2,000)
     -
     - 1,669
   * - Setup, SS, functional (flow / sign-off)
     - +45.3 / +56.2 ps
     - +15.6 / +30.5 ps
   * - Hold, FF, both modes (flow / sign-off)
     - +12.6 / +14.3 ps
     - +12.2 / +13.6 ps
   * - Port register skew (``clk``)
     - 26.2 ps
     - 26.4 ps
   * - IR drop, VDD / VSS
     - 1.34% / 0.78%
     - 1.34% / 0.78%
   * - Router DRC, kit DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Power on the workload
     - 111.1 mW
     - 111.2 mW
   * - Coverage, lines / branches
     - 98.9% / 97.1%
     - 98.7% / 96.7%
   * - Mutants caught, all / control
     - 96.7% / 95.0%
     - 96.7% / 95.0%
   * - Cells synthesized (placed), utilization
     - 60,663 (80,487), 61.0%
     - 61,325 (80,922), 61.2%

Hand-off of 1.1
---------------

``make handoff HANDOFF_FROM=build/eco1/flow HANDOFF_DIR=build/eco1/handoff`` then rebuilt the
1.1 views from the ECO layout and its extraction, without a layout stage, and checked them in
two minutes: GDS, LEF, Liberty at SS, TT and FF, the SDC of each mode, netlist, SPEF per corner
and the pin file (1,301 ports); the abstract against the DEF and the pin file with 0 faults,
the example top within 1.82 ps setup and 1.24 ps hold of the flat top, and the hand-off tests
(9 passed).

The 1.1 abstract equals 1.0's byte for byte: ``cmp`` of ``build/eco1/handoff/erx.lef`` with
``build/handoff/erx.lef`` and with ``views/erx.lef`` printed nothing, and both files have the
SHA-256 sum ``66003935...43fcd``. Pins and outline are frozen, and the frozen check passed on
ports, pins, pin order and outline.

Release run
-----------

``signoff run signoff/erx_eco1.toml --release`` then ran on the same build, with the views
that ``make handoff`` had rebuilt and the figures that ``make signoff`` had recorded, and
passed in 65 minutes:

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed, 9 s
    PASS  frozen       7 of 7 items passed, 619 s
    PASS  slack        42 of 42 items passed, 1194 s
    PASS  ir           2 of 2 items passed, 2147 s
    PASS  mutants      2 of 2 items passed, 2604 s
    PASS  clocks       16 of 16 items passed, 3904 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS erx_eco1: 31 passed; not applicable: antenna, levels, faults

Release 1.1 is this build: the ECO layout of commit ``9357d7d`` on the 1.0 layout of the same
commit, with the views in ``views/eco1``. Release 1.0.1 stays run 7's release run, which run 10
rebuilt unchanged; the 1.0 level was not given a second release run here.

Timeline
--------

``make signoff`` ran for 208 minutes and exited 0: 10 minutes for synthesis, the 1.0 layout,
its extraction and views, 61 for the 1.0 sign-off run, 31 for its own scripts and hand-off
checks, 7 for the patched synthesis, the ECO stage, its GDS, extraction and views, 78 for the
ECO's sign-off run, and 21 for its own scripts and hand-off checks. A CI run on a clean clone
of the same commit with an empty HOME passed in 22 minutes beside it.
