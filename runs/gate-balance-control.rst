=====================================================
Run g1: clock trees without the gate-copy balancing
=====================================================

The clock step delays the gate copies whose enable comes from another clock
with small buffers ahead of their clock pins (record gate-enable-skew). In
release run r3 it put 95 such buffers on 92 copies. Between r2 and r3 the
``clk_w`` insertion, the hold-side skew of ``clk_w`` and ``clk_i``, the setup
slack and the hold-buffer count all moved, but the spare cells, the tuning of
the forwarded clocks and the trunk changed in the same step, so the cost of
the balancing alone was not known.

Run g1 is the control. It starts from the placed database of the present
main, which is that of r3, and builds the clock step without the delay
buffers, then routing, the ECO and the finish stage, on 4 threads, in a build
folder of its own (``build/nobal``). The step
was skipped by a local one-line change of the clock script that sets the
enable skew aim out of reach, so that no copy takes a buffer while the step
still reports the copies' enable skew. It is the same change as the flow
setting ``balance_enable_gates`` at 0, which landed while g1 ran. Everything
else in the step ran as in r3, the forwarded-clock tuning included.

Crossing skew
=============

Without the balancing the clock report fails at SS. Twenty-five crossing
pairs lie below -80 ps on the setup side, the worst at -93.9 ps, and all of
them end at the enable of a gate copy: ``feed_write`` and ``gap_write`` of a
unit's checker (``clk_m``) into the copies of that unit's window data gate
(``clk_w``), and ``feed_consume`` (``clk_m``) into the copies of a feed port's
main gate (``clk_i``). These are the pairs that the balancing was made for,
and the same pairs that failed in r2 at -94.9 ps. FF passes at -65.8 ps::

    crossing  clk_m  -> clk_w  pairs    1636  setup side  -93.9 to  -27.1  hold side  -31.8 to  +41.3  limit 80
    FAIL clk_m -> clk_w crossing setup side -93.9 ps below -80
    crossing  clk_m  -> clk_i  pairs     178  setup side  -93.9 to  -25.1  hold side  -34.5 to  +47.9  limit 80
    FAIL clk_m -> clk_i crossing setup side -93.9 ps below -80
    crossing pairs 190879; 25 below -80 on the setup side, 0 over +80 on the hold side
    VERDICT FAIL slow (2 misses)
      clk_m clk_w   -93.9   -31.8  18.4  323.7  268.3  211.4  254.9 u_core.g_unit[3].u_unit.u_checker.feed_write$_DFFE_PP_ u_core.g_unit[3].u_unit.u_window.u_data_gate.u_icg_leaf_2 (clock gate)
      clk_m clk_i   -93.9   -34.5  18.4  319.8  265.3  207.5  249.1 u_core.feed_consume[3]$_DFFE_PP_ u_core.g_feed[3].u_port.u_main_gate.u_icg_leaf_2 (clock gate)

The clock step's own estimate agrees. Its worst enable pair, late at SS on
the placement estimate, is -65.0 ps without the balancing, at the same feed
port 3 gate copy. The log of r3 gave -71.2 ps "before" the balancing, but
that figure is taken while the first round already adds buffers, and a
delayed copy can hold the launch register of another pair, so it is not the
unbalanced figure.

The balancing is therefore needed while the gate copies take their enables
from registers of another clock. Without it the specification's 80 ps limit
on crossings is missed by 13.9 ps. It costs 8.9 ps of ``clk_w`` insertion
(333.2 against 324.3 ps) and raises the hold-side skew of ``clk_w`` and
``clk_i`` by about 17 ps. Without it these are 46.5 and 41.8 ps, close to
r2's 47.4 and 40.8 ps.

Before and after
================

Figures of r3 come from its clock report (``runs/reports/clock_report_r3.txt``,
the same as ``make clock-report`` on the present build), its sign-off record and
``make hold-breakdown`` on the present build. Figures of g1 come from
``make clock-report``, ``make hold-breakdown`` with r3's list of balanced
copies, and ``signoff run ... --only slack`` on its layout. Skew is with
OCV, the setup side's lowest and the hold side's highest figure, against 80 ps.

