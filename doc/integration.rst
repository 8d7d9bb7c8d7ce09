=============================
Itasca-SEQ integration notes
=============================

These notes are for the team that places Itasca-SEQ in the feed handler chip.
The chip carries four instances, one per venue, and each instance sits between
the venue's parsers and TCP offload engine on its west side, the book builder
and the TCP engine's request input on its east side, and the fabric's AHB-Lite
bus on its north side. Port names, widths and budgets are in the
*Itasca-SEQ interface* document, and the reasons behind the figures here are in
the *Itasca-SEQ specification*.


Clocks
======

The block takes ``clk_w`` (1.25 GHz) from the chip PLL at its south-west
corner and makes ``clk_m`` (625 MHz) and ``clk_i`` (312.5 MHz) inside. Every
``clk_i`` and ``clk_m`` rising edge is a ``clk_w`` rising edge, but which
``clk_w`` edge that is depends on the block's clock root, which the chip
cannot see. A neighbour therefore never times these ports against ``clk_w``. The
block forwards each divided clock beside the ports that use it.

.. list-table:: Forwarded clocks
   :header-rows: 1
   :widths: 24 20 56

   * - Pin
     - Clock
     - Times these ports
   * - ``clk_i_out_west``
     - ``clk_i``
     - ``feed0`` to ``feed3``, ``gapfill``
   * - ``clk_i_out_east``
     - ``clk_i``
     - ``gapreq``
   * - ``clk_m_out``
     - ``clk_m``
     - ``egress``

Each forwarded clock is a branch of its clock's tree, built to reach its pin
at about the time the clock reaches the block's port registers, and the
budgets are stated against that mean arrival. To time
a port, the neighbour clocks its side of the interface from the forwarded
clock and treats the port's budget as its own share of the cycle. For the
egress port, for example, the book builder must present ``egress_ready`` within
0.64 ns of the ``clk_m_out`` edge at the block's pin and must capture
``egress_valid`` and the data with a path of at most 0.64 ns before the next
edge, which gives the block the remaining 0.96 ns. Wires between the pins are
part of the neighbour's share. The difference between the forwarded clock at
its pin and the mean arrival at the port registers is to be measured from the
final layout, and the chip's timing must add it to the budget.

The minimum budget is 0 in both directions, so a neighbour may change an input
right at the forwarded edge, and the block holds its outputs until just after
it. Hold at the boundary is therefore met inside the block and needs no
padding outside.

The divided clocks are ``clk_w`` pulses passed by a clock gate, so their
rising edges are ``clk_w`` rising edges and each pulse is high for 400 ps, one
``clk_w`` high phase. ``clk_m_out`` has a duty cycle of 25% and the two
``clk_i`` outputs one of 12.5%. Every ``clk_i_out`` pulse coincides with a
``clk_m_out`` pulse. The block uses rising edges only, and a neighbour should
do the same with these clocks.

``hclk`` (200 MHz) is asynchronous to the other clocks and comes from the
fabric. ``scan_clk`` (100 MHz) is used in shift mode only. In shift mode the
forwarded clock pins carry ``scan_clk``.


Clocks stopped during ``rst_n``
===============================

``rst_n`` stops the divided clocks. While ``rst_n`` is low, ``clk_m``,
``clk_i`` and the three forwarded clocks stop low, and ``clk_w`` must keep
running because the block's reset controller runs on it. A neighbour that uses
a forwarded clock for anything beyond these ports, such as its own reset
synchronizer, will see that clock stop.

The order is always the same. First the block drops its ready and valid
outputs at an edge of the forwarded clock, then it resets its domains with the
clocks still running for six ``clk_i`` cycles, and only then do the clocks
stop. On release the clocks start first and run six ``clk_i`` cycles before
the domains leave reset, and ready rises only once the configuration has been
sent, about 117 ns after ``rst_n`` rises. A neighbour therefore always sees a
clean last edge with ready and valid low before its clock stops, and many
clock edges before the first handshake after it restarts.

``rst_n`` may be of any width. It clears a catch register asynchronously,
so even a pulse shorter than a ``clk_w`` cycle, or one while ``clk_w`` is
stopped, runs the whole reset sequence. ``clk_w`` must then run for at least
38 cycles (30.4 ns) after the fall, so that the reset controller fills and
clears whatever state it powered up in, and the block is open again no earlier
than 78 ``clk_w`` cycles after the fall, plus the configuration send. During
the reset at power-up the divided clocks never run, so the ready and valid
outputs keep their power-up values, which may be unknown in simulation, until
the clocks restart at release. No transfer can complete meanwhile, because the
forwarded clocks do not toggle.


Reset behaviour of the ports
============================

``rst_n`` and ``hresetn`` are independent, and either can be asserted alone.

With ``rst_n`` alone the block drops all its records, requests and buffered
egress records, and its counters return to 0. ``feedP_ready`` and
``gapfill_ready`` stay low until the configuration has been sent again, so the
parsers and the TCP engine can keep offering records throughout. An egress
record or gap request that was offered and not taken when the reset started is
withdrawn, because its valid falls without a transfer. The book builder and
the TCP engine must accept that. The AHB port keeps working, and the core's
registers answer ERROR until ``STATUS.CORE_RUNNING`` is set.

With ``hresetn`` alone the data path never notices. The AHB slave answers
OKAY with ``hreadyout`` high during the reset, ignores transfers, and reads
the configuration back from the core afterwards, which holds every access for
about 22 ``hclk`` cycles. The slave takes its first address phase at the third
rising ``hclk`` edge after ``hresetn`` rises, so the fabric must keep the bus
idle toward the block for the first two edges.

The full port-by-port outcome, including overlapping resets, is in the
*Itasca-SEQ interface* document, section "Resets".


