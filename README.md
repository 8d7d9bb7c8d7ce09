# Itasca-SEQ

Itasca-SEQ is the sequence stitcher and timestamp merge of a market-data feed handler. It takes
records from four multicast feed ports and one TCP gap-fill port, puts each unit's records back into
sequence order in a 256-entry reorder window, asks the TCP offload engine for what is missing, gives
up on a gap with a marker after a programmed timeout, and merges the units into one stream ordered
by exchange timestamp. It is one flat block, `itasca_seq`, in ASAP7 at 1.25 GHz, with six units
(`NUM_UNITS = 6`) and nine SRAM macros, 68,493 cells after synthesis and 82,803 as routed.

![Routed layout of itasca_seq](doc/img/itasca_seq.png)

The picture is the routed GDS of release run r1, drawn by `make layout-picture`: six window macros
in facing pairs around their slot-register channels (two pairs in the north row, one in the south),
the egress column in the east, ports on the west, east and north edges.

**Status: signed off.** Release run r1 is one `make signoff` on a clean checkout of commit 6186c8c
with an empty build folder. It rebuilt the block from the RTL to GDS and the hand-off views in about
7 minutes, and the sign-off command (`signoff run signoff/itasca_seq.toml`, all checks, modes func and
shift, SS, TT and FF) then gave **SIGNOFF PASS** (28 checks passed, 6 not applicable), and every one
of the project's own checks passed. Its record is `runs/release-signoff.rst`, the check lines are in
`runs/reports/signoff_r1.txt`, and `runs/signoff.csv` is the record it wrote. `make release` then
ran the release bars (`signoff run signoff/itasca_seq.toml --release`) on the same build: **SIGNOFF
PASS**, 29 checks passed with nothing open and every figure within the record
(`runs/reports/signoff_release_r1.txt`).

## Targets and results

All figures are from release run r1 (layout and sign-off built at commit 6186c8c): the sign-off
command for timing, electrical rules, IR drop, power, function and layout, and the project's own
clock report (`runs/reports/clock_report_r1.txt`) for insertion, skew and crossings.

| Target | Limit | Measured in r1 | |
|---|---|---|---|
| Clock periods (SS, 5% OCV, 3% setup uncertainty, 8 ps hold) | clk_w 0.8 ns, clk_m 1.6 ns, clk_i 3.2 ns, hclk 5 ns, scan_clk 10 ns | setup WNS +171.6 ps (func SS), +6,057.6 ps (shift SS); hold WNS +11.1 ps (func FF), +8.8 ps (shift FF); 42 of 42 mode and corner items pass | met |
| Port budgets (feed, gap-fill, gap request, egress, AHB) | specification's table, against the forwarded clocks and hclk | inside the figures above; the sdc, constrained and clocks checks pass (port-register skew at most 20.5 ps) | met |
| Insertion delay, late arrival with OCV at SS (own report) | clk_w 350 ps from the pin, clk_m and clk_i 420 ps | clk_w 317.9, clk_m 321.5, clk_i 314.9 ps | met |
| Skew within each domain (own report) | 80 ps | 39.2, 24.7, 31.1 ps at SS; 28.5, 24.9, 21.1 ps at FF | met |
| Crossing skew, every register pair among clk_w, clk_m, clk_i, clock-gate enables included (own report) | 80 ps | 190,879 pairs (881 at gate enables), worst -65.1 ps at SS and -45.4 ps at FF | met |
| Forwarded clocks against their port registers (own report, SS) | reported for integration | clk_i_out_west -5.1, clk_i_out_east -3.7, clk_m_out +22.9 ps; high pulse 401 to 404 ps | recorded |
| SLVT share (own check) | at most 35% of cells | 4.5% (3,761 of 82,803 cells) | met |
| Static IR drop (sign-off, 4 mW per window macro, 1.5 mW per egress macro) | 3% per rail | 0.91% VDD, 1.54% VSS | met |
| Sustained egress rate (workload run) | at least 995 per 1,000 clk_m | 1000 | met |
| Idle-feed latency, feed handshake to egress_valid | at most 14 clk_m | 8 clk_m | met |
| Outline fixed at RTL freeze | die area at most 43,560 um2 | 208.71 um square, 43,560 um2 | met |
| Starting utilization | 53% | 54.4% of the fixed core at placement, 55.6% of cells and macros after routing | met |
| Routing layers | M1 to M7 | no signal or supply above M7; routing, DRC and LVS clean | met |
| Mutants (sign-off) | 85% of the draw, 70% of the control draw | 29 of 30 (96.7%), control 18 of 20 | met |
| Coverage (sign-off) | 90% lines and branches | 98.66% lines, 97.74% branches | met |
| Power on the workload (TT, macros typical-only, an estimate) | none given | 74.4 mW | recorded |
| Cell count | about 52,000 planned at eight units (an estimate) | 68,493 after synthesis at six units, 82,803 placed | over the estimate (see below) |

## Release 1.0

Release 1.0 is the layout of run r1. `make signoff` builds it and every hand-off view; nothing built
is committed. The views land in `build/flow/final`:

| View | Built by |
|---|---|
| GDS merged with the cell layouts (the kit has no layout for the SRAM macros, which stay empty cells) | `make finish`, KLayout |
| LEF abstract, pins on their edges on M4 to M7, supply pins on M7, M1 to M7 blocked | `make handoff`, `flow/abstract.tcl` |
| Liberty at SS, TT and FF, each written in a session with one corner from constraints without driving cells | `make handoff`, `flow/views.tcl` |
| Gate netlist, parasitics of each corner (one set of extraction rules in the kit), constraints of both modes | `make finish`, `make handoff` |

`make check-views` reads every view back in the open tools (LEF and Liberty load and agree, the
netlist links, every loaded net is annotated, the constraints read), and `make interface-timing`
times the Liberty view against flat timing of the routed block (`runs/liberty-vs-layout.rst`: the
view is conservative, its latest clock-to-output at most 1.1 ps optimistic). The chip team's notes
are in `doc/integration.rst`.

`make release` runs the sign-off command's release bars on the same build, against the record that
`make signoff` wrote. On r1 it passed (29 checks, nothing open).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing: the sign-off command's lock, design, bench, mutants and coverage checks, beside synthesis and placement with the audit (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies); then, side by side, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, and the floorplan, utilization and SLVT checks. On a clean clone of commit dc45a8f with an empty HOME it took 10 min 33 s (7 passed, 0 failed) |
| `make place` | synthesis, floorplan with power grid and scan flops, placement with stitched chains, in `build/flow` |
| `make signoff` | the whole layout to GDS and the hand-off views, then the sign-off command with `--record` and the project's own checks (clock report, scan shift through every chain, four-state simulation, SLVT share, utilization, view check) |
| `make release` | the sign-off command's release bars on that build |
| `make test-own-checks` | each of the project's own checks against a broken input (`runs/own-check-tests.rst`) |
| `make model` | the two Murphi models of the recovery messages and of the checker-head-merge pipeline (outside CI; needs Debian's `rumur`) |

Every stage keeps its database in `build/flow` and reruns only when the content of its inputs
changes. `build/` is not committed.

The project needs the installed sign-off command `signoff` (it is the project's sign-off and is
configured in `signoff/`), the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, Verilator, OpenROAD and OpenSTA (pictures, the clock report, the view checks),
KLayout with its Python module (GDS merge), Python 3 and GNU make. `make model` also needs `rumur`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | the SRAM simulation models (a write replaces the word) |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout flow as a small Tcl library driven by make |
| `tools/` | everything that names the four EDA tools: command variables, the synthesis script, hooks |
| `scripts/` | the project's own checks and utilities (clock report, layout and view checks, pin table, GDS merge, layout picture) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list (empty) |
| `doc/` | specification, interface, integration notes, design review, models |
| `runs/` | the run table and the records of the runs that decided something |
| `tests/` | inputs of the project's own checks (`cases/`) and the scan shift bench |

## RTL freeze

The RTL was frozen at commit 04dfda0, which fixed the outline as a square die of 208.71 um with a
core of 204.39 um. One change has been made since, because every cell must serve the function: the
gap-fill port's skid entry, which could never fill, and the window's redundant read-slot bit were
removed (commit 54f532b, design review R28). The floorplan keeps the fixed outline.

## Open items and known weaknesses

- Size: 68,493 cells after synthesis at six units, against the statement of work's estimate of
  52,000 at eight. Six units is the size nearest the estimate; nothing was padded or cut beyond the
  dead logic above (`runs/unit-count.rst`, design review R24).
- The clock trunk's double-width non-default rule is declared but the router writes every trunk
  wire at the default width (TAPER), so the rule has no effect; the trunk meets its delay without it.
- The shift-mode hold repair after the ECO times only the shift constraints and nothing repairs
  functional setup after it; in trial runs it took 30 to 270 ps of functional setup
  (`runs/hold-breakdown.rst`). r1 kept +171.6 ps, but a later layout can lose more.
- In shift the open timer passes no clock through a clock gate whose test enable is held, so the
  flow's shift hold repair sees about a third of the registers; the rest meet shift hold at
  sign-off through the functional repair (`runs/hold-margins.rst`).
- The timer's switch for the scan flops' conditional checks (`sta_cond_default_arcs_enabled`)
  also drops every flop's clock-to-output arc, so it is not used, and the chain hops and shift-mode
  D pins keep their unconditioned hold checks and some hold buffers (`runs/hold-margins.rst`).
- The power-up case with the core side's acknowledge at 1 (design review R22) is a `both_resets`
  build with `POWER_UP_ACKNOWLEDGE`, run by hand in both simulators, because it reaches inside the
  design; the sign-off bench does not include it.
- The reference model requires a pick at every settled clk_m edge only where all units have
  settled; it does not model the head pipeline, so edges while units are busy are judged by the
  directed drain cases alone.
- `make model` is not run in CI or by `make signoff` (it needs `rumur`).
- The SRAM macros have typical-only timing and no layout in the kit, so their timing margins are
  estimates and the GDS holds them as empty cells.