.. list-table:: Release run r3 against the control g1 (ps)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - r3
     - g1, no balancing
   * - Delay buffers ahead of gate copies
     - 95 on 92 copies
     - 0
   * - Worst crossing at SS, setup side (pair)
     - -72.3 (``clk_m`` to ``clk_w``)
     - -93.9 (``clk_m`` to ``clk_w`` and ``clk_i``), 25 pairs below -80
   * - Worst crossing at SS, hold side
     - +70.8 (``clk_i`` to ``clk_m``)
     - +65.8 (``clk_i`` to ``clk_m``)
   * - Worst crossing at FF, setup and hold side
     - -51.1, +44.9
     - -65.8, +44.8
   * - In-domain skew at SS, setup side (w, m, i)
     - -63.2, -75.0, -46.2
     - -53.9, -76.9, -57.5
   * - In-domain skew at SS, hold side (w, m, i)
     - +63.3, +50.7, +58.5
     - +46.5, +46.6, +41.8
   * - In-domain skew at FF, setup side (w, m, i)
     - -44.0, -49.5, -32.3
     - -40.0, -51.3, -37.9
   * - In-domain skew at FF, hold side (w, m, i)
     - +41.9, +32.7, +34.0
     - +37.7, +33.4, +26.5
   * - Clock report verdict, SS and FF
     - PASS, PASS
     - FAIL, PASS
   * - Latest insertion at SS (w, m, i)
     - 333.2, 342.3, 327.0
     - 324.3, 326.6, 322.3
   * - Mean insertion at SS (w, m, i)
     - 308.9, 311.7, 313.5
     - 309.9, 316.4, 311.9
   * - Forwarded clocks less their port registers' mean at SS (m, i west, i east)
     - +9.1, +6.2, -3.0
     - +9.0, +14.3, +14.3
   * - Setup WNS, func SS (sign-off)
     - +160.6
     - +139.5
   * - Hold WNS at FF, func and shift (sign-off)
     - +10.7, +10.1
     - +11.8, +8.8
   * - Hold buffers
     - 6,067
     - 5,445
   * - Standard cells without fill, tap and spare cells
     - 83,280
     - 82,669
   * - Global-route edges over the adjusted capacity
     - 124
     - 82

Setup slack
-----------

The sign-off ``slack`` check passes all 42 items on g1, but its worst setup
path at SS is 21 ps worse than in r3. It runs from ``scan_in[1]`` to the SI pin
of ``main_seq[19]`` in feed port 3, a register behind a copy of the port's main
gate, which r3 delays with one buffer; there the path has +174.4 ps. The
worst path of r3, ``slot_next[1]`` to ``sram_wdata[60]`` in unit 3 at +160.6 ps,
has +188.5 ps in g1, so the balancing costs that path 28 ps, and the worst
register pair of g1 is ``expected[9]`` to ``request_limit[14]`` in unit 4 at
+161.3 ps. Removing the balancing would not raise the setup slack of the block.

Hold buffers
------------

``make hold-breakdown`` now has a class for the registers behind balanced
copies. It finds a balanced copy in the layout by the clock step's delay
buffer (named ``enable_delay``) that drives the copy's clock pin, and it
writes the copies it found to a list. Run g1 has no such buffers, so it was
counted with r3's list of 92 copies, which name the same registers, because
the copies and the tree are built before the balancing and are the same in
both runs. A buffer whose pins lie mostly behind such a copy counts there,
and the class it would otherwise have had is kept beside it.

.. list-table:: Hold buffers by class (``make hold-breakdown``)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Class
     - r3
     - g1
     - g1 less r3
   * - Scan hops, shift
     - 1,026
     - 691
     - -335
   * - Scan hops, func
     - 0
     - 1
     - +1
   * - Functional D pins, shift
     - 1,097
     - 539
     - -558
   * - Functional D pins behind input ports, func
     - 596
     - 1,055
     - +459
   * - Crossings among ``clk_w``, ``clk_m``, ``clk_i``, func
     - 434
     - 507
     - +73
   * - SRAM pins, both modes
     - 936
     - 970
     - +34
   * - Registers behind the 92 balanced copies (1,432 registers)
     - 1,625
     - 1,403
     - -222
   * - Other
     - 353
     - 279
     - -74
   * - Total
     - 6,067
     - 5,445
     - -622

The registers behind the balanced copies carry 222 more buffers in r3 than
in g1, about 0.15 for each of them. The layout as a whole carries 622 more,
but the other 400 lie on registers that the balancing does not delay, and the
classes there move both ways by hundreds. The balancing moves the mean clock
arrival that the port budgets count from and the tuning of the forwarded
clocks, and the repair sessions split the work differently (the shift repair
after the ECO added 934 buffers in r3 and none in g1, the functional ECO
repair none in r3 and 128 in g1), as they did between runs h12 and h13 of
record hold-breakdown, which differ by 423 buffers with no change of the
trees. So about 220 buffers are the balancing's own cost, and up to 620 is
the most that the control can lay on it. The figure of about 800 came from
comparing r3 with r2, across the spare cells and the trunk change too.

