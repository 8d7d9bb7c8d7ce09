# Itasca-SEQ

Itasca-SEQ is the sequence stitcher and timestamp merge of a market-data feed handler. It takes
records from four multicast feed ports and one TCP gap-fill port, puts each unit's records back into
sequence order in a 256-entry reorder window, asks the TCP offload engine for what is missing, gives
up on a gap with a marker after a programmed timeout, and merges the units into one stream ordered
by exchange timestamp. It is one flat block, `itasca_seq`, in ASAP7 at 1.25 GHz, with six units
(`NUM_UNITS = 6`) and nine SRAM macros, about 69,500 cells after synthesis and 94,400 as routed.

![Routed layout of itasca_seq](doc/img/itasca_seq.png)

The picture is the routed GDS of sign-off run s3, drawn by `scripts/layout_picture.py`: six window
macros in facing pairs around their slot-register channels (two pairs in the north row, one in the
south), the egress column in the east, ports on the west, east and north edges.

**Status: not signed off.** Sign-off run s3 (`signoff run signoff/itasca_seq.toml`, all checks, both
modes, SS, TT and FF) gives SIGNOFF OPEN: every check passes except the mutant bar, which stands in
`signoff/pending` (25 of 30 caught against 26; the control draw passes at 18 of 20). The project's
own checks on the same layout all pass.

## Targets and results

Figures come from sign-off run s3 (`signoff run signoff/itasca_seq.toml --record`, on the layout
built at commit bd0d47e, records in `runs/`, the main figures in `runs/signoff.csv`) and the project's own checks on the same layout, unless
the row says otherwise.

| Target | Limit | Measured | |
|---|---|---|---|
| Clock periods (SS, 5% OCV, 3% setup uncertainty, 8 ps hold) | clk_w 0.8 ns, clk_m 1.6 ns, clk_i 3.2 ns, hclk 5 ns, scan_clk 10 ns | setup WNS +103.2 ps (func SS), +1230.3 ps (shift SS); hold WNS +11.1 ps (func FF), +12.2 ps (shift FF); no violation in 42 mode and corner items | met |
| Feed and gap-fill ports | 1,440 ps against clk_i, in and out | inside the setup and hold figures above; sdc check passes | met |
| Gap requests | 1,600 ps against clk_i | as above | met |
| Egress | 640 ps against clk_m | as above | met |
| AHB | 2.75 ns against hclk | as above | met |
| Insertion delay (own clock report, SS) | clk_w 350 ps from the pin, clk_m and clk_i 420 ps | clk_w 336.2, clk_m 335.3, clk_i 328.8 ps (latest sink) | met |
| Skew within each domain (own report, SS and FF) | 80 ps | clk_w 45.6, clk_m 31.7, clk_i 26.8 ps at SS | met |
| Crossing skew, every register pair among clk_w, clk_m, clk_i (own report) | 80 ps | 189,447 pairs, largest 29.9 ps at SS and 28.8 ps at FF | met |
| SLVT share (own check) | at most 35% of cells | 3.9% of 94,360 cells | met |
| Static IR drop (sign-off, 4 mW per window macro, 1.5 mW per egress macro) | 3% per rail | 0.64% worst rail (4.5 mV) | met |
| Sustained egress rate (workload run) | at least 995 per 1,000 clk_m | 1000 | met |
| Idle-feed latency, feed handshake to egress_valid | at most 14 clk_m | 8 clk_m | met |
| Starting utilization | 53% | core sized at 53% from the scan-replaced cell area and the macros' LEF area; 58.2% after routing | met |
| Routing layers | M1 to M7 | no signal above M7; DRC and router checks clean | met |
| Power on the workload (SS macros typical-only, an estimate) | none given | 72.7 mW, of which 60.2 mW the macros' given power | recorded |
| Cell count | about 52,000 planned at eight units (an estimate) | 69,498 after synthesis at six units, 94,360 placed | over the estimate (see open items) |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing: the sign-off command's lock, design, bench, mutants and coverage checks; the flow through placement with its audit (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies); equivalence of the placed netlist with the RTL; `signoff run --early` on the placed DEF; the floorplan, utilization and SLVT checks and their failure cases |
| `make place` | synthesis, floorplan with power grid and scan flops, placement with stitched chains, in `build/flow` |
| `make signoff` | the whole layout to GDS and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC in `build/flow/final`), then the sign-off command and the project's own checks (clock report with crossing skew, scan shift through every chain, four-state simulation, SLVT share) |
| `make model` | the two Murphi models of the recovery messages and of the checker-head-merge pipeline (outside CI; needs Debian's `rumur`) |

Every stage keeps its database in `build/flow` and reruns only when the content of its inputs
changes. `build/` is not committed.

The project needs the installed sign-off command `signoff` (it is the project's sign-off and is
configured in `signoff/`), the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, Verilator, OpenROAD (pictures and the clock report), KLayout with its Python
module (GDS merge), Python 3 and GNU make. `make model` also needs `rumur`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | the SRAM simulation models (a write replaces the word) |
| `tb/` | the self-checking top-level testbench, its reference model and its list of misses |
| `model/` | Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout flow as a small Tcl library driven by make |
| `tools/` | everything that names the four EDA tools: command variables, the synthesis script, hooks |
| `scripts/` | the project's own checks and utilities (clock report, layout checks, GDS merge, layout picture) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, models |
| `runs/` | the run table and the records of the runs that decided something |
| `tests/` | inputs of the project's own checks (`cases/`) and the scan shift bench |

## RTL freeze

The RTL is frozen at commit 04dfda0, the RTL of runs s2 and s3. The outline fixed by it is a
square die of 208.71 um by 208.71 um with a core of 204.39 um by 204.39 um, sized at 53% starting
utilization from the scan-replaced cell area and the macros' LEF area. After freeze an RTL change
needs a reason from a report, a review or a failing test, named in its commit.

## Open items

- The mutant bar: 25 of 30 mutants over all modules are caught, one short of 26. Survivor 2 (the
  walker's settle register) needs a sweep that ends a walker step exactly at a skip edge; survivors 1,
  9 and 20 cannot be reached at the ports in functional mode, and 25 changes only what the flag rule
  allows. Listed in `signoff/pending`.
- The gap-fill port's skid entry never fills, because the gap-fill record is consumed in every beat;
  its 165 flops serve no function. It stays until an RTL change is justified by a report.
- Size: about 69,500 cells after synthesis at six units, against the statement of work's estimate of
  52,000 at eight. Six units is the size nearest the estimate (64,895 to 100,202 for 6 to 10 units at
  the first count); nothing was padded or cut. See `runs/unit-count.rst`.
- Crossing pairs that end at a clock-gate enable (296 pairs) are listed apart in the clock report and
  not judged against the 80 ps (up to 128 ps at SS); a gate samples its enable at its own clock pin.
- The clock trees come out balanced together near 316 ps at SS, rather than with clk_w 40 ps ahead as
  the plan budgeted; every insertion and skew limit is met.
- About 16,000 hold buffers in back-end run b8, two fifths of them for shift-mode hold on the functional D pins of port
  registers, which the locked limits time in shift.
- No top-level test covers the power-up case in which the core side's acknowledge starts at 1 with
  rst_n held low (design review R22).
- `make model` is not run in CI (it takes about four minutes and needs `rumur`).
