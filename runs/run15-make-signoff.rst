Run 15: ``make signoff`` of three levels in one piece, and release 1.2's release run
====================================================================================

Run 15 ran the committed ``make signoff SIGNOFF_ARGS=--record`` once, in one piece, from a
clean clone of commit ``7a42c84`` with ``build/`` empty and an empty ``HOME``, on a machine
that had just been replaced (15 cores, 47 GB, no pytest installed at the start), and then,
on the same build, ``make handoff`` for 1.2 and the release run of 1.2. It is the first run
in which one ``make signoff`` finished all three levels, and the first to run the
``python-deps`` step that run 14 added. The command was started at 17:56:28 UTC and ran the
levels one after another at eight jobs each.

Timeline
--------

Times are from the files that each step wrote and from the end of the command.

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Result
   * - ``python-deps`` (pytest installed, since it was missing), synthesis and the three
       layouts (1.0, the 1.1 ECO, the 1.2 ECO)
     - 17:56
     - 18:07
     - final DEFs of 1.0, 1.1 and 1.2 and the 1.2 netlist equal runs 11 to 14 byte for byte
       (SHA-256 ``bcddfb3a...``, ``38082787...``, ``1ab4cb09...``, ``36b57083...``)
   * - 1.0 level: hand-off views, ``signoff run signoff/erx.toml --record`` (18:08 to
       18:35, 1,586 s), own checks, hand-off checks
     - 18:07
     - 18:54
     - ``SIGNOFF PASS erx: 29 passed; not applicable: frozen, antenna, levels, faults,
       record``; every own check passed (clock trees, crossings, SLVT 5.2%, alignment runs,
       scan shift through 8 chains of 19,719 flops); ``layout-tests`` 9 passed,
       ``handoff-tests`` 9 passed; top-level timing from the views within 1.83 ps setup and
       1.24 ps hold of flat timing
   * - 1.1 level: views, frozen exceptions, ``signoff run signoff/erx_eco1.toml --record``
       (18:55 to 19:27, 1,939 s), own checks, hand-off checks
     - 18:54
     - 19:38
     - ``SIGNOFF PASS erx_eco1: 30 passed; not applicable: antenna, levels, faults, record``;
       own checks passed, chains of 3,159, 3,123, 3,123, 3,123, 3,123, 3,119, 751 and 234
       flops (19,755) shifted through; hand-off checks passed
   * - 1.2 level: views, frozen exceptions, ``signoff run signoff/erx_eco2.toml --record``
       (19:38 to 20:04, 1,559 s), own checks, hand-off checks, hold comparison
     - 19:38
     - 20:14
     - ``SIGNOFF PASS erx_eco2: 30 passed; not applicable: antenna, levels, faults, record``;
       own checks passed (clock trees, crossings, SLVT 5.9%, alignment at zero delay with
       three seeds and with the SS and FF delays, scan shift through chains of 3,129, 3,129,
       3,128, 3,128, 3,128, 3,128, 751 and 234 flops); hand-off checks passed (top-level
       timing within 1.82 ps setup and 1.24 ps hold); the flow's hold at most 5.75 ps above
       sign-off's inside the block and 7.80 ps on port paths (shift), as in runs 12 and 13
   * - ``make`` ended with status 0
     - 
     - 20:14:32
     - 
   * - ``make handoff HANDOFF_FROM=build/eco2/flow HANDOFF_DIR=build/eco2/handoff``
     - 20:15
     - 20:16
     - LEF, Liberty at SS, TT and FF and the scan chain listing equal the committed ones in
       ``views/eco2`` byte for byte; its checks passed (9 tests)
   * - ``signoff run signoff/erx_eco2.toml --release -j 8 --out build/signoff/erx_eco2_release``
     - 20:16
     - 20:50
     - ``SIGNOFF PASS erx_eco2: 31 passed; not applicable: antenna, levels, faults``
       (2,010 s)

The release run was given its own ``--out`` so that it did not empty the ``--record`` run's
folder, which the hold comparison had read. Every figure that the three ``--record`` runs
wrote to ``runs/signoff.csv`` was unchanged (the clone's tree stayed clean), so the file is as
runs 10 and 12 left it.

The release run's excerpt:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 3 s
    PASS  rebuilt      5 of 5 items passed, 6 s
    PASS  slack        42 of 42 items passed, 614 s
    PASS  drc          3 of 3 items passed, 1333 s
            note: the deck ran on 92 of the die's 459 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1406 s
    PASS  frozen       8 of 8 items passed, 1609 s
            note: logic: frozen.except allows 18810 changes
            note: placement: frozen.except allows 10452 changes
    PASS  exceptions   3 of 3 items passed, 1996 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS erx_eco2: 31 passed; not applicable: antenna, levels, faults

Figures of the release run: setup +33.9 ps, hold +6.4 ps inside the block, power 110.96 mW on
the workload, cell area 12,228 um2, wire 728,840 um, 61,325 synthesized cells; these equal runs
12 and 13. The worst port-path hold in the release run's FF timing tables, read as in run
12, is +19.9 ps (shift, from ``axil_awaddr[13]``) and +21.9 ps (func, from ``rx_valid``).
Of the own checks: SLVT 5.9% on 1.2; on 1.0 SLVT 5.2% and, in the crossings check, setup
+56.2 ps and hold +14.3 ps within ``clk``. They equal runs 11 to 14.

Wall time and memory
--------------------

The whole ``make signoff`` took 2 h 18 min on this machine: 11 minutes of layouts and 47, 44
and 36 minutes for the 1.0, 1.1 and 1.2 levels. ``make handoff`` and the release run of 1.2
added 35 minutes (20:15 to 20:50), so the whole release took 2 h 53 min. Run 14 measured 15
minutes of layouts and about 70 minutes a level for the same commands on the machine before
this one, with the same steps and results; the difference was not traced further. The
largest memory in use, sampled every 30 s with ``free``, was 24.5 GB in the 1.0 level's
sign-off run, 26.5 GB in the 1.1 level's, 28.9 GB in the 1.2 level's (19:43, five minutes in)
and 26.1 GB in the release run, each alone on the machine.

Not run
-------

- The three levels' sign-off runs side by side: two whole runs side by side ran out of the
  machine's 48 GB in run 13, so ``make signoff`` runs them one after another.
- The release runs of 1.0 and 1.1 were not repeated; runs 7 and 10 stand.
