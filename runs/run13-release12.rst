Run 13: release 1.2's release run, and make signoff of three levels
===================================================================

Run 13 built the three levels again from a clean clone with ``build/`` empty and ran
``make signoff SIGNOFF_ARGS=--record``, ``make handoff`` for 1.2 and
``signoff run signoff/erx_eco2.toml --release``. Three whole sign-off runs side by side, and
then two, ran out of the machine's 48 GB, so the levels' runs were finished one at a time in
the same build, and ``make signoff`` now runs them one after another. The 1.0 level's
sign-off run was not repeated in run 13 (see Not run).

The layouts
-----------

Both attempts built the three layouts from synthesis in about 20 minutes. The 1.0 and 1.1
final DEFs equal runs 11 and 12 byte for byte (SHA-256 ``bcddfb3a...`` and
``38082787...``), and the 1.2 final DEF and netlist equal run 12's (``1ab4cb09...`` and
``36b57083...``). The merged GDS files differ from run 12's only in their time stamps; the
hand-off views of 1.2 that ``make handoff`` wrote (LEF, Liberty at SS, TT and FF, scan chain
listing) equal the committed ones in ``views/eco2`` byte for byte.

Memory of the sign-off runs
---------------------------

Figures from a sampler of ``free`` and the largest processes every 30 s, and from the
kernel's log:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Runs side by side
     - Memory in use
     - Result
   * - 1
     - ``7b06f25``
     - 1.0, 1.1 and 1.2, four jobs each
     - 48,056 MB ten minutes in
     - the kernel killed the 1.2 run's sign-off command (8.45 GB resident)
   * - 2
     - ``a4d925b``
     - 1.2 and 1.1, six jobs each
     - 43,960 MB ten minutes in
     - the kernel killed the 1.1 run's sign-off command (8.70 GB resident)

A whole run holds 8.5 to 10.7 GB in the sign-off command itself and about 3.3 GB in each of
its six timing sessions (two modes at three corners), which start together in the first
ten minutes. One run with the other level's light own checks beside it peaked at 23 GB (1.2,
after the 1.1 run was killed), 27 GB (1.1, eight jobs) and 30 GB (the release run, eight
jobs). The first attempt was stopped at once. In the second, the make was stopped so
that 1.0 would not start beside 1.2, and the 1.2 level went on alone; its own checks then
waited on the stopped make's job server and were run again by hand with the same targets
and settings (``make own-checks`` and ``make eco2-hold-comparison``). ``make signoff`` now
runs the three levels one after another (commit ``294f29f``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - 1.2 level: views, frozen exceptions, ``signoff run signoff/erx_eco2.toml --record``
       (six jobs, the first nine minutes beside the 1.1 run), own checks, hold comparison
     - 64 min for the sign-off run
     - ``SIGNOFF PASS erx_eco2: 30 passed; not applicable: antenna, levels, faults, record``;
       own checks and the hold comparison pass
   * - 1.1 level alone: ``make signoff-eco1 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``
     - 81 min with own and hand-off checks
     - ``SIGNOFF PASS erx_eco1: 30 passed; not applicable: antenna, levels, faults, record``;
       own checks and hand-off checks pass
   * - ``make handoff HANDOFF_FROM=build/eco2/flow HANDOFF_DIR=build/eco2/handoff``
     - 2 min
     - views equal the committed ones; abstract, pin file, scan chain listing (8 chains,
       19,755 flops) and example top pass
   * - ``signoff run signoff/erx_eco2.toml --release -j 8``
     - 61 min, beside the 1.1 level's last 23 minutes
     - ``SIGNOFF PASS erx_eco2: 31 passed; not applicable: antenna, levels, faults``

Every figure that the two ``--record`` runs wrote to ``runs/signoff.csv`` was unchanged, so
the file is as runs 10 and 12 left it. The release run's excerpt:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 5 s
    PASS  rebuilt      5 of 5 items passed, 8 s
    PASS  slack        42 of 42 items passed, 1138 s
    PASS  ir           2 of 2 items passed, 1918 s
    PASS  drc          3 of 3 items passed, 2272 s
            note: the deck ran on 92 of the die's 459 windows; --seed draws others
    PASS  frozen       8 of 8 items passed, 2801 s
            note: logic: frozen.except allows 18810 changes
            note: placement: frozen.except allows 10452 changes
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS erx_eco2: 31 passed; not applicable: antenna, levels, faults

Figures of the release run: setup +33.9 ps, hold +6.4 ps inside the block and +19.9 ps on
the worst port path, IR drop 1.34%, power 110.96 mW on the workload, cell area 12,228.2 um2,
70,595 placed cells, wire 728,839 um, 0 DRC violations; 125 cells added, 10,452 removed,
2 resized, 0 moved, 30,482 nets rerouted. These equal run 12's.

The 1.2 level's own checks: clock trees within their limits at both corners, every crossing
timed, SLVT 5.9%, alignment at zero delay (three seeds) and with the SS and FF delays, scan
shift through chains of 3,129, 3,129, 3,128, 3,128, 3,128, 3,128, 751 and 234 flops. The
flow's hold against sign-off: internal endpoints at most 5.75 ps above sign-off, port
endpoints at most 7.80 ps (shift), as in run 12.

Not run
-------

- The 1.0 level's whole sign-off run in run 13's build: run 13 started it alone after the
  release run, and the session's record was written before it ended, so its verdict is not
  part of this record. The 1.0 layout equals run 11's, whose whole run passed with the same
  configuration (``signoff/erx.toml`` has not changed since).
- ``make signoff`` as now committed, in one piece: its wall time is not measured. From the
  parts (layouts 20 min, and per level its sign-off run plus own and hand-off checks: 1.0
  92 min in run 10, 1.1 81 min here, 1.2 about 90 min) it is about 4 h 45 min, and with the
  release run of 1.2 about 5 h 45 min, which does not fit well inside a session of eight
  hours on this machine.
