# Itasca-SEQ

Itasca-SEQ is the sequence stitcher and timestamp merge of a market-data feed handler. It takes
records from four multicast feed ports and one TCP gap-fill port, puts each unit's records back into
sequence order in a 256-entry reorder window, asks the TCP offload engine for what is missing, gives
up on a gap with a marker after a programmed timeout, and merges the units into one stream ordered
by exchange timestamp. It is one flat block, `itasca_seq`, in ASAP7 at 1.25 GHz, with six units
(`NUM_UNITS = 6`) and nine SRAM macros, 68,493 cells after synthesis and 83,280 standard cells as
routed, with 880 spare cells for later metal-only changes beside them.

![Routed layout of itasca_seq](doc/img/itasca_seq.png)

The routed layout of run r3, drawn by `make layout-picture` from the final GDS and DEF. Blue shades
show the share of each 2.7 um bin that standard cells cover, the outlined boxes are the six window
macros (named by unit) and the three egress banks, and upper metals are not drawn. The red and
purple lines are the routed `clk_w` and `scan_clk` trunks from their south-west pins to the clock
root (black dot), with their inverters as black squares. The bars outside the die mark the pin
groups: feed0 to feed3 and gapfill on the west, egress, gapreq and the forwarded clocks on the east,
AHB on the north, and the clock, reset and scan pins on the south.

**Status: release 1.1, signed off and released.** Run r3 is one `make signoff` on a clean checkout
of commit b29cca0 with an empty build folder. It rebuilt the block from the RTL to GDS and the
hand-off views in about 10 minutes, and the sign-off command (`signoff run signoff/itasca_seq.toml`,
all checks, modes func and shift, SS, TT and FF, and the twelve planted faults) then gave **SIGNOFF
PASS** (29 checks passed, 5 not applicable), and every one of the project's own checks passed (8 of
8). `make release` on the same build gave SIGNOFF PASS at the release bars (30 checks passed,
nothing open, every figure within the record). The record is `runs/signoff-r3.rst`, the check lines
are in `runs/reports/signoff_r3.txt`, and `runs/signoff.csv` is the record that r3 wrote.

## Targets and results

All figures are from run r3 (commit b29cca0): the sign-off command for timing, electrical rules,
IR drop, power, function and layout, and the project's own clock report
(`runs/reports/clock_report_r3.txt`) for insertion, skew and crossings. The clock report judges every
register pair as the timer's setup and hold checks see it: the setup side is the early capture
arrival less the late launch arrival plus the common path pessimism, the hold side the late capture
arrival less the early launch arrival less that pessimism, both with the 5% derates.

| Target | Limit | Measured in r3 | |
|---|---|---|---|
| Clock periods (SS, 5% OCV, 3% setup uncertainty, 8 ps hold) | clk_w 0.8 ns, clk_m 1.6 ns, clk_i 3.2 ns, hclk 5 ns, scan_clk 10 ns | setup WNS +160.6 ps (func SS), +6,057.8 ps (shift SS); hold WNS +10.7 ps (func FF), +10.1 ps (shift FF); 42 of 42 mode and corner items pass (`runs/reports/slack_r3.txt`) | met |
| Port budgets (feed, gap-fill, gap request, egress, AHB) | specification's table, against the forwarded clocks and hclk | inside the figures above; the sdc, constrained and clocks checks pass, port registers within 25.4 ps of their mean (clk_i at SS, limit 160 ps, `runs/reports/slack_r3.txt`) | met |
| Insertion delay, late arrival with OCV at SS (own report) | clk_w 350 ps from the pin, clk_m and clk_i 420 ps | clk_w 333.2, clk_m 342.3, clk_i 327.0 ps | met |
| Skew within each domain, with OCV (own report) | 80 ps | setup side down to -63.2, -75.0, -46.2 ps and hold side up to +63.3, +50.7, +58.5 ps at SS (clk_w, clk_m, clk_i); -49.5 and +41.9 ps at worst at FF | met |
| Crossing skew, every register pair among clk_w, clk_m, clk_i, clock-gate enables included, with OCV (own report) | 80 ps | 190,879 pairs; setup side down to -72.3 ps and hold side up to +70.8 ps at SS, -51.1 and +44.9 ps at FF | met |
| Forwarded clocks against their port registers (own report) | reported for integration | clk_i_out_west +6.2, clk_i_out_east -3.0, clk_m_out +9.1 ps at SS (+1.8, -1.5, +3.5 at FF); high pulse 402 to 405 ps | recorded |
| SLVT share (own check) | at most 35% of cells | 4.6% (3,860 of 83,280 cells) | met |
| Static IR drop (sign-off, 4 mW per window macro, 1.5 mW per egress macro) | 3% per rail | 0.81% VDD, 1.48% VSS | met |
| Sustained egress rate (workload run) | at least 995 per 1,000 clk_m | 1000 | met |
| Idle-feed latency, feed handshake to egress_valid | at most 14 clk_m | 8 clk_m | met |
| Outline fixed at RTL freeze | die area at most 43,560 um2 | 208.71 um square, 43,560 um2 | met |
| Starting utilization (cells without fill, tap and spare cells, and macros, over the core) | 53% | 53.8% placed, 55.6% routed (23,215 um2 of 41,775 um2) | met |
| Routing layers | M1 to M7 | no signal or supply above M7; routing, DRC and LVS clean | met |
| Mutants (sign-off) | 85% of the draw, 70% of the control draw | 29 of 30 (96.7%), control 18 of 20 | met |
| Coverage (sign-off) | 90% lines and branches | 98.66% lines, 97.74% branches | met |
| Planted faults (sign-off) | each fails its named check | 12 of 12 caught (`runs/planted-faults.rst`) | met |
| Power on the workload (TT, macros typical-only, an estimate) | none given | 74.5 mW | recorded |
| Cell count | about 52,000 planned at eight units (an estimate) | 68,493 after synthesis at six units, 83,280 routed (spare cells apart) | over the estimate (see below) |

