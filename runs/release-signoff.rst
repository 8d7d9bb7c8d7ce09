========================================
Releases and their sign-off runs
========================================

A release is the layout of one clean ``make signoff`` that gave SIGNOFF PASS
with every own check passing, on which ``make release`` then passed. Each run
wrote its figures to ``runs/signoff.csv``, and the next run's record replaced
that file, so each record is kept by the commit that wrote it.

.. list-table:: Releases
   :header-rows: 1
   :widths: 10 10 18 22 40

   * - Release
     - Run
     - Layout built from
     - ``runs/signoff.csv`` as written at
     - Release bars
   * - 1.0
     - r1
     - commit 6186c8c
     - commit 117c9c8
     - passed, commit dc45a8f (``runs/reports/signoff_release_r1.txt``)
   * - none
     - r2
     - commit 96515c1
     - commit 0407cbc
     - not run, so r2 was signed off but not released
   * - 1.1
     - r3
     - commit b29cca0
     - commit 415deb4
     - passed on r3's build (``runs/reports/signoff_release_r3.txt``)
   * - none
     - r4
     - commit a2f3463
     - not written
     - not run; the sign-off failed on slew at SS (design review R80)
   * - 1.2
     - r5
     - commit 37a4868
     - commit 07b80c4
     - passed on r5's build (``runs/reports/signoff_release_r5.txt``)
   * - 1.3
     - r6
     - commit 960fa7e
     - commit 119d368
     - passed on r6's build (``runs/reports/signoff_release_r6.txt``)

``git show 117c9c8:runs/signoff.csv`` gives release 1.0's record, and
``make signoff`` on commit 6186c8c rebuilds its layout; likewise commit
b29cca0 rebuilds release 1.1, and commit 37a4868 release 1.2. The layout of
release 1.3 is that of run r6. Release 1.1 is described below and in record
signoff-r3, release 1.2 below and in record signoff-r5, and release 1.3 below
and in record signoff-r6.

The RTL was frozen at commit 04dfda0, which fixed the outline as a square die
of 208.71 um with a core of 204.39 um. Three changes have been made since,
each for a design review finding. At commit 54f532b (R28) the gap-fill port's
skid entry, which could never fill, and the window's redundant read-slot bit
were removed, because every cell must serve the function. For release 1.2 the
clock root's dividers take their run control from a reset sequencer at the
root (commit 771d507, R44), and the window's data gate takes its enable from a
``clk_w`` register (commit 796fd38, R46). For release 1.3 the root's run
permit stops the divided clocks at once when ``rst_n`` falls and a port gate
holds ready and valid low until the ports open (commits be9693e to 3f4b615,
R84 and R87), ``STATUS.CORE_RUNNING`` is masked with the core reset (R85),
and the handshake command loads on the start conditions alone (R86). The
floorplan keeps the fixed outline.

Release 1.0: run r1
===================


Run r1 is the release candidate: ``make signoff`` as one command on a clean
checkout of commit 6186c8c, with an empty build folder, 8 threads for the
layout and 8 jobs for the sign-off command. It rebuilt everything from the
RTL: synthesis, floorplan on the outline fixed at RTL freeze, placement with
stitched chains, clock trees, routing, the ECO, the final files, the hand-off
views, then the sign-off command with ``--record`` and the project's own
checks. It took 77 minutes: 7 for the layout and the views, 65 for the
sign-off command and 5 for the own checks.

Result
------

The sign-off command gave SIGNOFF PASS with 28 checks passed and six not
applicable (frozen, antenna, rebuilt, levels, faults, record), and every own
check passed::

    SIGNOFF PASS itasca_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CLOCK REPORT PASS
    SCAN SHIFT PASS: 16 chains
    VIEWS PASS: 11 views read back
    own checks: 6 passed, 0 failed

The command's check lines are kept in ``runs/reports/signoff_r1.txt`` and the
clock report in ``runs/reports/clock_report_r1.txt``. The record that this run
wrote is ``runs/signoff.csv`` as committed at 117c9c8.

