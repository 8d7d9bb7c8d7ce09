# Itasca-SEQ

Itasca-SEQ is the sequence stitcher and timestamp merge of a market-data feed handler. It takes
records from four multicast feed ports and one TCP gap-fill port, puts each unit's records back into
sequence order in a 256-entry reorder window, asks the TCP offload engine for what is missing, gives
up on a gap with a marker after a programmed timeout, and merges the units into one stream ordered
by exchange timestamp. It is one flat block, `itasca_seq`, in ASAP7 at 1.25 GHz, with six units
(`NUM_UNITS = 6`) and nine SRAM macros, 68,914 cells after synthesis and 86,157 standard cells as
routed, with 880 spare cells for later metal-only changes beside them.

![Routed layout of itasca_seq](doc/img/itasca_seq.png)

The routed layout of run r6, drawn by `make layout-picture`. Blue shades show the standard-cell
density, the outlined boxes are the six window macros and the three egress banks, and the red and
purple lines are the `clk_w` and `scan_clk` trunks from their south-west pins to the clock root
(black dot). The bars outside the die mark the pin groups.

## Targets and results

Every figure below is from run r6 (commit 960fa7e), taken from the sign-off command or, where it
does not measure a target, from the project's own checks. The clock report judges every timed
register pair with OCV as the timer's setup and hold checks see them (specification, section "Clock
structure"). The reports named in the last column are in `runs/reports` unless a path is given.

| Target | Limit | Run r6 | Status | Report |
|---|---|---|---|---|
| Setup and hold in both modes (SS, TT, FF, 5% OCV) | clk_w 0.8 ns, clk_m 1.6 ns, clk_i 3.2 ns, hclk 5 ns, scan_clk 10 ns; setup uncertainty 3%, hold 8 ps | setup +152.4 ps (func SS), +1,105.0 ps (shift SS); hold +13.5 ps (func FF), +13.5 ps (shift FF) | met | `slack_r6.txt` |
| Port budgets | the specification's table, against the forwarded clocks and hclk | within the slack above; port registers within 17.8 ps of their mean (clk_i at SS, limit 160 ps) | met | `slack_r6.txt` |
| Insertion delay, late arrival at SS | clk_w 350 ps, clk_m and clk_i 420 ps | 333.8, 343.3, 331.1 ps | met | `clock_report_r6.txt` |
| Skew within each domain | 80 ps | every timed pair judged, the pairs into the clock root included: setup side down to -74.3 ps (clk_w, into unit 3's window data gate), hold side up to +50.0 ps (clk_w) at SS | met | `clock_report_r6.txt` |
| Crossing skew among clk_w, clk_m, clk_i, pair by pair | 80 ps | 189,425 pairs; setup side down to -69.2 ps, hold side up to +66.0 ps at SS | met | `clock_report_r6.txt` |
| SLVT share | 35% of cells | 5.4% (4,683 of 86,157) | met | `runs/signoff-r6.rst` |
| Static IR drop (4 mW per window macro, 1.5 mW per egress macro) | 3% per rail | 1.40% VDD, 1.49% VSS | met | `ir_r6.txt` |
| Sustained egress rate | 995 per 1,000 clk_m | 1,000 | met | `signoff_r6.txt` |
| Idle-feed latency | 14 clk_m | 8 clk_m | met | `signoff_r6.txt` |
| Outline fixed at RTL freeze | 43,560 um2 | 208.71 um square, 43,560 um2 | met | `signoff_r6.txt` |
| Starting utilization | 53% | 53.9% placed, 56.5% routed | met | `utilization_r6.txt` |
| Routing layers | M1 to M7 | nothing above M7; routing, DRC and LVS clean | met | `signoff_r6.txt` |
| Mutants caught | 85%, control draw 70% | 28 of 30 (two more proven equivalent by the command), control 18 of 20; survivor 17 proven equivalent | met | `mutants_r6.txt`, `runs/mutant-17-proof.rst` |
| Coverage | 90% of lines and branches | 98.71% lines, 97.80% branches | met | `coverage_r6.txt` |
| Planted faults | each fails its named check | 12 of 12 | met | `signoff_r6.txt` |
| Forwarded clocks against their port registers | reported for integration | -5.6, -4.9, -11.0 ps at SS (`clk_i_out_west`, `clk_i_out_east`, `clk_m_out`) | recorded | `clock_report_r6.txt` |
| Power on the workload (TT, SRAM typical only, an estimate) | none given | 76.1 mW | recorded | `signoff_r6.txt` |
| Cell count | about 52,000 at eight units (an estimate) | 68,914 after synthesis at six units | over the estimate | `signoff_r6.txt` |

Area is the standard cells without fill, tap and spare cells plus the macros by their LEF outlines,
and utilization is that area over the core of 41,775 um2. The SRAM macros have typical-only timing,
so paths through them are estimates.

## Status

**Release 1.3, signed off and released, from run r6 at commit 960fa7e.**
Run r6 is one `make signoff` on a clean checkout with an empty build folder. The sign-off command
gave SIGNOFF PASS (29 checks passed, 5 not applicable), every one of the project's own checks
passed (8 of 8), and `make release` on the same build passed the release bars (30 passed, 4 not
applicable, the figures within the record). The run is recorded in
[runs/signoff-r6.rst](runs/signoff-r6.rst), and the releases, with what each changed, in
[runs/release-signoff.rst](runs/release-signoff.rst). The commits after 960fa7e change documents,
run records and comments only; a rebuild of the layout at commit 2b73a1a gave r6's final DEF and
netlist to the byte. CI passed at commit 662e258
([runs/reports/ci_662e258.txt](runs/reports/ci_662e258.txt)), and its run time is in the open
items. `make signoff` on commit 960fa7e
rebuilds release 1.3, on 37a4868 release 1.2, and on b29cca0 release 1.1.

These stay open, with their causes in [doc/open-items.rst](doc/open-items.rst):

* The fall of `rst_n` reaches the clock gates' enables without a synchronizer, as the stop at
  power-up requires, so a fall within a gate latch's setup and hold window can shorten a divided
  pulse.
* A runt on `rst_n` below 200 ps may clear one catch register and not the other.
* The root sequencer is not scanned, and no timed mode covers a stuck-at capture.
* The pins are placed within fixed regions but not at fixed positions, so several pin bands
  moved against release 1.2 with the same outline, edges, counts and bit order.
* The layout carries 6,833 hold buffers, with a known cause and a fix not yet released.
* One clock pair class, into unit 3's window data gate enable, is 5.7 ps inside the skew limit.
* Mutants 27, 100 and 106 survive, the SRAM views are typical-only, and the cell count is above
  the estimate.

## Building

The project needs the installed sign-off command `signoff`, which is its sign-off and is configured
in `signoff/`, and the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions. It also needs Verilator, OpenROAD and
OpenSTA (pictures, the clock report, the view checks), KLayout with its Python module (GDS merge),
Python 3, GNU make, a C compiler and `rumur` (the protocol models).

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing, run by `.ci/run`: the sign-off command's function checks, the protocol models and reset simulations, synthesis and placement with their audit, equivalence, the early sign-off and the layout checks |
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
