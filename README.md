# Itasca-SEQ

Itasca-SEQ is the sequence stitcher and timestamp merge of a market-data feed handler. It takes
records from four multicast feed ports and one TCP gap-fill port, puts each unit's records back into
sequence order in a 256-entry reorder window, asks the TCP offload engine for what is missing, gives
up on a gap with a marker after a programmed timeout, and merges the units into one stream ordered
by exchange timestamp. It is one flat block, `itasca_seq`, in ASAP7 at 1.25 GHz, with six units
(`NUM_UNITS = 6`) and nine SRAM macros, 68,493 cells after synthesis and 82,494 as routed.

![Routed layout of itasca_seq](doc/img/itasca_seq.png)

The picture is the routed GDS of run r2, drawn by `make layout-picture`: six window macros
in facing pairs around their slot-register channels (two pairs in the north row, one in the south),
the egress column in the east, ports on the west, east and north edges.

**Status: signed off.** Run r2 is one `make signoff` on a clean checkout of commit 96515c1 with an
empty build folder. It rebuilt the block from the RTL to GDS and the hand-off views in about 5
minutes, and the sign-off command (`signoff run signoff/itasca_seq.toml`, all checks, modes func and
shift, SS, TT and FF, and the twelve planted faults) then gave **SIGNOFF PASS** (29 checks passed, 5
not applicable), and every one of the project's own checks passed. Its record is
`runs/signoff-r2.rst`, the check lines are in `runs/reports/signoff_r2.txt`, and `runs/signoff.csv`
is the record it wrote. The release bars were not run on r2; release 1.0 (run r1) passed them.

## Targets and results

All figures are from run r2 (layout and sign-off built at commit 96515c1): the sign-off
command for timing, electrical rules, IR drop, power, function and layout, and the project's own
clock report (`runs/reports/clock_report_r2.txt`) for insertion, skew and crossings.

| Target | Limit | Measured in r2 | |
|---|---|---|---|
| Clock periods (SS, 5% OCV, 3% setup uncertainty, 8 ps hold) | clk_w 0.8 ns, clk_m 1.6 ns, clk_i 3.2 ns, hclk 5 ns, scan_clk 10 ns | setup WNS +170.9 ps (func SS), +6,047.6 ps (shift SS); hold WNS +10.2 ps (func and shift FF); 42 of 42 mode and corner items pass | met |
| Port budgets (feed, gap-fill, gap request, egress, AHB) | specification's table, against the forwarded clocks and hclk | inside the figures above; the sdc, constrained and clocks checks pass (port-register skew at most 24.5 ps) | met |
| Insertion delay, late arrival with OCV at SS (own report) | clk_w 350 ps from the pin, clk_m and clk_i 420 ps | clk_w 319.3, clk_m 323.9, clk_i 317.1 ps | met |
| Skew within each domain (own report) | 80 ps | 39.5, 26.3, 31.6 ps at SS; 28.4, 25.7, 21.7 ps at FF | met |
| Crossing skew, every register pair among clk_w, clk_m, clk_i, clock-gate enables included (own report) | 80 ps | 190,879 pairs (881 at gate enables), worst -65.5 ps at SS and -46.7 ps at FF | met |
| Forwarded clocks against their port registers (own report, SS) | reported for integration | clk_i_out_west -4.9, clk_i_out_east -3.9, clk_m_out +22.9 ps; high pulse 401 to 403 ps | recorded |
| SLVT share (own check) | at most 35% of cells | 4.6% (3,787 of 82,494 cells) | met |
| Static IR drop (sign-off, 4 mW per window macro, 1.5 mW per egress macro) | 3% per rail | 0.91% VDD, 1.56% VSS | met |
| Sustained egress rate (workload run) | at least 995 per 1,000 clk_m | 1000 | met |
| Idle-feed latency, feed handshake to egress_valid | at most 14 clk_m | 8 clk_m | met |
| Outline fixed at RTL freeze | die area at most 43,560 um2 | 208.71 um square, 43,560 um2 | met |
| Starting utilization | 53% | 54.4% of the fixed core at placement, 55.5% of cells and macros after routing | met |
| Routing layers | M1 to M7 | no signal or supply above M7; routing, DRC and LVS clean | met |
| Mutants (sign-off) | 85% of the draw, 70% of the control draw | 29 of 30 (96.7%), control 18 of 20 | met |
| Coverage (sign-off) | 90% lines and branches | 98.66% lines, 97.74% branches | met |
| Planted faults (sign-off) | each fails its named check | 12 of 12 caught (`runs/planted-faults.rst`) | met |
| Power on the workload (TT, macros typical-only, an estimate) | none given | 74.4 mW | recorded |
| Cell count | about 52,000 planned at eight units (an estimate) | 68,493 after synthesis at six units, 82,494 placed | over the estimate (see below) |

## Release 1.0 and the present layout