.. list-table:: Main figures of run r1
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r1
     - s3
   * - Setup WNS, func SS
     - +171.6 ps
     - +103.2 ps
   * - Hold WNS, func FF / shift FF
     - +11.1 / +8.8 ps
     - +11.1 / +12.2 ps
   * - Late insertion at SS, clk_w / clk_m / clk_i
     - 317.9 / 321.5 / 314.9 ps
     - 367.0 / 366.3 / 358.7 ps
   * - Worst crossing, gate enables included, SS / FF
     - -65.1 / -45.4 ps
     - -128.4 / -80.1 ps
   * - Static IR drop, VDD / VSS
     - 0.91% / 1.54%
     - 0.64% worst rail
   * - Power on the workload (TT)
     - 74.4 mW
     - 72.7 mW
   * - Mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 25 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 98.66% / 97.74%
     - 98.4% / 97.5%
   * - Cells after synthesis / placed
     - 68,493 / 82,803
     - 69,507 / 94,360
   * - Hold buffers
     - 5,580
     - 16,219
   * - Die
     - 208.71 um square
     - 208.71 um square

What changed since s3
---------------------

The RTL lost the gap-fill port's skid entry and the window's redundant read
slot bit. The clock trunk and root are placed by query, the root at the
registers' centroid, and every core clock gate is split into copies at its
registers (record clock-trunk). The chains are stitched by clock root and
gate, the pins are placed from the macros and channels, and the M6 straps
are at 10.8 um (records hold-breakdown and power-grid). The hold repairs use
the delay cells in the functional mode and margins derived against sign-off
(record hold-margins). The forwarded clocks are clocks in the shift
constraints. The testbench gained the cases that catch the former mutant
survivors, and the bar is met.

The first attempt at this run was stopped after synthesis, because its
floorplan still sized the outline from the netlist (203.58 um core after the
skid entry went) rather than taking the outline fixed at RTL freeze; the
floorplan now takes the fixed outline.

Release bars
------------

``make release`` then ran the sign-off command with ``--release`` on the same
build folder, as a run of its own (a release compares its figures with the
record and cannot write it). It took 65 minutes and passed every check at the
release bars, with nothing open and the figures within the record::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS itasca_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its check lines are kept in ``runs/reports/signoff_release_r1.txt``.

Not run here
------------

``make model`` (the protocol models) is not part of ``make signoff``. The
failure cases of the own checks were last run on the layout of run i2
(record own-check-tests), not on r1.


Release 1.1: run r3
===================

Run r3 is one ``make signoff`` on a clean checkout of commit b29cca0 with an
empty build folder (record signoff-r3). The RTL is that of release 1.0. Release
1.1 changes the following against 1.0.

* From run r2, which was signed off but not released: the shift-mode hold
  repairs time the functional mode beside shift, the hold margins were
  derived again in the router's own timer, the testbench judges the required
  pick edge by edge and catches twelve planted faults, and CI runs the
  protocol models and the power-up case (record signoff-r2). The testbench
  has not changed since r2.
* The clock report judges skew and crossings with OCV, pair by pair, at SS
  and FF. On r2's layout it found 26 crossing pairs below -80 ps, all into
  clock-gate enables (worst -94.9 ps). The clock step now puts small buffers
  ahead of the 92 gate copies behind an enable from another clock, so that
  their registers meet the rest of the tree (record gate-enable-skew). The
  forwarded clocks are tuned to their port registers, and ``clk_m_out`` moved
  from +22.9 to +9.1 ps at SS.
* The functional constraints cut the hold checks of the 16,758 chain hops'
  SI pins, where ``scan_en`` at 0 lets SI select nothing, and the
  placed-design audit proves that SE is held at 0 on each of them (record
  hold-breakdown). The shift mode keeps every hold check.
* 800 spare cells in 80 clusters (inverters, NAND2, NOR2, AOI21, AOI22, AO22
  and a flop on one tie cell) are placed after the clock trees, spread over
  the open area and weighted toward the registers (specification, section
  "Spare cells"). ``make check-spares`` finds them in the final DEF.
* The trunk's double-width rule, which the router did not keep, is removed.
  The trunk measures 86.6 ps late and 68.4 ps early at SS, and 70.6 and
  57.0 ps at FF.
* The sign-off configuration triples every tool's time-out (``patience =
  3``), because the command's audit of the functional constraints sweeps
  every endpoint once for each input search. It took 36 minutes in run r2,
  51.5 minutes in run a1 on a loaded machine, and ran over an hour where the
  release run of r2's commit failed on another machine (record
  signoff-runtime).
* The margins of the flow, the corner and scan pins, the layout picture and
  the area definition are each taken from one place.

The hold-buffer area was not recovered. The cut hop checks saved 65 buffers,
since the shift mode needs the same hold on those hops, and r3 carries 6,067
hold buffers against r2's 5,277 (record hold-breakdown). What stays open is
listed in the document *Itasca-SEQ open items and known weaknesses*.


Release 1.2: run r5
===================

