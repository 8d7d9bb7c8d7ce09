==========================================
Failure cases of the project's own checks
==========================================

Each check that the project writes must be seen to reject a broken input.
These cases used to run in CI on every landing, where they took several
minutes of the 20-minute aim. They now run in ``make test-own-checks``, once
after a change to a check, and this record keeps the last run.

The run was made at commit 33a4ca8 on the layout of run i2 (placed and routed
databases of that run, 2 threads), and took 5 min 33 s. Every case passed,
which means that every check failed on its broken input with the finding
named below.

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

::

    own check tests: 5 passed, 0 failed
