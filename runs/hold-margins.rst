==========================================
Hold margins from the layout of run s3
==========================================

The flow repairs hold to a margin above zero so that the sign-off command,
which extracts the layout again and times each corner in a session of its
own, still finds no negative hold slack. The margins were 10 ps in the
functional mode (clock tree and ECO stages) and 15 ps in scan shift. We
derived them again from the final layout of run s3.

Method
======

On the final netlist and parasitics of run s3 we timed hold at the fast
corner (FF) in the open timer with the flow's corner setup, that is both
corners in one session and the flow's SPEF read once, with the constraints
that run s3 signed off. We then took the hold slack of every endpoint from the
sign-off command's timing of run s3 at FF and subtracted it from the flow's.
A positive difference means that the flow reads more slack than sign-off
(the flow is optimistic there), and only that side needs a margin. The
margin matters at endpoints that the repair leaves just above it, so the
table judges the endpoints at which the flow reads from 0 to 30 ps.

.. list-table:: Flow hold slack less sign-off hold slack at FF, run s3 (ps)
   :header-rows: 1
   :widths: 16 14 14 12 12 12 20

   * - Mode
     - Endpoints compared
     - Flow 0 to 30 ps
     - Median
     - 99th percentile
     - Largest
     - Sign-off worst there
   * - Functional
     - 35,272
     - 13,857
     - -1.1
     - +1.8
     - +5.6
     - 12.2
   * - Scan shift
     - 11,579
     - 2,918
     - -1.2
     - +0.7
     - +3.0
     - 15.2

Over all endpoints with the same startpoint in both timers the largest
optimism is +12.9 ps in the functional mode and +8.8 ps in shift. It grows
with the path, and every endpoint at which the flow is optimistic by more
than 5.6 ps reads at least 33 ps in the flow, where no margin acts.

Results
=======

The flow is optimistic by at most 5.6 ps in the functional mode and 3.0 ps in
shift where a margin decides. A block's hold also reads up to 6 ps worse in
flat timing at its top than alone, so the margins after routing are the sum,
rounded up: 12 ps for the functional repair of the ECO stage and 9 ps for the
shift repair after it (``hold_margin_func_routed`` and
``hold_margin_shift_routed`` in the flow settings). With the old margins of 10
and 15 ps the sign-off worst hold of run s3 is 11.1 ps (functional) and
12.2 ps (shift) at FF. These are figures from one layout, so the margins
should be checked again on the next one.

The repairs at the clock tree stage time placement parasitics, whose
difference from sign-off we did not measure here. Their margins (10 ps, and
15 ps for shift) stay until that stage is compared in the same way.

Two further differences came out of the comparison.

* With both corners in one session, the open timer gives the divided clocks'
  source path the slow corner's delays at FF too. The flow then reads hold up
  to 85 ps worse than sign-off where ``clk_w`` launches into a ``clk_m`` or
  ``clk_i`` register (worst -63.0 ps at a chain hop into
  ``u_core.u_gap_queue``, where sign-off reads +11.6 ps), and 6,268
  functional endpoints read under 10 ps in the flow against none at sign-off.
  Such endpoints get hold buffers that sign-off does not ask for.
* In shift, the scan enable holds the clock gates' test enable at 1, and the
  open timer then passes only the falling clock edge through the kit's clock
  gate (see `The open timer and the clock gates in shift`_). The flow's shift
  timing sees 11,579 of the 35,270 hold endpoints that sign-off times, so the
  shift repair never sees the registers behind clock gates. They meet hold at sign-off (worst 12.2 ps, at a chain hop into
  ``u_core.g_unit[0].u_unit.u_window``) only through the functional repair.

Conditional checks of the scan flops
====================================

