===================================
Runs i5, r4 and r5, and release 1.2
===================================

Release 1.2 fixes the findings of the hand-off review of release 1.1 (design
review R44 to R80). Run i5 brought the changes together in one layout, run r4
was the first release run and failed its sign-off on slew, and run r5 is the
release run.

Run i5, the integrated layout
=============================

Run i5 built the layout from synthesis with every change of release 1.2 made
by then: the root reset sequencer (R44), the lighter gate copies and the
window's data gate enable from a ``clk_w`` register (R45 to R48), the chain
hops' functional hold check restored (R50), the trunk layers in the flow
settings (R53) and the clock step in its new files (R54). Two faults of the
flow showed on it. The trunk step left two inverters that placement's repair
had put on the ``scan_clk`` pin net, so ``scan_clk`` came about 235 ps late
at the root in shift, and the shift hold repair after the tree inserted 2,349
buffers (R78). The routed ECO judged hold only before its design-rule repair
and left an egress macro pin at 4.3 ps of hold (R79). i5 ended with 8,350
hold buffers. Both were fixed, and the forwarded clocks' tuning now undoes a
step that moves a pin away from its port registers (R57).

Run r4, the first release run
=============================

Run r4 was ``make signoff`` as one command on a clean checkout of commit
a2f3463, with an empty build folder, 8 threads for the layout and 8 jobs for
the sign-off command. Its layout, with 7,460 hold buffers, was that of a
build of commit 2900320 made beside the documents, to the byte (final DEF and
netlist compared), since the commits between changed only documents.

The sign-off command failed one check::

    FAIL  electrical   11 of 13 items passed, 3371 s
            fail slew/func/SS: 6 pins over; worst load_slew26720/A 0.3579 ns (at most 0.32), u_core.u_gap_queue.port_tag$_DFFE_PP_/SE 0.3541 ns (at most 0.32)
            fail slew/shift/SS: 6 pins over; worst load_slew26720/A 0.3579 ns (at most 0.32), u_core.u_gap_queue.port_tag$_DFFE_PP_/SE 0.3541 ns (at most 0.32)

Every other check that ran passed: lock, size, design, structure,
crossings, placement, lvs, rtl, equiv, bench (17 of 17), parasitics, slack
(42 of 42), corners, grid, power, coverage, macros, ir, routing, gatesim, drc,
mutants, exceptions, clocks, constrained, sdc and goals, with frozen,
rebuilt, antenna and levels not applicable. The faults check was stopped
about ten minutes in, and with it the record check and the project's own
checks, so that the release run r5 had the machine; r4 had failed
already.

The six pins lie on one ``scan_en`` net, the input of a buffer and five SE
pins of the gap queue and of unit 5's head gate copies. The routed ECO's
design-rule repair had inserted that buffer: it judges the nets that it
changes on wires estimated from the global route, and on the extracted wires
the net read 377 ps in the flow's own timer. The ECO printed that it left 12
slew and capacitance misses, and the flow went on (design review R80). No
release was made from r4.

The fix, at commit 37a4868, gives the ECO's design-rule repair a margin of 20%
of each slew and capacitance limit (flow setting ``eco_rule_margin``) and
stops the ECO with an error when a miss is left on the extracted wires. On
r4's routed database the ECO with the margin at 0 stopped with its 12 misses,
and with 20% it left none at either corner, for 76 buffers on 48 nets
against 49 on 35, and the same 664 hold buffers of its second hold repair.

Run r5, the release run
=======================

Run r5 is ``make signoff`` as one command on a clean checkout of commit
37a4868, with an empty build folder, 8 threads for the layout and 8 jobs for
the sign-off command, and ``make release`` on the same build. It rebuilt
everything from the RTL. Up to the routed database its layout is r4's to the
byte (route DEF compared), and the ECO and the stages after it differ by the
margin above. It took 193 minutes: 13 for the layout and the views, 168 for
the sign-off command, whose faults check ran last and took 40 of them, and 12
for the own checks. ``make release`` was started on the same build at 6 jobs an hour into
the sign-off command, when the machine had cores to spare, so that both
fitted the session; its record check runs last, after the sign-off command
had written ``runs/signoff.csv``.

Result
------

