==========================================
Runs m1 and m2: margins on the clock skew
==========================================

Release run r3 met the specification's 80 ps skew and crossing limits at SS
with OCV by 5.0 ps inside ``clk_m`` and by 7.7 ps between clocks. We aimed to
keep every in-domain and crossing pair at least 10 ps inside 80 ps at SS and
FF, within the insertion limits. Run m1 rebuilt the clock trees of r3 from its
placement with lighter clock gate copies. Run m2 rebuilt the layout from
synthesis with a change to the window's data gate enable as well. Both went
through routing, the ECO and the finish stage on 4 threads, and the figures
below are the clock report's (``scripts/clock_report.tcl``) on each final
layout, with every pair within 20 ps of a limit listed from the same session.

Cause
=====

At FF no pair of r3 came within 20 ps of a limit. At SS 15,887 pairs did, and
132 of them lay less than 10 ps inside. Every one of those 132 was an enable
into a clock gate copy or a register behind a balanced copy.

.. list-table:: Pairs of r3 within 20 ps of a limit at SS, by cause
   :header-rows: 1
   :widths: 42 14 14 14

   * - Cause
     - Clocks
     - Pairs
     - Worst (ps)
   * - In-domain enable into a gate copy with a tree buffer below it
     - ``clk_m``
     - 2,863
     - -75.0
   * - In-domain enable into another gate copy
     - ``clk_m``
     - 12,651
     - -70.4
   * - Crossing enable into a gate copy
     - ``clk_m`` to ``clk_w``
     - 63
     - -72.3
   * - Crossing enable into a gate copy
     - ``clk_i`` to ``clk_m``, ``clk_m`` to ``clk_i``
     - 65, 61
     - -69.6, -69.5
   * - Crossing register pair, capture behind a balanced held gate copy
     - ``clk_i`` to ``clk_m``
     - 52
     - +70.8
   * - Crossing register pairs into the window slot registers
     - ``clk_m``, ``clk_i`` to ``clk_w``
     - 83
     - -67.1
   * - In-domain register pairs at the window macro
     - ``clk_w``
     - 48
     - -63.2, +63.3
   * - Beat phase register ``mid_phase`` into ``check_cycle``
     - ``clk_w`` to ``clk_m``
     - 1
     - +63.4

A gate latches its enable at its own clock pin, and the tree places that pin
one gate stage ahead of the registers below it. The worst pair of r3 shows it::

    clk_m clk_m   -75.0   -38.6  30.9  317.9  263.1  212.0  255.5 u_core.u_beat_phase.check_cycle$_DFF_P_ u_core.g_unit[4].u_unit.u_head.u_head_gate.u_icg_leaf_13 (clock gate)

The two clock paths part after the first buffer of the ``clk_m`` tree
(``clkbuf_0_net9876``, 30.9 ps of pessimism removed). The launch goes down
five buffer levels to a leaf of 53 registers and arrives at 317.9 ps late. The
capture takes four levels and ends on a leaf buffer that drives this copy
alone, at 255.5 ps late and 212.0 ps early. The copy drives 20 head
registers over 36 by 28 um, and the tree put a buffer below it, so it balanced
the copy's clock pin another 20 ps ahead of those registers. The late arrivals
differ by 62.4 ps, and the derates on the capture's own 90 ps of path add
12.6 ps. Fifteen copies had a buffer below them, each with 10 to 23 registers
spread over more than 20 um or placed up to 52 um from them, and they carried
every in-domain pair beyond -70 ps but those into six gap queue gate copies.
The gate stage of the other copies ran from about 24 ps for one register to
41 ps, 36 ps on average for a group of 21 to 24. The derates cost most on
crossings, whose paths share only the trunk (18.0 ps of pessimism).

The window data gate copies latched ``feed_write`` and ``gap_write`` from the
``clk_m`` checker. Their balancing buffers (flow settings ``enable_skew_aim``
of 35 ps) are judged on the placement estimate at the tree step, where the
worst of these copies read -34 ps and so got none, against 40 to 43 ps late
on the routed layout. More delay on them would have moved their ``sram_wdata``
registers later too,
against a hold side of +63.3 ps from ``slot_next`` and a setup side of -63.2
ps into the macro, and towards the ``clk_w`` insertion limit, as these
registers were the latest ``clk_w`` sinks (333.2 ps). The held gate copies
show the same trade: their balancing put ``held_seq`` at the latest ``clk_m``
arrival, and the ``clk_i`` port registers' hold side into it at +70.8 ps.

Fix
===

Run m1 takes each gate copy down to 12 registers within 24 um (from 24 within
40 um, flow settings ``clock_gate_group_size`` and ``clock_gate_group_span``),
which gives 1,498 copies against 852. No copy gets a buffer below it, and a
lighter copy's gate stage is shorter, so the tree puts every copy's clock pin
closer to its registers. The tree step's estimate of the worst crossing enable
went from -71.2 to -52.0 ps before balancing, and 82 delay buffers balanced
the rest, against 95.

Cloning ``check_cycle`` per unit, as first proposed, would not have reached the
cause: its pairs passed -70 ps only at this one copy, and the head registers of
unit 4 itself missed the same copy by -72.1 ps.

