=================================
Power grid from budget and tracks
=================================

The grid of run s3 was the kit's stock grid with a changed pitch: M1 and M2
rails, M5 and M6 straps every 5.4 um, and M7 straps every 10.8 um. Its worst
static drop was 0.64% (4.5 mV on VSS, 4.3 mV on VDD) against the
specification's 3%, while M6, the layer the router needs most, gave 15% of its
tracks to the grid. We sized each level from the drop it causes and the tracks
it takes instead. The derivation stands in the specification, section Power,
and this record keeps the figures.

The budget is 21 mV, 3% of 0.7 V. On the workload of run s3 the block takes
72.7 mW, 104 mA, of which about 86 mA feed the nine macros through their own
M4 bars and the M5 straps over them, and 18 mA the cells. Spread over the
cells, that current drops well under a millivolt on any level of the grid. The
worst points are local: a strong cell draws its current along the M1 and M2
rails (28 ohm/um together) to the nearest M5 strap. Between straps p apart the
drop is at most I x 28 ohm/um x p / 4. Beside a macro, a row that starts just
past a strap has no via to it, so its rail is fed from one side only, and the
drop is up to I x 28 ohm/um x p. For the strongest leaf buffer of the tree
(BUFx16f, 52 uW or about 75 uA on the workload) and p = 5.4 um that is 11 mV,
half the budget. M5 has tracks to spare, so it keeps that pitch. M6 only
carries current from the M5 straps up to M7, so its pitch was doubled. M7
stays as it was, because its straps are the block's supply pins.

.. list-table:: Tracks that the grid takes from the router
   :header-rows: 1
   :widths: 12 24 16 16 32

   * - Layer
     - Straps (width, pair pitch)
     - Grid's share, s3
     - Grid's share, now
     - Router's use of the rest at global route (h0 / h7)
   * - M5
     - 0.12 um, 5.4 um
     - 7%
     - 7%
     - 23.2% / 23.2%
   * - M6
     - 0.288 um, 5.4 um, now 10.8 um
     - 15.3%
     - 7.7%
     - 40.8% / 40.2%
   * - M7
     - 0.544 um, 10.8 um
     - 12%
     - 12%
     - 26.1% / 26.1%

The M6 shares are measured: global routing found 781,229 M6 track segments
free with the old grid and 851,981 with the new one, so the grid took 141,500
of about 922,700 before and 70,800 now. The M5 and M7 shares count the tracks
that a strap and its spacing cover. Congested M6 edges at global route fell
from 58 (run h0, the s3 flow rebuilt) to 30 (run h7), and overflowing edges
from 65 to 31. Both count against the router's own 15% reserve, and no edge was
over its real capacity in either run.

.. list-table:: Static drop, sign-off ``ir`` check on the routed layout
   :header-rows: 1
   :widths: 24 22 22 32

   * - Run
     - VDD
     - VSS
     - Worst point
   * - s3, old grid
     - 0.62% (4.31 mV)
     - 0.64% (4.47 mV)
     - SRAM clock buffers
   * - h3, new grid
     - 0.78% (5.46 mV)
     - 0.74% (5.16 mV)
     - egress macros
   * - h7, new grid
     - 0.88% (6.16 mV)
     - 1.44% (10.0 mV)
     - BUFx16f leaf buffers

The worst point of run h7 is a BUFx16f leaf buffer at (84.3, 109.6), in the
12 um gap between the two north window pairs. Its row starts 1.08 um east of
the macro, just past the M5 strap at x = 83.46, so its VSS rail reaches a strap
only 4.5 um to the east, which with 75 uA gives the 10 mV that the check reads.
The grid of run s3 has the same straps there, so this is where the tree put a
strong buffer, not the M6 pitch. To tell the two apart we took the routed
database of h7, rebuilt its grid with M6 at 5.4 um and at 10.8 um, and solved
both in the router's own analysis with the instance power of the sign-off run.
That power leaves out the macros' given 28.5 mW and uses the kit's LEF
resistances, so only the difference counts: VDD 0.83% against 0.96%, VSS 1.76%
against 1.79%. Doubling the M6 pitch costs 0.03 to 0.13 points of the 3%.

The runs h0, h3 and h7 are listed in the record of the hold buffers (Hold
buffers of run s3 by their cause, section Changes), with their folders under
``build/h_fp``: h0 rebuilds the flow of run s3, h3 adds the new grid to the
stitching and pin changes, and h7 is the flow as committed. The sign-off ``ir``
check ran on h3 and h7 (``build/h_fp/signoff_ir_n3``,
``build/h_fp/signoff_ir_n7``) and passed both. The macro power is the
specification's estimate on typical-only views, so the drop is an estimate
too. Not tried: straps kept on the rows next to each macro, which would remove
the one-sided rails.