The sign-off command gave SIGNOFF PASS with 29 checks passed and five not
applicable (frozen, antenna, rebuilt, levels, record), the faults check
catching all twelve planted faults, and every own check passed::

    PASS  electrical   13 of 13 items passed, 3534 s
    PASS  faults       12 of 12 items passed, 2381 s
    SIGNOFF PASS itasca_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    VIEWS PASS: 11 views read back
    CLOCK REPORT PASS
    SCAN SHIFT PASS: 16 chains
    four-state check passed: no unknown control output after reset (build/four_state/rtl/run.log)
    cells 86177: RVT 70670, LVT 9576, SLVT 5931 (6.9%)
    utilization 54.4% against 53% +- 5 points
    utilization 56.6% against 53% +- 5 points
    spares: inv 160/160, nand2 160/160, nor2 160/160, aoi21 80/80, aoi22 80/80, ao22 80/80, flop 80/80, tie 80/80
    own checks: 8 passed, 0 failed

The clock report judges every timed register pair, the 377 into the clock
root among them, and every pair within a clock and across clocks is at least
10 ps inside 80 ps at SS and FF. The mutants check catches 28 of 30 in the
draw of all and 18 of 20 in the control draw. The draw follows the RTL, so it
differs from r3's, and mutant 17, which widens the enable of unit 5's second
read gate, is a new survivor (document *Itasca-SEQ open items and known
weaknesses*).

The command's check lines are kept in ``runs/reports/signoff_r5.txt``, the
slack items of every mode and corner and the port-register lines of the
clocks check in ``runs/reports/slack_r5.txt``, the twenty worst functional
setup paths at SS in ``runs/reports/setup_paths_r5.txt``, and the clock report
in ``runs/reports/clock_report_r5.txt``. The report items behind the IR drop,
mutant, coverage and utilization figures are in ``ir_r5.txt``,
``mutants_r5.txt``, ``coverage_r5.txt`` and ``utilization_r5.txt``, written
by ``make run-reports RUN=r5 COMMIT=37a4868`` from a copy of r5's sign-off
folder and own-check logs, as was the setup-path list by ``make
setup-paths``.
``runs/signoff.csv`` is the record that this run wrote.

Release bars
------------

``make release`` ran the sign-off command with ``--release`` on the same
build folder, at 6 jobs, from an hour into the sign-off command. It took 203
minutes and passed every check at the release bars, with nothing open and
the figures within the record::

    PASS  faults       12 of 12 items passed, 3298 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS itasca_seq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its check lines are kept in ``runs/reports/signoff_release_r5.txt``.

Figures against release 1.1
---------------------------

.. list-table:: Main figures of run r5 against run r3
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r5 (release 1.2)
     - r3 (release 1.1)
   * - Setup WNS, func SS (sign-off)
     - +159.6 ps
     - +160.6 ps
   * - Hold WNS, func FF / shift FF (sign-off)
     - +12.0 / +8.1 ps
     - +10.7 / +10.1 ps
   * - Late insertion at SS, clk_w / clk_m / clk_i
     - 332.1 / 349.6 / 332.0 ps
     - 333.2 / 342.3 / 327.0 ps
   * - Worst pair within a clock with OCV at SS
     - -68.3 ps (clk_m)
     - -75.0 ps (clk_m), four root pairs not judged (-213.8 ps)
   * - Worst crossing with OCV at SS, setup side / hold side
     - -66.3 / +65.4 ps
     - -72.3 / +70.8 ps
   * - Pairs less than 10 ps inside 80 ps at SS
     - 0
     - 132
   * - Forwarded clocks at SS (``clk_i_out_west``, ``clk_i_out_east``, ``clk_m_out``)
     - -6.8 / -7.1 / -10.6 ps
     - +6.2 / -3.0 / +9.1 ps
   * - Trunk, pin to root, SS late / FF early
     - 96.5 / 64.8 ps
     - 86.6 / 57.0 ps
   * - Static IR drop, VDD / VSS
     - 0.97% / 1.07%
     - 0.81% / 1.48%
   * - Power on the workload (TT)
     - 76.4 mW
     - 74.5 mW
   * - Mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 98.69% / 97.79%
     - 98.66% / 97.74%
   * - Planted faults caught
     - 12 of 12
     - 12 of 12
   * - Cells after synthesis / routed, spare cells apart
     - 68,755 / 86,177
     - 68,493 / 83,280
   * - Clock gates with their copies
     - 1,505
     - 852
   * - Hold buffers
     - 7,460 (488.8 um2)
     - 6,067 (391 um2)
   * - Area and utilization (cells without fill, tap and spare cells, and macros)
     - 23,650 um2, 56.6%
     - 23,215 um2, 55.6%
   * - SLVT share
     - 6.9% (5,931 of 86,177 cells)
     - 4.6% (3,860 of 83,280 cells)
   * - Timed endpoints / excepted endpoints (sign-off record)
     - 72,828 / 154
     - 71,337 / 16,906