Spare cells before the tree: 951 clock buffers
==============================================

Run i3 placed the spare cells after global placement, and its tree builder
made 951 buffers on ``clk_w`` where the release layout has 253. Run t1 repeats
that order on the present scripts from the floorplan of r3: the spares join in
the placement stage after the chains are stitched, and the run stops once the
trees are built. It gives 951 buffers again. The tree builder's own report of
both trees is kept in the tools' notes (``tools/README.rst``, section "Clock
tree builder"). It gives the same 16,659 sinks, the same ten levels at most
and the same path depth of 2 to 10 in both, and no blockage or want of room
in either. The difference lies wholly in the sink clustering: 875 leaf
buffers in t1 against 223 in r3.

Counted in the databases, 554 of the 850 gate copies have a buffer right
below them in t1 (585 buffers, 519 of them BUFx16f, the cell given for tree
roots, 2.1 um from their copy on average), against 15 in r3. Nearly every copy
of 16 registers or more has one, and each such buffer drives the copy's whole
group. So on t1's placement the builder treats a full copy as the root of a
small tree of its own instead of as the leaf cell that drives its registers.
The copies' groups, places and registers are much the same in both runs (mean
group span 13.1 and 13.3 um).

The spare cells themselves do not cause it. Run t2 places the spares in the
clock step right before the tree, on r3's placement, and gets 261 buffers
with 15 buffered copies. What changed in t1 is the placement that timing
repair built around the spares (1,985 buffers inserted against 1,909, 5,836
cells upsized against 5,472). On that placement, run t3 with a slew aim of
65 ps instead of 60 ps gets 243 buffers, and run t4, in which every copy is
declared a leaf of the tree to the builder, gets 224 buffers but six copies
above the aim at their registers (up to 76.7 ps). These six are among the 15
copies that the builder gives a buffer in r3 too: three head-gate copies of
20 registers spread over 31 to 36 um, and three window-gate copies that sit
about 25 um from the centre of their registers, beside the macros. Run t5 declares every
copy but those six a leaf and gets 254 buffers, 9 of them below the six, with
a largest slew of 58.4 ps at a register, which is the tree of r3 again.

The cause is therefore the tree builder's choice between driving a copy's
registers from the copy and giving the copy a tree of its own. Near the 60 ps
slew aim that choice is not stable: on r3's placement it buffers only the 15
copies that need it, and on the slightly different placement of t1 it
buffers almost every copy of 16 registers or more, though t5 shows that six
would do. The builder's report gives no reason for the choice, and what in
t1's placement tipped it was not found. The spare cells joining after the
trees keep the present placement, but the choice stays as close to the edge
as before. Declaring the copies leaves of the tree, so that the builder
buffers only those that miss the aim, would remove that sensitivity; it was
not built into the flow here.

.. list-table:: Tree-only runs from the floorplan of r3 (``clk_w`` tree)
   :header-rows: 1
   :widths: 8 48 14 14 16

   * - Run
     - Placement and tree
     - Buffers
     - Copies with a buffer below
     - Largest slew at a register
   * - r3
     - r3, spares after the tree
     - 253
     - 15
     - 57.2
   * - t1
     - spares placed after global placement, as in i3
     - 951
     - 554
     - 53.0
   * - t2
     - r3's placement, spares placed just before the tree
     - 261
     - 15
     - 55.3
   * - t3
     - t1's placement, slew aim 65 ps
     - 243
     - 12
     - 58.6
   * - t4
     - t1's placement, every copy a leaf gate
     - 224
     - 0
     - 76.7
   * - t5
     - t1's placement, every copy but six a leaf gate
     - 254
     - 6
     - 58.4

Not run or not checked
======================

Run g1 was judged only by the clock report, the hold breakdown and the
sign-off ``slack`` check. Its ``clocks`` check, which holds the port
registers of each forwarded clock within 30 ps of their mean, ran with it but
was stopped after 90 minutes in the constraint audit that it waits for, so the
port-register spread of g1 is not judged; the clock report puts both ``clk_i``
outputs 14.3 ps after their registers' mean at SS, against 6.2 and -3.0 ps in
r3. Equivalence, the scan shift, the four-state check, IR drop and the rest of
the sign-off were not run on it.
The control was built with a local change of the clock script, not with the
setting that replaced it, though both skip the same step. Whether fewer
delay buffers would do, for example only on the 25 failing pairs' copies, was
not tried. Runs t1 to t5 stop after the tree and were not timed beyond the
builder's report and a slew measurement on the placement estimate; their
scratch scripts are not part of the repository.
