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

**Status: release 1.0, signed off.** The whole sign-off run on a build from a
clean checkout passed, and so did the release run with the committed hand-off
views (`SIGNOFF PASS erx: 30 passed`, run 6). RTL is frozen at commit `a90ca39` (NUM_CONTEXTS 8). The
core is fixed at 263.52 x 164.16 um (die 267.84 x 168.48 um, 45,126 um2) and
starts at 54.3% utilization (the specification, Floorplan, RTL freeze).

## Targets and results

Figures are from run 6: `make signoff SIGNOFF_ARGS=--record` on a clean
checkout of commit `1a4866d` with `build/` empty, the own scripts on the same
layout, then `make handoff` and `signoff run signoff/erx.toml --release` on
that build with the views of commit `76b2ba8`
([runs/](runs/README.rst), record of run 6). Macro timing rests on
typical-only views and is an estimate.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup slack, every mode, SS, 5% OCV | >= 0 | +56.2 ps | met |
| Hold slack, every mode, FF | >= 0 (+10 ps kept for the top) | +14.3 ps | met |
| Insertion delay clk / clk_div2 / clk_div4 (SS) | 350 / 420 / 420 ps | 303.5 / 290.2 / 286.5 ps | met (own script) |
| Skew within clk / clk_div2 / clk_div4 (SS) | 80 ps | 43.5 / 10.7 / 23.5 ps | met (own script) |
| Skew at crossing register pairs (SS) | 80 ps | 25.0 ps | met (own script) |
| Port register skew (clk) | 50 ps | 26.2 ps | met |
| Static IR drop, VDD / VSS | 2% | 1.34% / 0.78% | met |
| SLVT share | 32% | 5.2% | met |
| `direct_rate_pct` | 100 | 100 | met |
| `eager_rate_pct` | 50 | 50 | met |
| `first_write_cycles` | 14 | 13 | met |
| RTL coverage, lines / branches | 90% / 90% | 98.9% / 97.1% | met |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95.0% | met, one survivor listed |
| Equivalence, RTL check, gate-level runs | pass | pass | met |
| Router DRC, kit DRC, LVS | clean | clean | met |
| Die area | at most 45,126 um2 | 45,126 um2 | met |
| Cells (synthesized) | about 48,000 estimated | 60,663 (80,487 placed) | the specification's planned size |
| Utilization | 54.3% at the start | 61.0% routed | |
| Power on the workload | | 111.1 mW | estimate (macro views) |

## What is closed and what is open

Closed: the whole RTL at full size with all 16 macros, the testbench (eleven
runs, all passing), the Murphi models, coverage and mutants, the fixed outline,
the power grid with a grid of its own over the event queue regfiles, the flow
to a routed GDS with setup and hold met in both modes at every corner and
14 ps of hold kept for the top, the whole sign-off run from a clean checkout
(run 6, SIGNOFF PASS), the own scripts on that layout (clock trees, crossing
report, SLVT and utilization, divided-clock alignment on the netlist with and
without the routed delays, scan shift), the hand-off views with their checks
and an example top-level timing run, and the integration notes.

Open or weak, as written down where they stand:

- One mutant survives (the event queue read enable stuck at 1), which no port
  can see; it is listed in [signoff/pending](signoff/pending) with the
  argument in the specification, Verification.
- Macro timing and power rest on the kit's typical-only, layout-less fakeram
  views, so slack at the macro pins, the macros' 82.9 mW and the IR drop are
  estimates.
- The sign-off RTL check proves all but 126 of 61,862 compare points; those
  rest on 20,000 random cycles.
- The timed alignment run covers SS and one seed, and its traffic has no eager
  packets, discards or token changes; the zero-delay runs have no traffic.
- The bench gaps that the design review lists (restart in the model-checked
  order, restart on reason 11, an AXI4-Lite access held across a core reset, a
  burst ending without `rx_eop`, straddle rates against the bound) have no
  bench case yet.
- About 13,500 delay cells keep the hold margin, most on scan inputs of chains
  stitched by location.

## Using the repository

Required tools: the installed `signoff` command (the project's sign-off), and
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with Verilator, Python 3 with pytest,
OpenROAD, KLayout and sby.

| Command | What it does |
|---|---|
| `make test` | lint, reference model tests, the testbench runs, the four-state reset check, and the own checks' tests |
| `make ci-flow` | synthesis, floorplan and placement, the floorplan check, and equivalence of the placed netlist |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the own checks |
| `make handoff` | the hand-off views from the signed-off layout, without rerunning it: GDS, LEF, Liberty at SS, TT and FF, the standalone SDC of each mode, netlist, SPEF per corner and the pin file, with their checks and the example top-level timing |
| `make mutant-proof` | the equivalence proof of the register write-error mutant |
| `make model` | the Murphi models (outside CI) |

`make handoff` reads `build/flow` and `build/signoff/erx`, so it runs after
`make signoff`; the views land in `build/handoff`, and the integration notes
describe them. The LEF and Liberty models of the release are committed in
[views/](views) as generated files, and the sign-off run compares them with
the ones just built.

CI (`.ci/run`) runs `make test`, the sign-off command's function checks with
mutants and coverage, `make ci-flow`, and the early check on the placed DEF.
It passed in 17 minutes on a clean clone of `7c1baf3` with an empty HOME.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with pipeline, latency,
  floorplan, power grid and clocking.
- [doc/interface.rst](doc/interface.rst): ports, formats and registers.
- [doc/integration.rst](doc/integration.rst): what the chip provides and gets,
  and the hand-off views.
- [doc/design_review.rst](doc/design_review.rst): the review cases and what
  covers them.
- [runs/](runs/README.rst): the table of layout runs and their records.
