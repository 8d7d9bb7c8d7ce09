============================
Run s1: first whole sign-off
============================

Run s1 was the first run of the sign-off command over the whole block, on the
routed layout and netlist of back-end run b7 and its synthesized netlist, with
eight jobs. Its RTL is the one of run p9, with the request walker and the hold
and reset fixes but before the walker withdraws a run that ``E`` passes.
Twenty-one checks passed, two failed, and three did not apply.

::

    PASS  slack        42 of 42 items passed, 1486 s
    PASS  corners      11 of 11 items passed, 1486 s
    PASS  gatesim      24 of 24 items passed, 1937 s
    PASS  ir           2 of 2 items passed, 2048 s
    FAIL  electrical   7 of 13 items passed, 1480 s
            fail slew/func/SS: 233 pins over; worst _083446_/A 1.1 ns (at most 0.32), _070966_/A 1.099 ns (at most 0.32)
    FAIL  mutants      1 of 2 items passed, 2371 s
            fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent)

Electrical
==========

The slew check failed in both modes at all three corners, on the two static
scan controls. ``scan_mode`` runs from its pin to the B2 inputs of the four
root clock muxes, to an inverter and to the gates that hold the SRAM chip
enables low, with no buffer at all. The worst pin, ``_083446_/A``, is the
``scan_mode`` input of the NOR2 that drives the chip enable of window macro 0,
at 1.1 ns against 320 ps. The other 184 of the 233 pins over the limit at SS
are scan-enable pins of scan flops and clock gates at the ends of the
``scan_en`` buffer tree, at up to about 530 ps, which shows the tree has too
few buffers for its load.

.. list-table:: Pins over the slew limit (320 ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mode
     - SS
     - TT
     - FF
   * - func
     - 233
     - 56
     - 30
   * - shift
     - 233
     - 56
     - 30

Both nets are held by case analysis in the functional constraints, so they
carry no timing, and repair buffers them only where the flow asks it to, as
the placement stage does. Which later stage left ``scan_mode`` without a
buffer was not settled in this run. The clock-tree step, which removes the placement buffers around
the root muxes, is the first place to look. The fix, a buffer tree on both
nets that the later stages keep, has not been made yet.

Mutants
=======

19 of 30 mutants were caught and one was proved equivalent, 63% against a
bar of 85%. The control draw passed. The testbench gained a case for each
survivor that a port can show, and these have not yet been through a sign-off
run.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 8 46 46

   * - #
     - Mutant
     - Answer
   * - 2
     - A skip no longer starts the walker's pause after it
     - ``+test=gaps``, the skip to the held 1300 must send no further request
   * - 6
     - Port 3 never sees a disabled unit
     - ``+test=config``, every unit disabled, one record each
   * - 12
     - Unit 1's gap-fill record always raises ``H``
     - ``+test=gaps``, a gap-fill record beyond ``H`` with the next multicast
       record in one beat
   * - 16
     - The thermometer may drain before it is full
     - ``+test=core_reset``, a 0.32 ns ``rst_n`` pulse between ``clk_w`` edges
   * - 19
     - ``hclk`` inverted at its root mux
     - Every run, AHB outputs may change only at a rising ``hclk`` edge
   * - 29
     - One position of the head's bitmap walk off by one
     - ``+test=timeouts``, skip targets on every position of a group
   * - 30
     - The look-ahead flag ignores a record arriving at the pick edge
     - ``+test=merge``, waits opened by a pick with the next record 1 to 8
       beats behind
   * - 1, 9, 20
     - A capture-gate compare bit, the gap-fill port's skid entry, the
       clock root's hold branch
     - None. The first needs bit 0 only, the gap-fill skid entry never fills,
       and the branch acts only with ``scan_mode`` high
   * - 25
     - The look-ahead flag set one edge early
     - None. It adds a bubble that the specification's flag rule allows

The gap-fill port's skid entry, about 165 flops that never change, is listed
as a weakness of the RTL.

Other checks
============

The testbench passed 17 of 17 items on the RTL and the gate-level runs 24 of
24. Equivalence passed with ``scan_en`` at 0. The static IR drop was 1.00% on
VDD and 0.98% on VSS, an estimate because the macro power is a fixed figure
per macro. The DRC deck ran on 89 of the die's 441 windows and did not judge
its 51,894 markers, which lie in 13 rules that stock blocks break too. LVS
traced metal to the cells' pins, since the kit has no LVS deck, and the SRAMs
were taken as their LEF pins.

When this record was written the run's log ended after the mutants check,
without the final verdict, while its timing audits at SS were still running,
so the report of the whole run was not read. No run has yet simulated the
clock ``scan_clk`` in the testbench, and the withdrawal fix of the request
walker has not been through sign-off.