Configuration sequence
======================

The block comes out of reset with every unit enabled and a gap timeout of
4096 ``clk_m`` cycles (6.55 us). After ``rst_n`` the core does not take a
record until the register file has sent it the configuration held in the
``hclk`` shadow registers, so software sets up the block as follows.

1. With ``rst_n`` low and ``hresetn`` high, write ``UNIT_ENABLE`` and
   ``GAP_TIMEOUT``. These writes go to the shadow registers only and complete
   with no wait state. ``STATUS.CORE_RESET`` reads 1.
2. Release ``rst_n``. The register file sends both registers and then marks
   the configuration done.
3. Poll ``STATUS`` until ``CORE_RUNNING`` reads 1. The feed and gap-fill ports
   are ready from then on. While the configuration is being sent, ``STATUS``
   reads 0 and a configuration write waits until the send has ended.

If ``rst_n`` is released without step 1, the block runs with the values the
shadow registers held, which after ``hresetn`` are the reset values above.

Both registers can also be written while traffic runs. Each write holds the
bus for about five ``hclk`` cycles until the core has taken the value.
Disabling a unit drops its window with no marker, and enabling it again makes
its next multicast record its new starting point. A new gap timeout applies
at once, also to a wait already in progress.

``GAP_TIMEOUT`` should exceed the TCP engine's worst round trip for a request,
from the request's transfer to the last record of its gap-fill, because a wait
that expires turns every record still to come into a late drop. The largest
value, 2^20 - 1 cycles, is 1.68 ms.

The counters wrap at 2^32. At the full egress rate ``CNT_EGRESS`` wraps every
6.9 s, so software reads it at least that often to form differences.


Scan
====

.. list-table:: Scan modes
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_w``, the divided clocks and ``hclk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at up to 100 MHz on all four trees, the clock root's count
       held

Both signals are static within a mode. The block has 16 chains on
``scan_in[15:0]`` and ``scan_out[15:0]``. Chains 0 to 14 hold the flops of the
``clk_w``, ``clk_m`` and ``clk_i`` domains, balanced in length, and chain 15
holds the ``hclk`` flops, so it is much shorter than the others. On the latest
routed netlist (back-end run b8) chains 0 to 14 hold 1,121 to 1,123 flops and
chain 15 holds 122, and a shift simulation through every chain of that
netlist passes. ``scan_out`` is tied to 0 in the RTL, and the chains are
stitched in layout, so only the final netlist carries them. The scan ports
are timed at 30% of the scan clock period in shift mode.

The SRAMs are not scanned, and their chip enables are held low while
``scan_mode`` is high, so shifting never changes their contents. The reset
synchronizers and the two-bit count that makes the divided clocks are not in
the chains. Changing ``scan_mode`` switches the clock muxes and can glitch the
trees, so the state after shift mode is arbitrary. Assert both ``rst_n`` and
``hresetn`` after leaving shift mode and before functional traffic, and then
configure the block as above.


Power and supply
================

The supply pins are M7 straps over the whole block. The grid inside uses M1
and M2 rails and M5 and M6 straps, and signal routing stays on M1 to M7.

Static IR drop inside the block is held to 3% of the supply, measured from the
block's M7 pins. The chip's grid down to those pins adds its own drop, so the
chip must keep its share of the total budget outside the block.

The figures below are per instance, and the chip has four. Cell power is not
yet reported from a run.

.. list-table:: Power per instance
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Value
     - Basis
   * - Window macros, 6 at 4 mW
     - 24 mW
     - Analysis input
   * - Egress macros, 3 at 1.5 mW
     - 4.5 mW
     - Analysis input
   * - Cells, workload activity, slow corner
     - to be measured
     - Workload run
   * - Cells, leakage, slow corner
     - to be measured
     - Final netlist
   * - Worst static IR drop
     - 1.00% on VDD, 0.98% on VSS
     - Sign-off run s1, static, on the layout of back-end run b7

The macro figures are the values the grid analysis adds for each macro and
rest on the macros' typical model, so they and the IR drop are estimates.


Physical
========

The block is square. Its outline follows the synthesis after scan replacement
until RTL freeze, and then stays fixed. On the latest layout at six units the
core is 204.12 um and the die 208.44 um on a side, and the final value is in
the block's LEF. Feed and gap-fill pins are on the west
edge, egress and gap-request pins on the east edge, AHB on the north edge,
clock, reset and scan control pins at the west end of the south edge, and the
scan data pins along the south edge. The chip may route over the block on
layers above M7 only.

The latest routed layout gives the figures below. Run b8 is the last back-end
run and s1 the first sign-off run, which took the layout of run b7. Both
layouts come from the RTL before the last change to the gap-request walker,
which has not yet been through the flow. The runs are described in the run
records.

.. list-table:: Figures from the flow
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Value
     - Run
   * - Die
     - 208.44 um square
     - b8
   * - Standard cells, without fill and taps
     - 94,757
     - b8
   * - Cell and macro area, utilization
     - 24,347 um2, 58%
     - b8
   * - SLVT share of cells
     - 4.8%
     - b8
   * - Setup slack at SS (``clk_w``, ``clk_m``, ``clk_i``)
     - +144.5, +153.2, +122.3 ps
     - b8
   * - Hold slack at FF
     - +15.0 ps
     - b8
   * - Latest clock arrival at SS (``clk_w``, ``clk_m``, ``clk_i``)
     - 334.1, 340.1, 333.2 ps
     - b8
   * - Setup and hold in both modes at every corner
     - pass
     - s1
   * - Slew on the ``scan_mode`` and ``scan_en`` nets
     - fails, up to 1.1 ns against 320 ps
     - s1

The slew failure does not affect functional timing, since both signals are
static, but it is a sign-off failure that the layout must still fix.
