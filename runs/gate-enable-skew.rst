=======================================
Run c1: crossing skew at clock gates
=======================================

Run c1 rebuilt the clock trees on the placed database of run r2 and took them
through routing, the ECO and the finish stage on 4 threads. It answers three
faults of r2. The pairs that cross between ``clk_w``, ``clk_m`` and ``clk_i``
were within 80 ps only on arrivals midway between the early and late derates,
and the worst of them missed once the timer's own view was taken, late launch
against early capture with the common path pessimism removed. The forwarded
``clk_m_out`` left 22.9 ps after the mean arrival at its egress registers. The
trunk carried a double-width rule that the router tapered away.

Cause
=====

Every pair in the tail of r2 ended at the enable of a clock gate copy. A copy
takes its enable at its own clock pin, which sits one gate stage ahead of its
registers. We measured that stage on the extracted layout of r2 at SS, from the
copy's clock pin to the mean of its registers, against its group.

.. list-table:: Gate stage by group, run r2, SS (ps)
   :header-rows: 1
   :widths: 30 20 20

   * - Registers per copy
     - Copies
     - Stage
   * - 1
     - 55
     - 23.6
   * - 2 to 5
     - 157
     - 26.0 to 31.3
   * - 6 to 10
     - 122
     - 30.3 to 35.5
   * - 11 to 24
     - 516
     - 34.4 to 40.0

The stage alone is about 35 ps for the usual group. The rest came from the
tree, which had left some whole branches early and some enable registers
late. The worst pair of r2 had copies 1 and 2 of the feed 3 main gate with
their registers at 286 ps, against a ``clk_i`` mean of 307 ps, and its enable
register ``u_core.feed_consume[3]`` at 316 ps, all late at SS. The unshared
parts of the two clock paths are about 200 ps each, and the early and late
arrivals there differ by more than the 5% derates alone, since the late slews
are slower too, so the timer's view added about 30 ps to the midway figure::

    clk_m clk_i mid  -65.5 setup  -94.9 hold  -36.2  u_core.feed_consume[3]$_DFFE_PP_ -> u_core.g_feed[3].u_port.u_main_gate.u_icg_leaf_2 (gate)

``clk_m_out`` was reached by the tree as a sink at the leaf level, so its pin
carried its port buffer and the wire to the east edge on top of the leaf
arrival.

Fix
===

Smaller groups were tried first: 8 registers within 10 um for the crossing
gates. That took 308 more copies and raised the mean insertion of the tree
step by 5 to 12 ps and its latest ``clk_w`` sink by 31 ps, for about 10 ps of
stage, so the groups stay at 24 within 40 um.

The tree step now finds the gates whose enable comes from a register of
another domain (169 copies) and, once the tree is built, puts BUFx2 buffers
ahead of a copy's clock pin until its worst enable pair is within 35 ps late
at SS, as long as its registers stay within half a buffer of the latest
register of the three trees, followed through any tree buffer below the copy.
A trial that looked only at the copy's own net put buffers above copies that
drive a buffer, and the latest ``clk_m`` sink of the step's estimate came out
at 363 ps. In c1 the balancing took 95 buffers on 92 copies, and the step's
estimate of the worst pair went from -71.2 to -46.7 ps.

Each forwarded clock is now tuned in the same step. While its pin is later
than the mean of its port registers by more than 5 ps, its port buffer moves
one level up the tree and next to the buffer that now drives it, so that the
long wire to the pin hangs on the port buffer alone. While it is earlier by
more than 5 ps, a BUFx2 goes ahead of it. ``clk_m_out`` went one level up
and took one buffer. Both
``clk_i`` outputs took one buffer, because the balanced copies had moved their
port registers' mean later.

The trunk's rule of double width and spacing is gone. The router had written
every trunk wire with TAPER, and the trunk still runs on M6 and M7 without it.

Results
=======

Figures are from the extracted layout at each corner in a timer session of our
own, the same arrivals that the clock report uses. OCV figures are the
setup view (early capture less late launch) and the hold view (late capture
less early launch), each with the pessimism at the common point removed, which
for every crossing is the output of the trunk's last inverter. The in-domain
OCV figure is a bound, the latest late arrival less the earliest early one less
the pessimism at the domain's root mux.

