===================================
Run r3 and release 1.1
===================================

Run r3 is the release candidate of release 1.1: ``make signoff`` as one
command on a clean checkout of commit b29cca0, with an empty build folder, 8
threads for the layout and 8 jobs for the sign-off command, followed by
``make release`` on the same build. It rebuilt everything from the RTL:
synthesis, floorplan on the outline fixed at RTL freeze, placement with
stitched chains, clock trees with the balanced gate copies, the spare cells,
routing, the ECO, the final files and the hand-off views, then the sign-off
command with ``--record`` and the project's own checks. It took 141 minutes: 10 for the layout and the views, 120.5 for the
sign-off command, whose faults check ran last and took 33 of them, and 10 for
the own checks. ``make release`` was started on the same build while the
sign-off command's audits and faults still ran, at 5 jobs, so that both fitted
the session; its record check ran after the sign-off command had written
``runs/signoff.csv``.

Its layout is that of run i4 (the same DEF, netlist and parasitics to the
byte), which was built from the same files in a build folder of its own while
the documents were written. Run i3, the
same changes with the spare cells placed after global placement, had made the
tree builder put 951 buffers on ``clk_w`` where it puts 253 without them, and
ended with 6,587 hold buffers and 85,079 cells. The spare cells therefore
join in the clock step, right after the trees.

Result
======

The sign-off command gave SIGNOFF PASS with 29 checks passed and five not
applicable (frozen, antenna, rebuilt, levels, record), the faults check
catching all twelve planted faults, and every own check passed::

    PASS  faults       12 of 12 items passed, 1955 s
    SIGNOFF PASS itasca_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    CLOCK REPORT PASS
    SCAN SHIFT PASS: 16 chains
    four-state check passed: no unknown control output after reset
    cells 83280: RVT 73842, LVT 5578, SLVT 3860 (4.6%)
    utilization 55.6% against 53% +- 5 points
    VIEWS PASS: 11 views read back
    spares: inv 160/160, nand2 160/160, nor2 160/160, aoi21 80/80, aoi22 80/80, ao22 80/80, flop 80/80, tie 80/80
    own checks: 8 passed, 0 failed

Release bars
============

``make release`` ran the sign-off command with ``--release`` on the same
build folder, at 5 jobs, from before the end of the sign-off command. It took
174 minutes and passed every check at the release bars, with nothing open and
the figures within the record::

    PASS  faults       12 of 12 items passed, 2931 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS itasca_seq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its check lines are kept in ``runs/reports/signoff_release_r3.txt``.

The command's check lines are kept in ``runs/reports/signoff_r3.txt``, the
slack items of every mode and corner and the port-register lines of the clocks
check in ``runs/reports/slack_r3.txt``, the twenty worst functional setup
paths at SS in ``runs/reports/setup_paths_r3.txt``, and the clock report in
``runs/reports/clock_report_r3.txt``. ``runs/signoff.csv`` is the record that
this run wrote, and the release bars' lines are in
``runs/reports/signoff_release_r3.txt``.

The report items behind the IR drop, mutant and coverage figures, with the
solver's summary of each rail, every mutant not caught and every uncovered
point, are in ``runs/reports/ir_r3.txt``, ``mutants_r3.txt`` and
``coverage_r3.txt``, and the utilization check's lines on the placed and the
routed layout in ``utilization_r3.txt``. ``make run-reports`` wrote them, and
the slack excerpt again, from r3's sign-off output folder, which was kept. The
utilization lines were cut from the log of r3's ``make signoff`` into one log
for each own check, as ``make signoff-own`` now keeps them, and a rerun of the
check on r3's placed and routed DEF gave the same lines.

