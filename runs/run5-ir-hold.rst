Run 5: IR drop at the event queue and hold margin
=================================================

Run 4 passed every sign-off check but the static IR drop. Run 5 changes the power grid
and the hold margin of the flow, and takes the placed block again through the tree,
routing and fill to GDS. It was judged by the sign-off command's ``ir`` and ``slack``
checks alone (``signoff run --only``, with ``-D flow=`` pointing at the trial folder).

Where the drop accumulated
--------------------------

Run 4 failed one item:

.. code-block:: text

    fail drop/VDD: 3.3044 % (at most 2), 23.1 mV at u_cmd_event/u_event_queue/u_queue_high/u_macro (261.4, 56.832)

The sign-off run writes the current of every grid segment and the voltage of every
instance node. ``scripts/ir_path.py`` reads both with the routed DEF, gives each segment
the resistance of its drawn width or cut count, and sums the drop by level along the
least-drop path from the worst node to M9. The estimate comes out 18% (VDD) and 32%
(VSS) above the reported drop, so the split is a guide and not a figure of the check.

.. list-table:: Run 4, drop along the path to the worst node (estimate, mV)
   :header-rows: 1

   * - Level
     - VDD, ``u_queue_high``
     - VSS, ``u_queue_high``
   * - M4 bar in the macro
     - 0.79
     - 0.54
   * - V4
     - 2.02
     - 2.42
   * - M5
     - 1.76
     - 0.00
   * - V5
     - 6.36
     - 5.20
   * - M6
     - 8.74
     - 0.76
   * - V6
     - 0.28
     - 0.24
   * - M7
     - 4.83
     - 6.64
   * - V7
     - 0.25
     - 0.23
   * - M8
     - 2.08
     - 0.00
   * - V8
     - 0.20
     - 0.11
   * - Path estimate
     - 27.31
     - 16.15
   * - Reported
     - 23.13 (3.30%)
     - 12.26 (1.75%)

Most of the drop lies between the macro's M4 bars and M7. The high regfile, 8.36 um wide
against the east edge, had a single M5 strap of each supply over it (the core pitch is
5.4 um), so all of its 7.9 mA went through that strap's two-cut V4 vias and then through
two-cut V5 vias into M6. M6 then ran up to 20 um to one of the M7 straps at a 21.6 um
pitch, and M8 another 18 um to the nearest M9 strap, since the last M9 pair of that pitch
stopped 20 um short of the east edge. The low regfile had two M5 straps and read 2.23%.
No other macro came near the limit: the token banks read 1.0 to 1.4% on VDD and 0.9 to
1.3% on VSS, the flow state 1.0 to 1.2%, eager and staging under 0.9%.

Fix
---

The levels that carry the drop are changed, each where the table points:

- The two regfiles get a macro grid of their own: M5 straps at 2.7 um, three of each
  supply over each macro, and M6 straps at 2.7 um that reach M7 inside the macro's halo.
  The core M5 and M6 straps stop at the halo. Every M4 bar now meets three straps, and the
  M5 to M6 current spreads over about 30 crossings a macro instead of five.
- M7, M8 and M9 of the core grid go from a 21.6 um to a 10.8 um pitch, so that M6 and M7
  runs to the next via level are at most 5.4 um, and a VDD M9 strap lies 2 um from the
  east edge. M8 and M9 carry no signals. M7 straps now take 10% of M7 instead of 5%.

The trial layout (margin 15, below) was judged by the sign-off ``ir`` check:

.. code-block:: text

    VDD  Worstcase IR drop: 9.38e-03 V   Percentage drop  : 1.34 %
    VSS  Worstcase IR drop: 5.48e-03 V   Percentage drop  : 0.78 %

.. list-table:: Trial, drop along the path to the worst node (estimate, mV)
   :header-rows: 1

   * - Level
     - VDD, ``u_queue_high``
     - VSS, ``u_queue_low``
   * - M4 bar in the macro
     - 1.07
     - 1.21
   * - V4
     - 0.30
     - 0.66
   * - M5
     - 0.11
     - 0.00
   * - V5
     - 0.38
     - 1.24
   * - M6
     - 1.29
     - 2.17
   * - V6
     - 0.15
     - 0.27
   * - M7
     - 1.56
     - 0.51
   * - V7
     - 0.14
     - 0.15
   * - M8
     - 4.16
     - 0.08
   * - V8
     - 0.08
     - 0.07
   * - Path estimate
     - 9.24
     - 6.38
   * - Reported
     - 9.38 (1.34%)
     - 5.48 (0.78%)

The V4 to M7 stack over the regfiles now carries about a third of what it did. On VDD
the largest share is M8, because the M9 strap nearest the east regfile is a VSS strap and
the VDD one lies 7.5 um west. Every other macro reads at most 0.56% on VDD and 0.49% on VSS.

Hold margin
-----------

Sign-off hold in run 4 was +5.0 ps at FF. At the chip the block is timed from its model or
flat, where hold usually reads a few picoseconds worse, so the block keeps at least 10 ps.
The flow's hold margin (``HOLD_SLACK_MARGIN``) went from 5 to 15 ps in a first trial and to
20 ps in a second, both on the same placement and grid. Routing and the sign-off extraction
took 5 to 8 ps of the margin, mostly at the eager buffer's address pins:

.. code-block:: text

    margin 15: hold/func/FF 0.0063 ns, u_place/u_diverter/written[6]$_DFF_P_/QN to u_eager_high/u_macro/addr_in[6]
    margin 20: hold/func/FF 0.014264 ns (at least 0), u_place/u_diverter/written[7]$_DFF_P_/QN to u_place/u_diverter/u_eager_high/u_macro/addr_in[7]

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Trial, margin 15
     - Run 5, margin 20
   * - IR drop VDD / VSS (sign-off)
     - 3.30% / 1.75%
     - 1.34% / 0.78%
     - same grid, not rerun
   * - Setup WNS clk, SS (sign-off)
     - +47.9 ps
     - not read
     - +56.2 ps
   * - Hold, FF, func and shift (sign-off)
     - +5.0 ps
     - +6.3 ps
     - +14.3 ps
   * - Setup WNS clk, SS (flow, after fill)
     - +36.3 ps
     - +42.0 ps
     - +45.3 ps
   * - Delay cells (HB*) and their area
     - 7,602, 460.4 um2
     - 9,172, 554.4 um2
     - 13,543, 822.6 um2
   * - Cells after routing
     - 74,722
     - not counted
     - 80,292
   * - Global route, edges over the adjusted capacity
     - 264
     - 182
     - 205
   * - Router DRC, antenna
     - 0, 0
     - 0, 0
     - 0, 0

All three had no global-route overflow against the real capacity. Most delay cells sit on
scan inputs, where the chains stitched by location join neighbouring flops with short wires.
The 5,941 delay cells added over run 4 take 362 um2, and the cell area grew by 298 um2
(2.4%) to 12,796 um2, a final utilization of 61.0% against 60.4%. The IR figures
of the trial carry over to run 5, whose grid is the same, and the whole sign-off run on the
build from a clean checkout measures them again.
