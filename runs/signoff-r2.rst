=======================
Run r2 and its sign-off
=======================

Run r2 is the sign-off of the present layout: ``make signoff`` as one command on a
clean checkout of commit 96515c1, with an empty build folder, 8 threads for
the layout and 8 jobs for the sign-off command. It rebuilt everything from the
RTL: synthesis, floorplan on the outline fixed at RTL freeze, placement with
stitched chains, clock trees, routing, the ECO, the final files, the hand-off
views, then the sign-off command with ``--record`` and the project's own
checks. It took 122 minutes: about 5 for the layout and the views, about
111 for the sign-off command, whose faults check ran last and took 27 of
them, and about 6 for the own checks.

Its layout is that of run h11 to the byte (DEF, SPEF and netlist compared),
and its synthesis, placement and clock-tree database are those of release run
r1, since nothing before the shift hold repair changed.

Result
======

The sign-off command gave SIGNOFF PASS with 29 checks passed and five not
applicable (frozen, antenna, rebuilt, levels, record), the faults check
catching all twelve planted faults, and every own check passed::

    PASS  faults       12 of 12 items passed, 1600 s
    SIGNOFF PASS itasca_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    CLOCK REPORT PASS
    SCAN SHIFT PASS: 16 chains
    VIEWS PASS: 11 views read back
    own checks: 6 passed, 0 failed

The command's check lines are kept in ``runs/reports/signoff_r2.txt`` and the
clock report in ``runs/reports/clock_report_r2.txt``. ``runs/signoff.csv`` is
the record that this run wrote.

.. list-table:: Main figures of run r2
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r2
     - r1
   * - Setup WNS, func SS
     - +170.9 ps
     - +171.6 ps
   * - Hold WNS, func FF / shift FF
     - +10.2 / +10.2 ps
     - +11.1 / +8.8 ps
   * - Late insertion at SS, clk_w / clk_m / clk_i
     - 319.3 / 323.9 / 317.1 ps
     - 317.9 / 321.5 / 314.9 ps
   * - Worst crossing, gate enables included, SS / FF
     - -65.5 / -46.7 ps
     - -65.1 / -45.4 ps
   * - Static IR drop, VDD / VSS
     - 0.91% / 1.56%
     - 0.91% / 1.54%
   * - Power on the workload (TT)
     - 74.4 mW
     - 74.4 mW
   * - Mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 98.66% / 97.74%
     - 98.66% / 97.74%
   * - Planted faults caught
     - 12 of 12
     - none planted
   * - Required-pick edges judged by the testbench
     - 20,312
     - 2,136
   * - Cells after synthesis / placed
     - 68,493 / 82,494
     - 68,493 / 82,803
   * - Hold buffers
     - 5,277
     - 5,580
   * - SLVT share
     - 4.6%
     - 4.5%

What changed since r1
=====================

The RTL is unchanged. The shift-mode hold repairs run in a session that times
the functional mode at SS beside shift at FF as two scenes, so that their
buffers keep the functional setup slack, and the routed hold margins were
derived again in the router's own timer, 10 ps in both modes (record
hold-margins, runs h9 to h11). The specification now times the head's reads
for a backlog (design review R30), the testbench follows it edge by edge and
judges 20,312 edges with a required pick, and it gained the cases that catch
the three planted faults that survived run f1 (record planted-faults). CI runs
the protocol models and the power-up case of the reset handshake.

The first attempt at this run, on commit a22cbb1 whose RTL, testbench and
flow are the same, built the same layout and passed every check but one: the
faults check could not copy the project for its twelve faults, because the
disk was full of earlier build folders, and it stopped at once with an error
on each fault. The build folders were removed and the run was made again from
a fresh clone and an empty build folder.

Release bars
============

The release bars (``make release``, about 65 minutes) were not run on r2,
for lack of time in the session that made it. Release 1.0 stays the layout
of r1, which passed them.

Not run here
============

The failure cases of the own checks (``make test-own-checks``) ran on the
identical layout of run h11 while r2 ran, not on r2's own build folder
(record own-check-tests). The trunk delay and the
window macros' clock leads quoted in the specification were measured on r1 and
not again on r2.
