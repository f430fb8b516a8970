Run 12: release 1.2 from a clean checkout
=========================================

Run 12 built release 1.2 from a clean clone with ``build/`` empty. ``make eco2-layout`` at
commit ``367892d`` built the three layouts in a chain: release 1.0 from synthesis to GDS, the
release 1.1 ECO on it, and the release 1.2 recovery ECO on that. The 1.0 and 1.1 final DEFs
equal run 11's byte for byte (SHA-256 ``bcddfb3a...`` and ``38082787...``). A second build of
the 1.2 stage on a copy of the same 1.1 database gave the same routed database, DEF, netlist
and list of changes. The hand-off views of 1.2 were then built and committed (``4a1e88e``), and
``make signoff-eco2 SIGNOFF_ARGS=--record`` ran the hand-off views again, the frozen
exceptions' check, the whole sign-off run of ``signoff/erx_eco2.toml``, the own scripts on the
ECO layout, the hand-off checks and the comparison of the flow's hold with sign-off's.

The ECO
-------

From the stage's log:

.. code-block:: text

    eco2: start, 87825 cells, 13543 delay cells, hold 12.287647247314453
    eco2: 29 buffers on scan links over 30 um
    eco2: 19048 scan inputs relinked, 18810 of them to another flop, 10068 delay cells of old links removed
    eco2: 384 functional delay cells removed; 446 strings on port paths judged at the port margin
    eco2: repaired, hold 8.019523620605469
    eco2: 7 delay cells on ends of port paths
    eco2: setup 14.318450927734375 at the hold stage's end
    eco2: setup 18.462615966796875 after repair
    eco2: cells added 125, removed 10452, resized 2, moved 0

The scan order left 189 links short of the 8 ps margin, which hold repair mended with one cell
each. The setup stage found slew over the limit on a few long nets, among them the net from
``scan_in[6]`` to the first flop of chain 6, from which the ECO had taken a hold cell, and its
repair put a delay cell on that net and sized the port buffer down.

The delay cells of 1.2, sorted as in the diagnosis of 1.1 (``scripts/hold_cells.py`` on the
1.2 layout with run 12's parasitics and power):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 cells
     - 1.2 cells
     - 1.2 area (um2)
     - 1.2 power (uW)
     - Why they stay
   * - Scan link
     - 10,127
     - 82
     - 4.9
     - 0.5
     - links of the new order short of the margin
   * - Macro pin
     - 758
     - 541
     - 35.1
     - 161.5
     - the fakeram views' 50 ps hold; 286 strings are needed at 0 ps
   * - Path from or to a port
     - 675
     - 652
     - 52.6
     - 55.7
     - the block's 10 ps for the top; 267 strings are needed at 0 ps
   * - Internal functional path
     - 160
     - 81
     - 5.6
     - 5.0
     - under the internal margin without them
   * - Port buffers
     - 1,182
     - 1,182
     - 69.0
     - 209.6
     - every switching port needs its buffer
   * - Setup and slew buffers
     - 638
     - 640
     - 37.4
     - 88.2
     - kept as released; the setup stage added one and sized a port buffer to the same cell
   * - Other: cells of the 1.1 netlist, hold cells at port path ends
     - 3
     - 10
     - 0.6
     - 1.1
     - the 1.1 ECO's three, and seven at ends that the edits took under the port margin
   * - All delay cells
     - 13,543
     - 3,188
     -
     -
     -

Hold cells went from 11,720 to 1,363 (the 1,356 ``hold*`` cells above and the seven at port
path ends), under the 2,000 aimed at. Delay cells went from 13,543 to 3,188, because the 1,822
port, setup and slew buffers are the same small cell and stay.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 10)
     - 1.2 (run 12)
   * - Delay cells (hold cells)
     - 13,543 (11,720)
     - 3,188 (1,363)
   * - Placed cells, cell area
     - 80,922, 12,843.8 um2
     - 70,595, 12,228.2 um2
   * - Power on the workload
     - 111.21 mW
     - 110.96 mW
   * - Setup slack, SS
     - +30.5 ps
     - +33.9 ps
   * - Hold slack, FF
     - +13.6 ps
     - +6.4 ps (eager buffer address pin)
   * - Worst hold on a port path, FF
     - +16.5 ps (func, ``scan_in[6]``), +19.8 ps (shift, ``rx_sop``)
     - +19.9 ps (shift, ``axil_awaddr[13]``), +21.9 ps (func, ``rx_valid``)
   * - IR drop VDD / VSS
     - 1.34% / 0.78%
     - 1.34% / 0.78%
   * - Wire length
     - 753,042 um
     - 728,839 um
   * - Router DRC, kit DRC, LVS
     - clean
     - clean
   * - Scan link length (flop to flop, Manhattan)
     - 69.4 mm
     - 49.6 mm

