==============================================
Run s2: scan-port buffers, stopped at the slew
==============================================

Run s2 was a whole sign-off run on a fresh build of the flow (``build/run2``)
from the RTL with the final request walker, after placement had been changed to
lift the case analysis on ``scan_mode`` and ``scan_en`` while ports are buffered
and design rules repaired. Both scan ports then had a buffer and a tree, and the
221 scan-enable pins of run s1 were gone. The run was stopped after its
electrical check, which still failed, so that the fix could be built and a
complete run made on it.

::

    PASS  equiv        6 of 6 items passed, 1023 s
    PASS  bench        17 of 17 items passed, 1086 s
    FAIL  electrical   7 of 13 items passed, 1499 s
            fail slew/func/SS: 189 pins over; worst _072730_/A 0.9655 ns (at most 0.32), clkgate_enable13819/A 0.9644 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 1512 s

Cause
=====

The worst pins sit on net ``_019821_``, the inverted ``scan_mode`` that drives
the A2 inputs of the root clock muxes and the gates holding the SRAM chip
enables low. One INVx1 drove 56 fF of wire across the die, because the clock-tree
step moves the root muxes to the die centre after placement has repaired the
net. The flow's own count after extraction read 0 violations, because the
timer treats a net under case analysis as constant and does not judge its
slew, while the sign-off check does. The remaining pins were chains of repair
inverters on long nets, which only the extracted wires show.

Fix
===

The ECO stage now counts slew and capacitance violations on the extracted wires
with the case analysis on both scan ports lifted, and runs design-rule repair
with the same lifting before the incremental route. On the routed database of
this run the count went from 197 to 0.

.. list-table:: Extracted design-rule violations at the ECO (slow corner)
   :header-rows: 1
   :widths: 50 25 25

   * - Database
     - Before
     - After
   * - route of s2, ECO without the lifted count
     - 0 (as counted)
     - 0
   * - route of s2, ECO with the lifted count (run s3's layout)
     - 197
     - 0

What was not run: the routing, DRC, power, IR, gate-level, mutant and
constraint-audit checks of s2 were cut off when the run was stopped. They ran
in s3 on the layout that followed.
