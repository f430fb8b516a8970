Release 1.2: diagnosis of the delay cells of release 1.1
========================================================

Release 1.1 (run 11's build, the same layout as run 10) carries 13,543 delay cells (``HB*``),
17% of its 80,922 placed cells. Before any change, ``scripts/hold_cells.py`` (``make
eco2-diagnosis``) sorted every one of them on the 1.1 final database. It groups the cells into
strings below one driver, times the worst hold path through each string's loads at FF in a
session of its own for each mode, with sign-off's extracted parasitics of 1.1, and takes the
power of each cell from the 1.1 sign-off run's workload power report.

What the cells are
------------------

Hold repair names its cells ``hold*``. Of the 13,543 delay cells, 11,720 are such hold cells.
The other 1,823 are cells that the 1.0 flow sized down to the same small cell for other reasons:
1,182 are the port buffers of the block's inputs and outputs (``input*``, ``output*``), which
hold repair sized from ``BUFx2`` (0.073 um2) down to ``HB1xp67`` (0.058 um2), 638 are setup and
slew buffers (``rebuffer*``, ``load_slew*``), and three are cells of the 1.1 netlist. A port
buffer cannot go, since every port that switches needs one, and a setup or slew buffer isolates
a load that a path or a slew limit needs isolated. Neither is a hold cell, so the recovery
leaves them as they are.

The hold cells by the path they serve (``without`` is the worst hold slack at sign-off's bar
if the string were taken out, its delay subtracted; ``skew`` is the capture flop's mean clock
arrival less the launch flop's, at FF):

.. list-table::
   :header-rows: 1

   * - Class
     - Strings
     - Cells
     - Area (um2)
     - Power (uW, share)
     - Without (median, least; ps)
     - Skew (median, most; ps)
     - Needed at 0 ps
   * - Scan link, either mode
     - 9,835
     - 10,127
     - 604.9
     - 144.8 (0.19%)
     - +12.4, -13.9
     - +0.2, +20.5
     - 86 strings
   * - Macro pin
     - 743
     - 758
     - 47.8
     - 228.5 (0.30%)
     - +6.1, -25.4
     - not a flop pair
     - 264 strings
   * - Path from or to a port
     - 430
     - 675
     - 53.9
     - 57.7 (0.08%)
     - -33.7, -39.3
     - not a flop pair
     - 265 strings
   * - Internal functional path
     - 153
     - 160
     - 9.7
     - 2.8 (0.004%)
     - +21.3, -1.9
     - -1.8, +10.4
     - 1 string
   * - Port buffers (not hold cells)
     -
     - 1,182
     - 69.0
     - 209.9 (0.28%)
     -
     -
     -
   * - Setup and slew buffers (not hold cells)
     -
     - 641
     - 37.4
     - 89.0 (0.12%)
     -
     -
     -

Shares are of the 75.2 mW that the power report gives the instances. The launch and capture
arrivals of scan links and internal paths are about 160 ps at FF on both sides.

Causes
------

- Scan links. 9,749 of the 9,835 strings would keep hold at 0 ps without their cells: with the
  flops of a link on one clock leaf, a link's slack at no skew is 27.4 ps (median) and 20.1 ps
  at the first percentile, from the 9,860 links of 1.1 whose scan input hangs straight on the
  flop ahead (``scripts/scan_order.py``). They were needed only for the flow's margin of 20 ps,
  where links joined neighbouring flops on different leaves. The other 86 need a cell because
  the capture leaf arrives up to 20.5 ps after the launch leaf. A chain order that links
  later leaves to earlier ones needs neither.
- Macro pins. The fakeram views ask for 50 ps of hold at every pin, against a flop's clock to
  output of about 40 ps at FF, so 264 strings are needed at 0 ps. The other 479 serve only the
  margin.
- Port paths. The port budgets count from the mean clock arrival, so a short path from an input
  port to its register has hardly any delay; 265 of the 430 strings are needed at 0 ps and most
  of the rest for the block's 10 ps for the top.
- Internal paths. Nearly all (152 of 153) strings keep hold without their cells; they come from
  the flow's margin of 20 ps and its pessimism with both corners loaded (below).

The flow against sign-off
-------------------------

With sign-off's parasitics of 1.1 read, the ECO's own session at the fast corner alone gives
the same hold as sign-off on internal paths (``scripts/compare_hold.py``, endpoints under 30 ps):
the median difference is 0.00 ps and the largest 0.80 ps, in both modes. On port paths it
differs by a constant offset, 3.1 ps lower than sign-off in functional mode and 4.5 ps higher
in shift mode. The 1.0 and 1.1 flows repaired hold with both corners loaded, where a divided
clock takes the slow corner's latency up to its divider at the fast corner too; that session's
worst hold on 1.1 read 12.3 ps against sign-off's 13.6 ps.

Goals of release 1.2
--------------------

Derived from the table above and from the ECO trials' netlist edits (record of the release
1.2 ECO trials), before the release run, and set in ``signoff/erx_eco2.toml``:

- Delay cells left: the 1,823 port, setup and slew buffers stay, and so do the port path
  cells that the port margin keeps and the macro pin cells needed at 0 ps, about 1,000 hold
  cells. The 2,000 aimed at is therefore reached in hold cells, not in delay cells: the port
  buffers alone are 1,182 of them.
- ``cells_removed``: at least 10,000, the scan link cells that the new order frees less the
  links left short, and at most the 11,720 hold cells.
- ``cells_added``: at most 400, a hold cell for each of about 190 links short of the margin,
  cells at ends under their margins, buffers on long links and setup buffers.
- ``cells_moved``: at most 10, since the released cells are locked while the new ones are
  legalized.
- ``nets_rerouted``: at most 33,000. Each of about 18,800 relinked scan inputs changes the net
  of the flop ahead and the net it leaves, and each removed cell joins two nets; trial 2
  rerouted 30,565.
- ``cell_area_um2``: at most 12,300, 1.1's 12,843.8 um2 less about 600 um2 of removed cells.
- ``power_mw``: at most 111.0, 1.1's 111.21 mW less the removed cells' own power of about
  0.24 mW in the 1.1 workload.