The sign-off run
----------------

``make signoff-eco2`` took 74 minutes with eight jobs. Its memory use peaked near 28 GB on
this machine while other runs shared it, which leaves no room for a second whole run beside
it.

.. code-block:: text

    PASS  frozen       8 of 8 items passed, 2609 s
            note: logic: frozen.except allows 18810 changes
            note: placement: frozen.except allows 10452 changes
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS erx_eco2: 30 passed; not applicable: antenna, levels, faults, record

The frozen figures were 125 cells added, 10,452 removed, 2 resized, 0 moved and 30,482 nets
rerouted, and the goals held: power 110.96 mW against at most 111.0 mW, cell area
12,228.2 um2 against at most 12,300 um2. Coverage (98.7% of lines, 96.7% of branches) and
mutants (96.7% and 95.0%) are those of the 1.1 sources, which 1.2 shares. The worst hold
paths at FF:

.. code-block:: text

    internal  +6.4 ps  u_place/u_diverter/written[6]$_DFF_P_/QN to u_place/u_diverter/u_eager_high/u_macro/addr_in[6]
    port      +19.9 ps u_cmd_event/u_axil_slave/write_address[11]$_DFFE_PP_/D from axil_awaddr[13] (shift)
    port      +21.9 ps u_receive/u_link_rx/flit_valid$_SDFF_PP0_/D from rx_valid (func)

Own scripts and hand-off checks
-------------------------------

All passed on the 1.2 layout:

- Clock trees: ``clk`` 260.3 to 303.6 ps at SS (skew 43.2 ps), ``clk_div2`` 279.6 to 290.2 ps,
  ``clk_div4`` 263.3 to 286.5 ps, crossing pairs within 24.4 ps.
- Crossings: every path among the three clocks timed, worst hold within ``clk`` 6.4 ps,
  within ``clk_div2`` 8.9 ps, within ``clk_div4`` 15.5 ps.
- SLVT share 5.9%, utilization 59.7%.
- Alignment: three seeds at zero delay, one with the SS delays (divided leaves 0.250 to
  0.273 ns after ``clk``) and one with the FF delays (0.149 to 0.166 ns), 18,092 of 18,092
  payload bytes written in each timed run.
- Scan shift: chains of 3,129, 3,129, 3,128, 3,128, 3,128, 3,128, 751 and 234 flops, 256 bits
  shifted through each, 19,755 flops.
- Hand-off: the abstract equals 1.0's byte for byte and passes ``check_lef.py``, the pin file
  passes, the scan chain listing matches the hand-off netlist, and the example top agrees
  with the flat run within 1.82 ps (setup) and 1.24 ps (hold).

The flow against sign-off on 1.2 (``make eco2-hold-comparison``): internal endpoints read at
most 5.75 ps above sign-off (99% within 2.71 ps), port endpoints in shift mode at most
7.80 ps, both inside the margins of 8 and 19 ps that trial 2 set.

Not run
-------

The release run (``signoff run signoff/erx_eco2.toml --release``) and one ``make signoff``
of the three levels side by side were not run, so release 1.2 is built and passes its whole
sign-off run but is not released, and the wall time of the three-level command is not known.
Run 12 rebuilt the 1.0 and 1.1 layouts unchanged but did not repeat their sign-off runs.