.. list-table:: Before and after, extracted parasitics (ps)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Run r2
     - Run c1
   * - Latest late insertion at SS, ``clk_w``, ``clk_m``, ``clk_i``
     - 319.3, 323.9, 317.1
     - 330.8, 342.6, 326.8
   * - Skew in each domain at SS, midway
     - 39.5, 26.3, 31.6
     - 49.6, 43.8, 38.2
   * - Skew in each domain at SS, OCV bound
     - 62.1, 53.8, 54.6
     - 74.8, 73.6, 62.8
   * - Skew in each domain at FF, midway
     - 28.4, 25.7, 21.7
     - 32.8, 27.8, 24.1
   * - Worst crossing pair at SS, midway
     - -65.5
     - -41.2
   * - Worst crossing pair at SS, OCV
     - -94.9
     - -73.4
   * - Crossing pairs over 80 ps at SS, OCV
     - 26
     - 0
   * - Worst crossing pair at FF, midway and OCV
     - -46.7, -66.1
     - -30.7, -51.2
   * - ``clk_m_out`` less port register mean, SS and FF
     - +22.9, +14.3
     - +9.0, +3.5
   * - ``clk_i_out_west`` less port register mean, SS and FF
     - -4.9, -4.4
     - +6.4, +1.9
   * - ``clk_i_out_east`` less port register mean, SS and FF
     - -3.9, -2.3
     - -1.7, -0.4
   * - ``clk_m_out`` high pulse at SS and FF, midway (narrowest)
     - 400.9 (342.0), 397.1 (359.1)
     - 401.7 (347.2), 396.7 (361.7)
   * - Trunk, pin to root mux input, late and early at SS
     - 87.2, 68.9
     - 86.4, 68.3
   * - Trunk, pin to root mux input, late and early at FF
     - 71.2, 57.5
     - 70.4, 56.8
   * - Flow setup after the ECO, worst clock at SS
     - +168.6
     - +147.8
   * - Flow hold at FF, functional and shift
     - +11.3, +11.3
     - +10.4, +10.4
   * - Standard cells, without fill and taps
     - 82,494
     - 83,659

The worst pairs of c1 at SS are gate enables still, now at the window data
gates, and a register pair on the hold side::

    clk_m clk_w mid  -41.1 setup  -73.4 hold   -8.8  u_core.g_unit[3].u_unit.u_checker.feed_write$_DFFE_PP_ -> u_core.g_unit[3].u_unit.u_window.u_data_gate.u_icg (gate)
    clk_i clk_m mid  +33.8 setup   -3.4 hold  +70.9  u_core.g_feed[1].u_port.main_seq[30]$_DFF_P_ -> u_core.g_unit[1].u_unit.u_state.held_seq[30]$_DFF_P_

The clock report that judges every timed pair with OCV, both sides and
within each domain too, gives CLOCK REPORT PASS on c1 at both corners, with
the same crossing figures. Its closest pair lies inside ``clk_m``, an enable
into a copy of a head gate at -76.3 ps on the setup side at SS::

    clk_m clk_m   -76.3   -39.9  30.1  318.3  264.4  212.0  254.6 u_core.u_beat_phase.check_cycle$_DFF_P_ u_core.g_unit[4].u_unit.u_head.u_head_gate.u_icg_leaf_13 (clock gate)

The design-rule repair of the ECO found 1,020 slew and capacitance violations
on the routed wires (967 in r2) and left none. Global routing had 65 gcell
edges over the adjusted capacity, and detailed routing left no DRC.

Not checked
===========

The sign-off command was not run on c1. Its clocks check holds the registers
on the port paths of each clock, at every corner, within the larger of 5% of
that clock's period and 30 ps of their mean arrival. For our clocks that
is 40 ps for ``clk_w``, 80 ps for ``clk_m`` and 160 ps for ``clk_i``, as the
check's lines give it (``runs/reports/slack_r3.txt``). The limits file sets no
port skew of its own, so this bound is the command's rule for the kit. The
balanced copies widened the spread of the forwarded clocks' port registers
from 21.4 to 26.5 ps for ``clk_i_out_west`` and from 0.8 to 17.6 ps for
``clk_i_out_east`` at SS, well inside 160 ps. The skew within ``clk_w``
and ``clk_m`` rose, and the OCV bound now stays 5 to 6 ps inside 80 ps. The
``clk_w`` insertion keeps 19 ps on its limit. Enables inside one domain are
not balanced by the tree step, and the closest of them keeps 3.7 ps. The
equivalence check has not seen the delay buffers, and the scan shift and
four-state runs were not repeated.

Release run r3
==============

The same clock step, with the chain hops' hold checks cut and the spare
cells placed after the trees, built the layout of run i4 and of release run
r3 (the same DEF). Its 95 delay buffers sit on 92 gate copies, and the clock
report gives CLOCK REPORT PASS at both corners: crossings down to -72.3 ps on
the setup side and up to +70.8 ps on the hold side at SS, -75.0 ps inside
``clk_m`` (the same head gate enable as in c1), ``clk_m_out`` at +9.1 ps and
``clk_w`` insertion at 333.2 ps. The hold cost of the balanced copies is
counted in record hold-breakdown. The sign-off's port skew, equivalence, scan
shift and four-state checks ran on r3 (record signoff-r3).