The scan flop's setup and hold checks on D come once for each value of SI
with scan_en low, and once with no condition; those on SI likewise for each
value of D with scan_en high. The timer keeps the unconditioned check, so in
shift every functional input is timed and padded on its D pin, and in the
functional mode every chain hop is timed on its SI pin. On run s3's layout
at FF, the sign-off timing has 1,754 functional endpoints under 20 ps of hold
slack, 1,301 of them on SI pins, and in shift 28 of 1,672 such endpoints are
on D pins. Of the 16,219 hold buffers in the final netlist, 7,574 drive only
SI pins and 5,236 only D pins.

With its variable ``sta_cond_default_arcs_enabled`` at 0, the open timer
drops the unconditioned arcs that it counts as defaults beside conditional
ones. We tried it on the final netlist at FF with the flow's corner setup.
Besides the unconditioned checks it drops the clock-to-output arc of every
flop (16,958) and the clock arc of every clock gate (103). The timed hold
endpoints fell from 35,272 to 225 in the functional mode and from 11,579 to 4
in shift, and the unconstrained endpoints rose from 3 to 33,517 in the
functional mode. The sign-off command's timer reads it from the constraints
in the same way: in a trial timing run on the layout of run s3 with the
variable set, its functional timing at FF had 930 hold endpoints (35,272 in
run s3) and a clock arrival at 5,983 of the 16,958 clock sinks. The constraints
therefore do not set it, and the checks stay as the cells give them.

The router's own timer on run r1
================================

The comparison above used the open timer with the flow's corner setup, not
the router that runs the flow. We repeated it on the final layout of release
run r1 (``eco.odb`` and its SPEF from the flow, against the sign-off
command's timing of r1 at FF), in the router's own timer: first with both
corners in one session as the flow's stages load them, then with the
functional and shift modes as scenes at the slow and fast corners in one
session. Both setups gave the same slack at every endpoint.

.. list-table:: Flow hold slack less sign-off hold slack at FF, run r1 (ps)
   :header-rows: 1
   :widths: 16 16 14 12 12 12 18

   * - Mode
     - Hold endpoints (flow, sign-off)
     - Flow 0 to 30 ps
     - Median
     - 99th percentile
     - Largest
     - Below zero, largest
   * - Functional
     - 35,665, 35,665
     - 11,280
     - +0.5
     - +1.7
     - +3.5
     - -23.8
   * - Scan shift
     - 35,660, 35,660
     - 11,625
     - +0.5
     - +1.7
     - +3.5
     - -14.8

Three findings of the open timer do not hold for the router.

* In shift it times every hold endpoint that sign-off times. The open
  timer, on the same netlist with the shift constraints and the FF SPEF,
  times 13,227, since it passes only the falling edge through a clock gate
  whose test enable is held at 1 (next section). The flow's shift repairs
  therefore see every register.
* Its two-corner sessions do not carry the slow corner's delays into the
  divided clocks at FF: the largest difference from sign-off at any endpoint
  that the flow reads under 50 ps is 23.8 ps, on D pins of the feed port
  registers, where the flow is the more pessimistic.
* Its largest optimism where a margin decides is 3.5 ps in both modes, at an
  SRAM data input, where sign-off reads 11.1 ps.

The margins after routing are therefore 3.5 ps plus the 6 ps of flat timing
at the top, rounded up: 10 ps in both modes (``hold_margin_func_routed`` and
``hold_margin_shift_routed``). The figures come from scripts run by hand on
the databases of r1; they are not part of the flow and are not kept.

Functional setup in the shift repair
------------------------------------

The shift repair used to run in a session that timed only the shift mode,
so nothing kept the functional setup slack that its buffers and resizing
took. On r1's database before the last shift repair, a trial shift repair to
a 25 ps margin in such a session inserted 8,548 buffers and took the
functional setup WNS at SS from 173.3 ps to 148.6 ps. The same repair in a
session with the functional mode at SS and the shift mode at FF as scenes
inserted 8,401 buffers and kept 173.3 ps. The shift repairs now run in that
session (``flow/shift_hold.tcl``), in runs h9 and h10 and after.

The open timer and the clock gates in shift
===========================================

The kit's clock gates (``ICGx5_ASAP7_75t_SL`` in the block, and the other ICG
cells of each sequential library alike) give three arcs from CLK to GCLK. One
has no condition and carries the rising and the falling edge. The other two
carry the falling edge only, under ``ENA + !ENA * SE`` and ``!ENA * !SE``. The
open timer (OpenSTA 3.1.0, in ``sta`` and in ``openroad``) turns off an arc
without a condition whenever a conditional arc between the same pins
evaluates to 1 under the constant pin values, and it evaluates the condition
as a whole function of the pins that are not constant. With scan_en held at 1
the first condition becomes ``ENA + !ENA``, which is 1 whatever ENA holds,
although the simulated value of ENA stays unknown. The arc with the rising
edge is therefore turned off, GCLK gets only the falling edge of the clock,
and a register behind the gate has no rising clock edge and no setup or hold
check on its data pin. No warning is given.

