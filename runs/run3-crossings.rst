Run 3: crossing report
======================

Every clock pair among the three functional clocks, as timed on the routed layout of run 3. No pair is cut by a false path or a clock group, and no multicycle path is set. clk_div2 and clk_div4 have no paths between them.

.. Written by scripts/crossing_report.py from build/flow/final.def and constraints/erx_func.sdc.

Clocks are propagated and parasitics are extracted, build/signoff/erx/parasitics/SS.spef (SS) and extracted, build/signoff/erx/parasitics/FF.spef (FF).

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Setup endpoints (SS)
     - Worst setup slack (ps)
     - Hold endpoints (FF)
     - Worst hold slack (ps)
   * - clk
     - clk
     - 39253
     - 56.1
     - 39253
     - 5.9
   * - clk
     - clk_div2
     - 684
     - 231.6
     - 684
     - 17.7
   * - clk
     - clk_div4
     - 14
     - 171.8
     - 14
     - 23.7
   * - clk_div2
     - clk
     - 3004
     - 110.6
     - 3004
     - 39.2
   * - clk_div2
     - clk_div2
     - 2182
     - 441.9
     - 2182
     - 12.9
   * - clk_div2
     - clk_div4
     - 0
     - none
     - 0
     - none
   * - clk_div4
     - clk
     - 207
     - 134.5
     - 207
     - 20.0
   * - clk_div4
     - clk_div2
     - 0
     - none
     - 0
     - none
   * - clk_div4
     - clk_div4
     - 612
     - 1688.9
     - 612
     - 12.4