Release 1.0 is the layout of run r1 (commit 6186c8c, record `runs/release-signoff.rst`), which
passed `make signoff` and the release bars. Run r2 is the layout that the present commit builds.
Since r1 the shift-mode hold repair keeps the functional setup slack (it times both modes as
scenes), the hold margins were derived again in the router's own timer, the testbench judges the
required pick edge by edge and catches twelve planted faults, and CI runs the protocol models and
the power-up case. The RTL, the floorplan, the placement and the clock trees are those of r1, and
r2 carries 303 fewer hold buffers. r2 passed `make signoff`, but the release bars were not run on
it, so it is not released.

`make signoff` builds the layout and every hand-off view; nothing built is committed. The views
land in `build/flow/final`:

| View | Built by |
|---|---|
| GDS merged with the cell layouts (the kit has no layout for the SRAM macros, which stay empty cells) | `make finish`, KLayout |
| LEF abstract, pins on their edges on M4 to M7, supply pins on M7, M1 to M7 blocked | `make handoff`, `flow/abstract.tcl` |
| Liberty at SS, TT and FF, each written in a session with one corner from constraints without driving cells | `make handoff`, `flow/views.tcl` |
| Gate netlist, parasitics of each corner (one set of extraction rules in the kit), constraints of both modes | `make finish`, `make handoff` |

`make check-views` reads every view back in the open tools (LEF and Liberty load and agree, the
netlist links, every loaded net is annotated, the constraints read), and `make interface-timing`
times the Liberty view against flat timing of the routed block (`runs/liberty-vs-layout.rst`). The
chip team's notes are in `doc/integration.rst`.

`make release` runs the sign-off command's release bars on the same build, against the record that
`make signoff` wrote. On r1 it passed (29 checks, nothing open); it was not run on r2.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing: the sign-off command's lock, design, bench, mutants and coverage checks, the protocol models and the power-up case of the reset handshake, beside synthesis and placement with the audit (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies); then, side by side, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, and the floorplan, utilization and SLVT checks. On a clean clone of commit 96515c1 with an empty HOME it took 16 min 24 s, with a sign-off run sharing the machine (9 passed, 0 failed) |
| `make place` | synthesis, floorplan with power grid and scan flops, placement with stitched chains, in `build/flow` |
| `make signoff` | the whole layout to GDS and the hand-off views, then the sign-off command with `--record` and the project's own checks (clock report, scan shift through every chain, four-state simulation, SLVT share, utilization, view check) |
| `make release` | the sign-off command's release bars on that build |
| `make test-own-checks` | each of the project's own checks against a broken input, the protocol models' broken variants among them (`runs/own-check-tests.rst`) |
| `make model` | the two Murphi models of the recovery messages and of the checker-head-merge pipeline (in CI; needs Debian's `rumur`) |
| `make power-up` | the bench's power-up case of the reset handshake (design review R22), which sets the core's acknowledge to 1 inside the design and so runs outside the sign-off bench (in CI) |

Every stage keeps its database in `build/flow` and reruns only when the content of its inputs
changes. `build/` is not committed.

The project needs the installed sign-off command `signoff` (it is the project's sign-off and is
configured in `signoff/`), the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, Verilator, OpenROAD and OpenSTA (pictures, the clock report, the view checks),
KLayout with its Python module (GDS merge), Python 3, GNU make, a C compiler and `rumur` (the
protocol models).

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
  wire at the default width (TAPER) and does not keep to a request not to taper
  (`tools/README.rst`), so the rule has no effect; the trunk meets its delay without it.
- The timer's switch for the scan flops' conditional checks (`sta_cond_default_arcs_enabled`)
  also drops every flop's clock-to-output arc, so it is not used, and the chain hops and shift-mode
  D pins keep their unconditioned hold checks and some hold buffers (`runs/hold-margins.rst`).
- The open timer (OpenSTA) passes no clock through a clock gate whose test enable is held, so in
  shift it times 13,227 of the 35,660 hold endpoints. The router's own timer, which runs the
  flow's repairs, times all of them, as sign-off does (`runs/hold-margins.rst`); none of the
  project's own checks times the shift mode in the open timer.
- The power-up case with the core side's acknowledge at 1 (design review R22) sets that
  acknowledge inside the design, so it runs as `make power-up` in CI in the project's simulator,
  not in the sign-off bench.
- The reference model requires a pick at every clk_m edge where a followed or settled head is
  surely eligible and nothing masks the edge (20,312 judged edges over the twelve runs, all 16,800
  of the workload run). It stops following a unit where a record may open a wait, across skips,
  markers, sync and enable changes, and behind a held or out-of-order record, and it judges no
  edge after egress_ready first falls; those edges are judged by the directed cases alone. The
  random runs judge few edges (39 and 26).
- The SRAM macros have typical-only timing and no layout in the kit, so their timing margins are
  estimates and the GDS holds them as empty cells.
