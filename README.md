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

**Status: release 1.1 signed off, on top of release 1.0.1.** One `make signoff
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

## Targets and results

Release 1.0.1 figures are from run 7 (commit `f44786b`, clean checkout, `build/` empty), the
own scripts on the same layout, and `signoff run signoff/erx.toml --release` on that build.
Release 1.1 figures are from run 10: both levels built by one `make signoff` from a clean
checkout of commit `9357d7d`, with the whole sign-off run of `signoff/erx_eco1.toml`, the own
scripts on the ECO layout and the release run ([runs/](runs/README.rst), records of runs 7,
8 and 9, and 10). Run 10's 1.0 level equalled run 7 in every figure that run 7 recorded. Macro timing rests on typical-only
views and is an estimate.

| Target | Limit | 1.0.1 (run 7) | 1.1 (run 10) | State |
|---|---|---|---|---|
| Setup slack, every mode, SS, 5% OCV | >= 0 | +56.2 ps | +30.5 ps | met |
| Hold slack, every mode, FF | >= 0 (+10 ps kept for the top) | +14.3 ps | +13.6 ps | met |
| Insertion delay clk / clk_div2 / clk_div4 (SS) | 350 / 420 / 420 ps | 303.5 / 290.2 / 286.5 ps | 303.8 / 290.2 / 286.5 ps | met (own script) |
| Skew within clk / clk_div2 / clk_div4 (SS) | 80 ps | 43.5 / 10.7 / 23.5 ps | 43.7 / 10.7 / 23.7 ps | met (own script) |
| Port register skew (clk) | 50 ps | 26.2 ps | 26.4 ps | met |
| Static IR drop, VDD / VSS | 2% | 1.34% / 0.78% | 1.34% / 0.78% | met |
| SLVT share | 32% | 5.2% | 5.2% | met |
| `direct_rate_pct` / `eager_rate_pct` | 100 / 50 | 100 / 50 | 100 / 50 | met |
| `first_write_cycles` | 14 | 13 | 13 | met |
| RTL coverage, lines / branches | 90% / 90% | 98.9% / 97.1% | 98.7% / 96.7% | met |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95.0% | 96.7% / 95.0% | met |
| Equivalence, RTL check, gate-level runs | pass | pass | pass | met |
| Router DRC, kit DRC, LVS | clean | clean | clean | met |
| Frozen ports, pins, outline, clock trees, placement | unchanged but listed | | pass | met |
| ECO cells added / removed / moved, nets rerouted | 750 / 270 / 25 / 2,000 | | 677 / 242 / 6 / 1,669 | met |
| Die area | at most 45,126 um2 | 45,126 um2 | 45,126 um2 | met |
| Cells (synthesized) | about 48,000 estimated | 60,663 (80,487 placed) | 61,325 (80,922 placed) | the specification's planned size |
| Power on the workload | | 111.1 mW | 111.2 mW | estimate (macro views) |

## What is closed and what is open

Closed: the whole RTL at full size with all 16 macros, the testbench (nineteen runs, with
the review's open cases M1, M2, U2, U3 and R7 now covered), the Murphi models, coverage and
mutants, the fixed outline, the power grid, the flow to a routed GDS with setup and hold met
in both modes at every corner, the whole sign-off run from a clean checkout with the hand-off
views built first (run 7), the own scripts, the hand-off views and their checks, the
integration notes, and for release 1.1 the patches, the scripted ECO stage on the routed
database, its sign-off configuration, its whole sign-off runs (runs 8 and 9), and the
clean-checkout build of both levels with its release run (run 10).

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
- About 13,500 delay cells keep the hold margin, most on scan inputs of chains stitched by
  location. The ECO appends its 36 new flops to one chain, whose links needed one more.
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
| `make signoff` | both levels from a clean checkout: release 1.0 to GDS, its hand-off views, the sign-off command and the own checks, then the release 1.1 ECO on it with the same steps |
| `make handoff` | the hand-off views from the routed layout, without rerunning it: GDS, LEF, Liberty at SS, TT and FF, the standalone SDC of each mode, netlist, SPEF per corner and the pin file, with their checks and the example top-level timing; `HANDOFF_FROM=build/eco1/flow HANDOFF_DIR=build/eco1/handoff` for release 1.1 |
| `make eco-source` | the release 1.1 copy of the sources with the patches of `eco/eco1` |
| `make eco1-layout` | the release 1.1 ECO on the 1.0 final database, to GDS |
| `make mutant-proof` | the equivalence proof of the register write-error mutant; `make eco1-mutant-proof` on the release 1.1 copy |
| `make model` | the Murphi models (outside CI) |

`make handoff` reads the routed layout in `build/flow` and its extraction
(`make extract`), and nothing of the sign-off run, so `make signoff` builds the
views before the sign-off command compares them with the committed ones in
[views/](views) (release 1.0) and [views/eco1](views/eco1) (release 1.1), which
are generated files. The integration notes describe them.

CI (`.ci/run`) runs `make test`, the sign-off command's function checks with
mutants and coverage, the same checks without mutants and coverage on the
release 1.1 copy, `make ci-flow`, and the early check on the placed DEF.
It passed in 22 minutes on a clean clone of `540e630` with an empty HOME, while a sign-off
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
