======================================
Runs p3 to p5b: speed against balanced
======================================

Run p3 added port buffering and setup repair to placement, and ``clk_m``
still missed by 210 ps. The cause was in synthesis. With the balanced goal,
synthesis estimated that the 800 ps clock was missed by 381 ps and then
relaxed the target for the whole design, so every ``clk_m`` path was built for
about 1.2 ns. The 48-bit timestamp compares of the merge came out as ripple
chains of OA332 and MAJ cells, and placement repair could not recover them.

Run p4 synthesized the same RTL with the speed goal, which builds each path as
fast as it can. The estimate came to 726 ps, and all clocks met at placement.
Runs p5 and p5b then compared the two goals on one RTL, with ``scan_en`` and
``scan_mode`` buffered in both.

.. list-table:: One RTL, two goals (placement, ideal clocks, SS)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Goal
     - Synthesis cells
     - Placed cells
     - ``clk_m`` WNS
     - SLVT share
   * - balanced (p5b)
     - 77,449
     - 89,771
     - +52.5 ps
     - 7.4%
   * - speed (p5)
     - 82,332
     - 91,881
     - +113.4 ps
     - 3.7%

We kept the speed goal. It costs about 2% more placed cells and gives twice
the ``clk_m`` margin with half the SLVT cells, and the later stages lose slack
to the clock tree and routing. Even the balanced run p5b synthesized short of
the clock (by 188 ps in its estimate), so it would relax again as the RTL
grows.

Run p5 also showed that repair leaves ``scan_en`` and ``scan_mode`` unbuffered
while case analysis holds them, since their nets then carry no timing. The
flow now buffers them in a placement hook. The global-route probe of p5 found
no edge over its real capacity and left ``clk_m`` at +35 ps with
global-route parasitics.

Not checked here: the balanced goal with setup repair at the clock tree, and
any goal between the two.
