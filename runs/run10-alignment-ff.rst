Run 10 layouts: timed alignment at FF
=====================================

The alignment check had simulated the routed netlists with delays at SS only (late values),
so the fastest clock and data paths were never run. ``scripts/check_alignment.py`` now runs
a second timed simulation with the early delays of the FF corner. The timer writes that SDF
from the DEF and the sign-off run's ``FF.spef`` in a session with the FF libraries alone, and
the simulator annotates its minimum values. The bench, traffic, watched pins and limits are
those of the SS run. ``make check-alignment``, and so ``make signoff``, now run both corners.

The new run was made on run 10's layouts of both levels, from the same build, with one
zero-delay seed and the FF run (``--seeds 1 --timed-corners FF``). Release 1.0 used the
bench in ``tb``, release 1.1 the patched copy's:

.. code-block:: text

    timed at FF: .../flow/final.def
    delays: FF, early, extracted, .../signoff/erx/parasitics/FF.spef
    seed 1: PASS
      2714 edges, 2186 held to a cadence, rises checked clk/clk_div2/clk_div4 at 3/5/5 pins: 6558/5515/2820
      pulses at offset 0/1/2/3, settled 21/24/20/19, while one is taken up 2/8/3/6, during traffic 18/10/14/18
      rise after the clk edge, ns: clk leaves 0.154 to 0.160, clk_div2 mux 0.066 to 0.066 and leaves 0.160 to 0.166, clk_div4 mux 0.066 to 0.066 and leaves 0.148 to 0.157
      traffic 186 packets in 845 flits, 18092 of 18092 payload bytes written in 310 beats, 69 register reads, 38 commands
    PASS: 2 runs

The ECO level printed the same lines with its own layout and parasitics. Both levels passed.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` leaves (ns)
     - ``clk_div2`` leaves (ns)
     - ``clk_div4`` leaves (ns)
     - Payload bytes
   * - SS, late (run 10)
     - 0.253 to 0.263
     - 0.266 to 0.273
     - 0.249 to 0.259
     - 18,092 of 18,092
   * - FF, early
     - 0.154 to 0.160
     - 0.160 to 0.166
     - 0.148 to 0.157
     - 18,092 of 18,092

The check's tests were run again on run 10's 1.0 layout (7 passed). The stuck host-data
netlist now fails at both corners, and the netlist that ignores the pulse fails all five
runs.

Unchecked
---------

- One seed at each corner. Setup and hold inside the simulation stay with the timer, and the
  cell models keep time in 10 ps steps.
- The whole check (one zero-delay seed, SS and FF) was run once more on the 1.0 layout and
  gave run 10's SS lines unchanged. On the 1.1 layout only FF was run with the changed
  script. Run 11 then ran both corners on both levels within a whole ``make signoff``.