We showed this on a test netlist outside the repository: one
``ICGx5_ASAP7_75t_SL`` on a clock port, a register driving ENA, SE from a port
and a register on GCLK, with the SS library, in ``sta`` and in ``openroad``
with the same result. With SE held at 1, ``report_edges -from icg/CLK -to
icg/GCLK`` gives the following, and ``report_disabled_edges`` lists
``icg CLK GCLK constant SE=1`` and ``icg CLK GCLK when: !ENA*!SE constant SE=1``.

::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 13.89:14.02
      v -> v 14.63:14.76
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 14.63:14.75
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 14.63:14.76

.. list-table:: Hold check at the register behind the gate, test netlist
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - Arc with the rising edge
     - Register timed
   * - Nothing held
     - on
     - yes
   * - SE at 0
     - on
     - yes
   * - SE at 1
     - off
     - no
   * - SE at 1, ENA at 1
     - off
     - no
   * - SE at 0, ENA at 1
     - off
     - no
   * - SE at 1, ``sta_cond_default_arcs_enabled`` at 0
     - off
     - no
   * - Nothing held, ``sta_cond_default_arcs_enabled`` at 0
     - off
     - no
   * - SE at 1, library copy without the conditions
     - on
     - yes

With SE at 0 and ENA at 0 the gate's output is constant 0 and no clock passes
with either library, as it should. Turning off ``sta_cond_default_arcs_enabled``
does not help, because it turns off every arc without a condition that has
conditional siblings, in every mode. The router's own timer times the
register with SE at 1 on the stock library.

The remedy is a run-time copy of the kit's sequential libraries in which the
timing groups of each clock gate's output have no ``when`` or ``sdf_cond``
(``make clock-gate-liberty``, which runs ``scripts/clock_gate_liberty.py`` into
the flow folder). Every arc and table stays, so the timer keeps the rising
edge and takes the worse of the falling arcs, which differed by 0.01 ps at
most on the test netlist. The copy is fit for timing only, not for writing
SDF. We timed
the final netlist of run r2 in ``sta`` with the FF libraries, its SPEF and
each mode's constraints, once with the kit's libraries and once with the
copies.

.. list-table:: Open timer on the final netlist of run r2 at FF
   :header-rows: 1
   :widths: 16 16 16 16 18 18

   * - Mode
     - Libraries
     - Hold endpoints timed
     - Worst hold (ps)
     - CLK to GCLK arcs turned off
     - Unconstrained endpoints
   * - Shift
     - kit
     - 13,227 of 35,712
     - 14.4
     - 1,700
     - 16,472
   * - Shift
     - copy
     - 35,660 of 35,712
     - 11.3
     - 0
     - 3
   * - Functional
     - kit
     - 35,665 of 35,715
     - 11.3
     - 0
     - 3
   * - Functional
     - copy
     - 35,665 of 35,715
     - 11.3
     - 0
     - 3

With the copies the open timer times in shift the 35,660 hold endpoints that
the router's own timer and sign-off timed on run r1, and the functional mode
does not change. The script of this comparison was run by hand and is not
kept. The project's own steps time shift only in the router, which needs no
copy. The view check reads the shift constraints in the open timer without
timing them and says so in its finding.
