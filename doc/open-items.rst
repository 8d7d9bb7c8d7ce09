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

Synthesis gives 68,914 cells at six units in release 1.3 (68,755 in 1.2 and
68,493 in 1.1),
against the statement of work's estimate of 52,000 at eight. Six units is the size nearest the estimate, and
nothing was padded or cut beyond the dead logic that design review R28
removed (record unit-count, design review R24).

Pins
====

The floorplan places the pins inside fixed regions of each edge, but not at
fixed positions, so they move with the netlist. Between release 1.2 and
release 1.3 the outline, each group's edge, pin count and bit order stayed,
but ``feed2`` moved from M6 to M4, the AHB-Lite group from M7 to M5, and the
bands of ``feed2``, ``gapreq``, ``egress`` and the AHB-Lite group moved by a
few micrometres along their edges (integration notes, section "Outline and
pins"). A chip that has routed to release 1.2's pins must route again. Pins
kept from a committed placement would hold them from one release to the next.

Hold buffers
============

Run r3 carries 6,067 hold buffers (391 um2) against 5,277 in run r2. The
control run g1 builds the clock trees on r3's placement without the delay
buffers ahead of the 92 balanced gate copies and ends with 5,445. Of the 622
between them, 222 lie on the 1,432 registers behind the balanced copies
(1,625 in r3 against 1,403 in g1). The other 400 lie on registers that the
balancing does not delay, where the classes of ``make hold-breakdown`` move
both ways by hundreds from one layout to the next. So the balancing's own cost
is about 220 buffers, and the control lays at most about 620 on it. The
balancing stays, because without it 25 crossing pairs miss 80 ps at SS
(record gate-balance-control).

The chain hops' functional hold check is back (design review R50). Run h14,
r3's flow without the hops' hold exception, carries 6,494 hold buffers
(415.8 um2), 1,140 of them on the hops against 1,089 in r3, and 376 more on
functional D pins, which were not traced one by one. The cost of the check is
therefore between 51 and 427 buffers (record si-hold-exception).

The functional D pins in shift, whose checks stand in for a stuck-at capture
(section "Capture timing"), carry 1,716 of r3's buffers counted by endpoint,
the largest class.

Run r5, the release 1.2 layout, carries 7,460 hold buffers (488.8 um2),
1,393 more than r3. The hop checks above, the lighter gate copies of the
margin work (run m2 carried 6,909 on r3's flow) and the new RTL all move the
count, and no run separates them. The largest class is now the functional D
pins behind input ports (2,455), then the hops (1,152 in shift and 1,322 in
the functional mode). The routed ECO's second hold repair, after its
design-rule repair, reports 664 buffers for one endpoint that had fallen to
4.3 ps, because it works on estimated wires for the nets it reroutes
(design review R79). The cause is the router's hold repair, which also pads
ends that already meet its margin, 1,840 buffers for 21 missing ends at
global routing and 664 for one in the ECO. Trials h15 and h16 confine the
repairs after global routing to the missing ends and end with 4,997 and
5,027 buffers and 19 ps more setup slack, but the shift hold at the input
port ``hwdata[12]`` falls from +8.1 to +3.3 ps at FF for a reason not traced
(design review R82, record hold-repair-scope). The change is not in the
released flow.

Run r6, the layout of release 1.3, carries 6,833 hold buffers. The trial
layouts of its RTL changes, a few flops at the clock root and the port gate,
carried 5,163 to 6,833 with the same flow (record signoff-r6), so the count
moves by more than a thousand for changes that cannot need it, which is the
instability above. The narrower repair of R82 was not tried on this layout.

Clock skew
==========

The clock report judges every timed pair and leaves out no register by its
name. Since the divider's run control comes from a reset sequencer at the
root, the pairs into the root run among the root's own registers, which
share their clock path (run k1: 377 pairs, -36.5 ps at worst at SS, record
clock-root-run-control).

Run r3 met the limit of 80 ps at SS with 132 pairs less than 10 ps inside it.
Runs m1 and m2 brought most of them further in with lighter gate copies and,
in m2, the window's data gate enable from a ``clk_w`` register (record
clock-margins). At FF no pair of these runs comes within 10 ps of a limit.
In run r5 every pair is at least 10 ps inside the limit at SS and at FF. In
run r6 one class comes closer at SS, the pairs from ``data_write`` into the
window data gate enable of unit 3, whose worst setup side reads -74.3 ps, 5.7
ps inside the limit (``runs/reports/clock_report_r6.txt``). The crossing pairs
keep their margin (-69.2 ps and +66.0 ps at worst). The cause was not traced.

.. list-table:: Pairs closest to the limit with OCV at SS (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Pair class
     - r3
     - m1
     - m2
     - r5
   * - Within ``clk_m``, setup side
     - -75.0
     - -65.5
     - -62.7
     - -68.3
   * - ``clk_m`` to ``clk_w``, setup side
     - -72.3
     - -75.2
     - -63.6
     - -50.4
   * - ``clk_i`` to ``clk_m``, hold side
     - +70.8
     - +65.2
     - +73.3
     - +65.4
   * - Pairs less than 10 ps inside
     - 132
     - 32
     - 1,314
     - 0

Two causes keep pairs within 10 ps. In m1 the 32 pairs are the window data
gate enables from ``clk_m``, whose copies read inside the balancing's aim on
the placement estimate at the tree step and are late on the routed layout.
Run m2 removes them. In m2 the 1,314 pairs run from three feed port 2 registers
(``main_valid`` among them) into the valid bitmap on ``clk_m``. The tree hung
those registers on a leaf of three loads that it took from the level of the
gate copies, 36 ps ahead of the ``clk_i`` mean. The leaf was found but not
fixed, and a tree skew bound of 30 ps instead of 40 ps gave the same tree.

The balancing itself bounds the ``clk_i`` to ``clk_m`` hold side. Where one
register launches both a gate's enable and the registers behind that gate,
the setup side into the gate and the hold side into the registers lie about
140 ps apart, the gate stage and the derates. Balancing the gate copy can
only trade one side for the other.

Reset sequencers
================

The reset controller has two sequencers, one at the clock root and one on the
``clk_w`` tree, and from release 1.3 the root's run permit stops the divided
clocks at once when ``rst_n`` falls (specification, section "Resets"). These
weaknesses come with them.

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
survive the testbench (``runs/reports/mutants_r6.txt``). The draw follows the
RTL. Mutant 17 and mutants 100 and 106 are the same changes as in run r5, and
mutant 27 is r5's mutant 26 under a new number. The testbench was locked for
release 1.2, and release 1.3 took up only its three reset faults, so no test
has been added for them yet.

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
empty bank never reaches the merge's choice. The earlier reasoning, that the
bank pushes ``read_second`` only after a slot-3 read reloads it, is false at
an edge where the domain reset clears the head. The bank then writes the
slot-2 record into an entry that the same edge empties, so no output shows it
(design review R83). Both bars are still met (28 of 30 and 18 of 20). The
command proved two mutants equivalent and set one aside by its own rule.

Shift timing in the open timer
==============================

The open timer (OpenSTA 3.1.0, ``sta`` and ``openroad``) turns off each clock
gate's unconditioned CLK to GCLK arc, the only one with a rising edge, because
with ``scan_en`` held at 1 the kit's condition ``ENA + !ENA * SE`` on a
falling-edge arc evaluates to 1. With the kit's libraries it times hold at
13,227 of the 35,660 shift endpoints of run r2. Copies of the libraries whose
clock-gate output arcs have no condition (``make clock-gate-liberty``) make it
time all of them and leave the functional mode unchanged (record
hold-margins, and the integration notes). The router's own timer, which runs
the flow's repairs, and sign-off need no copy, and none of the project's own
checks times the shift mode in the open timer.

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
tester must change ``scan_en`` with ``scan_clk`` stopped and let it settle,
1.48 ns at SS on the layout of r6 (``make scan-enable-arrival`` on a copy of
r6's build folder). In shift
the clock gates are timed held open by their test enable, while in a capture
a gate passes the edge only where its functional enable is high
(specification, section "Modes", and record si-hold-exception).

Clock step
==========

The clock step builds the ``scan_clk`` trunk from the loads of the pin's net
once it has taken out the buffers that placement put there, and it stops at
the first cell that is not a buffer. In run k1 the repair at placement had
left two inverter pairs and a buffer on that net, so ``scan_clk`` reached the
root's muxes through five cells, 235 ps later in shift at FF than in r3. The
shift hold repair after the tree then inserted 3,205 buffers against 1,936 in
r3, and k1 ended with 7,608 hold buffers against 6,067. How much of that rise
these cells caused was not traced (record clock-root-run-control).

The tree builder chooses for each gate copy between driving its registers
from the copy and giving the copy a small tree of its own, and near the slew
aim of 60 ps that choice is not stable. On r3's placement it buffers 15
copies, and on the slightly different placement of run i3 it buffered 554 and
made 951 ``clk_w`` buffers instead of 253, though six would have needed one.
Declaring the copies leaves of the tree would remove that sensitivity, and it
is not built into the flow (record gate-balance-control).

CI run time
===========

CI aims at 20 minutes. On the code of release 1.2 it passed three times beside
a sign-off run on the same machine, in 20 min 44 s at commit 32b84ff, 24 min
39 s at commit bb8ea18 and 23 min 58 s at commit 0b23121. On an idle machine
of the same kind (15 cores) it passed at commit 566cedf in 10 min 32 s, the
function checks taking 10 min 29 s of it, the mutant runs last
(``runs/reports/ci_566cedf.txt``). With the reset offset check added, it
passed at commit a32f69d in 12 min 1 s beside a formal run on 4 cores
(``runs/reports/ci_a32f69d.txt``), and at commit 5843768 on an idle machine
in 11 min 42 s (``runs/reports/ci_5843768.txt``). At commit 960fa7e of
release 1.3 it passed in 14 min 46 s beside the release sign-off r6 and a
3-job sign-off subset (``runs/reports/ci_960fa7e.txt``), so the aim held
beside a sign-off run this time, and at commit 425d30b on an idle machine in
11 min 45 s (``runs/reports/ci_425d30b.txt``).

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
or settled head is surely eligible and nothing masks the edge. In release 1.2
that gave 20,312 judged edges over the twelve runs, all 16,800 of the workload run. The
model stops following a unit where a record may open a wait, across skips,
markers, sync and enable changes, and behind a held or out-of-order record,
and it judges no edge after ``egress_ready`` first falls. Those edges are
judged by the directed cases alone, and the random runs judge few edges (39
and 26).

SRAM macros
===========

The kit's SRAM macros have typical-only timing and no layout. Their timing
margins, power and IR drop are therefore estimates, and the GDS holds them as
empty cells.
