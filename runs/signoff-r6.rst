=====================================
Runs n1 to n5 and r6, and release 1.3
=====================================

Release 1.3 mends three reset faults that a reading of release 1.2 from its
ports found (design review R84 to R86), and what the review of the reset
controller change found (R87 to R97). The RTL changed, so the block was laid
out again from synthesis with the unchanged flow. No ECO was made, and no
script or patch of an earlier ECO or metal change exists in the tree.

Trial layouts n1 to n5
======================

Each trial was ``make finish`` in a build folder of its own, 8 threads, from
synthesis, about 4 to 5 minutes each, judged with ``signoff run --only`` on
the checks that the change could move. The flow itself did not change.

.. list-table:: Trial layouts of release 1.3
   :header-rows: 1
   :widths: 6 16 44 34

   * - Run
     - Commit
     - RTL
     - Sign-off checks run
   * - n1
     - be9693e
     - Catch register in ``divider_run``, port gate, R85 and R86 mended. The
       port gate exception was in the working tree, committed with n2
     - slack 42 of 42, electrical, structure, crossings, clocks 19 of 19,
       sdc, constrained and exceptions passed (the constraint audit took
       31 min)
   * - n2
     - db5a204
     - One-flop run permit, set by the drain (R87)
     - crossings failed: ``stage 1 of 2 (u_reset_ctrl.run_permit) must feed
       one flip-flop of its own clock and nothing else``
   * - n3
     - a5dd5a9
     - Two-flop permit, the first feeding only the second
     - crossings and structure passed
   * - n4
     - 0d4c6ba
     - Permit set only from a full thermometer, held by its second flop
     - crossings failed: ``logic between stage 1 (u_reset_ctrl.permit_first)
       and u_reset_ctrl.run_permit takes u_reset_ctrl.run_permit``; slack,
       electrical, equiv, rtl and size passed
   * - n5
     - 3f4b615
     - The second flop takes the first alone, the first holds through the
       drain (the RTL of release 1.3)
     - crossings, structure, equiv and rtl passed, and clocks, sdc,
       constrained and exceptions passed on the same layout beside r6

The layout of n5 is that of r6 to the byte (final DEF compared), since the
commits between changed only the testbench, its scripts and documents.

.. list-table:: Trial layouts, the flow's own figures after the ECO
   :header-rows: 1
   :widths: 10 30 20 20 20

   * - Run
     - Setup SS (w, m, i), ps
     - Hold (w), ps
     - Hold buffers
     - Overflow (edges)
   * - n1
     - +151.1, +171.2, +172.9
     - +11.3
     - 5,163
     - 100
   * - n2
     - +139.1, +161.0, +185.8
     - +12.8
     - 6,459
     - 257
   * - n3
     - +133.2, +152.1, +163.9
     - +10.0
     - 6,084
     - 43
   * - n4
     - +198.0, +209.8, +193.2
     - +10.8
     - 6,668
     - 127
   * - n5
     - +145.0, +135.1, +171.6
     - +14.7
     - 6,833
     - 240

Hold buffers move by more than a thousand between these layouts, 5,163 to
6,833, although the RTL changes are a few flops at the clock root and the port
gate. This is the tree builder's instability and the routed hold repairs'
padding described in the open items, not a cause of its own in the changes.

Run r6, the release run
=======================

Run r6 was ``make signoff`` as one command on a clean checkout of commit
960fa7e, with an empty build folder, 8 threads for the layout and 8 jobs for
the sign-off command. It rebuilt everything from the RTL and took 101
minutes, about 6 for the layout and the views, 88 for the sign-off command,
whose faults check ran last and took 22 of them, and 7 for the own checks. A
first run at commit 80b1960 was stopped once its design check had failed on
two points of the testbench: 14 runs where the
command allows 12, and the port gate check reaching inside the design. Commit
22d0cfa folded the two new cases into the core and bus reset runs and put the
port gate check under a build define, and r6 started at once on the fixed
commit. The CI check ran beside r6 and passed (``runs/reports/ci_960fa7e.txt``).

Result
------

The sign-off command gave SIGNOFF PASS with 29 checks passed and five not
applicable (frozen, antenna, rebuilt, levels, record), the faults check
catching all twelve planted faults, and every own check passed::

    PASS  faults       12 of 12 items passed, 1335 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS itasca_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    CLOCK REPORT PASS
    SCAN SHIFT PASS: 16 chains
    four-state check passed: no unknown control output after reset (build/four_state/rtl/run.log)
    cells 86157: RVT 75819, LVT 5655, SLVT 4683 (5.4%)
    utilization 53.9% against 53% +- 5 points
    utilization 56.5% against 53% +- 5 points
    VIEWS PASS: 11 views read back
    spares: inv 160/160, nand2 160/160, nor2 160/160, aoi21 80/80, aoi22 80/80, ao22 80/80, flop 80/80, tie 80/80
    own checks: 8 passed, 0 failed

The new exception shows in the slack items. The port gate's paths to the
seven outputs are the worst output setup of the shift mode, where they are
timed as single-cycle paths of ``scan_clk``, and the recovery checks at the
run permit's flops pass by more than 1.1 ns at every corner::

    pass  recovery/func/SS  1.191 ns (at least 0), rst_n to u_reset_ctrl.run_permit$_DFF_PP0_/RESETN
    pass  output_setup/shift/SS  6.0618 ns (at least 0), u_reset_ctrl.ports_open$_DFF_P_/QN to feed0_ready

