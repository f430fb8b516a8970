Run 1: sign-off timing against the flow
=======================================

Run 1 was the first layout to reach a GDS. We ran the sign-off command's timing, clock and
electrical checks on it (``--only slack,electrical,clocks``) to compare with the flow's own
figures, which were then taken in functional mode only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, extracted
     - Sign-off
   * - Setup WNS, func, SS
     - +23.4 ps
     - +32.8 ps
   * - Hold WNS, func, FF
     - +7.1 ps, in a trial of the same scripts
     - +4.7 ps
   * - Hold WNS, shift, FF
     - not timed
     - -17.5 ps
   * - Pins over the slew limit
     - none seen
     - 27 at SS, in both modes
   * - Ports with no buffer
     - not checked
     - 155

Setup and functional hold agree to within 10 ps, with the flow on the safe side for setup.
The clock check did not finish: its port audit ran past the 60 minute time-out, and the
sign-off configuration now allows it twice that.

Failures
--------

Shift-mode hold failed on one path, from a phase register on the root net to the register
that announces the next ``clk_div4`` edge:

.. code-block:: text

    Startpoint: u_clock_reset/plan_phase[0]$_DFF_P_
    Endpoint: u_clock_reset/div4_rise_in2$_DFF_P_
       0.0096 ^ u_clock_reset/plan_phase[0]$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_R)
       0.2162   data arrival time
       0.2293 ^ u_clock_reset/div4_rise_in2$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      -0.0175   slack (VIOLATED)

In shift mode the core tree starts from the ``scan_clk`` pin at the north-west corner, which
reaches the clock muxes about 100 ps after the ``clk`` pin reaches the root registers. The
flow had padded this path for functional mode only.

The slew failures were all on the scan enable's buffer tree:

.. code-block:: text

    rebuffer180/A                           0.320000    0.390701   -0.070701 (VIOLATED)
    u_cmd_event/u_registers/g_context[9].base_low[23]$_SDFFE_PP0P_/SE    0.320000    0.390508   -0.070508 (VIOLATED)

Both modes hold ``scan_en`` constant by case analysis, so the flow's timer gave that tree no
slews and design repair passed it by. The sign-off timer reports them.

The port check wants a buffer between every switching port and its logic. Ports with hold
buffers already had one; the other 155 did not.

Fixes
-----

- The flow now times both modes after the tree. Shift mode gets two scenes of its own, SS
  and FF, and every repair sees all four.
- The scan clock's feed to the muxes had been sized as data by placement (an ``HB1xp67``
  delay cell with a slew over 500 ps at SS once shift mode was timed). Its buffers and
  inverters now take clock cells and are held from repair.
- Before design repair the flow lifts the case analysis on ``scan_en`` and sets a false path
  from it, so that its tree is repaired for slew but not timed.
- ``buffer_ports`` puts a ``BUFx2`` on every port before the tree.

With these, run 2 on the same placement reached +24.9 ps of setup slack and +6.2 ps of hold
slack in all four scenes, with no slew or capacitance violation in either mode.
