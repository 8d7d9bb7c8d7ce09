==============================================
Run b9: clock trunk, clock root and leaf gates
==============================================

Run b9 rebuilt the clock trees on the placed database of run s2 (the frozen
RTL, 69,507 cells after synthesis) and took it through routing, the ECO and
the finish stage in ``build/h_cts``. It answers three faults of the trees of
run s3. The ``clk_w`` late arrival at SS was 367.0 ps against the
specification's 350 ps, because the clock report of s3 gave arrivals midway
between the early and late derates, and the late figure had never been
measured. The enables of the clock gates that cross between domains arrived
up to 128 ps off their gate's clock. The trunk from the ``clk_w`` pin to the
clock root had never been measured at all.

Causes
======

The trunk put its six inverters on the straight line from the corner pin to
the die centre. Its third stage landed inside the south-west window macro and
its fourth inside that pair's channel fence, and legalization moved them by
amounts that nothing reported. The tree builder also buffered the pin's own
net again, which the trunk's list of kept nets left out, and this buffer cost
about 20 ps. Measured on the extracted layout of s3, the trunk took 127.1 ps
late at SS from the pin to the root mux.

Timing repair after the tree swapped the ``clk_w`` root mux from SLVT back to
RVT, where it took 48 ps instead of about 25 ps.

Each clock gate sat high in its tree, under the root's first buffers, with a
tree of two or three levels of its own below it. The gates of the feed and gap-fill
ports drive 164 registers each, spread over up to 147 by 174 um. A gate takes its enable
at its own clock pin, so an enable launched by a leaf register of another
domain arrived up to 128.4 ps late against that pin (``clk_m`` to ``clk_i``,
``u_gap_port.u_main_gate``). The levels below the gates also made the gated
branches the slowest, and the builder balanced every other branch to them.

Fixes
=====

The clock step now finds macros (with their halo) and fences in the database
and keeps clock cells 2 um clear of them. The clock root goes to the centroid
of the registers of the three related clocks (105.95, 94.55 um) rather than
the die centre (104.36, 104.36 um), and the trunk follows a path through free
space that only runs north and east, so that it is no longer than the straight
line. The trunk cells are legalized before the other clock cells and then
fixed in place, and the step stops if one moves more than 1 um. The check stopped one trial, where the
last trunk cell landed among the root's cells and moved 1.25 um. The root's
cells are now placed after the trunk. The trunk's nets, the pin's net among
them, are kept from the tree builder and routed on M6 and M7.

Trials on the same placement gave these latest late arrivals at SS, from the
tree step's own estimate after its timing repair, each trial adding to the one
above it.

.. list-table:: Trials of the tree step (ps, late at SS, estimate)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Trial
     - ``clk_w``
     - ``clk_m``
     - ``clk_i``
   * - Six-stage trunk through free space, pin net kept, root muxes in SLVT
     - 353.9
     - 333.7
     - 333.4
   * - Same, no BUFx4 in the tree
     - 335.8
     - 335.0
     - 334.9
   * - Gates split at their registers as ICGx2, 24 within 30 um
     - 342.6
     - 335.4
     - 334.1
   * - Gates as ICGx5, 24 within 40 um, tree built without the data paths
     - 339.5
     - 329.0
     - 328.9
   * - Same, tree of BUFx12f and BUFx16f only
     - 334.5
     - 327.9
     - 327.8
   * - Same, root at the die centre
     - 338.0
     - 333.9
     - 326.6
   * - Same, root at the centroid, four-stage trunk
     - 321.2
     - 317.7
     - 314.7
   * - Same, two-stage trunk (run b9)
     - 314.0
     - 309.2
     - 308.6

Every clock gate of the core is split into copies that share its clock,
enable and test enable, each driving at most 24 of its registers within
40 um from their centroid, moved out of macros and fences. The 101 gates got
844 copies. In SLVT as ICGx5,
which has the input load of ICGx2, a copy drives its registers without a
buffer, so its clock pin sits at the level of a leaf buffer. The tree is
built from BUFx12f and BUFx16f without looking at the data paths. With the
gate copies a timing-driven build took 217 s against 6 s, and gave no earlier
tree.

The two-stage trunk has one inverter beside the pin and one at the root. On
M6 and M7 the wire between them is faster than the six evenly spaced stages.

Results
=======

The copies add their test enables to the ``scan_en`` tree. The first routed
layout of these trees had 25 test enables over the 320 ps slew limit at SS,
because the case analysis on ``scan_en`` hid the net from the tree step's
design rule repair. The tree step now lifts it for that repair, as placement
does. A second layout left 174 copies for channel registers up to 30 um from
their registers, where legalization had pushed them out of the fences, so
copies now go to the nearest place outside macros and fences. Copies admitted
to a channel fence were tried as well and made the window registers 25 ps
later, because the tree's buffers cannot enter the fence and one buffer drove
20 copies.

