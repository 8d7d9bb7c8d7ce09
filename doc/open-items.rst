==============================================
Itasca-SEQ open items and known weaknesses
==============================================

The layout of Itasca-SEQ signed off for release 1.3, that of run r6, meets
every target of the specification, and the clock report judges every timed
register pair. Some things are still open or known to be weak. They are
listed here with the run or record that shows them, so that a later release
can take them up. Figures are from run r6 unless another run is named.

Size
====

Synthesis gives 68,914 cells at six units (run r6), against the statement of
work's estimate of 52,000 at eight. Six units is the size nearest the
estimate, and nothing was padded or cut beyond the dead logic that design
review R28 removed (record unit-count, design review R24).

Pins
====

The floorplan places the pins inside fixed regions of each edge, but not at
fixed positions, so they move with the netlist. Several pin bands of release
1.3 are not where release 1.2 had them, with the outline, each group's edge,
pin count and bit order the same (integration notes, section "Outline and
pins"), so a chip that has routed to one release's pins must route again.
Pins kept from a committed placement would hold them from one release to the
next.

Hold buffers
============

Run r6 carries 6,833 hold buffers. The main cause is the router's hold
repair, which also pads ends that already meet its margin. On the layout of
run r5 it laid 1,840 buffers for 21 missing ends at global routing, and the
routed ECO's second repair, after its design-rule repair, laid 664 for one
end that had fallen to 4.3 ps, because it works on estimated wires for the
nets it reroutes (design review R79). Trials h15 and h16 confine the repairs
after global routing to the missing ends and end with 4,997 and 5,027
buffers and 19 ps more setup slack, but the shift hold at the input port
``hwdata[12]`` falls from +8.1 to +3.3 ps at FF for a reason not traced
(design review R82, record hold-repair-scope). That repair is not in the
released flow and was not tried on r6's layout.

The count is also unstable. The trial layouts n1 to n5 of the RTL changes
of release 1.3, a few flops at the clock root and the port gate, carry 5,163
to 6,833 with the same flow (record signoff-r6), and the classes of ``make
hold-breakdown`` move both ways by hundreds from one layout to the next.

Two rules of the flow cost buffers of their own, each measured on the layout
of run r3. Balancing the gate copies behind an enable from another clock
costs about 220 (control run g1, record gate-balance-control), and it stays,
because without it 25 crossing pairs miss 80 ps at SS. The functional hold
check of the chain hops (design review R50) costs between 51 and 427 (run
h14, record si-hold-exception). By endpoint on run r5's layout, the largest
class is the functional D pins behind input ports (2,455), then the hops,
1,152 in shift and 1,322 in the functional mode (record signoff-r5). No
breakdown by endpoint was made on r6's layout.

Clock skew
==========

The clock report judges every timed pair and leaves out no register by its
name, the pairs into the clock root among them (specification, section "Clock
structure").

In run r6 the pair closest to a skew limit runs from the ``data_write``
register of unit 3's window into the enable of that window's data gate, whose
setup side reads -74.3 ps at SS, 5.7 ps inside the limit
(``runs/reports/clock_report_r6.txt``). The gate's clock pin comes well ahead
of the launch register (specification, section "Clock structure"), and why
the tree put it there was not traced. Within ``clk_m`` and ``clk_i``, and
among the crossing pairs, every pair is at least 10 ps inside the limit at
SS.

Two weaknesses of the clock step can bring pairs close to the limit (record
clock-margins). A gate copy whose registers read within the balancing's aim
on the placement estimate at the tree step can be late on the routed layout,
and the tree builder can hang a few registers on a leaf that it takes from
the level of the gate copies, ahead of the rest of their clock. A tree skew
bound of 30 ps instead of 40 ps gave the same tree in that case.

The balancing itself bounds the ``clk_i`` to ``clk_m`` hold side. Where one
register launches both a gate's enable and the registers behind that gate,
the setup side into the gate and the hold side into the registers lie about
140 ps apart, the gate stage and the derates. Balancing the gate copy can
only trade one side for the other.

Reset sequencers
================

The reset controller has two sequencers, one at the clock root and one on the
``clk_w`` tree, and the root's run permit stops the divided clocks at once
when ``rst_n`` falls (specification, section "Resets"). These weaknesses come
with them.

* The fall of ``rst_n`` reaches the clock gates' enables without a
  synchronizer, because the stop must be immediate for the clocks to stay
  still at power-up. A fall within a gate latch's setup and hold window
  before a ``clk_w`` edge with a divided pulse due can shorten that pulse on
  the trees and at the forwarded clock pins. The window was not
  characterized and no check covers it (design review R89).
* A runt pulse on ``rst_n`` below the stated width of 200 ps may clear one
  catch register and not the other. With only the root's cleared, the divided
  clocks stop for the root's whole sequence, about 45 cycles, while the
  domains stay out of reset and the ports stay open. With only the domain's
  cleared, the clocks keep running and ``ports_open`` falls between two
  forwarded edges, so a neighbour can see ready or valid fall 0.8 ns before
  an edge (R90, R91). The two catch flops stand side by side in the layout,
  so both see nearly the same pulse, but ``rst_n`` reaches the root's
  through the OR gate that keeps it out in shift, one gate more than the
  domain's. No check covers the split.
* At the first divided edge after the restart the ``clk_m`` and ``clk_i``
  logic takes one step from the state in which it stopped, before ``rst_m``
  and ``rst_i`` take hold. The domain resets clear it long before they
  release, and the port gate hides it from the ports (R93).
* In RTL simulation the two sequencers see the same ``clk_w`` edge. The
  case in which their levels change a cycle apart is simulated only on
  patched copies of the RTL whose root synchronizer is a stage longer or
  shorter (``make reset-offset``, record reset-offset). No gate-level run
  covers the offset.
* The root sequencer's flops, its run permit and its two catch flops are not
  scanned, any more than the divider's count, so stuck-at tests do not reach
  the logic that stops and starts the divided clocks.
* The testbench does not see the domain resets inside the block. A
  controller that releases ``rst_w`` one edge before ``rst_m`` and ``rst_i``
  passes its reset cases (R81). The monitor of ``make reset-offset`` checks
  that release in CI.
* Two branches of the testbench's reset-fall edge check, a change of ready or
  valid within a ``clk_w`` period of an edge and ready and valid not falling
  together, have not been seen to fail on a bad input (R96).

Mutants not caught
==================

In run r6 two mutants of the draw of all and two of the control draw
survive the testbench (``runs/reports/mutants_r6.txt``). No test catches
mutants 27, 100 and 106 yet.

.. list-table:: Surviving mutants, run r6
   :header-rows: 1
   :widths: 10 12 78

   * - Mutant
     - Draw
     - Change
   * - 17
     - all
     - ``rtl/itasca_seq_window.sv`` line 145, ``macro_read_odd`` stuck at 1
       in the enable of unit 5's second read gate, which then also loads
       ``read_second`` on the slot-2 read
   * - 27
     - all
     - ``rtl/itasca_seq_head.sv`` line 460, bit 7 of ``expected[7:0] + 8'd1``
       stuck at 1 in unit 0's head
   * - 100
     - control
     - ``rtl/itasca_seq_checker.sv`` line 98, bit 0 of a constant inverted
       under ``if (rst_m | ~unit_enable)``, in the logic of unit 4's
       ``feed_write``
   * - 106
     - control
     - ``rtl/itasca_seq_slot_counter.sv`` line 17, bit 0 of a constant
       inverted under ``if (rst_w)``, in the logic of unit 5's
       ``toggle_seen``

Mutant 17 is equivalent by unbounded proofs on the RTL in the functional mode
(``make mutant-17-proof``, record mutant-17-proof). The proofs take one data
bit at a time, bits 0 and 127 in the runner and bits 40 to 47 once, and a
cone query shows that no control signal depends on the read data, so each bit
is the same problem. The run on all 128 bits at once gave no answer in 65
minutes. The proof assumes, from a reading of the RTL, that a unit is not
synchronized before its ports have opened, and that a stale front of an
empty bank never reaches the merge's choice. The head can push
``read_second`` without a slot-3 read reloading it, after a slot-2 read and a
mid-beat read whose capture ``rst_w`` cancels, at the edge where the domain
reset clears the head. The same edge empties the pushed entry, so no output
shows it (design review R83). The sign-off command proved two mutants
equivalent and set one aside by its own rule, and both bars are met.

Shift timing in the open timer
==============================

The open timer (OpenSTA 3.1.0, ``sta`` and ``openroad``) turns off each clock
gate's unconditioned CLK to GCLK arc, the only one with a rising edge, because
with ``scan_en`` held at 1 the kit's condition ``ENA + !ENA * SE`` on a
falling-edge arc evaluates to 1. With the kit's libraries it leaves most shift
endpoints without their checks. Copies of the libraries whose clock-gate
output arcs have no condition (``make clock-gate-liberty``) make it time all
of them and leave the functional mode unchanged (integration notes, section
"Shift timing in OpenSTA", and record hold-margins). The router's own timer,
which runs the flow's repairs, and sign-off need no copy, and none of the
project's own checks times the shift mode in the open timer.

Turning off the timer's switch for unconditioned checks beside conditional
ones (``sta_cond_default_arcs_enabled``) would also drop every flop's
clock-to-output arc, so the shift constraints keep it at its default of 1
(record hold-margins).

Capture timing
==============

No timed mode holds ``scan_mode`` high with ``scan_en`` low, so a stuck-at
capture is never timed as it runs. The shift mode's D and clock-gate ENA
checks stand in for it on ``scan_clk``, through the cells' unconditioned
checks, which the timer keeps only while ``sta_cond_default_arcs_enabled`` is
1, as the shift constraints set it. No SE pin is timed in either mode, so the
tester must change ``scan_en`` with ``scan_clk`` stopped and let it settle
for the time that the integration notes give in their section "Scan". In
shift the clock gates are timed held open by their test enable, while in a
capture a gate passes the edge only where its functional enable is high
(specification, section "Modes", and record si-hold-exception).

Clock step
==========

The clock step takes out the buffers and inverter pairs that placement put
on a clock pin's net before it builds the trunk, and stops at the first other
cell. Any other cell that placement puts there stays ahead of the trunk, and
the step does not report it.

The tree builder chooses for each gate copy between driving its registers
from the copy and giving the copy a small tree of its own, and near the slew
aim of 60 ps that choice is not stable. On r3's placement it buffers 15
copies, and on the slightly different placement of run i3 it buffered 554 and
made 951 ``clk_w`` buffers instead of 253, though six would have needed one.
Declaring the copies leaves of the tree would remove that sensitivity, and it
is not built into the flow (record gate-balance-control).

CI run time
===========

CI aims at 20 minutes. On an idle machine of the kind it runs on (15 cores)
it passed at commit 662e258 in 11 min 0 s (``runs/reports/ci_662e258.txt``),
and beside the release sign-off r6 at commit 960fa7e in 14 min 46 s
(``runs/reports/ci_960fa7e.txt``). The mutant runs of the function checks set
its length. Beside a full sign-off on the same machine it has also taken
longer than the aim, up to 24 min 39 s at commit bb8ea18 (record
signoff-r5).

Sign-off run time
=================

The sign-off command's audit of the constraints costs about a second a search
for each of the 899 data inputs, twice, whatever the constraints, so its time
grows with the endpoints times the inputs (record signoff-runtime).

Testbench
=========

The power-up case with the core side's acknowledge at 1 (design review R22)
sets that acknowledge inside the design, so it runs as ``make power-up`` in CI
in the project's simulator, not in the sign-off bench. So do the random
power-up states (``make power-up-random``), the hresetn split copy (``make
hreset-split``) and the port gate check, which is built only into the reset
offset and random power-up runs.

The reference model requires a pick at every ``clk_m`` edge where a followed
or settled head is surely eligible and nothing masks the edge (specification,
section "Verification plan", with the count of judged edges). The model
stops following a unit where a record may open a wait, across skips,
markers, sync and enable changes, and behind a held or out-of-order record,
and it judges no edge after ``egress_ready`` first falls. Those edges are
judged by the directed cases alone, and the two random runs judge few edges
(47 and 14 in the bench runs of sign-off run r6).

The testbench runs ``hclk`` at 5.00 ns with one phase against ``clk_w``. The
interface's figures that depend on the period and phase of ``hclk``, the time
from the rise of ``rst_n`` to the ports opening and the wait states of a core
access, are not checked over their range by any test in the tree. The
``+test=core_reset`` run reports as the time at which ready rose the
``clk_i`` edge at which the ports take their first record, the first edge
that samples ready high. That edge is four ``clk_w`` cycles after the edge at
which the ready outputs change, to which the interface counts.

SRAM macros
===========

The kit's SRAM macros have typical-only timing and no layout. Their timing
margins, power and IR drop are therefore estimates, and the GDS holds them as
empty cells.
