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

**Status: release 1.4 laid out and checked, not signed off: every limit of the specification is met, and the own cell area goal is missed (run 19).** Release 1.4 changes only when credits are held back. Direct packets of every
shape reach `min(1, F / 2B)` of the link rate also with a hub that spends each credit up to 12
cycles late, as late as a credit loop of 16 cycles allows: credits are held in one cycle of
four while a staging write queue holds two or more lines and fewer than 42 staging lines are
free, so the paced link never runs faster than the slowest shape whose every line has a half
in one staging macro (the specification, Credits). Release 1.3 held them on alternate cycles
from three lines and 34 free, and with a hub 4 to 12 cycles late the F = 3, B = 2 shapes ran
up to 3% below their rate. The new bench run `late_credit_rate` fails on release 1.3 (61 of
182 patterns) and passes on 1.4; `ID` still reads 0x45525803, as the registers and the
function of every port are those of 1.3 (integration notes, Release 1.4).

Release 1.4 is a new layout by the release 1.3 flow, with the hold recovery as its last stage;
the outline, pins, power grid and abstract are unchanged, and the timing models and scan
chains are new. Run 19 built it in the working tree's build folder on a new machine (not a
clean clone, and no second build was compared) and ran `make signoff-run
SIGNOFF_ARGS=--record` at commit `d73dc95`: `SIGNOFF FAIL erx (not signed off): 28 passed;
failed: goals`, the one failed item being the cell area of 13,104 um2 against the goal of
12,910. That run's pending row for the miss had a key that the sign-off command does not
read; it now reads `erx:goals:cell_area_um2`, the key form that the command's help gives for
a goal, and no run has been made with it yet. No release run was made. Every own script and hand-off check of run 19 passed.

Release 1.3 (run 18, commit `535fff6`) met every limit of the specification and missed the
same goal (13,232 um2).

Releases 1.0 to 1.2 (release 1.0 to GDS, the 1.1 functional ECO on it, the 1.2 recovery ECO on
that) are built by `make signoff` at commit `ca76801`, which signed off all three in run 15.
Their ECO scripts, patches and configurations (`eco/`, `tools/eco.mk`, `flow/eco.tcl`,
`signoff/erx_eco1.toml`, `signoff/erx_eco2.toml`) and their views (`views/eco1`,
`views/eco2`) stay in the tree, outside the build and CI.

## Targets and results

Release 1.4 figures are from run 19's sign-off run on the build of commit `d73dc95`
(own-script figures from its record); release 1.3
figures are from run 18 on a clean-checkout build of commit `535fff6`; release 1.2 figures
are from run 12, repeated by runs 13 and 15. Macro timing and power rest on typical-only
views and are estimates.

