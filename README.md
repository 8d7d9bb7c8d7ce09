# Itasca-SEQ

Itasca-SEQ is the sequence stitcher and timestamp merge of a market-data feed handler. It takes
records from four multicast feed ports and one TCP gap-fill port, puts each unit's records back into
sequence order in a 256-entry reorder window, asks the TCP offload engine for what is missing, gives
up on a gap with a marker after a programmed timeout, and merges the units into one stream ordered
by exchange timestamp. It is one flat block, `itasca_seq`, in ASAP7 at 1.25 GHz, with six units
(`NUM_UNITS = 6`) and nine SRAM macros, 68,755 cells after synthesis and 86,177 standard cells as
routed, with 880 spare cells for later metal-only changes beside them.

![Routed layout of itasca_seq](doc/img/itasca_seq.png)

The routed layout of run r5, drawn by `make layout-picture`. Blue shades show the standard-cell
density, the outlined boxes are the six window macros and the three egress banks, and the red and
purple lines are the `clk_w` and `scan_clk` trunks from their south-west pins to the clock root
(black dot). The bars outside the die mark the pin groups.

## Targets and results

Every figure below is from run r5 (commit 37a4868), taken from the sign-off command or, where it
does not measure a target, from the project's own checks. The clock report judges every timed
register pair with OCV as the timer's setup and hold checks see them (specification, section "Clock
structure"). The reports named in the last column are in `runs/reports` unless a path is given.

| Target | Limit | Run r5 | Status | Report |
|---|---|---|---|---|
| Setup and hold in both modes (SS, TT, FF, 5% OCV) | clk_w 0.8 ns, clk_m 1.6 ns, clk_i 3.2 ns, hclk 5 ns, scan_clk 10 ns; setup uncertainty 3%, hold 8 ps | setup +159.6 ps (func SS), +1,251.8 ps (shift SS); hold +12.0 ps (func FF), +8.1 ps (shift FF) | met | `slack_r5.txt` |
| Port budgets | the specification's table, against the forwarded clocks and hclk | within the slack above; port registers within 18.9 ps of their mean (clk_i at SS, limit 160 ps) | met | `slack_r5.txt` |
| Insertion delay, late arrival at SS | clk_w 350 ps, clk_m and clk_i 420 ps | 332.1, 349.6, 332.0 ps | met | `clock_report_r5.txt` |
| Skew within each domain | 80 ps | every timed pair judged, the 377 into the clock root included: setup side down to -68.3 ps (clk_m), hold side up to +54.8 ps (clk_w) at SS | met | `clock_report_r5.txt` |
| Crossing skew among clk_w, clk_m, clk_i, pair by pair | 80 ps | 190,335 pairs; setup side down to -66.3 ps, hold side up to +65.4 ps at SS | met | `clock_report_r5.txt` |
| SLVT share | 35% of cells | 6.9% (5,931 of 86,177) | met | `runs/signoff-r5.rst` |
| Static IR drop (4 mW per window macro, 1.5 mW per egress macro) | 3% per rail | 0.97% VDD, 1.07% VSS | met | `ir_r5.txt` |
| Sustained egress rate | 995 per 1,000 clk_m | 1,000 | met | `signoff_r5.txt` |
| Idle-feed latency | 14 clk_m | 8 clk_m | met | `signoff_r5.txt` |
| Outline fixed at RTL freeze | 43,560 um2 | 208.71 um square, 43,560 um2 | met | `signoff_r5.txt` |
| Starting utilization | 53% | 54.4% placed, 56.6% routed | met | `utilization_r5.txt` |
| Routing layers | M1 to M7 | nothing above M7; routing, DRC and LVS clean | met | `signoff_r5.txt` |
| Mutants caught | 85%, control draw 70% | 28 of 30, control 18 of 20; survivor 17 proven equivalent after the run | met | `mutants_r5.txt`, `runs/mutant-17-proof.rst` |
| Coverage | 90% of lines and branches | 98.69% lines, 97.79% branches | met | `coverage_r5.txt` |
| Planted faults | each fails its named check | 12 of 12 | met | `signoff_r5.txt` |
| Forwarded clocks against their port registers | reported for integration | -6.8, -7.1, -10.6 ps at SS (`clk_i_out_west`, `clk_i_out_east`, `clk_m_out`) | recorded | `clock_report_r5.txt` |
| Power on the workload (TT, SRAM typical only, an estimate) | none given | 76.4 mW | recorded | `signoff_r5.txt` |
| Cell count | about 52,000 at eight units (an estimate) | 68,755 after synthesis at six units | over the estimate | `signoff_r5.txt` |

