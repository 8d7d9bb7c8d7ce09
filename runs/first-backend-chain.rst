==================================================
Run b3: first back-end chain, egress macro spacing
==================================================

Run b3 was the first run from a placed database through the clock trees,
global and detailed routing and the ECO to the final views, at eight units.
Every clock met at the slow corner with extracted parasitics, but two faults
showed.

The router left two metal spacing violations on M4 at the corners where the
three egress macros touched. The column was abutted, and the top-west pins of
banks 0 and 1 sat too close to the next macro's edge for any wire to reach
them within the spacing rule. An ECO that removed and rerouted the two nets
left the same two markers, so the fix had to come from the floorplan. From
run p7 on, the egress macros stand 1.104 um apart, their 1.08 um halo rounded
up to whole 48 nm M4 tracks so that all three stay on track, and the column
stays centred. The floorplan check now fails a column whose banks are closer
than that. Run b5 was the first to route with the gap, and detailed routing
has ended with no violation in every run since.

The second fault was in the flow. The ECO stage reported different slack from
the finish stage of the same database, because the extraction it ran handed
no parasitics to the timer. Once the extraction was written to SPEF and read
back for timing, the two stages agreed to 0.1 ps.

.. list-table:: Run b3 by stage (WNS in ps at SS, hold at FF)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - ``clk_w``
     - ``clk_m``
     - ``clk_i``
     - Hold
   * - Clock tree, estimate
     - +134.6
     - +88.0
     - +193.8
     - +10.0
   * - Global route, estimate
     - +98.0
     - +85.1
     - +152.5
     - +5.1
   * - Finish, extracted
     - +127.8
     - +142.9
     - +148.1
     - -3.0

.. list-table:: Router check after detailed routing
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Egress column
     - Violations
   * - b3, b4 (eight units)
     - abutted
     - 2
   * - b5 to b8 (six units)
     - 1.104 um apart
     - 0

The global route of b3 put 225 tracks over the adjusted capacity (layer
adjustment 0.15), with no edge over its real capacity. A shift-mode check of
the final database in the open timer found hold at -49.8 ps at FF on scan-in
paths and port inputs, which led to the shift hold repair of the later runs.
The hold miss of -3.0 ps at FF in functional mode was not repaired in this run.
