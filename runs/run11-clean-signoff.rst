Run 11: both levels from a clean checkout, with the alignment check at FF
=========================================================================

Run 11 repeats run 10's ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
``5975f2b`` with ``build/`` linked to an empty folder and eight layout threads. Since run 10
the commit has the ``flows_rate`` bench run (in ``make test``, not in the sign-off bench) and
the alignment check's second timed run with the early delays at FF (:doc:`run10-alignment-ff`).
The RTL, constraints, flow scripts and patches are run 10's.

``make signoff`` exited 0 after 194 minutes:

.. code-block:: text

    SIGNOFF PASS erx: 29 passed; not applicable: frozen, antenna, levels, faults, record
    eco: cells added 677, removed 242, resized 22, moved 6
    SIGNOFF PASS erx_eco1: 30 passed; not applicable: antenna, levels, faults, record

Both layouts equalled run 10's. Every figure that the sign-off runs wrote to
``runs/signoff.csv`` was unchanged, so the file is as run 10 left it: setup +56.2 ps and hold
+14.3 ps for release 1.0, setup +30.5 ps and hold +13.6 ps for release 1.1, IR drop 1.34% on
VDD, port register skew 26.2 and 26.4 ps, power 111.1 and 111.2 mW, coverage and mutants as in
run 10. The rebuilt views equalled the committed ones at both levels, and the frozen check of
the ECO level passed (7 of 7).

The own scripts passed on both layouts: clock trees, crossings, SLVT share and utilization
(61.0% and 61.2%), scan shift through 8 chains (19,719 and 19,755 flops), the layout tests,
and the alignment check with three zero-delay seeds and one timed seed at each corner:

.. code-block:: text

    timed at SS: build/eco1/flow/final.def
    seed 1: PASS
      rise after the clk edge, ns: clk leaves 0.253 to 0.263, clk_div2 mux 0.122 to 0.122 and leaves 0.266 to 0.273, clk_div4 mux 0.123 to 0.123 and leaves 0.249 to 0.259
    timed at FF: build/eco1/flow/final.def
    seed 1: PASS
      rise after the clk edge, ns: clk leaves 0.154 to 0.160, clk_div2 mux 0.066 to 0.066 and leaves 0.160 to 0.166, clk_div4 mux 0.066 to 0.066 and leaves 0.148 to 0.157
    PASS: 5 runs

The 1.0 level printed the same lines. The hand-off checks passed at both levels.

Not run
-------

- ``make handoff`` for 1.1 and the release runs were not repeated. Release 1.1 stays run 10's
  build, whose layouts and views run 11 reproduced.
- The ``open_line_evict`` run came after this commit and is not part of run 11.
