Run 4: whole sign-off run
=========================

Run 4 is run 3 with one change to the clock root, taken again from synthesis to GDS and
through the whole sign-off command (``make signoff-run`` with ``--record``, eight jobs,
77 minutes).

Clock root
----------

Run 3 failed two items of the clock check:

.. code-block:: text

    fail tree/func: clk: drives 9 registers with no tree between
    fail port_skew/func/SS/clk: 0.22272 ns (at most 0.05), u_clock_reset/align_sample$_DFF_P_/CLK at 0.02117, mean 0.2439

The flow had taken all nine registers on the root net off the tree, but only the two
dividers need to be there. ``align_sample`` captures ``clk_align``, a port timed against the
core registers' mean arrival, so it must sit on the core tree. The phase registers between
the two have no such need either.

Run 4 keeps only the two divider registers off the tree and gives them a ``BUFx4`` of their
own on the root net. The other seven registers are balanced with the core registers. The
dividers now see about 35 ps at SS, 10 ps more than before, and the divided clocks moved
with them:

.. list-table::
   :header-rows: 1

   * - Clock (SS, late, ps)
     - Run 3 min / mean / max
     - Run 4 min / mean / max
   * - clk
     - 256 / 266 / 283
     - 254 / 264 / 282
   * - clk_div2
     - 281 / 287 / 290
     - 285 / 289 / 292
   * - clk_div4
     - 257 / 262 / 266
     - 260 / 265 / 270

Verdict
-------

The sign-off command found no failing check of the layout. Its verdict was still FAIL,
because the pending rows for the two clock items and for the record now cover nothing, and
the IR drop stays open:

.. code-block:: text

    FAIL  clocks       16 of 18 items passed, 4571 s
            fail pending/tree/*: nothing fails under the pending row erx:clocks:tree/*: remove the row
            fail pending/port_skew/*: nothing fails under the pending row erx:clocks:port_skew/*: remove the row
    OPEN  ir           1 of 2 items passed, 3291 s
            fail drop/VDD: 3.3044 % (at most 2), 23.1 mV at u_cmd_event/u_event_queue/u_queue_high/u_macro (261.4, 56.832)
    SIGNOFF FAIL erx (not signed off): 26 passed; failed: clocks, record; open: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - Setup WNS, SS
     - +36.3 ps
     - +47.9 ps
   * - Hold WNS, all corners and modes
     - +5.8 ps
     - +5.0 ps
   * - Mean register arrival clk / clk_div2 / clk_div4, SS
     - 264 / 289 / 265 ps, late
     - 243 / 270 / 247 ps, midway
   * - Worst port register skew, clk, SS
     -
     - 10.1 ps (at most 50)
   * - Largest clock pin slew, TT
     -
     - 33.9 ps (at most 60)
   * - Power
     -
     - 111.2 mW
   * - Wire length
     -
     - 762,436 um

The run was made with ``--record``, which wrote ``runs/signoff.csv``.

IR drop
-------

The drop is local to the event queue. The 554 supply pins more than 2% below the rail in
run 4 all lie between x 243 and 262 um and y 55 and 63 um, on and between the two
``fakeregfile_64x64`` macros, which the sign-off charges 2 mW each. Their supply pins are
horizontal M4 bars, and only the M5 straps at 5.4 um pitch reach them: one VDD strap crosses
``u_queue_high`` and two cross ``u_queue_low``.

A trial on the run 4 layout, in our own static analysis with default activity and the
2 mW on each macro, gave 16.3 mV of drop as built and 12.0 mV with extra M5 straps every
1.08 um over the two macros, joined to M6. That is a quarter less, which alone would not
bring the sign-off's 23.1 mV under 14 mV. The grid over the event queue needs more than
M5, such as straps on M6 and M7 there as well, or the macro pair moved away from the east
edge. This belongs to the power grid script and was not tried further.