Area is the standard cells without fill, tap and spare cells plus the macros by their LEF outlines,
and utilization is that area over the core of 41,775 um2. The SRAM macros have typical-only timing,
so paths through them are estimates.

## Status

**Release 1.2, signed off and released, from run r5 at commit 37a4868.** Run r5 is one
`make signoff` on a clean checkout with an empty build folder. The sign-off command gave SIGNOFF
PASS (29 checks passed, 5 not applicable), every one of the project's own checks passed (8 of 8),
and `make release` on the same build passed the release bars. The clock report judges every timed
register pair, the pairs into the clock root that release 1.1 left unjudged among them, and every
pair is at least 10 ps inside its limit at SS and FF. The first release run, r4 at commit a2f3463,
failed the sign-off's slew check on one `scan_en` net that the routed ECO had buffered, and r5
carries the fix. The runs are recorded in [runs/signoff-r5.rst](runs/signoff-r5.rst), the releases
and what each changed in [runs/release-signoff.rst](runs/release-signoff.rst), the review findings
R44 to R80 in [doc/design_review.rst](doc/design_review.rst) with R81 to R83 found after the
release, and what stays open in
[doc/open-items.rst](doc/open-items.rst), among it 7,460 hold buffers against 6,067 in release 1.1
and a CI time above its 20-minute aim when run beside a sign-off (10 min 32 s on an idle machine).

Since commit 37a4868 no RTL, constraint, flow or sign-off file has changed, so `make signoff`
still builds the layout of release 1.2 (rebuilt on this kind of machine with the same 7,460 hold
buffers). The later commits add the check of the reset sequencers a cycle apart, which runs in CI
([runs/reset-offset.rst](runs/reset-offset.rst)), the proof that the surviving mutant 17 is
equivalent ([runs/mutant-17-proof.rst](runs/mutant-17-proof.rst)), and trials of a narrower hold
repair that would save a third of the hold buffers and were not released
([runs/hold-repair-scope.rst](runs/hold-repair-scope.rst)).

## Building

The project needs the installed sign-off command `signoff`, which is its sign-off and is configured
in `signoff/`, and the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions. It also needs Verilator, OpenROAD and
OpenSTA (pictures, the clock report, the view checks), KLayout with its Python module (GDS merge),
Python 3, GNU make, a C compiler and `rumur` (the protocol models).

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing, run by `.ci/run`: the sign-off command's function checks, synthesis and placement with their audit, equivalence, the early sign-off and the layout checks |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make signoff` | the layout to GDS and the hand-off views, then the sign-off command with `--record` and the project's own checks |
| `make release` | the sign-off command's release bars on that build |
| `make run-reports RUN=... COMMIT=...` | excerpts of that sign-off run's reports into `runs/reports` |
| `make test-own-checks` | each of the project's own checks against a broken input |
| `make model` | the protocol models (needs `rumur`) |

Other targets run one check or report each, such as `make clock-report`, `make hold-breakdown`,
`make setup-paths`, `make check-spares` and `make layout-picture`, and the Makefile and `flow/*.mk`
give them all. Each stage keeps its database in `build/flow` and reruns only when the content of its
inputs changes, and nothing in `build/` is committed. The hand-off views (GDS, LEF, Liberty,
netlist, parasitics and constraints) land in `build/flow/final`, as the integration notes describe.

## Further documents

| Where | What |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification, with the floorplan, clocking and verification plan |
| [doc/interface.rst](doc/interface.rst) | ports and registers, fully enough to verify from |
| [doc/integration.rst](doc/integration.rst) | notes for the chip team, with the hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | the design review's findings and their fixes |
| [doc/models.rst](doc/models.rst) | the protocol models |
| [doc/open-items.rst](doc/open-items.rst) | open items and known weaknesses |
| [runs/README.rst](runs/README.rst) | the table of runs and the list of run records |
| [runs/release-signoff.rst](runs/release-signoff.rst) | the releases, the runs and commits behind them, and what each changed |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which one runs each step |

The RTL is in `rtl/`, the testbench in `tb/`, the SRAM simulation models in `sim/`, the constraints
in `constraints/`, the layout flow in `flow/`, the project's own checks in `scripts/`, their test
inputs in `tests/`, and the sign-off configuration with its locked limits and pending list in
`signoff/`.
