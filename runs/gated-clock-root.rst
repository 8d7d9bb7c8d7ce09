================================
Run p2: divided clocks as pulses
================================

In run p1 the clock root divided ``clk_w`` with two flops, and ``clk_m`` and
``clk_i`` were the flops' outputs. In silicon their edges follow the ``clk_w``
edge, but in a zero-delay simulation a flop output changes one step after the
edge that made it. A ``clk_w`` register captured by a ``clk_m`` or ``clk_i``
register on a shared edge was then seen a cycle early, in RTL and gate-level
runs alike, and the reset testbench of the register file showed it. A
simulation that differs from the hardware on every crossing cannot sign off
the crossings.

For run p2 the root was changed so that ``clk_m`` and ``clk_i`` are ``clk_w``
pulses passed by a clock gate, one pulse in two and one in four, under a
two-bit count on ``clk_w``. All three clocks now switch in the same
simulation step, and every divided rising edge is a ``clk_w`` rising edge. The
divided clocks are high for one ``clk_w`` high phase, 400 ps, so ``clk_m``
has a duty cycle of 25% and ``clk_i`` 12.5%. The constraints describe them as
generated clocks on the root muxes' outputs.

::

    create_generated_clock -name clk_m -source [get_ports clk_w] -edges {1 2 5} \
        [get_pins u_clock_root.u_mux_m.u_cell/Y]
    create_generated_clock -name clk_i -source [get_ports clk_w] -edges {1 2 9} \
        [get_pins u_clock_root.u_mux_i.u_cell/Y]

.. list-table:: Placement before and after (WNS in ps at SS, ideal clocks)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - ``clk_w``
     - ``clk_m``
     - ``clk_i``
     - TNS (ns)
   * - p1, flop dividers
     - +11.7
     - -187.0
     - +316.6
     - -4.5
   * - p2, gated pulses
     - -57.9
     - -178.6
     - +333.9
     - -37.1

The slack moved little, and the misses in both runs came from the balanced
synthesis and from a few deep paths, not from the clock root (see the record
synthesis-goal). The same run gave ``rst_n`` a zero input delay against
``clk_w``, so that its path into the reset synchronizer is timed.

The change has a cost that showed later. The root's clock gates add about
40 ps to the divided clocks at the root, and the forwarded clocks carry the
short pulse to the neighbours, which the integration notes state. Pulse width
at the neighbours was not checked.
