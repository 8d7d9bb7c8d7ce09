==========================================
Failure cases of the project's own checks
==========================================

Each check that the project writes must be seen to reject a broken input.
These cases used to run in CI on every landing, where they took several
minutes of the 20-minute aim. They now run in ``make test-own-checks``, once
after a change to a check, and this record keeps the last run.

The last run was made at commit 539d746 on the layout of run i4, which is
that of release run r3 to the byte (final DEF compared), while the sign-off
of r3 ran beside it, and took 13 min 22 s, of which the rebuild of the
layout from placement on took most (a comment in a hook, an input of those
stages, had changed since i4; the rebuilt DEF is that of r3 again). Every
case passed, which means that every check failed on its broken input with
the finding named below. The run before it, at commit 89b9516 on the layout
of run h11, passed the seven cases that it had.

``test-audit`` lost its seventh finding, the freed ``scan_en`` under the chain
hops' hold exception, when the exception and its proof left the constraints
and the audit. It was run again alone at commit e258237 on the layout of run
h14 and reported the six findings in the table.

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

::

    own check tests: 9 passed, 0 failed

The case ``test-signoff-items`` came after that run and has been run on its
own (``make test-signoff-items``), where it passed. It needs no layout. To
see that the case itself can miss, it was also run with the complete sign-off
folder of run r3 in place of the broken one, and it stopped at its first
case with ``missed: ir/VSS.log has no Percentage drop``. The whole set of ten
cases has not been run together since.
