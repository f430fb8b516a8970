# Challis-ERX

Challis-ERX is the expected-receive placement engine of one port of a 200 Gb/s
host fabric adapter. It takes 256-bit flits from the link, checks each packet
header against the sequence state of its flow and the page descriptor of its
token, and writes the payload straight into host memory as 64-byte lines.
Packets that fail a check go to their receive context's eager ring. The block
is one flat level, `erx`, in ASAP7 at 1.0 GHz, with 16 SRAM macros and on-block
2:1 and 4:1 clocks, in two modes (`func`, `shift`).

![Routed layout](doc/images/erx_layout.png)

The picture is the routed block (`make final-picture readme-picture`); macros
are green, M5 to M7 wiring pink and blue.

**Status: release 1.2 released (runs 13 and 15); release 1.1 signed off, on top of release 1.0.1.**
Release 1.2 is release 1.1's function on a recovered layout: a second ECO on the routed 1.1
database orders the scan chains anew and removes the hold cells that the new chains and the
block's hold margins no longer need. Against 1.1 (run 10) it has 10,327 fewer placed cells
(70,595), hold cells 11,720 to 1,363, delay cells 13,543 to 3,188, cell area 12,843.8 to
12,228.2 um2, workload power 111.21 to 110.96 mW and wire 753,042 to 728,839 um, with setup
+33.9 ps, hold +6.4 ps inside the block and +19.9 ps on port paths, IR drop 1.34% and DRC
clean, as before. Run 15 ran `make signoff SIGNOFF_ARGS=--record` in one piece from a clean
clone of commit `7a42c84` with `build/` empty and an empty `HOME`, on a new machine: the three
layouts equal runs 11 to 14 byte for byte, and every level passed its whole sign-off run, own
scripts and hand-off checks (`SIGNOFF PASS erx: 29 passed`, `SIGNOFF PASS erx_eco1: 30
passed`, `SIGNOFF PASS erx_eco2: 30 passed; not applicable: antenna, levels, faults, record`)
in 2 h 18 min; on the same build `make handoff` for 1.2 gave views equal to the committed ones,
and `signoff run signoff/erx_eco2.toml --release` gave `SIGNOFF PASS erx_eco2: 31
passed; not applicable: antenna, levels, faults`, 2 h 53 min after the start (runs/: run 15).
Run 13 had given the first release run of 1.2 (`SIGNOFF PASS erx_eco2: 31 passed; not
applicable: antenna, levels, faults`) on the same layout, from a clean clone of commit
`a4d925b`, with the levels' sign-off runs finished one at a time after two side-by-side
attempts ran out of the machine's 48 GB; `make signoff` now runs them one after another.
Run 14 finished the 1.0 and 1.1 levels of one `make signoff` and showed that a new machine
lacked pytest, which the `python-deps` step now installs.