In run m2 the window's data gate takes its enable from a ``clk_w`` register
(``data_write``, one per unit). The write requests hold from one mid-beat edge
to the next, so the register loads them one ``clk_w`` cycle ahead of each write
slot, and the crossing ends at a register like the slot registers beside it.
The 96 data gate copies drop out of the balancing, which now takes 60 buffers.
The locked testbench passes on this RTL (``signoff run --only
lock,design,bench``: design 14 of 14, bench 17 of 17, lock not applicable in
the worktree), and the placed netlist is proved equal to it (``make
ci-equiv``).

Results
=======

.. list-table:: Worst pair per clock and crossing with OCV, setup side and hold side (ps); limit 80
   :header-rows: 1
   :widths: 24 13 13 13 13 12 12

   * - Pairs
     - r3 SS
     - m1 SS
     - m2 SS
     - r3 FF
     - m1 FF
     - m2 FF
   * - ``clk_w``
     - -63.2, +63.3
     - -59.6, +52.7
     - -62.3, +48.5
     - -44.0, +41.9
     - -38.1, +40.1
     - -43.0, +37.1
   * - ``clk_m``
     - -75.0, +50.7
     - -65.5, +43.4
     - -62.7, +47.9
     - -49.5, +32.7
     - -45.9, +27.8
     - -47.1, +32.7
   * - ``clk_i``
     - -46.2, +58.5
     - -45.3, +50.8
     - -41.2, +62.3
     - -32.3, +34.0
     - -30.6, +30.4
     - -35.0, +50.6
   * - ``clk_w`` to ``clk_m``
     - -57.2, +63.4
     - -49.5, +64.0
     - -50.1, +57.1
     - -45.6, +44.9
     - -41.4, +43.0
     - -37.8, +39.4
   * - ``clk_w`` to ``clk_i``
     - -39.8, +28.5
     - -43.9, +37.2
     - -50.7, +24.0
     - -23.3, +22.6
     - -31.3, +20.1
     - -35.6, +13.6
   * - ``clk_m`` to ``clk_w``
     - -72.3, +55.0
     - -75.2, +49.6
     - -63.6, +46.5
     - -46.8, +38.4
     - -47.4, +40.8
     - -44.4, +30.5
   * - ``clk_m`` to ``clk_i``
     - -69.5, +47.5
     - -67.6, +40.0
     - -68.4, +44.6
     - -40.5, +34.3
     - -41.3, +29.9
     - -45.1, +29.0
   * - ``clk_i`` to ``clk_w``
     - -67.1, +63.7
     - -60.7, +54.0
     - -63.2, +50.5
     - -49.1, +40.2
     - -41.1, +28.1
     - -50.7, +35.2
   * - ``clk_i`` to ``clk_m``
     - -69.6, +70.8
     - -68.5, +65.2
     - -58.0, +73.3
     - -51.1, +41.5
     - -48.3, +35.5
     - -44.4, +53.2
   * - Pairs less than 10 ps inside at SS
     - 132
     - 32
     - 1,314
     - 0
     - 0
     - 0

.. list-table:: Insertion, slack and cells
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - r3
     - m1
     - m2
   * - Latest late insertion at SS, ``clk_w``, ``clk_m``, ``clk_i`` (ps)
     - 333.2, 342.3, 327.0
     - 330.4, 341.6, 339.4
     - 325.3, 343.2, 334.7
   * - Flow setup after the ECO at SS, worst clock (ps)
     - +151.1
     - +140.4
     - +119.3
   * - Flow hold after the ECO at FF (ps)
     - +11.5
     - +11.0
     - +12.3
   * - Hold buffers
     - 6,067
     - 6,175
     - 6,909
   * - Gate copies and balancing buffers
     - 852, 95
     - 1,498, 82
     - 1,547, 60

Run m1 brings every pair inside ``clk_m`` to 14.5 ps inside the limit, and
every pair but one class to 10 ps. The 32 pairs left are the data gate enables
of m1 (-70.1 to -75.2 ps), whose copies again read within the aim at the tree
step and got no balancing buffer. Run m2 takes those pairs away, but its new
placement leaves another tree fault. Three feed 2 port registers
(``main_valid`` among them) hang on a leaf buffer of three loads that the tree
took from the level of the gate copies and their delay buffers, so they are
clocked at 282.9 ps late and 237.5 ps early against a ``clk_i`` mean of 319.4
ps. Their pairs into the unit state's valid bitmap on ``clk_m`` reach +73.3 ps
on the hold side::

    clk_i clk_m   +10.5   +73.3  18.7  282.9  237.5  274.6  329.5 u_core.g_feed[2].u_port.main_valid$_DFFE_PP_ u_core.g_unit[2].u_unit.u_state.valid[55]$_DFFE_PP_

Run m2 also takes 734 more hold buffers than m1, and its flow setup slack on
``clk_i`` fell to +119.3 ps. We did not trace how much of either comes from
that leaf. No pair of m1 or m2 misses 80 ps.

A third trial on the RTL of m2 set the tree's skew bound to 30 ps instead of
40 ps (flow settings ``clock_skew_bound``), to pull the early leaf in. The tree
step gave the same tree figure for figure, so the trial was stopped there and
the bound stays at 40 ps.

Not checked
===========

The sign-off command was not run on m1 or m2, so its slack, port skew and
equivalence of the final netlist are open, and the setup figures are the
flow's own. The scan shift, four-state and crossing checks were not run on the
RTL of m2. The cause of the early leaf in m2 was found but not fixed.
