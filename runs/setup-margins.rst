===================================
Setup margins of runs r2 and r3
===================================

The flow repairs setup to a small margin above zero: 10 ps at the clock tree
step, on placement parasitics, and 5 ps on global routes and in the ECO
(``setup_margin_placed`` and ``setup_margin_routed`` in the flow settings).
Unlike the hold margins (record hold-margins), these were not taken from a
measured optimism of the flow against sign-off. They only keep the repair off
zero slack, and in runs r2 and r3 none of them acted, because no setup repair
found a path below its margin. The tree step's log of r3 says so for its own
repair, and the routing step's log for the repair on global routes::

    [INFO RSZ-0098] No setup violations found

The margin before routing is twice the routed one, because slack still moves
by tens of picoseconds from the placement estimate to global routing. The
worst ``clk_m`` path lost 48 ps there in r2 and 47.7 ps in r3.

.. list-table:: Worst setup slack at SS in the flow (ps)
   :header-rows: 1
   :widths: 52 24 24

   * - Point of the flow
     - Run r2
     - Run r3
   * - After the tree step's repair, placement estimate
     - +100.8
     - +89.1 (``clk_m``)
   * - Global routes, before their repair
     - +52.7
     - +41.4 (``clk_m``)
   * - After the ECO, extracted
     - +168.6
     - +151.1 (``clk_m``)
   * - Sign-off, functional mode
     - +170.9
     - +160.6

The r3 figures come from the stage logs of a build of the present flow whose
layout is that of r3 to the byte. The r2 figures were read off r2's stage logs
when the margins were written, and those logs were not kept. No trial with
other setup margins was run, so how far they could shrink or must grow on a
design with less slack is not known.