Release 1.1: one `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of commit `9357d7d` with `build/` empty built both
levels (run 10): release 1.0 to GDS gave `SIGNOFF PASS erx: 29 passed`, the release 1.1 ECO on
that routed database gave `SIGNOFF PASS erx_eco1: 30 passed; not applicable: antenna, levels,
faults, record`, and every own script and hand-off check passed on both. `make handoff` for
1.1 and `signoff run signoff/erx_eco1.toml --release` on that build then gave
`SIGNOFF PASS erx_eco1: 31 passed; not applicable: antenna, levels, faults`. Run 11 repeated
that `make signoff` on a clean checkout of commit `5975f2b`, whose alignment check also runs
the layouts with their early delays at FF, and gave the same layouts, verdicts and figures,
with every own script passing on both levels. Release 1.0.1 is run 7 (commit `f44786b`, `SIGNOFF PASS erx: 30 passed` in
its release run), which builds the hand-off views from the flow's own extraction ahead of
the sign-off run, as release 1.0 did not; run 10 rebuilt the same layout and views. RTL of release 1.0 is frozen at
commit `a90ca39` (NUM_CONTEXTS 8). The core is fixed at 263.52 x 164.16 um (die 267.84 x
168.48 um, 45,126 um2) and starts at 54.3% utilization (the specification, Floorplan, RTL
freeze).

Release 1.1 adds `RING_DISCARDS` at 0x0028, reads `ID` as 0x45525802 (low byte: revision)
and writes an open line shared with a held packet within `flush_cycles`, which release 1.0
did not (interface specification). It is one functional ECO on the routed 1.0 database, with
the RTL, model and bench changes as patches in [eco/eco1](eco/eco1) and its own sign-off
configuration, `signoff/erx_eco1.toml`, with the same limits and a frozen table (runs 8 to
10). The ECO added 677 cells, removed 242, moved 6 and resized 22, and rerouted 1,669 nets.
Its abstract equals release 1.0's byte for byte; its timing models differ where the ECO
changed paths behind ports (integration notes, Release 1.1).

Release 1.2 keeps the function, the registers and `ID` (0x45525802) of 1.1. The ECO
(`flow/eco2.tcl`, `flow/eco2_setup.tcl`, settings in `flow/eco2_settings.mk`) relinks 18,810
scan inputs in an order taken from the layout's clock arrivals at FF (`scripts/scan_order.py`),
removes 10,452 hold cells, adds 125 cells (hold cells on 189 links short of the margin and at
ends under it, 29 buffers on scan links over 30 um, setup buffers) and moves none. Hold is
judged in a session of the fast corner alone, at 8 ps on internal paths and 19 ps on port
paths, the specification's bar and the block's 10 ps for the top plus the flow's largest
error against sign-off. Its sign-off configuration is `signoff/erx_eco2.toml`, with the same
limits, a frozen table against the 1.1 final database and goals derived from the diagnosis
(runs/: the 1.2 diagnosis, trials and run 12). Its abstract equals 1.0's byte for byte; its
timing models and the scan chain order change (integration notes, Release 1.2).

## Targets and results

Release 1.0.1 figures are from run 7 (commit `f44786b`, clean checkout, `build/` empty), the
own scripts on the same layout, and `signoff run signoff/erx.toml --release` on that build.
Release 1.1 figures are from run 10: both levels built by one `make signoff` from a clean
checkout of commit `9357d7d`, with the whole sign-off run of `signoff/erx_eco1.toml`, the own
scripts on the ECO layout and the release run ([runs/](runs/README.rst), records of runs 7,
8 and 9, and 10). Release 1.2 figures are from run 12, the whole sign-off run of
`signoff/erx_eco2.toml` and the own scripts on its layout, built from a clean checkout; run
13's and run 15's whole runs and release runs on the same layout gave the same figures. Port-path hold for
1.0.1 and 1.1 is read from run 11's sign-off timing on the same layouts. Run 10's 1.0 level equalled run 7 in every figure that run 7 recorded. Macro timing rests on typical-only
views and is an estimate.

| Target | Limit | 1.0.1 (run 7) | 1.1 (run 10) | 1.2 (runs 12, 13, 15) | State |
|---|---|---|---|---|---|
| Setup slack, every mode, SS, 5% OCV | >= 0 | +56.2 ps | +30.5 ps | +33.9 ps | met |
| Hold slack inside the block, every mode, FF, 5% OCV, 10 ps uncertainty | >= 0 | +14.3 ps | +13.6 ps | +6.4 ps | met |
| Hold slack on paths from or to a port, every mode, FF | +10 ps kept at the ports for the chip's skew | +15.6 ps | +16.5 ps | +19.9 ps | met |
| Insertion delay clk / clk_div2 / clk_div4 (SS) | 350 / 420 / 420 ps | 303.5 / 290.2 / 286.5 ps | 303.8 / 290.2 / 286.5 ps | 303.6 / 290.2 / 286.5 ps | met (own script) |
| Skew within clk / clk_div2 / clk_div4 (SS) | 80 ps | 43.5 / 10.7 / 23.5 ps | 43.7 / 10.7 / 23.7 ps | 43.2 / 10.6 / 23.2 ps | met (own script) |
| Port register skew (clk) | 50 ps | 26.2 ps | 26.4 ps | 26.2 ps | met |
| Static IR drop, VDD / VSS | 2% | 1.34% / 0.78% | 1.34% / 0.78% | 1.34% / 0.78% | met |
| SLVT share | 32% | 5.2% | 5.2% | 5.9% | met |
| `direct_rate_pct` / `eager_rate_pct` | 100 / 50 | 100 / 50 | 100 / 50 | 100 / 50 | met |
| `first_write_cycles` | 14 | 13 | 13 | 13 | met |
| RTL coverage, lines / branches | 90% / 90% | 98.9% / 97.1% | 98.7% / 96.7% | 98.7% / 96.7% | met |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95.0% | 96.7% / 95.0% | 96.7% / 95.0% | met |
| Equivalence, RTL check, gate-level runs | pass | pass | pass | pass | met |
| Router DRC, kit DRC, LVS | clean | clean | clean | clean | met |
| Frozen ports, pins, outline, clock trees, placement | unchanged but listed | | pass | pass | met |
| ECO cells added / removed / moved, nets rerouted (1.1 limits; 1.2 limits 400 / 10,000 to 11,720 / 10 / 33,000) | 750 / 270 / 25 / 2,000 | | 677 / 242 / 6 / 1,669 | 125 / 10,452 / 0 / 30,482 | met |
| Die area | at most 45,126 um2 | 45,126 um2 | 45,126 um2 | 45,126 um2 | met |
| Cells (synthesized) | about 48,000 estimated | 60,663 (80,487 placed) | 61,325 (80,922 placed) | 61,325 (70,595 placed) | the specification's planned size |
| Delay cells (hold cells) | 1.2: at most 2,000 hold cells aimed at | | 13,543 (11,720) | 3,188 (1,363) | met in hold cells |
| Cell area | 1.2: at most 12,300 um2 | 12,796.4 um2 | 12,843.8 um2 | 12,228.2 um2 | met |
| Power on the workload | 1.2: at most 111.0 mW | 111.1 mW | 111.2 mW | 110.96 mW | met, estimate (macro views) |

## What is closed and what is open

Closed: the whole RTL at full size with all 16 macros, the testbench (nineteen runs, with
the review's open cases M1, M2, U2, U3 and R7 now covered), the Murphi models, coverage and
mutants, the fixed outline, the power grid, the flow to a routed GDS with setup and hold met
in both modes at every corner, the whole sign-off run from a clean checkout with the hand-off
views built first (run 7), the own scripts, the hand-off views and their checks, the
integration notes, and for release 1.1 the patches, the scripted ECO stage on the routed
database, its sign-off configuration, its whole sign-off runs (runs 8 and 9), and the
clean-checkout build of both levels with its release run (run 10), and for release 1.2 the
diagnosis of the 1.1 delay cells, the scripted recovery ECO, its sign-off configuration and
goals, its views with the scan chain listing, its whole sign-off runs on clean-checkout
builds (runs 12, 13 and 15), its release runs (runs 13 and 15), and one `make signoff` of the
three levels in one piece (run 15).

Open or weak, as written down where they stand:

- `burst_open_line` and `open_line_evict` fail on release 1.0: the open line of a packet
  ahead of a held packet waits past `flush_cycles` when the held packet's first line needs
  the held flit. Both are listed in [signoff/pending](signoff/pending) for 1.0, and both pass
  on 1.1, which fixes the fault.
- One mutant survives (the event queue read enable stuck at 1), which no port can see; it is
  listed in signoff/pending with the argument in the specification, Verification.
- Macro timing and power rest on the kit's typical-only, layout-less fakeram views, so slack
  at the macro pins, the macros' power and the IR drop are estimates.
- The sign-off RTL check proves all but 126 of 61,862 compare points of release 1.0; those
  rest on 20,000 random cycles.
- The `flows_rate` run (four to six interleaved contiguous flows, one flow at offset 16) is
  in `make test` but not in the sign-off bench, whose entries and figures are those of runs 7
  and 10. Five flows run at full rate, one more than the specification promises, so its
  five- and six-flow sections check only the range of host beats and the host port's bound.
- The timed alignment runs cover one seed at SS (late delays) and one at FF (early delays),
  and their traffic has no eager packets, discards or token changes; the zero-delay runs have
  no traffic.
- The levels' sign-off runs cannot run side by side on this machine's 48 GB: a whole run
  holds about 9 GB in the sign-off command and 3.3 GB in each of six timing sessions, and
  three runs side by side (four jobs each) and two (six jobs each) were killed for memory in
  run 13. One after another, `make signoff` took 2 h 18 min in run 15 (11 minutes of layout,
  47, 44 and 36 minutes a level) and the release run of 1.2 35 minutes more; on run 14's
  machine the same steps took about 70 minutes a level.
- Release 1.2 keeps 3,188 delay cells. 1,363 are hold cells (541 at macro pins, which the
  fakeram views' 50 ps hold needs, and 652 on port paths); the other 1,825 are port buffers
  and setup and slew buffers that the 1.0 flow sized to the same small cell.
- Release 1.2's frozen table excepts each of the 18,810 registers whose scan input now comes
  from another flop, because the logic item compares scan inputs too; the check took 2,609 s.
  The function with the scan enable low rests on equiv and rtl, the chains on the scan shift
  simulation.
- The flow's hold on 1.2 read internal endpoints up to 7.1 ps above sign-off on trial 2
  (nets extracted by the router), so the ECO's margins are 8 and 19 ps; release 1.2's worst
  internal hold at sign-off is +6.4 ps, at an eager buffer address pin.
- The 1.2 timing models move by up to 225 ps (`scan_in[6]` setup at SS) and 46 ps later
  clock to output (`axil_bresp`), inside the port budgets; a top must be timed again with
  them. Scan patterns for 1.0 or 1.1 do not fit the 1.2 chains.
- `open_line_evict` (an eviction, up to five flows in between, a load 30 to 60 cycles after
  the park) holds the open line to `flush_cycles` plus 16 cycles, and release 1.1 wrote it
  after 115 cycles at a `flush_cycles` of 100, one cycle inside the bound. It runs one seed
  with `hw_ready` always high and no fences, its eviction case expects victims taken in turn,
  which the specification leaves free, and it is in `make test`, not in the sign-off bench.

## Using the repository

Required tools: the installed `signoff` command (the project's sign-off), and
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with Verilator, Python 3 with pytest,
OpenROAD, KLayout and sby.

| Command | What it does |
|---|---|
| `make test` | lint, reference model tests, the testbench runs (on the 1.1 copy too for `flows_rate`, which the sign-off bench does not run), the four-state reset check on release 1.0 and on the 1.1 copy, and the own checks' tests |
| `make ci-flow` | synthesis, floorplan and placement, the floorplan check, and equivalence of the placed netlist |
| `make signoff` | the three levels from a clean checkout: release 1.0 to GDS, the 1.1 ECO on it and the 1.2 ECO on that, then for each level in turn its hand-off views, the sign-off command, the own checks and the hand-off checks (one level at a time: two whole runs side by side ran out of the machine's 48 GB) |
| `make handoff` | the hand-off views from the routed layout, without rerunning it: GDS, LEF, Liberty at SS, TT and FF, the standalone SDC of each mode, netlist, SPEF per corner, the pin file and the scan chain listing, with their checks and the example top-level timing; `HANDOFF_FROM=build/eco1/flow HANDOFF_DIR=build/eco1/handoff` for release 1.1, `build/eco2` for 1.2 |
| `make eco-source` | the release 1.1 copy of the sources with the patches of `eco/eco1` |
| `make eco1-layout` | the release 1.1 ECO on the 1.0 final database, to GDS |
| `make eco2-diagnosis` | the delay cells of the 1.1 layout by the path they serve, with area, power and hold without them |
| `make eco2-layout` | the release 1.2 recovery ECO on the 1.1 final database, to GDS; `make signoff-eco2` for its views, sign-off run and own checks |
| `make mutant-proof` | the equivalence proof of the register write-error mutant; `make eco1-mutant-proof` on the release 1.1 copy |
| `make model` | the Murphi models (outside CI) |

`make handoff` reads the routed layout in `build/flow` and its extraction
(`make extract`), and nothing of the sign-off run, so `make signoff` builds the
views before the sign-off command compares them with the committed ones in
[views/](views) (release 1.0), [views/eco1](views/eco1) (release 1.1) and
[views/eco2](views/eco2) (release 1.2, with the scan chain listing), which are
generated files. The integration notes describe them.

CI (`.ci/run`) runs `make test`, the sign-off command's function checks with
mutants and coverage, the same checks without mutants and coverage on the
release 1.1 copy, the lock and design checks of the release 1.2 configuration,
`make ci-flow`, and the early check on the placed DEF.
It passed in 15 minutes on a clean clone of `c6a0722` with an empty HOME, while no other
run shared the machine.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with pipeline, latency,
  floorplan, power grid and clocking.
- [doc/interface.rst](doc/interface.rst): ports, formats and registers.
- [doc/integration.rst](doc/integration.rst): what the chip provides and gets,
  and the hand-off views.
- [doc/design_review.rst](doc/design_review.rst): the review cases and what
  covers them.
- [runs/](runs/README.rst): the table of layout runs and their records.
