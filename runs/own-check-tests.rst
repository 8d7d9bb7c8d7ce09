==========================================
Failure cases of the project's own checks
==========================================

Each check that the project writes must be seen to reject a broken input.
These cases used to run in CI on every landing, where they took several
minutes of the 20-minute aim. They now run in ``make test-own-checks``, once
after a change to a check, and this record keeps the last run.

The last run was made at commit 38fffce on a copy of the layout of release
run r6 (its build folder copied once the flow had ended, so that no stage ran
again), while the sign-off command of r6 ran beside it, and took 9 min 5 s.
All fourteen cases passed, which means that every check failed on its broken
input with the finding named below. The run before it, at commit e6ecbd0 on a
copy of the layout of run r5, passed the eleven cases it had then, and
``test-reset-offset`` passed on its own at commit ad9da01.

Release 1.3 added ``test-power-up-random`` and ``test-hreset-split``, and the
bad input of ``test-reset-offset`` now also meets the port gate check of its
build, which passes on it.

``test-audit`` lost its seventh finding, the freed ``scan_en`` under the chain
hops' hold exception, when the exception and its proof left the constraints
and the audit, and reports the six findings in the table.

.. list-table:: Failure cases, last run
   :header-rows: 1
   :widths: 24 46 30

   * - Case
     - Broken input
     - Finding required
   * - ``test-checks``
     - A hand-made DEF and settings file with a non-square die, a rotated
       egress macro, abutted egress macros, a pin on the wrong edge, a scan pin
       under a macro, a broken chain and wires above M7
     - each of the eight findings by name, from the utilization, SLVT and
       floorplan checks
   * - ``test-audit``
     - The placed database with a macro unfixed and moved onto another, an
       unconnected supply pin, and constraints naming a missing register, an
       unmatched path and an unconstrained output
     - each of the six audit findings by name
   * - ``test-clock-report``
     - The routed layout judged against limits of 5 ps for skew within a
       clock and for crossings
     - ``FAIL`` lines on the setup and the hold side within ``clk_m`` and
       across clocks, a failed verdict at both corners and ``CLOCK REPORT
       FAIL``
   * - ``test-scan-shift``
     - The routed netlist with the scan enable of its first scan flop tied low
     - ``SCAN SHIFT FAIL: 1 of 16 chains``
   * - ``test-check-views``
     - The hand-off views with one net taken out of the slow parasitics and one
       pin out of the abstract
     - both findings by name and ``VIEWS FAIL``
   * - ``model-faults``
     - Six variants of the two protocol models, each breaking one rule (the old
       request rule, a kept passed run, a held record ignored, no look-ahead
       mask, no block after a wait opens, a skip that keeps valid bits)
     - a counterexample trace from each variant
   * - ``test-power-up``
     - The power-up run of the testbench built without the deposits that set
       the core's acknowledge to 1
     - ``the case with the acknowledge at 1 was not reached``
   * - ``test-power-up-random``
     - A copy of the RTL whose stop tap alone runs the divider, as in release
       1.2, from the same eight drawn power-up states
     - ``forwarded clock edges with rst_n low`` and ``power-up random check
       FAILED``
   * - ``test-hreset-split``
     - A copy of the RTL whose command registers load under the synchronized
       ``hclk`` reset again, as in release 1.2, with the request seeing the
       fall an edge late
     - ``the core took a configuration value that was never written``
   * - ``test-reset-offset``
     - The reset controller with its release delay line one stage short, so
       that ``rst_w`` releases an edge before ``rst_m`` and ``rst_i``
     - ``domain resets released apart``
   * - ``test-clock-gate-liberty``
     - A copy of the SS RVT sequential library with the clock gate attribute
       taken out
     - ``FAIL, 0 clock gates``
   * - ``test-spares``
     - The final DEF with ``spare_flop_17`` taken out
     - ``spare_flop_17 is missing``
   * - ``test-signoff-items``
     - A hand-written sign-off folder (``tests/cases/signoff_items``) whose
       VSS solver log stops before its drop line, whose mutant list has a
       cut row, which has no list of uncovered points and whose report has
       no slack check, and a utilization log that stops after its areas
     - each of the five findings by name, from the excerpts that ``make
       run-reports`` writes
   * - ``test-scan-enable-arrival``
     - The final layout measured from ``rst_n`` in place of ``scan_en``,
       which drives no SE pin
     - ``FAIL`` lines naming SE pins driven from ``scan_en``, not from
       ``rst_n``, and ``SCAN ENABLE FAIL``

::

    own check tests: 14 passed, 0 failed

The case ``test-signoff-items`` needs no layout. To see that it can miss, it
was also run once with the complete sign-off folder of run r3 in place of the
broken one, and it stopped at its first case with ``missed: ir/VSS.log has no
Percentage drop``. The case ``test-scan-enable-arrival`` was first written to
measure from ``rst_n`` and expect no arrival at the SE pins. The measurement
reported ``SCAN ENABLE PASS`` on that input and the case failed, because the timer gives the SE pins an arrival from
``scan_en`` whether or not that port has an input delay. The measurement
therefore traces each SE pin back to its port through buffers and inverters,
and the case now requires that finding.
