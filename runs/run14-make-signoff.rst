Run 14: ``make signoff`` of three levels in one piece, on a new machine
======================================================================

Run 14 ran the committed ``make signoff SIGNOFF_ARGS=--record`` once, in one piece, from a
clean clone of commit ``20787ea`` with ``build/`` empty and an empty ``HOME``, on a machine
that had just been replaced, to measure its wall time and to repeat the 1.0 level's whole
run, which run 13 had not. The command was started at 14:14:06 UTC and ran the levels one
after another at eight jobs each.

Timeline
--------

Times are from the files that each step wrote.

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Result
   * - synthesis and the three layouts (1.0, the 1.1 ECO, the 1.2 ECO)
     - 14:14
     - 14:29
     - final DEFs of 1.0, 1.1 and 1.2 and the 1.2 netlist equal runs 11 to 13 byte for byte
       (SHA-256 ``bcddfb3a...``, ``38082787...``, ``1ab4cb09...``, ``36b57083...``)
   * - 1.0 level: hand-off views, ``signoff run signoff/erx.toml --record``
     - 14:29
     - 15:18
     - ``SIGNOFF PASS erx: 29 passed; not applicable: frozen, antenna, levels, faults, record``
   * - 1.0 level: own checks and hand-off checks
     - 15:18
     - 15:35
     - every own check passed (clock trees, crossings, SLVT 5.2%, alignment runs, scan shift
       through the eight chains); ``layout-tests`` and ``handoff-tests`` failed with
       ``No module named pytest`` (see below)
   * - 1.1 level: views, frozen exceptions, ``signoff run signoff/erx_eco1.toml --record``,
       own checks, hand-off checks
     - 15:35
     - 16:46
     - ``SIGNOFF PASS erx_eco1: 30 passed; not applicable: antenna, levels, faults, record``
       (sign-off run ended 16:27); own checks passed, chains of 3,159, 3,123, 3,123, 3,123,
       3,123, 3,119, 751 and 234 flops shifted through; hand-off checks passed (top-level
       timing from the views within 1.82 ps setup and 1.24 ps hold of flat timing)
   * - 1.2 level: views, frozen exceptions, ``signoff run signoff/erx_eco2.toml --record``
     - 16:46
     - not ended
     - still running when the session's work was recorded; the session's stop ended it (see
       Not run)

Every figure that the two finished ``--record`` runs wrote to ``runs/signoff.csv`` was
unchanged (the clone's tree stayed clean), so the file is as runs 10 and 12 left it. The 1.0
run's figures: setup +56.2 ps, hold +14.3 ps, 111.14 mW, cell area 12,796 um2, wire
746,170 um, 84,116 timed endpoints.

Wall time
---------

The layouts took 15 minutes and each level about 70 minutes: 1.0 from 14:29 to 15:35 (its
sign-off run 14:31 to 15:18, 47 min), 1.1 from 15:35 to 16:46 (its sign-off run 15:36 to
16:27, 51 min, then 19 min of own and hand-off checks). With the 1.2 level at its run 13 length (64 min of sign-off run and about 20 of
checks), the whole command takes about 4 h on this machine (15 + 71 + 71 + 84 min), against
the 4 h 45 min that run 13 estimated from earlier runs' parts; with the release run of 1.2
(61 min in run 13) about 5 h. The 1.2 level's part was not timed in this run.

pytest on a new machine
-----------------------

The new machine had no pytest in the Python that the checks run with, and ``make signoff``
did not install it, as ``.ci/run`` does: the 1.0 level's ``layout-tests`` and
``handoff-tests`` (the own checks' tests on good and bad cases) stopped with
``No module named pytest``, and the level's make target failed although its sign-off run and
own checks passed. pytest 9.2.0 was installed by hand at 16:37, before the 1.1 level's tests
ran, and the two targets were then run again on the 1.0 level's build with the same settings
(``make layout-tests handoff-tests``): 9 and 9 tests passed (16:38 to 16:53, beside the 1.1
level's last checks). The Makefile now has a ``python-deps`` step that installs pytest where
it is missing, before ``make signoff`` and the targets that run pytest.

Not run
-------

- The 1.2 level's part of this ``make signoff``: the session's work had to be recorded before
  it could end, and the session's stop ended it. The 1.2 level's whole run, own checks and
  release run passed in run 13 on a layout equal to this run's byte for byte.
- The release run of 1.2 was not repeated; run 13's stands.
- ``make signoff`` with the ``python-deps`` step has not run in one piece; only the two test
  targets that it would have mended were run again by hand.