Area in every document of the project is one figure: the standard cells without fill, tap and spare
cells, which is the sign-off's `cell_area_um2` less the spares, plus the macros by their LEF
outlines (10,534 um2). Utilization is that area over the core of 41,775 um2 (`make
check-utilization`, and `check-utilization-final` on the routed layout).

## Releases

| Release | Layout | Layout built from | Record (`runs/signoff.csv` as written at) | Release bars |
|---|---|---|---|---|
| 1.0 | run r1 | commit 6186c8c | commit 117c9c8 | passed (commit dc45a8f) |
| none | run r2 | commit 96515c1 | commit 0407cbc | not run; signed off but not released |
| 1.1 | run r3 | commit b29cca0 | commit 415deb4 | passed on r3's build |

The released layout is that of run r3. `git show COMMIT:runs/signoff.csv` gives the record of each
run, and `make signoff` on the commit that built a layout rebuilds it (`runs/release-signoff.rst`).

Release 1.1 changes the following against 1.0. The RTL is unchanged.

- From run r2, which was signed off but not released: the shift-mode hold repairs time the
  functional mode beside shift, the hold margins were derived again in the router's own timer, the
  testbench judges the required pick edge by edge and catches twelve planted faults, and CI runs the
  protocol models and the power-up case (`runs/signoff-r2.rst`). The testbench has not changed since
  r2.
- The clock report judges skew and crossings with OCV, pair by pair, at SS and FF. On r2's layout it
  found 26 crossing pairs below -80 ps, all into clock-gate enables (worst -94.9 ps). The clock step
  now puts small buffers ahead of the 92 gate copies behind an enable from another clock, so their
  registers meet the rest of the tree (`runs/gate-enable-skew.rst`). The forwarded clocks are tuned
  to their port registers, and `clk_m_out` moved from +22.9 to +9.1 ps at SS.
- The functional constraints cut the hold checks of the 16,758 chain hops' SI pins, where
  `scan_en` at 0 lets SI select nothing, and the placed-design audit proves that SE is held at 0 on
  each of them (`runs/hold-breakdown.rst`). The shift mode keeps every hold check.
- 800 spare cells in 80 clusters (inverters, NAND2, NOR2, AOI21, AOI22, AO22 and a flop on one tie
  cell) are placed after the clock trees, spread over the open area and weighted toward the
  registers (specification, section "Spare cells"). `make check-spares` finds them in the final DEF.
- The trunk's double-width rule, which the router did not keep, is removed. The trunk measures 86.6
  ps late and 68.4 ps early at SS, 70.6 and 57.0 ps at FF.
- The sign-off configuration triples every tool's time-out (`patience = 3`), because the command's
  audit of the functional constraints sweeps every endpoint once for each input search. It took 36
  minutes in run r2, 51.5 minutes in run a1 on a loaded machine, and ran over an hour where the
  release run of r2's commit failed on another machine (`runs/signoff-runtime.rst`).
- The margins of the flow, the corner and scan pins, the layout picture and the area definition are
  taken from one place each.

The hold-buffer area was not recovered. The cut hop checks saved 65 buffers, since the shift mode
needs the same hold on those hops, and the balanced gate copies added hold buffers on the paths into
their registers: r3 carries 6,067 hold buffers against r2's 5,277 (`runs/hold-breakdown.rst`).

What stays open is listed under "Open items and known weaknesses" below.

## Hand-off views

`make signoff` builds the layout and every hand-off view; nothing built is committed. The views
land in `build/flow/final`:

| View | Built by |
|---|---|
| GDS merged with the cell layouts (the kit has no layout for the SRAM macros, which stay empty cells) | `make finish`, KLayout |
| LEF abstract, pins on their edges on M4 to M7, supply pins on M7, M1 to M7 blocked | `make handoff`, `flow/abstract.tcl` |
| Liberty at SS, TT and FF, each written in a session with one corner from constraints without driving cells | `make handoff`, `flow/views.tcl` |
| Gate netlist, parasitics of each corner (one set of extraction rules in the kit), constraints of both modes | `make finish`, `make handoff` |

