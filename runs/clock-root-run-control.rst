================================================
Run k1: the clock root's run control at the root
================================================

In release run r3 the clock report listed four ``clk_w`` pairs into the clock
root without judging them::

    not judged, clk_w into the clk_w divider and gates at the clock root: 4 pairs, setup side -213.8 to -213.7  hold side -180.7 to -180.6

They ran from ``stage[32]``, the reset sequencer's tap that stopped the
divider, into the root's ``divider_count`` flops and its ``clk_m`` and
``clk_i`` gates. The sequencer sat on a leaf of the ``clk_w`` tree, while the
root's registers and gates take ``clk_w`` from the trunk ahead of the trees,
so each pair carried the whole tree as skew. The router's own skew report in
r3's finish stage gave the same pair as the widest of ``clk_w``, with the
clock at ``stage[32]`` 299.5 ps late and at ``divider_count[1]`` 68.5 ps
late.

Cause and fix
=============

A register on a tree drove the root, so no tree could bring the pairs within
80 ps. The reset controller now has a second sequencer of the same form,
clocked from the ``clk_w`` pin net beside the count, which alone stops and
starts the divided clocks. The sequencer on the tree closes the ports and
resets the domains, and no timed path joins a root register and a tree
register (specification, section "Resets"). The change was reviewed before
its RTL was written (design review R58 to R77). The clock step finds the
root's registers by their clock net, places them and both catch registers in
a cluster 4 um south of the root inverter and clocks them through one BUFx12f.
The clock report now judges every timed pair and finds the root's registers
by net rather than by the name ``u_clock_root.*``.

Run k1 is the layout of this change from synthesis to the final views, built
on 4 threads from the inputs of commit 8fc64f9. Its constraints are those of
r3, the chain hops' hold exception included, so it differs from r3 in the RTL
of the reset controller and the clock step's root cluster, and in the
rewritten clock step, which gives r3's tree to the byte on r3's placement.

Results
=======

The clock report passes at both corners on k1, and on r3's layout the same
report now fails on the four pairs, as it must. The pairs into the root at SS
on k1::

    of which into the clock root, ahead of the root mux: 377 pairs, setup side  -36.5 to   +0.5  hold side  -29.9 to   +2.1
      worst setup side: clk_w clk_w   -36.5   -29.9  19.2  131.9  106.4   76.2   95.7 u_clock_root.divider_count[1]$_DFFE_PP_ u_clock_root.u_gate_i.u_icg (clock root)
      worst hold side:  clk_w clk_w    +0.5    +2.1  24.6  130.6  105.4  106.5  132.1 u_reset_ctrl.stage[1]$_DFFE_PP_ u_reset_ctrl.stage[0]$_DFFE_PP_ (clock root)
    VERDICT PASS slow

At FF the worst setup side into the root is -24.3 ps and the worst hold side
+2.2 ps. The root's registers see a slew of 40.7 ps at SS behind their buffer.
An earlier build of the change with a BUFx4f there gave 88 ps. The two catch
flops stand 2.4 um apart, and ``rst_n`` reaches the domain's directly and the
root's through the OR gate that keeps it out in shift.

.. list-table:: Release run r3 against run k1
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - r3
     - k1
   * - Cells after synthesis (registers), synthesis log
     - 68,502 (16,780)
     - 69,160 (16,843)
   * - Pairs into the clock root at SS, setup and hold side (ps)
     - 4 not judged, -213.8, +180.7
     - 377 judged, -36.5, +2.1
   * - Latest insertion at SS, ``clk_w``, ``clk_m``, ``clk_i`` (ps)
     - 333.2, 342.3, 327.0
     - 330.4, 336.7, 332.9
   * - Trunk, late at SS (ps)
     - 86.6
     - 95.6
   * - In-domain skew at SS, setup side (w, m, i)
     - -63.2, -75.0, -46.2
     - -57.4, -73.9, -51.5
   * - In-domain skew at SS, hold side (w, m, i)
     - +63.3, +50.7, +58.5
     - +46.6, +50.2, +60.3
   * - Worst crossing at SS, setup and hold side (ps)
     - -72.3, +70.8
     - -74.8, +66.1
   * - Forwarded clocks less their port registers' mean at SS (m, i west, i east)
     - +9.1, +6.2, -3.0
     - -9.0, -0.8, -26.1
   * - Flow setup WNS at SS after the finish stage (w, m, i)
     - +153.7, +151.1, +175.6
     - +109.4, +123.3, +109.7
   * - Flow hold WNS at FF (ps)
     - +11.6
     - +12.7
   * - Hold buffers
     - 6,067
     - 7,608
   * - Standard cells without fill, tap and spare cells
     - 83,280
     - 86,215
   * - Area, cells and macros (um2)
     - 23,215
     - 23,558
   * - Global-route edges over the adjusted capacity
     - 124
     - 128
   * - Router DRC after detailed routing
     - 0
     - 0