| Target | Limit | 1.2 (runs 12, 13, 15) | 1.3 (run 18) | 1.4 (run 19) | State |
|---|---|---|---|---|---|
| Setup slack, every mode, SS, 5% OCV | >= 0 | +33.9 ps | +84.2 ps | +48.1 ps | met |
| Hold slack inside the block, every mode, FF, 5% OCV, 10 ps uncertainty | >= 0 | +6.4 ps | +4.8 ps | +5.8 ps | met |
| Hold slack on paths from or to a port, every mode, FF | +10 ps kept at the ports for the chip's skew | +19.9 ps | +18.1 ps | +43.7 ps at the outputs (sign-off); +19.1 ps at the inputs (the recovery stage's own timing) | met |
| Insertion delay clk / clk_div2 / clk_div4 (SS) | 350 / 420 / 420 ps | 303.6 / 290.2 / 286.5 ps | 311.4 / 303.3 / 283.3 ps | 316.3 / 303.1 / 287.8 ps | met (own script) |
| Skew within clk / clk_div2 / clk_div4 (SS) | 80 ps | 43.2 / 10.6 / 23.2 ps | 41.8 / 10.8 / 17.1 ps | 37.0 / 14.7 / 16.2 ps | met (own script) |
| Port register skew (clk) | 50 ps | 26.2 ps | 42.7 ps | 11.3 ps (FF; 9.4 at SS) | met |
| Static IR drop, VDD / VSS | 2% | 1.34% / 0.78% | 1.34% / 0.78% | 1.34% / 0.78% | met |
| SLVT share | 32% | 5.9% | 5.0% | 7.1% | met |
| `direct_rate_pct` / `eager_rate_pct` | 100 / 50 | 100 / 50 | 100 / 50 | 100 / 50 | met |
| `first_write_cycles` | 14 | 13 | 13 | 13 | met |
| RTL coverage, lines / branches | 90% / 90% | 98.7% / 96.7% | 98.7% / 96.6% | 98.7% / 96.6% | met |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95.0% | 96.7% / 95.0% | 96.7% / 95.0% | met |
| Equivalence, RTL check, gate-level runs | pass | pass | pass | pass | met |
| Router DRC, kit DRC, LVS | clean | clean | clean | clean | met |
| Die area | at most 45,126 um2 | 45,126 um2 | 45,126 um2 | 45,126 um2 | met |
| Cells (synthesized) | about 48,000 estimated | 61,325 (70,595 placed) | 62,195 (73,559 placed) | 62,272 (72,770 placed) | the specification's planned size |
| Delay cells (hold cells) | | 3,188 (1,363) | 3,289 (1,638) | 2,969 after recovery | |
| Cell area | 1.3: at most 12,910 um2 | 12,228.2 um2 | 13,231.9 um2 | 13,104.3 um2 | missed, listed in signoff/pending |
| Power on the workload | 1.3: at most 114.3 mW | 110.96 mW | 110.25 mW | 109.56 mW | met, estimate (macro views) |

## What is closed and what is open

