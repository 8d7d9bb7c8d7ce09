==========================================
Failure cases of the project's own checks
==========================================

Each check that the project writes must be seen to reject a broken input.
These cases used to run in CI on every landing, where they took several
minutes of the 20-minute aim. They now run in ``make test-own-checks``, once
after a change to a check, and this record keeps the last run.

The last run was made at commit 89b9516 on the layout of run h11, which is
that of run r2 to the byte (routed databases of that run), while the
sign-off of r2 ran beside it, and took 6 min 46 s. Every case passed, which
means that every check failed on its broken input with the finding named
below. The run before it, at commit 33a4ca8 on the layout of run i2, passed
the first five cases as well.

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
     - The routed layout judged against a crossing limit of 5 ps
     - ``FAIL`` lines for crossing skew and ``CLOCK REPORT FAIL``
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

::

    own check tests: 7 passed, 0 failed

The case ``test-clock-gate-liberty`` was added after that run and has been
run on its own only, at commit c8d3d19. It gives the script that copies the
kit's sequential libraries for shift timing in the open timer a copy of the
SS RVT sequential library with the clock gate attribute taken out, and the
script must refuse it. It did, with the finding below, and the whole set of
cases has not been run again since.

::

    clock_gate_liberty: FAIL, 0 clock gates and 0 conditions found
