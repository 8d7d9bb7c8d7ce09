=====================================
Runs p1 and u: first synthesis, units
=====================================

Run p1 was the first synthesis of the full RTL, at the planned eight units,
taken through placement. It gave 104,457 cells against the plan's 52,000, and
the core came out at 236 um. Two things were wrong at once. Synthesis had used
the balanced goal, which gave up on the clock and built slow, wide logic (see
the record synthesis-goal), and the design itself was much larger per unit
than the plan had assumed.

Run u then synthesized the same RTL at every legal unit count, first with the
balanced goal and then, on a later RTL, with the speed goal. Both series rise
by about 9,000 cells a unit, most of it in the head's prefetch banks, the
window's capture and slot registers and the unit state. No count from 6 to 10
comes near 52,000, so we chose the smallest, six, which gives six window
macros and nine macros in all. Nothing was padded or cut to reach a size.

.. list-table:: Cells after synthesis by unit count
   :header-rows: 1
   :widths: 16 28 28 28

   * - Units
     - First RTL, balanced
     - Later RTL, speed
     - Estimated period, speed
   * - 6
     - 82,258
     - 64,895
     - 480 ps
   * - 7
     - 94,520
     - 74,500
     - 455 ps
   * - 8
     - 104,457
     - 82,332
     - 489 ps
   * - 9
     - 117,260
     - 93,101
     - 541 ps
   * - 10
     - 127,501
     - 100,202
     - 576 ps

The speed series carries 17,000 registers at six units and 25,222 at ten.
With the RTL as built, which adds the request walker, synthesis at six units
reports the following (cell count and area with macros).

::

       57            - ports
     1171            - port bits
    68975    20596.083 cells

That is run p9. The RTL after the last walker change gives 69,507 cells, which
has not yet been placed.

The size stays open as design review finding R24. At six units the placed
block has 94,757 standard cells (run b8), of which the tree and hold buffers
are a large part. The per-unit cost would have to fall by about a quarter to
meet the plan's figure, and that was not attempted.