The hold buffers rose by 1,393. The chain hops' functional hold check (R50),
the lighter gate copies (R45) and the new RTL each add to them, and no run
separates their shares (document *Itasca-SEQ open items and known
weaknesses*). By class, ``make hold-breakdown`` on r5's layout gives 1,152 on
the hops in shift, 1,322 on the hops in the functional mode, 217 on other D
pins in shift, 2,455 on functional D pins behind input ports, 768 on
crossings, 1,091 at the SRAMs, 61 behind balanced gate copies and 394 others.
The excepted endpoints fell from 16,906 to 154 because the functional hold
exception on the chain hops' SI pins is gone.

Worst functional setup path
---------------------------

The worst functional setup path at SS, +159.6 ps, is also the sign-off's
worst setup slack. It runs from the egress buffer's ``input_valid`` register
on ``clk_m`` to its write-data register ``macro_data[51]`` on ``clk_w``
(``runs/reports/setup_paths_r5.txt``). The valid bit enables all 128 data
registers through a tree of four stages (fan-outs of 9 to 60, 170 ps), and at
the capture end four delay cells (171 ps) pad the hold check of the same
path. Fifteen of the twenty worst paths end at these registers; in r3 the
worst ran inside ``clk_w`` into a window's ``sram_wdata`` (+160.6 ps).

What 1.2 changes against 1.1
============================

* The clock root's dividers take their run control from a second reset
  sequencer clocked at the root, on the ``clk_w`` pin net, with a catch
  register, a two-flop synchronizer and a fill count. The sequencer on the
  ``clk_w`` tree only closes the ports and resets the domains, which still
  release on one ``clk_i`` edge. No timed path joins a root register and a
  tree register, and the clock report judges every timed pair and leaves out
  no register by its name (design review R44, reviewed as R58 to R77 before
  the RTL was written). The specification states a minimum ``rst_n`` low
  width of 200 ps.
* Each clock gate copy drives at most 12 registers within 24 um, and the
  window's data gate takes its enable from a ``clk_w`` register loaded one
  cycle ahead of each write slot, so every pair within a clock and across
  clocks is at least 10 ps inside 80 ps at SS and FF (R45 to R48, record
  clock-margins).
* The gate-copy balancing stays, since the control run g1 without it misses
  80 ps on 25 crossing pairs; ``make hold-breakdown`` has a class for the
  registers behind balanced copies (R49, record gate-balance-control).
* The functional hold exception on the chain hops' SI pins and the audit's
  proof of it are removed, and the shift constraints and the specification
  state what each mode times at the scan flops and what a stuck-at capture
  would need (R50, R51, record si-hold-exception).
* The trunk's layers are a flow setting, the clock step is a sequence of
  commands in seven files, run history moved from comments into the
  records, and the README keeps to the design, its results and how to build
  it (R52 to R56).
* The trunk step takes placement's inverter pairs off the pin nets, the
  forwarded clocks' tuning undoes a step that moves a pin away, and the
  routed ECO judges hold again after its design-rule repair, keeps 20% of
  the slew and capacitance limits in hand and stops on a miss (R57, R78 to
  R80).
* ``make run-reports`` keeps the report items behind the IR, mutant,
  coverage and utilization figures, and ``make scan-enable-arrival`` gives
  the tester the settling time of ``scan_en``.

Not run here
============

``make model`` and ``make power-up`` run in CI, not in ``make signoff``.
CI (``.ci/run`` from a clean checkout with a bare environment and no home
folder) passed on commits bb8ea18 and 0b23121, whose code, tests and
constraints are those of 37a4868 and of the commits that record this run, in
24 min 39 s beside r5's sign-off and in 23 min 58 s beside its release bars,
and on commit 32b84ff in 20 min 44 s beside r4's sign-off. On an idle machine
of the same kind, after this record, it passed at commit 566cedf in 10 min
32 s (``runs/reports/ci_566cedf.txt``). The failure cases of the own checks (``make
test-own-checks``) ran on a copy of r5's layout at commit e6ecbd0, beside
the release bars, and all eleven passed (record own-check-tests).
