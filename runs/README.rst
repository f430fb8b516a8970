Layout runs
===========

Each run takes the placed block through clock trees, global and detailed routing and fill to
the GDS (``make signoff`` runs the same stages from synthesis on). Timing figures are the
flow's own after fill, on extracted parasitics: setup at SS in functional mode, and the worst
hold of the FF scenes. Area is the standard cell and macro area. The core is 263.5 by 164.2 um
in runs 3 to 6 and the macros take 13,412 um2 of it. Clock figures are in the run notes.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS clk / clk_div2 / clk_div4 (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Notes
   * - 1
     - GDS
     - +23.4 / +39.8 / +218.2
     - 0
     - +4.7 functional, -17.5 shift (sign-off)
     - 0
     - 0
     - 26,370
     - :doc:`clock-trees`, :doc:`run1-timing`
   * - 2
     - GDS
     - +24.9 / +66.6 / +206.4
     - 0
     - +6.2
     - 0
     - 0
     - 26,214
     - :doc:`run1-timing`
   * - 3
     - GDS, whole sign-off
     - +37.2 / +240.8 / +178.0
     - 0
     - +6.1
     - 0
     - 0
     - 26,157
     - :doc:`run3-sign-off`
   * - 4
     - GDS, whole sign-off
     - +36.3 / +300.1 / +187.8
     - 0
     - +5.8
     - 0
     - 0
     - 26,111
     - :doc:`run4-sign-off`
   * - 5
     - GDS, sign-off ``ir`` and ``slack``
     - +45.3 / +186.1 / +186.5
     - 0
     - +12.6 (+14.3 sign-off)
     - 0
     - 0
     - 26,409
     - :doc:`run5-ir-hold`
   * - 6
     - GDS, whole sign-off, release
     - +45.3 / +186.1 / +186.5
     - 0
     - +12.6 (+14.3 sign-off)
     - 0
     - 0
     - 26,409
     - :doc:`run6-release`
   * - 7
     - GDS, whole sign-off from a clean checkout, release
     - +45.3 / +186.1 / +186.5
     - 0
     - +12.6 (+14.3 sign-off)
     - 0
     - 0
     - 26,409
     - :doc:`run7-clean-signoff`
   * - ECO trials
     - ECO stage on an earlier 1.0 layout
     - see the record
     -
     -
     -
     -
     -
     - :doc:`eco1-trials`
   * - 8
     - release 1.1 ECO on run 7's layout, GDS, whole sign-off
     - +23.9 (clk, flow)
     - 0
     - +12.2 (+14.1 sign-off)
     - 0 (1 edge before repair)
     - 0
     - 26,456
     - :doc:`run8-eco1`
   * - 9
     - run 8 with new flops on flop leaves, GDS, whole sign-off
     - +15.6 (clk, flow)
     - 0
     - +12.2 (+13.6 sign-off)
     - 0 (2 edges before repair)
     - 0
     - 26,456
     - :doc:`run8-eco1`
   * - 10
     - release 1.1 from a clean checkout: 1.0 to GDS, then the ECO on it, whole sign-off of both, release run
     - +15.6 (clk, flow; 1.0 level +45.3)
     - 0
     - +12.2 (+13.6 sign-off)
     - 0 (2 edges before repair)
     - 0
     - 26,456
     - :doc:`run10-release11`
   * - 11
     - run 10 again from a clean checkout, with the alignment check at FF
     - +15.6 (clk, flow; 1.0 level +45.3)
     - 0
     - +12.2 (+13.6 sign-off)
     - 0 (2 edges before repair)
     - 0
     - 26,456
     - :doc:`run11-clean-signoff`
   * - 1.2 diagnosis
     - delay cells of run 11's 1.1 layout sorted by the path they serve
     -
     -
     -
     -
     -
     -
     - :doc:`eco2-diagnosis`
   * - 1.2 trials
     - release 1.2 recovery ECO on run 11's 1.1 layout, three trials to GDS
     - see the record
     -
     -
     -
     -
     -
     - :doc:`eco2-trials`
   * - 12
     - release 1.2 from a clean checkout: 1.0, the 1.1 ECO and the 1.2 ECO to GDS, whole
       sign-off of 1.2
     - +18.6 (clk, flow; 1.1 level +15.6)
     - 0
     - +8.0 (see the record for sign-off)
     - 0
     - 0
     - 25,841
     - :doc:`run12-release12`
   * - 13
     - release 1.2's release run: the three levels from a clean checkout, whole sign-off of
       1.1 and 1.2 one at a time (side by side ran out of memory), ``make handoff`` and
       ``--release`` for 1.2
     - +18.6 (clk, flow; 1.1 level +15.6)
     - 0
     - +8.0 (+6.4 sign-off, ports +19.9)
     - 0
     - 0
     - 25,841
     - :doc:`run13-release12`
   * - 14
     - ``make signoff`` of the three levels in one piece from a clean checkout on a new
       machine: 1.0 and 1.1 levels pass, the 1.2 level's run ended unfinished by the
       session's stop; pytest missing on the new machine
     - +18.6 (clk, flow; 1.1 level +15.6)
     - 0
     - +8.0 (layouts equal run 13's)
     - 0
     - 0
     - 25,841
     - :doc:`run14-make-signoff`
   * - 15
     - ``make signoff`` of the three levels in one piece from a clean checkout on a new
       machine (all three levels pass, 2 h 18 min), ``make handoff`` and ``--release`` for 1.2
     - +18.6 (clk, flow; 1.1 level +15.6)
     - 0
     - +8.0 (+6.4 sign-off, ports +19.9)
     - 0
     - 0
     - 25,841
     - :doc:`run15-make-signoff`

   * - 16
     - release 1.3: two ECO trials on the 1.2 database (not converged), then a new layout
       with five-line staging queues, whole sign-off stopped after 24 checks had passed
     - +51.2 / +165.2 / +173.4
     - 0
     - +8.0 (flow, FF)
     - 0
     - 0
     - 26,781
     - :doc:`run16-release13`
   * - 17
     - release 1.3 with six-line queues: ``make signoff`` from a clean checkout, whole
       sign-off (28 passed, the power goal missed), own checks in part
     - +30.9 / +202.5 / +158.5
     - 0
     - +8.0 (+6.8 sign-off)
     - 0
     - 0
     - 27,017
     - :doc:`run17-release13`
   * - 18
     - release 1.3 with clock-gated queue entries: ``make signoff`` from a clean checkout,
       whole sign-off (28 passed, the area goal missed), own checks, hand-off checks
     - +71.1 / +166.8 / +187.6
     - 0
     - +7.9 (+4.8 sign-off)
     - 0
     - 0
     - 26,844
     - :doc:`run18-release13`
   * - 19
     - release 1.4, credits held one cycle in four: layout in the working tree's build, whole
       sign-off (28 passed, the area goal missed), own checks
     - +34.4 (flow, worst of the three clocks)
     - 0
     - +8.1 (+5.8 sign-off)
     - 0
     - 0
     - 26,717
     - :doc:`run19-release14`

Run 19 built release 1.4 in the working tree's build folder, not from a clean clone. Runs 17
and 18 built release 1.3 from a clean checkout: the release 1.0 flow on the 1.3 RTL
with the hold recovery as its last stage, one level. Each passed every check of the limits
and missed one of its own goals, run 17 the power goal and run 18, with clock-gated queue
entries, the area goal. Run 16 tried the release as an ECO on the 1.2 database and then laid
out a first form of it. Runs 1 to 15 are releases 1.0 to 1.2, built at commit ``ca76801``.
Run 15 ran the committed ``make signoff`` in one piece on another new machine and finished all
three levels (29, 30 and 30 checks passed, layouts equal run 14's) in 2 h 18 min, then the
release run of 1.2 on the same build.
Run 14 ran the committed ``make signoff`` in one piece on a new machine: layouts equal run
13's, the 1.0 level's whole run passed again (29 checks), the 1.1 level's too (30), and the
two levels took 15 minutes of layout and about 70 minutes each.
Run 13 built the same three layouts again from a clean checkout and gave the release run of
1.2; its 1.1 and 1.2 sign-off figures equal runs 10 and 12. Run 12 built the three levels from a clean checkout. Its 1.0 and 1.1 layouts equal run 11's
byte for byte, and a second build of its 1.2 ECO from the same 1.1 database gave the same
routed database. Its hold figure is that of the ECO's own session at FF alone; the final
stage's session of both corners reads the same 8.0 ps.

Runs 1 and 2 used the netlist of the first placement (60,797 cells after synthesis). Runs 3
to 6 were rebuilt from synthesis on the RTL with eight contexts (60,663 cells, with the two
tie cells). Runs 6 and 7 are run 5's flow, built from a clean checkout with ``build/`` empty,
and gave the same layout. Runs 8 and 9 are the functional ECO of release 1.1 on run 7's
routed database; their clock columns other than ``clk`` are in their record. Run 10 built both
levels from a clean checkout and gave run 7's layout and then run 9's. The timed alignment
simulation at FF was added later and run on run 10's layouts (:doc:`run10-alignment-ff`), and
run 11 repeated run 10 with it and gave the same layouts and figures. Overflow is the
global router's, and DRC counts the router's own check after fill. The antenna check ran
clean in every run.

The GDS merge stops when a placed cell has no layout, unless its name is allowed to be empty.
It failed as it should on run 4's DEF with the platform's usual pattern ``fakeram.*``, which
leaves out ``fakeregfile_64x64``, and with only the RVT cell library given (184 cells
without layout). The flow allows ``fake.*``.