Run r5 is one ``make signoff`` on a clean checkout of commit 37a4868 with an
empty build folder (record signoff-r5). Release 1.2 fixes the findings of the
hand-off review of release 1.1 (design review R44 to R80) and changes the
following against 1.1.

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

What stays open is listed in the document *Itasca-SEQ open items and known
weaknesses*. The main items are these.

* The layout carries 7,460 hold buffers (488.8 um2) against 6,067 in release
  1.1. The restored hop checks, the lighter gate copies and the new RTL all
  add to them, and no run separates their shares. The routed ECO's second
  hold repair inserts 664 buffers for one endpoint, and a repair aimed at
  the failing endpoints alone was not written.
* The tree builder's choice between driving a gate copy's registers directly
  and giving the copy a tree of its own is unstable near its slew aim.
* The two reset sequencers bring three weaknesses: a runt on ``rst_n`` below
  200 ps may clear one catch register and not the other, the case in which
  their synchronized levels change a cycle apart is argued and not
  simulated, and the root sequencer is not scanned.
* No timed mode times a stuck-at capture; the tester must let ``scan_en``
  settle, 1.73 ns at SS.
* Four mutants survive the testbench (two of each draw), which is locked for
  this release, and the SRAM macros have typical-only timing.
* CI took 20 min 44 s to 24 min 39 s on the release 1.2 code, each time
  beside a sign-off run, against its aim of 20 minutes. On an idle machine it
  passed in 10 min 32 s at commit 566cedf, so the aim is met only when CI has
  the machine to itself.

After release 1.2
=================

The commits after the release change no RTL, constraint, flow or sign-off
file, so ``make signoff`` still rebuilds release 1.2. On a new machine of the
same kind the flow rebuilt r5's layout with the same 7,460 hold buffers.
Three items of the list above moved, without a new release.

* The case of the reset sequencers a cycle apart is simulated on patched
  copies of the RTL and gives the counts of the reset table, in CI (record
  reset-offset). Its bad input showed that the testbench cannot see a
  misaligned domain release (design review R81).
* Mutant 17 is proven equivalent per data bit by unbounded proofs (record
  mutant-17-proof, design review R83). Mutants 26, 100 and 106 stay open.
* The cause of a third of the hold buffers is known, the routed repairs'
  padding of ends that meet the margin. Trials h15 and h16 save 2,463 of
  them, but lower the shift hold at an input port from +8.1 to +3.3 ps for a
  reason not traced, so the change waits for a later release (record
  hold-repair-scope, design review R82).

CI passed at commit a32f69d in 12 min 1 s beside a formal run on 4 cores,
and at commit 5843768 in 11 min 42 s on an idle machine, 10 of 10 steps each
time.


Release 1.3: run r6
===================

Release 1.3 mends three reset faults of release 1.2 found by a reading from
its ports (design review R84 to R86), with the review of the reset controller
change (R87 to R97). Run r6 is ``make signoff`` as one command on a clean
checkout of commit 960fa7e with an empty build folder. It gave SIGNOFF PASS
with 29 checks passed and five not applicable, and every own check passed
(record signoff-r6). Its layout is that of trial n5 to the byte. A first
release run at commit 80b1960 was stopped when its design check found 14
bench runs where 12 are allowed and a testbench check reaching inside the
design, and no release was made from it.

``make release`` ran the sign-off command with ``--release`` on r6's build
folder at 8 jobs, started while the faults check of r6 was still running. It
took 86 minutes and passed every check at the release bars, with nothing open
and the figures within the record::

    PASS  faults       12 of 12 items passed, 1675 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS itasca_seq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its check lines are kept in ``runs/reports/signoff_release_r6.txt``.

What moved against release 1.2:

* The divided and forwarded clocks never run with ``rst_n`` low, from power-up
  on and whatever the registers powered up with, and ready and valid fall
  with the clocks stopped (``make power-up-random``, R84, R87, R88).
* ``STATUS`` never shows ``CORE_RUNNING`` with ``CORE_RESET`` (R85).
* A fall of ``hresetn`` at a handshake start never hands the core a torn
  command, and the crossing's written reason is true of that edge (R86).
* Hold buffers are 6,833 against 7,460, setup +152.4 ps against +159.6 ps
  and hold +13.5 ps against +12.0 and +8.1 ps. One clock pair class is 5.7 ps
  inside the skew limit, where r5 kept every pair 10 ps inside.

What stays open is in the document *Itasca-SEQ open items and known
weaknesses*. The new items are the asynchronous stop at the clock gates'
enables (R89) and the runt cases with the run permit (R90, R91).

