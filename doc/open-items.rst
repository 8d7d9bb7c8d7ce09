==============================================
Itasca-SEQ open items and known weaknesses
==============================================

Itasca-SEQ meets every target of the specification in the released layout,
that of run r3, but some things are still open or known to be weak. They are
listed here with the run or record that shows them, so that the next release
can take them up. Figures are from run r3 unless another run is named.

Size
====

Synthesis gives 68,493 cells at six units, against the statement of work's
estimate of 52,000 at eight. Six units is the size nearest the estimate, and
nothing was padded or cut beyond the dead logic that design review R28
removed (record unit-count, design review R24).

Hold buffers
============

Run r3 carries 6,067 hold buffers (391 um2) against 5,277 in run r2. Cutting
the chain hops' functional hold checks saved 65 buffers on the hops, because
the shift mode needs the same hold there. The rest of the rise came in the
same step as the balanced gate copies, the spare cells and the tuning of the
forwarded clocks. The breakdown of ``make hold-breakdown`` counts buffers by
endpoint class, not by whether a register sits behind a balanced gate copy,
so how many the balancing alone added has not been measured (record
hold-breakdown).

Clock skew
==========

Four ``clk_w`` pairs are listed by the clock report but not judged. They run
from a register of the reset controller's sequence on the ``clk_w`` tree into
the clock root's ``divider_count`` flops and its ``clk_m`` and ``clk_i``
gates, which are clocked from the trunk ahead of the trees. At SS their setup
side is -213.8 ps and their hold side +180.7 ps, and at FF the setup side is
-140.7 ps (``runs/reports/clock_report_r3.txt``). The skew target within
``clk_w`` is therefore missed on these four pairs, although the report's
verdict leaves them out. For release 1.2 the divider's run control comes from
a reset sequencer clocked at the root, so these pairs no longer exist, and the
clock report judges every pair into the root like any other.

Among the judged pairs the closest to the limit of 80 ps at SS are:

.. list-table:: Closest judged pairs with OCV at SS, run r3
   :header-rows: 1
   :widths: 30 14 56

   * - Pair class
     - Figure
     - Where
   * - Within ``clk_m``, setup side
     - -75.0 ps
     - ``u_beat_phase.check_cycle`` into a head clock-gate enable of unit 4,
       which the clock step does not balance, since it balances only enables
       from another clock
   * - Across clocks, setup side
     - -72.3 ps
     - ``clk_m`` into ``clk_w``
   * - Across clocks, hold side
     - +70.8 ps
     - ``clk_i`` into ``clk_m``

Reset sequencers
================

From release 1.2 the reset controller has two sequencers, one at the clock
root and one on the ``clk_w`` tree (specification, section "Resets"). Three
weaknesses come with them.

* A runt pulse on ``rst_n`` below the stated width of 200 ps may clear one
  catch register and not the other. With only the root's cleared, the divided
  clocks stop for about ten cycles while the domains run on and the ports
  stay open. The two catch flops stand side by side in the layout, so both see
  nearly the same pulse, but no check covers the split.
* In RTL simulation the two sequencers see the same ``clk_w`` edge, so no run
  covers levels that change a cycle apart, which moves the domain release
  from 24 to 28 cycles after the gates open. That case rests on the reasoning
  of the design review alone.
* The root sequencer's 44 flops and its two catch flops are not scanned, any
  more than the divider's count, so stuck-at tests do not reach the logic
  that stops and starts the divided clocks.

Mutants not caught
==================

In run r3 three mutants survive the testbench and no test has yet been
written to catch them (``runs/reports/mutants_r3.txt``):

.. list-table:: Surviving mutants, run r3
   :header-rows: 1
   :widths: 10 12 78

   * - Mutant
     - Draw
     - Change
   * - 26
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

Both bars are still met (29 of 30 and 18 of 20). The command proved two
mutants equivalent and set one aside by its own rule.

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

The timer's switch for the scan flops' conditional checks
(``sta_cond_default_arcs_enabled``) also drops every flop's clock-to-output
arc, so it is not used (record hold-margins).

Chain hops without a functional hold check
==========================================

The functional constraints of release 1.1 cut the hold checks of the 16,758
chain hops' SI pins. The proof behind the cut shows that SE is held at 0 on
every named flop, and it takes from the cell's function, without reading its
Liberty, that SE at 0 selects D (record hold-breakdown).

Sign-off run time
=================

The sign-off command's audit of the constraints costs about a second a search
for each of the 899 data inputs, twice, whatever the constraints, so its time
grows with the endpoints times the inputs (record signoff-runtime).

Testbench
=========

The power-up case with the core side's acknowledge at 1 (design review R22)
sets that acknowledge inside the design, so it runs as ``make power-up`` in CI
in the project's simulator, not in the sign-off bench.

The reference model requires a pick at every ``clk_m`` edge where a followed
or settled head is surely eligible and nothing masks the edge. That gives
20,312 judged edges over the twelve runs, all 16,800 of the workload run. The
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
