=====================
Liberty against layout
=====================

The chip times each of its four ``itasca_seq`` instances from the block's timing view. We compared
that view with flat timing of the routed block, port by port, on the layout of sign-off run s3
(``build/run3/flow/final``), with the views written by ``make handoff`` in a build folder of its own.

What was run
============

``flow/interface_timing.tcl`` in sta, one session at SS and one at FF (86 s each). Each session
times the routed netlist with the corner's SPEF, then a small top that holds the block as a black
box with the corner's view. Both get the clocks of the functional mode (``clk_m`` and ``clk_i``
exist only in the flat run), propagated clocks, the BUFx4 driving cell on every input and 10 fF on
every output. Every port gets a zero external delay against the clock that the view relates it to,
without uncertainty. The setup requirement of an input is the period less its setup slack, its
hold requirement the negative of its hold slack; the clock-to-output of an output is the period
less its setup slack (latest) and its hold slack (earliest). A positive difference means the view
gives the larger figure.

Largest differences
===================

The first comparison applied the 5% derate of the functional constraints to the flat run only.
The view then gave the ``feedN_ready`` outputs 40.6 ps less latest and 36.2 ps more earliest
clock-to-output than flat timing at SS, which is the derate itself: 826.4 ps / 1.05 is 787.0 ps
against the view's 785.8 ps, and 694.4 ps / 0.95 is 730.9 ps against 730.6 ps. The timing model
holds underated arcs, and the chip applies its own variation to them as to any cell, so the
black-box session now carries the same derate. The table below is from that second run
(``make interface-timing``, same layout and views).

.. list-table:: View minus flat with the derate in both sessions, ps
   :header-rows: 1

   * - Figure
     - Port
     - SS flat
     - SS view
     - SS diff
     - FF diff
   * - input setup requirement
     - haddr[2]
     - 739.2
     - 745.2
     - +6.1
     - +2.7
   * - input hold requirement
     - hsel
     - -259.6
     - -254.3
     - +5.3
     - +7.1 (haddr[8])
   * - latest clock-to-output
     - clk_m_out
     - 829.4
     - 826.8
     - -2.6
     - -1.1
   * - earliest clock-to-output
     - hrdata[16]
     - 263.9
     - 247.6
     - -16.3
     - -8.0

Every input requirement in the view is the same or up to 7.1 ps larger than flat timing, and every
earliest clock-to-output the same or up to 16.3 ps smaller, so the view is conservative for the
chip's setup into the block and for hold on both sides. The latest clock-to-output is at most
2.6 ps optimistic, on the forwarded clock ``clk_m_out``, which is within the interpolation of the
model's tables. ``rst_n`` has no hold arc in the view, because its constraints cut that check.

Writing the views from constraints without ``set_driving_cell`` changed nothing in this tool:
all three views are byte for byte the same as those written with the driving cells.

Release layout
==============

The same comparison on the release layout (run r1, ``make interface-timing``
after ``make signoff``) gives the figures below. Every input requirement in the
view is the same or larger than flat timing and every earliest clock-to-output
the same or smaller, so the view stays conservative for the chip, and the
latest clock-to-output is at most 1.1 ps optimistic.

.. list-table:: View minus flat on run r1, ps
   :header-rows: 1

   * - Figure
     - Worst port at SS
     - SS diff
     - Worst port at FF
     - FF diff
   * - input setup requirement
     - haddr[5]
     - +17.1
     - haddr[5]
     - +8.3
   * - input hold requirement
     - haddr[11]
     - +15.1
     - haddr[11]
     - +8.0
   * - latest clock-to-output
     - hrdata[19]
     - -1.1
     - gapreq_first[4]
     - +0.5
   * - earliest clock-to-output
     - hrdata[5]
     - -20.0
     - hrdata[5]
     - -10.1

On the layout of run r2, which the present commit builds, ``make
interface-timing`` (run on the identical layout of run h11) gives the same
picture: the largest differences are +16.9 ps (SS) and +8.2 ps (FF) of input
setup requirement at ``haddr[5]``, +15.3 and +8.2 ps of input hold requirement
at ``haddr[4]``, -1.0 and +0.5 ps of latest clock-to-output at ``hrdata[19]``
and ``gapreq_first[4]``, and -20.1 and -10.3 ps of earliest clock-to-output at
``hrdata[5]``. The view stays conservative, and its latest clock-to-output is
at most 1.0 ps optimistic.
