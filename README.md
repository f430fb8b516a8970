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

**Status: not signed off.** The first whole sign-off run on the routed GDS
failed five checks (below). RTL is frozen at commit `a90ca39` (NUM_CONTEXTS
8), with a core of 263.52 x 164.16 um (die 267.84 x 168.48 um, 45,126 um2) at
54.3% starting utilization, computed by the floorplan script from the
synthesized area (the specification, Floorplan, RTL freeze).

## Targets and results

Figures are from the whole sign-off run on the routed layout of the RTL at
`a90ca39` (run 3 in [runs/](runs/README.rst)); the rows marked "own script"
come from the project's checks on that same layout. The committed flow is one
step newer (run 4, which puts the divider flops on a clock buffer of their
own); run 4 reached GDS with +36.3 ps setup and +5.8 ps hold by the flow's own
timing, and its whole sign-off run (runs/run4-sign-off.rst) passed every check but the IR drop, with clock trees on every register and port register skew of 10.1 ps. Macro timing rests on
typical-only views and is an estimate.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup slack, every mode, SS, 5% OCV | >= 0 | +56.1 ps | met |
| Hold slack, every mode, FF | >= 0 | +5.9 ps | met |
| Insertion delay clk / clk_div2 / clk_div4 (SS) | 350 / 420 / 420 ps | 300.6 / 292.0 / 276.5 ps | met (own script) |
| Skew within clk / clk_div2 / clk_div4 (SS) | 80 ps | 44.4 / 10.1 / 17.8 ps | met (own script) |
| Skew at crossing register pairs | 80 ps | 32.6 ps | met (own script) |
| Built tree on every register | all | 9 divider flops on the root net | open |
| Port register skew (clk) | 50 ps | 222.7 ps at the `clk_align` sampling flop | open |
| Static IR drop per rail | 2% | 3.30% (VDD, at the event queue) | open |
| SLVT share | 32% | 4.9% | met |
| `direct_rate_pct` | 100 | 100 | met |
| `eager_rate_pct` | 50 | 50 | met |
| `first_write_cycles` | 14 | 13 | met |
| RTL coverage, lines / branches | 90% / 90% | 98.8% / 97.1% | met |
| Mutants caught, all / control | 85% / 70% | 96.7% / 90% | met, survivors listed |
| Equivalence, RTL check, gate-level runs | pass | pass | met |
| Router DRC, kit DRC, LVS | clean | clean | met |
| Cells (synthesized) | about 48,000 planned | 60,663 | 26% over the plan |
| Utilization | 54% at the start | 54.3% floorplan, 60.5% routed | |
| Power on the workload | | 111.3 mW | |

## What is closed and what is open

Closed: the whole RTL at full size with all 16 macros, the testbench (eleven
runs, all passing), the Murphi models, coverage and mutants in CI, the flow to
a routed GDS with setup and hold met in both modes at both corners, DRC, LVS,
equivalence, and the project's own checks (clock trees, crossing report,
SLVT, utilization, divided-clock alignment and scan shift on the netlist).

Open, each listed in [signoff/pending](signoff/pending) with its figure:

- IR drop of 3.3% against 2% on VDD, worst at the event queue macros on the
  east edge.
- The nine divider flops at the clock root have no tree, and the `clk_align`
  sampling flop sits 223 ps ahead of the mean arrival of the port registers.
- `runs/signoff.csv` has no recorded row yet.
- The first run also failed `structure` (two constant response bits and 37
  reserved input bits) and `crossings` (the three reset ports). Both are now
  listed with reasons in the configuration; see the pending file for what was
  rerun.
- Mutant survivors: the event queue read enable stuck at 1 (no port can see
  it, argument in the plan), and two control mutants in the register write
  error and the open-line table that have no test yet.

## Using the repository

Required tools: the installed `signoff` command (the project's sign-off), and
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with Verilator, Python 3, OpenROAD and
KLayout.

| Command | What it does |
|---|---|
| `make test` | lint, reference model tests, the testbench runs, the four-state reset check, and the own checks' tests |
| `make ci-flow` | synthesis, floorplan and placement, the floorplan check, and equivalence of the placed netlist |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the own checks |
| `make model` | the Murphi models (outside CI) |

CI (`.ci/run`) runs `make test`, the sign-off command's function checks with
mutants and coverage, `make ci-flow`, and the early check on the placed DEF.
It took about 20 minutes on clean clones with an empty HOME. The placed design in that flow has a clk WNS of -5.1 ps at SS, within 5% of the period.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with pipeline, latency,
  floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, formats and registers.
- [doc/integration.rst](doc/integration.rst): what the chip provides and gets.
- [doc/design_review.rst](doc/design_review.rst): the review cases and what
  covers them.
- [runs/](runs/README.rst): the table of layout runs and their records.