The skew figures come from ``make clock-report``, the slack from the finish
stage's log, the hold buffers from the stage DEFs counted as ``make
hold-breakdown`` counts them, and the cells and area from
``scripts/check_utilization.py`` and the final DEF of each run.

What went wrong
===============

The tuning of the forwarded clocks raised the port buffer of
``clk_i_out_east`` two levels, and its own estimate got worse::

    clk_i_out_east: pin 57.7 ps after the mean of its 48 port registers at the slow corner, 6.2 ps before tuning (2 levels up, 0 delay buffers)

The clock report gives -26.1 ps at SS. The tuning now undoes a step that
moves the pin away from the mean (design review R57).

The flow's setup slack fell by 28 to 66 ps, and k1 has 1,541 more hold
buffers than r3. The open timer on k1's final layout at SS puts the worst
path of every clock into an SI pin behind hold buffers. The worst ``clk_i``
path runs from ``scan_in[1]`` through four hold buffers (276 ps) into the head
of chain 1 (``g_feed[3].u_port.main_seq[2]``), at +109.2 ps, where r3's runs
into the head of the same chain at +174.7 ps. In r3 the worst ``clk_w`` and
``clk_m`` paths ended at D pins.

Most of the extra buffers came from the shift repair after the tree, which
found 2,571 endpoints down to -82.7 ps against 1,957 down to -6.4 ps in r3 and
inserted 3,205 buffers against 1,936. Its worst endpoints were AHB input
registers (``u_ahb_slave.access_address``). The router's timer on k1's tree
database in shift at FF shows why the clock reached them late.

.. list-table:: Early arrival of ``scan_clk`` in shift at FF, tree databases (ps)
   :header-rows: 1
   :widths: 52 24 24

   * - Pin
     - r3
     - k1
   * - Output of the trunk's second inverter
     - 61.0
     - 65.5
   * - Cells between the trunk and the root muxes
     - none
     - ``rebuffer1026``, ``rebuffer1027``, ``load_slew10191``,
       ``rebuffer1025``, ``rebuffer1024``
   * - Output of the root's ``clk_m`` mux
     - 75.1
     - 310.2
   * - Clock pin of the egress register ``cnt_egress[4]``
     - 171.5
     - 408.1

The repair at placement left two inverter pairs and a buffer behind the input
buffer of ``scan_clk`` in k1, where r3 had only buffers. The clock step takes
out the buffers on the pin's net and stops at the first other cell, so it kept
the inverters, and ``scan_clk`` reached the root's four muxes through five
cells. This is a fault of the clock step, not of the change, and it is not
fixed here. How many of the 1,541 buffers it caused was not traced.

Not run
=======

Of the sign-off command's checks only design, bench and crossings ran, so on
k1 its slack, port skew, electrical and IR checks and the equivalence of the
final netlist are open. On the RTL of the change we ran ``signoff run --only
lock,design,bench`` (design 14 of 14, bench 17 of 17, lock not applicable in
that working copy), ``make power-up``, ``make four-state`` and
``make ci-equiv`` on the placed netlist. The crossing check passed 7 of 7 on the placed
netlist and on k1's final netlist, and the scan shift of k1's final netlist
passed on all 16 chains. The planted faults ``reset_pulse_missed`` and
``ports_close_with_domains`` were regenerated and each fails
``+test=core_reset`` (110 and 109 testbench errors), but the whole planted
faults check, the mutants and coverage were not run. No simulation moves one
sequencer a cycle against the other, at RTL or at gate level.