The clock report judges every timed register pair. Every pair is inside
80 ps at SS and FF, but one class comes within 10 ps of it at SS: the pairs
into the window data gate enable of unit 3 from ``data_write``, whose worst
reads -74.3 ps on the setup side. In run r5 every pair was at least 10 ps
inside. The mutants check catches 28 of 30 in the draw of all, with two more
proven equivalent by the command, and 18 of 20 in the control draw, with one
set aside. The survivors are mutant 17 (the draw of release 1.2's mutant 17,
proven equivalent in record mutant-17-proof) and 27, 100 and 106, which are
the changes of release 1.2's 26, 100 and 106.

The command's check lines are kept in ``runs/reports/signoff_r6.txt``, the
slack items of every mode and corner and the port-register lines of the
clocks check in ``runs/reports/slack_r6.txt``, the twenty worst functional
setup paths at SS in ``runs/reports/setup_paths_r6.txt``, and the clock report
in ``runs/reports/clock_report_r6.txt``. The report items behind the IR drop,
mutant, coverage and utilization figures are in ``ir_r6.txt``,
``mutants_r6.txt``, ``coverage_r6.txt`` and ``utilization_r6.txt``, written
by ``make run-reports RUN=r6 COMMIT=960fa7e`` in r6's checkout, as was the
setup-path list by ``make setup-paths``. ``runs/signoff.csv`` is the record
that this run wrote.

Figures against release 1.2
---------------------------

.. list-table:: Runs r5 and r6
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r5 (release 1.2)
     - r6 (release 1.3)
   * - Setup, func SS / shift SS (ps)
     - +159.6 / +1,251.8
     - +152.4 / +1,105.0
   * - Hold, func FF / shift FF (ps)
     - +12.0 / +8.1
     - +13.5 / +13.5
   * - Insertion, latest at SS, clk_w / clk_m / clk_i (ps)
     - 332.1 / 349.6 / 332.0
     - 333.8 / 343.3 / 331.1
   * - Worst pair within a clock, setup side at SS (ps)
     - -68.3 (clk_m)
     - -74.3 (clk_w)
   * - Crossing pairs, setup and hold side at SS (ps)
     - 190,335 pairs, -66.3 / +65.4
     - 189,425 pairs, -69.2 / +66.0
   * - Hold buffers
     - 7,460
     - 6,833
   * - Cells after synthesis / standard cells routed
     - 68,755 / 86,177
     - 68,914 / 86,157
   * - SLVT share
     - 6.9%
     - 5.4%
   * - Static IR drop, VDD / VSS
     - 0.97% / 1.07%
     - 1.40% / 1.49%
   * - Power on the workload (TT)
     - 76.4 mW
     - 76.1 mW
   * - Mutants, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 98.69% / 97.79%
     - 98.71% / 97.80%
   * - Forwarded clocks against their port registers at SS (ps)
     - -6.8 / -7.1 / -10.6
     - -5.6 / -4.9 / -11.0

Not run for r6: a gate-level simulation of the reset offsets, a timed check
of the clock gates' latch window at the asynchronous stop (design review R89),
and the trials of a narrower hold repair on this layout.

Bench summary lines
-------------------

Each of the twelve testbench runs of r6's sign-off ends with one summary
line. These are those lines, taken from the run logs of the sign-off's bench
check in r6's build folder (``build/signoff/itasca_seq/bench/run.test=*.log``)
with ``grep "edges with a required pick"``. The edges with a required pick add
up to 20,496. The two random lines are seeds 1 and 2, in that order::

    backpressure: 3404 egress transfers, 1 gap requests, 3404 handshakes, 0 hold checks at the pick edge, 0 edges with a required pick (0 with every unit settled)
    both_resets: 173 egress transfers, 1 gap requests, 205 handshakes, 2 hold checks at the pick edge, 171 edges with a required pick (4 with every unit settled)
    bus_reset: 4005 egress transfers, 56 gap requests, 3991 handshakes, 2 hold checks at the pick edge, 27 edges with a required pick (4 with every unit settled)
    config: 153 egress transfers, 4 gap requests, 210 handshakes, 2 hold checks at the pick edge, 143 edges with a required pick (62 with every unit settled)
    core_reset: 2880 egress transfers, 79 gap requests, 4242 handshakes, 3 hold checks at the pick edge, 237 edges with a required pick (6 with every unit settled)
    gaps: 1298 egress transfers, 473 gap requests, 1274 handshakes, 1 hold checks at the pick edge, 384 edges with a required pick (130 with every unit settled)
    latency: 70 egress transfers, 0 gap requests, 70 handshakes, 0 hold checks at the pick edge, 70 edges with a required pick (0 with every unit settled)
    merge: 3101 egress transfers, 72 gap requests, 3084 handshakes, 72 hold checks at the pick edge, 2585 edges with a required pick (1925 with every unit settled)
    random: 5218 egress transfers, 198 gap requests, 5309 handshakes, 0 hold checks at the pick edge, 47 edges with a required pick (0 with every unit settled)
    random: 6000 egress transfers, 360 gap requests, 6131 handshakes, 0 hold checks at the pick edge, 14 edges with a required pick (0 with every unit settled)
    timeouts: 2164 egress transfers, 877 gap requests, 1287 handshakes, 240 hold checks at the pick edge, 18 edges with a required pick (0 with every unit settled)
    workload: 16800 egress transfers, 0 gap requests, 16800 handshakes, 0 hold checks at the pick edge, 16800 edges with a required pick (5 with every unit settled)