The layout of b9 has no slew, capacitance or fanout violation at SS. The
clock report gives the following on it::

    insertion clk_w  sinks   2808  late arrival mean  311.4  latest  332.2  limit 350  (latest at u_reset_ctrl.stage[0]$_DFF_P_)
    insertion clk_m  sinks  12328  late arrival mean  316.2  latest  328.2  limit 420
    insertion clk_i  sinks   1705  late arrival mean  318.6  latest  331.4  limit 420
    crossing  clk_m  -> clk_w  pairs    1800  skew from  -56.7 to  +15.8  limit 80
    crossing  clk_i  -> clk_m  pairs  181803  skew from  -53.1 to  +24.5  limit 80
    crossing pairs 190496, of which 1049 to clock gate enables; 0 over the limit, 0 of them to clock gate enables
    VERDICT PASS slow

The same report on the layout of s3 fails at both corners, on the ``clk_w``
insertion of 367.0 ps and on 11 pairs into clock gate enables at SS.

.. list-table:: Before and after, extracted parasitics (ps)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Run s3
     - Run b9
   * - Latest late arrival at SS, ``clk_w``, ``clk_m``, ``clk_i``
     - 367.0, 366.3, 358.7
     - 332.2, 328.2, 331.4
   * - Latest late arrival at FF, ``clk_w``, ``clk_m``, ``clk_i``
     - 243.5, 247.5, 245.0
     - 236.7, 231.6, 231.8
   * - Skew at SS, ``clk_w``, ``clk_m``, ``clk_i``
     - 45.6, 31.7, 26.8
     - 43.3, 25.7, 28.7
   * - Trunk, pin to root mux, late and early at SS
     - 127.1, 101.6
     - 89.8, 71.0
   * - Trunk, pin to root mux, late and early at FF
     - 94.4, 75.5
     - 73.9, 59.6
   * - Worst crossing at SS, ``clk_w`` to ``clk_m`` and ``clk_i``
     - +24.4, -52.9
     - +22.2, -52.8
   * - Worst crossing at SS, ``clk_m`` to ``clk_w`` and ``clk_i``
     - -81.9, -128.4
     - -56.7, -46.4
   * - Worst crossing at SS, ``clk_i`` to ``clk_w`` and ``clk_m``
     - +29.9, -76.3
     - -29.4, -53.1
   * - Worst crossing at FF, any pair
     - -80.1
     - -38.9

The crossings include the pairs into clock gate enables, and in b9 the worst
pair of each direction that has such pairs ends at a gate. The worst are
the copies of the window data gate of unit 5 (``clk_m`` to ``clk_w``), of the
held-state gate of unit 4 (``clk_i`` to ``clk_m``) and the gap queue's port
gate (``clk_w`` to ``clk_i``). The specification's trunk of 125 ps was
127.1 ps late at SS in s3. Skew is taken from arrivals midway between the
derates, as in the clock report. The trunk delays come from a timer session
of our own at each corner on the same layouts, not from the clock report.
Between the last three layouts of b9, which differ only in where the gate
copies stand, the latest ``clk_w`` arrival at SS moved between 322.6 and
332.2 ps.

.. list-table:: Flow figures
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Run s2 and s3
     - Run b9
   * - Hold buffers of the tree step, functional and shift
     - 6,291 and 5,983
     - 4,568 and 4,918
   * - Setup WNS after the ECO, ``clk_w``, ``clk_m``, ``clk_i``
     - +144.3, +148.0, +100.5
     - +137.2, +163.1, +131.9
   * - Hold WNS after the ECO, functional, FF
     - +10.6
     - +11.4
   * - Global-route overflow, gcell edges over adjusted capacity
     - 65
     - 50
   * - DRC after detailed routing
     - 0
     - 0
   * - Cell area after the finish stage (um2)
     - 24,297
     - 24,397
   * - Standard cells in the final layout, SLVT share
     - 94,360, 3.9%
     - 93,020, 4.3%

On 4 threads the tree step took 47 s, routing 93 s and the ECO with its
shift hold repair 92 s (34 s, 53 s and 44 s in s2 on 8 threads). Trunk cells
moved 0.10 to 0.70 um in legalization and gate copies at most 1.6 um.

Not checked
===========

The sign-off command was not run on this layout. Its equivalence check has
not seen the 844 gate copies, and the equivalence job of the flow, run by hand
on the ECO netlist of b9, ended undecided, as it did on that of s3. The router
writes every trunk wire with the TAPER keyword in s3 and b9 alike, so the
trunk runs at the default width on M6 and M7 and its double-width rule is not
realised. The long trunk wire reaches the root inverter with 135.0 ps of slew
at SS, inside the library's 320 ps but well above the 60 ps of the tree. A
four-stage trunk keeps its slews near those of the tree for about 7 ps more
insertion by the tree step's estimate. The latest ``clk_w`` sink of b9 is a
reset synchronizer register behind a leaf buffer that feeds another buffer,
and it misses the aim of 330 ps by 2.2 ps. The SRAM timing views are typical
only, so the macros' clock leads remain estimates.