Closed: the whole RTL at full size with all 16 macros, the testbench (26 runs, the review's
open cases M1, M2, U2, U3 and R7 covered, the release 1.3 faults A1 and A2, the late hub
of release 1.4, token writes back to back and the credit reserve with the host port stalled),
three planted faults that the bench fails on (`tests/cases/faults`, planted by the sign-off
command's faults check), the Murphi models, coverage and mutants, the fixed outline, the power grid,
the flow to a routed GDS with its hold recovery stage, setup and hold met in both modes at
every corner, every limit of the specification met in the whole sign-off run with the hand-off
views built first (run 19), and the integration notes. Releases 1.0 to 1.2 were signed off in
runs 7 to 15. Releases 1.3 and 1.4 are not signed off: their own cell area goal is missed.

Open or weak, as written down where they stand:

- One mutant survives (the event queue read enable stuck at 1), which no port can see; it is
  listed in signoff/pending with the argument in the specification, Verification. The
  register write-error mutant survives the mutants check and is proved equivalent by `make
  mutant-proof`.
- Macro timing and power rest on the kit's typical-only, layout-less fakeram views, so slack
  at the macro pins, the macros' power and the IR drop are estimates.
- The pacing of the staging queues rests on the bench and on the derivation in the
  specification, Credits: `late_credit_rate` runs the 13 shapes of `shape_rate` with a hub
  that spends each credit 0 to 12 cycles late, at one fixed delay per pattern; a hub whose
  delay varies from credit to credit is untried. `mix_rate` covers four pairs of shapes with a
  prompt hub, and a probe of 45 pairs with credits 0, 4, 8 and 12 cycles late, which is not in
  the bench, passed; other mixes are untried. The largest queue seen was five of six lines.
- `flows_rate`, `open_line_evict`, `mix_rate` and the full `late_credit_rate` are in `make
  test` but not in the sign-off bench, which takes at most twelve entries; its short form,
  `late_credit_short`, is.
- The credit reserve of 26 also guards the eager packet records, but each eager packet also
  holds an event entry, freed no earlier than its record, and the event entries hold credits,
  so no run can tell the records' reserve from a smaller one (the specification, Credits).
  `reserve_full` fails with a reserve of 14 through the staging lines and the eager buffer.
- The internal hold margin at sign-off is +5.8 ps (functional mode at FF, a scan link into a
  staging queue entry), against the bar of 0.
- The timed alignment runs cover one seed at SS (late delays) and one at FF (early delays),
  and their traffic has no eager packets, discards or token changes; the zero-delay runs have
  no traffic.
- Releases 1.3 and 1.4 miss their own cell area goal: 13,104.3 um2 in release 1.4 (13,231.9 in
  1.3) against 12,910, which adds a tenth to the synthesized area of the 1.3 logic on top of
  release 1.2's. Layout added more than that tenth for the clock-gated queue entries, their
  hold cells and clock buffers. The miss stands in signoff/pending; the limits of the
  specification are all met.
- Release 1.4 keeps 2,969 delay cells after the recovery stage; the delay cells that the
  macros' 50 ps hold and the port paths need stay, as in releases 1.2 and 1.3.
- The 1.4 timing models move against 1.3 by up to 194 ps (`host_rst_n` setup at SS), inside
  the port budgets; a top must be timed again with them, and scan patterns for earlier
  releases do not fit the 1.4 chains (integration notes, Release 1.4).
- Run 19 built release 1.4 in the working tree's build folder, not from a clean clone, and
  no second build was compared with it. Its own scripts and hand-off checks all passed.
- The equivalence tool gave no answer for the placed netlist against the release 1.3 RTL
  (four jobs of 907 to 1,277 s, [tools/README.rst](tools/README.rst)). CI's equivalence step
  proves the placed netlist against the synthesized one, and the sign-off command's rtl check
  the synthesized netlist against the RTL, where 127 of 68,324 compare points rest on 20,000
  random cycles.
- The review of the release 1.3 mends (run 16) worked cases through the bench. It did not
  cover a core reset with a command or an AXI4-Lite access in flight, resets shorter than
  the bench's, or alignment pulses under load.
- `open_line_evict` holds the open line to `flush_cycles` plus 16 cycles and runs one seed
  with `hw_ready` always high and no fences; its eviction case expects victims taken in turn,
  which the specification leaves free.

## Using the repository

Required tools: the installed `signoff` command (the project's sign-off), and
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with Verilator, Python 3 with pytest,
OpenROAD, KLayout and sby.

| Command | What it does |
|---|---|
| `make test` | lint, reference model tests, the 26 testbench runs, the four-state reset check, and the own checks' tests |
| `make ci-flow` | synthesis, floorplan and placement, the floorplan check, and equivalence of the placed netlist |
| `make signoff` | from a clean checkout: the layout to GDS (`build/flow`), its hold recovery stage (`build/recovery/flow`, the final layout), then the hand-off views, the sign-off command, the own checks, the hand-off checks and the flow's hold against sign-off's |
| `make eco2-layout` | the layout and its hold recovery stage, to GDS, without the sign-off run |
| `make handoff` | the hand-off views from the final layout, without rerunning it: GDS, LEF, Liberty at SS, TT and FF, the standalone SDC of each mode, netlist, SPEF per corner, the pin file and the scan chain listing, with their checks and the example top-level timing |
| `make mutant-proof` | the equivalence proof of the register write-error mutant |
| `make model` | the Murphi models (outside CI) |

`make handoff` reads the final layout in `build/recovery/flow` and its extraction, and
nothing of the sign-off run, so `make signoff` builds the views before the sign-off command
compares them with the committed ones in [views/](views), which are generated files. The
integration notes describe them.

CI (`.ci/run`) runs `make test`, the sign-off command's function checks with mutants,
coverage and the planted faults, `make ci-flow` (whose equivalence step proves the placed netlist against the
synthesized one), the sign-off command's rtl check of the synthesized netlist against the RTL
(`signoff/erx_rtl.toml`), and the early check on the placed DEF. It passed in 21 minutes
(1,241 s) on a clean clone of `c4e9968` with an empty HOME, with nothing else running; its
mutants check caught 29 of 30 mutants and 19 of 20 control mutants, and its faults check
all three planted faults.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with pipeline, latency,
  floorplan, power grid and clocking.
- [doc/interface.rst](doc/interface.rst): ports, formats and registers.
- [doc/integration.rst](doc/integration.rst): what the chip provides and gets,
  and the hand-off views.
- [doc/design_review.rst](doc/design_review.rst): the review cases and what
  covers them.
- [runs/](runs/README.rst): the table of layout runs and their records.