`make check-views` reads every view back in the open tools (LEF and Liberty load and agree, the
netlist links, every loaded net is annotated, the constraints read but no mode is timed there), and
`make interface-timing` times the Liberty view against flat timing of the routed block in the
functional mode (`runs/liberty-vs-layout.rst`). The chip team's notes are in `doc/integration.rst`.

`make release` runs the sign-off command's release bars on the same build, against the record that
`make signoff` wrote.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing: the sign-off command's lock, design, bench, mutants and coverage checks, the protocol models and the power-up case of the reset handshake, beside synthesis and placement with the audit (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies); then, side by side, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, and the floorplan, utilization and SLVT checks. On clean clones of commits b29cca0 and ae049e3 with an empty HOME it took 19 min 35 s and 20 min 1 s, each with a sign-off run of r3's build sharing the machine (9 passed, 0 failed) |
| `make place` | synthesis, floorplan with power grid and scan flops, placement with stitched chains, in `build/flow` |
| `make signoff` | the whole layout to GDS and the hand-off views, then the sign-off command with `--record` at 8 jobs and the project's own checks (clock report with OCV, scan shift through every chain, four-state simulation, SLVT share, utilization placed and routed, view check, spare cells) |
| `make release` | the sign-off command's release bars on that build |
| `make test-own-checks` | each of the project's own checks against a broken input, the protocol models' broken variants among them (`runs/own-check-tests.rst`) |
| `make model` | the two Murphi models of the recovery messages and of the checker-head-merge pipeline (in CI; needs Debian's `rumur`) |
| `make power-up` | the bench's power-up case of the reset handshake (design review R22), which sets the core's acknowledge to 1 inside the design and so runs outside the sign-off bench (in CI) |
| `make clock-report` | insertion, trunk delay, forwarded clocks, and skew within each domain and at every crossing pair with OCV, at SS and FF, on the routed layout |
| `make hold-breakdown`, `make hold-checks` | hold buffers of the routed layout by the endpoint they serve, and the scan flops' SI and D pins that keep a hold check in each mode |
| `make setup-paths` | the twenty worst functional setup endpoints at SS on a sign-off run's own layout and parasitics, scan ports and hclk paths apart, the worst in full |
| `make check-spares` | every spare cell of the settings in the final DEF, placed, tied and with its output open |
| `make clock-gate-liberty` | copies of the kit's sequential Liberty whose clock-gate output arcs have no condition, for flat shift timing in OpenSTA (`doc/integration.rst`) |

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
  52,000 at eight. Six units is the size nearest the estimate, and nothing was padded or cut beyond
  the dead logic above (`runs/unit-count.rst`, design review R24).
- Hold-buffer area: 6,067 hold buffers (391 um2) in r3 against 5,277 in r2. The chain hops' functional
  hold checks are cut, but the shift mode needs the same hold on the hops, so that saved 65 buffers,
  and the balanced gate copies added about 800 on the paths into their registers
  (`runs/hold-breakdown.rst`).
- Skew margins: the closest pairs with OCV at SS are -75.0 ps inside `clk_m`
  (`u_beat_phase.check_cycle` into a head clock-gate enable of unit 4, which the clock step does not
  balance since it balances only crossing enables), -72.3 ps across clocks and +70.8 ps on the hold
  side. The four pairs from the reset synchronizer into the clock root's dividers and gates are
  listed but not judged, because the root is clocked from the trunk ahead of the trees by design
  (setup side -214.7 ps at SS on r2's layout).
- The open timer (OpenSTA 3.1.0, `sta` and `openroad`) turns off each clock gate's unconditioned
  CLK to GCLK arc, the only one with a rising edge, because with `scan_en` held at 1 the kit's
  condition `ENA + !ENA * SE` on a falling-edge arc evaluates to 1. With the kit's libraries it times
  hold at 13,227 of the 35,660 shift endpoints of r2. Copies of the libraries whose clock-gate output
  arcs have no condition (`make clock-gate-liberty`) make it time all of them and leave the
  functional mode unchanged (`runs/hold-margins.rst`, `doc/integration.rst`). The router's own
  timer, which runs the flow's repairs, and sign-off need no copy, and none of the project's own
  checks times the shift mode in the open timer.
- The timer's switch for the scan flops' conditional checks (`sta_cond_default_arcs_enabled`)
  also drops every flop's clock-to-output arc, so it is not used (`runs/hold-margins.rst`).
- The proof behind the cut hop checks shows that SE is held at 0 on every named flop, and takes
  from the cell's function, without reading its Liberty, that SE at 0 selects D.
- The audit of the sign-off command's constraint checks costs about a second a search for each of
  the 899 data inputs, twice, whatever the constraints, so its time grows with endpoints times
  inputs (`runs/signoff-runtime.rst`).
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
