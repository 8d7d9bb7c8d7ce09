===================================
Runs b1, b2, b5 and b6: clock trees
===================================

The ``clk_w`` pin is at the south-west corner and the clock root near the die
centre, and the limits are 350 ps of insertion for ``clk_w`` and 420 ps for
``clk_m`` and ``clk_i``. Four runs shaped the trees as built.

Run b1 built one tree per root mux with a trunk of four large buffers. The
mean insertion at SS was 368, 432 and 445 ps for ``clk_w``, ``clk_m`` and
``clk_i``, all over their limits. There were three causes. The forwarded port
``clk_m_out`` hung on the ``clk_m`` root net with its pin load and the wire to
the east edge, which gave the root mux a slew of 192 ps and 69 ps of delay, so
each forwarded port now has a buffer of its own that the tree reaches as a
sink. The leaves aimed at the library's default slew of 33 ps and needed five
or six levels, so the slew limit was set to 60 ps. The buffer trunk took
153 ps, and a trunk of six large SLVT inverters on M6 and M7 under a rule of
twice the width and spacing takes about 125 ps. After these fixes the mean
insertion was 295, 328 and 297 ps.

Run b2 used the next netlist, in which the core has 125 clock gates of its
own. A tree per mux net left the gated nets without a tree, with latencies of
765 to 1,476 ps and slews up to 3 ns. The trees are therefore built from the
clock sources, so that the gates are part of them, and the builder then
balances the three trees against one another. It also buffered the trunk
again, so the trunk cells and nets are now kept as they are. The first rule
for the SRAM clock pins, which moved each window macro to the leaf net of its
slot registers, put the macro behind the slot registers' clock gate and so
changed the function. The macros' clock pins are now taken off the tree,
given a buffer of their own at the pin, and tuned with delay buffers to lead
their slot registers.

Run b5 replaced the core's clock gates, ICGx1 RVT in the netlist, with the
ICGx2 SLVT cell of the same function before the tree. On a trial database
this cut the mean insertion at SS from 340 to 321 ps. An ICGx3 did no better,
a slew limit of 70 ps gave 350 ps and an eight-inverter trunk 329 ps.

Run b6 was the first with the clock report on the routed, extracted layout at
both corners, and run b8 repeats it on the latest layout. The report of b8
begins as follows.

::

    insertion clk_w  sinks   2808  earliest  284.9  mean  317.9  latest  334.1  limit 350
    skew      clk_w    49.3  limit 80  (earliest at u_core.g_unit[5].u_unit.u_window.u_sram.u_macro)
    insertion clk_m  sinks  12328  earliest  299.3  mean  319.3  latest  340.1  limit 420
    insertion clk_i  sinks   1705  earliest  300.2  mean  318.6  latest  333.2  limit 420
    crossing pairs 192638, largest skew -36.4 ps: clk_m ... -> clk_i u_core.u_gap_queue.port_tag$_DFFE_PP_
    VERDICT PASS slow

.. list-table:: Insertion at SS (ps)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Run
     - ``clk_w``
     - ``clk_m``
     - ``clk_i``
     - Basis
   * - b1, before the fixes
     - 368
     - 432
     - 445
     - mean, estimate
   * - b1, after the fixes
     - 295
     - 328
     - 297
     - mean, estimate
   * - b2, trees from the sources
     - 405 to 410
     - 405 to 410
     - 405 to 410
     - mean, estimate
   * - b5, SLVT clock gates
     - 306.6
     - 309.8
     - 309.4
     - mean, estimate
   * - b6
     - 334.9
     - 338.2
     - 330.8
     - latest, extracted
   * - b8
     - 334.1
     - 340.1
     - 333.2
     - latest, extracted

The SRAM clock lead is measured by the tree step and printed per macro. In
b8 the window macros lead their slot registers by 20.6 to 33.1 ps and the
egress macros by 10.7 to 12.0 ps, for example::

    u_core.g_unit[0].u_unit.u_window.u_sram.u_macro: clock 22.5 ps ahead of its slot registers at the slow corner (2 delay buffers)
    u_egress.g_bank[0].u_sram.u_macro: clock 11.9 ps ahead of its slot registers at the slow corner (0 delay buffers)

The plan wanted ``clk_w`` about 40 ps ahead of the divided clocks. The trees
as built end within about 2 ps of one another on average, which meets every
limit, so nothing was forced. ``clk_w`` keeps only 16 ps on its limit, and its
latest sink is a window capture register. The report lists the enables of
clock gates that cross between domains apart (296 pairs, -124 to -29 ps at
SS in b8) and does not judge them, because a gate samples its enable at its
own clock pin, above the registers it drives. Whether that is right has not
been checked by another method. The SRAM timing views are typical only, so
the leads and the macro paths are estimates.
