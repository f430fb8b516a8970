Run 7: one sign-off run from a clean checkout, hand-off views first
==================================================================

Release 1.0 (commit ``0a2974d``) did not pass ``make signoff`` from a clean checkout. A clean
clone with ``build/`` empty built the same layout as run 6, and every check passed but one:

.. code-block:: text

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.built: there is no file build/handoff/erx.lef
    SIGNOFF FAIL erx (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The ``[[rebuilt]]`` entries compare the committed views with ``build/handoff``, so the views
must exist before the sign-off run, but ``make handoff`` took its SPEF, and through it the
Liberty models, from the sign-off run's own extraction in ``build/signoff/erx``. Run 6 passed
only because its ``make signoff`` ran before the entries existed, and the release run was a
second command after ``make handoff``.

Fix
---

The flow now extracts the routed layout itself (``make extract``, ``flow/extract.tcl``): the
DEF is read into a new database, as the sign-off run reads it, each cut layer gets the
platform's via resistance from ``setRC.tcl``, and the platform's extraction rules are applied.
On the run 6 layout that SPEF equalled the sign-off run's line for line apart from the date.
The router's own extraction could not serve: it ignores the cut resistances and estimates the
wires' resistance, and its total capacitance was 8% higher (135.8 against 125.1 pF), which
would have moved every arc of the models. The open extractor runs the step, as ``tools/``
records.

The hand-off views take that SPEF and nothing from ``build/signoff``. ``make signoff`` builds
the layout to GDS and its extraction, then the views (``handoff-views``), then runs the
sign-off command, then the own scripts and the hand-off checks (``handoff-checks``), each
step running even if an earlier one failed. ``make handoff`` alone rebuilds the views from the
layout as it stands and checks them, and starts no layout stage. No target that reads the
sign-off folder is a prerequisite of the sign-off run.

Run
---

Commit ``f44786b`` was cloned into a new folder with ``build/`` linked to an empty one, and
``make signoff SIGNOFF_ARGS=--record`` ran with eight layout threads. The layout was identical
to run 6's (flow WNS +45.3 ps, TNS 0), since the thread counts are pinned. The views built from
the new extraction equal the committed ones of release 1.0, which the ``rebuilt`` check
confirmed in 11 s:

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed, 11 s
    PASS  slack        42 of 42 items passed, 1719 s
    PASS  ir           2 of 2 items passed, 2986 s
    PASS  clocks       16 of 16 items passed, 4845 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS erx: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures are run 6's: setup +56.2 ps at SS (shift +906.7 ps), hold +14.3 ps at FF in both
modes, IR drop 1.34% on VDD, port register skew 26.2 ps, power 111.1 mW on the workload, 80,487
placed cells at 61.0% utilization, router and kit DRC clean, LVS clean. The recorded figures in
``runs/signoff.csv`` did not change.

The own scripts then passed on the same layout: clock trees (insertion 303.5 / 290.2 / 286.5 ps
and skew 43.5 / 10.7 / 23.5 ps for ``clk``, ``clk_div2`` and ``clk_div4`` at SS), the crossing
report, SLVT share and utilization (61.0%), divided-clock alignment (three zero-delay seeds and
the timed SS run), scan shift through all eight chains (19,719 flops), and the layout tests
(9 passed). The hand-off checks followed: the abstract against the DEF (1,301 pins, 0 faults),
the pin file (0 faults), the example top with the models against the flat top (largest
difference 1.83 ps setup and 1.24 ps hold, 3 ps allowed), and their tests (9 passed).
``make`` exited 0 after 137 minutes: about 18 for synthesis, the layout, its extraction and the
views, 81 for the sign-off run, and 38 for the own scripts and the hand-off checks.

Release run
-----------

``signoff run signoff/erx.toml --release`` then ran on the same build, with the views that
``make signoff`` had built and the figures that it had recorded, and passed in 83 minutes:

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed, 9 s
    PASS  clocks       16 of 16 items passed, 4961 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS erx: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.0 lacked a clean-checkout run that passed as committed; release 1.0.1 is the same
layout and views with the extraction stage and the order of ``make signoff`` fixed.