.. list-table:: Main figures of run r3
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r3
     - r2
   * - Setup WNS, func SS (sign-off)
     - +160.6 ps
     - +170.9 ps
   * - Hold WNS, func FF / shift FF (sign-off)
     - +10.7 / +10.1 ps
     - +10.2 / +10.2 ps
   * - Late insertion at SS, clk_w / clk_m / clk_i
     - 333.2 / 342.3 / 327.0 ps
     - 319.3 / 323.9 / 317.1 ps
   * - Worst crossing with OCV at SS, setup side / hold side
     - -72.3 / +70.8 ps
     - -94.9 / +67.2 ps
   * - Worst pair within a clock with OCV at SS
     - -75.0 ps (clk_m)
     - -78.8 ps (clk_m)
   * - ``clk_m_out`` against its port registers, SS / FF
     - +9.1 / +3.5 ps
     - +22.9 / +14.3 ps
   * - Trunk, pin to root, SS late / FF early
     - 86.6 / 57.0 ps
     - 87.2 / 57.5 ps
   * - Static IR drop, VDD / VSS
     - 0.81% / 1.48%
     - 0.91% / 1.56%
   * - Power on the workload (TT)
     - 74.5 mW
     - 74.4 mW
   * - Mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 98.66% / 97.74%
     - 98.66% / 97.74%
   * - Planted faults caught
     - 12 of 12
     - 12 of 12
   * - Cells after synthesis / routed, spare cells apart
     - 68,493 / 83,280
     - 68,493 / 82,494
   * - Spare cells with their ties
     - 880 (95.6 um2)
     - none
   * - Hold buffers
     - 6,067
     - 5,277
   * - Area and utilization (cells without fill, tap and spare cells, and macros)
     - 23,215 um2, 55.6%
     - 23,204 um2, 55.5%
   * - SLVT share
     - 4.6% (3,860 of 83,280 cells)
     - 4.6%

Worst functional setup path
===========================

The worst functional setup path at SS, +160.6 ps, is also the sign-off's
worst setup slack. It runs inside ``clk_w`` in unit 3's window, from the slot
register ``u_slot_counter.slot_next[1]`` to the write-data register
``sram_wdata[60]`` (``runs/reports/setup_paths_r3.txt``)::

    14    9.7   90.5   88.5  382.5 v ...u_slot_counter.slot_next[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
    24   34.7  100.2   51.4  517.2 ^ rebuffer6852/Y (INVx4_ASAP7_75t_SL)
    30   33.5   74.4   71.9  691.1 v rebuffer6107/Y (BUFx4_ASAP7_75t_SL)
     1    0.5   18.5   29.3  900.2 ^ hold18808/Y (HB1xp67_ASAP7_75t_R)
     1    1.5   13.6   23.7 1053.0 ^ enable_delay_5513317/Y (BUFx2_ASAP7_75t_SL)
                             160.6   slack (MET)

Two things set it. The slot bit selects the write data for all 128 bits, and
its buffer tree (four stages, fan-outs of 14 to 30) takes 225 ps. At the
capture end four delay cells (139 ps) pad the hold check, because the
register sits behind a gate copy that the clock step balanced with one of its
buffers, so its clock comes later than the slot register's. The next paths are
the gap-fill copy into the window write data across ``clk_m`` to ``clk_w``
(+166.6 ps) and a ``clk_m`` path in unit 4's state (+172.6 ps). In r2 the worst
functional path was +183.9 ps, from the gap-fill copy (``make setup-paths`` on
r2's layout).

What changed since release 1.0
==============================

The RTL is that of release 1.0 and the testbench that of run r2. The clock step
balances the gate copies behind an enable from another clock and tunes the
forwarded clocks (record gate-enable-skew), the clock report judges every
pair with OCV, the functional constraints cut the chain hops' SI hold checks
with a proof in the placed-design audit (record hold-breakdown), 800 spare
cells join after the trees (specification, section "Spare cells"), the
trunk's rule is gone, and the sign-off configuration triples every time-out
(record signoff-runtime).

Not run here
============

``make model`` and ``make power-up`` run in CI, not in ``make signoff``, and
ran on this commit in CI (9 passed, 0 failed, 19 min 35 s beside this run),
and again at commit ae049e3 (20 min 1 s beside the release run). The failure
cases of the own checks (``make test-own-checks``) ran on the layout of run
i4, identical to r3, at commit 539d746, and all nine passed (record
own-check-tests).
