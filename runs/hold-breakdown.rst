===========================
Hold buffers by their cause
===========================

The tables by endpoint below, for run s3, are replaced by those of section
"Scan hops in the functional mode", which count the layout of r2 and run h13
with ``make hold-breakdown``.

The routed layout of run s3 (``build/run3``, the layout the README quotes)
carries 16,219 hold buffers, 17.2% of its 94,360 placed cells and 1,318.5 um2
of its 13,536.2 um2 of cell area. Utilization is 58.2% (cells, taps and macros
over the core of 41,775 um2). We counted them to see which causes are worth
removing.

Hold repair names each buffer ``hold`` and a number, in four sessions: the
functional repair after the clock tree (``flow/cts.tcl``), the shift-mode
repair that follows it (``flow/shift_hold.tcl``), the functional repair on
global routes (``flow/route.tcl``), and the shift-mode repair after the ECO.
The ECO's own functional repair added none in this run. A buffer belongs to
the first stage database that holds its name. Each buffer was then followed
through any further buffers to the pins it drives, and the worst hold path
through those pins, in the mode of its session at the fast corner with the
extracted parasitics of the ECO, gives its endpoint and start. A buffer that
serves pins of more than one class (216 of them) counts in the class of most
of its pins.

.. list-table:: Hold buffers of run s3 by session
   :header-rows: 1
   :widths: 40 20 20 20

   * - Session
     - Mode
     - Buffers
     - Share
   * - After the clock tree
     - func
     - 6,291
     - 38.8%
   * - After the clock tree
     - shift
     - 5,983
     - 36.9%
   * - On global routes
     - func
     - 1,675
     - 10.3%
   * - After the ECO
     - shift
     - 2,270
     - 14.0%

.. list-table:: Hold buffers of run s3 by endpoint
   :header-rows: 1
   :widths: 52 14 12 22

   * - Class
     - Buffers
     - Share
     - Area um2
   * - Scan hops (Q to SI), shift mode
     - 4,373
     - 27.0%
     - 322.2
   * - Scan hops (Q to SI), func mode, launch and capture on one clock
     - 2,053
     - 12.7%
     - 167.4
   * - Scan hops (Q to SI), func mode, crossing among ``clk_w``, ``clk_m``, ``clk_i``
     - 1,162
     - 7.2%
     - 100.6
   * - Shift mode, functional D pins behind input ports
     - 3,330
     - 20.5%
     - 281.9
   * - Shift mode, functional D pins, register to register
     - 379
     - 2.3%
     - 30.2
   * - Func mode, functional D pins behind input ports
     - 2,867
     - 17.7%
     - 248.3
   * - Func mode, crossings among ``clk_w``, ``clk_m``, ``clk_i``
     - 816
     - 5.0%
     - 67.0
   * - SRAM input pins, both modes
     - 942
     - 5.8%
     - 76.4
   * - Other (func D pins within one clock, one scan output)
     - 297
     - 1.8%
     - 24.5
   * - Total
     - 16,219
     - 100%
     - 1,318.5

Scan hops take 7,588 buffers (46.8%), the largest share. Shift-mode hold on
functional D pins takes 3,709 (22.9%), most of it on the port registers behind
the feed, gap-fill and AHB inputs, which the shift constraints time against
``scan_clk`` with a minimum input delay of zero. The same port registers take
another 2,867 in the functional mode. Port registers in the two modes
together come to 6,576 buffers (40.5%). That is where the README's "two fifths"
fits, while the shift-mode share alone is 22.9%. Crossings among the three
related clocks need only 816, and the SRAM pins 942.

The scan hops were then traced one by one: the clock gate and the clock tree
leaf of the flop that drives each SI pin against those of its reader. A hop
between two flops on one leaf carries 0.02 hold buffers on average, a hop
between leaves of one clock gate 0.2, a hop between gates of one clock 0.69, and
a hop between ``clk_w``, ``clk_m`` and ``clk_i`` 1.5 to 2.0. The stitching of
run s3 took flops by place alone, so 9,178 of its 16,646 flop-to-flop hops
joined different clock gates or clocks, and these carry 7,257 of the 7,798
buffers that lie on scan hops (the figure counts a buffer shared with a D pin
too).

.. list-table:: Scan hops of run s3 by what they join
   :header-rows: 1
   :widths: 52 16 16 16

   * - Hop
     - Hops
     - Buffers
     - Per hop
   * - One clock gate, one leaf
     - 6,116
     - 129
     - 0.02
   * - One clock gate, two leaves
     - 1,352
     - 270
     - 0.20
   * - Two clock gates of one clock
     - 8,150
     - 5,594
     - 0.69
   * - Two of the clocks
     - 1,028
     - 1,663
     - 1.62
   * - From a scan port, or through a non-scan cell
     - 306
     - 142
     - 0.46

Every buffer is RVT, 11,550 of them BUFx2 and 4,669 BUFx4, because the kit's
don't-use pattern for the weakest drives also bars the delay cells HB1xp67 to
HB4xp67. The counts come from a script run on ``build/run3/flow/eco.odb`` and
the stage databases of run s2, which s3 shares up to routing. Neither the
script nor the tables are part of the flow.

Changes
=======

Two of the causes lie in the layout scripts. The scan chains are now stitched
clock by clock (``flow/scan.tcl``): root first, then clock gate, then place,
with each chain starting at its southernmost flop so that both of its ports
stay near the south edge. The chains stay 16, chains 0 to 14 hold 1,122 flops
each and chain 15 the 122 ``hclk`` flops, and no chain ends on a
synchronizer's first stage. In the routed layout of run h7, 14,569 of the
16,952 hops join two flops on one leaf (6,116 in s3), only 106 join two gates
or two clocks (9,178), and the scan hops carry 1,204 hold buffers (7,798).
The scan wiring at placement grew from 41,400 um to 53,400 um of hop length,
about 1% of the routed wire.

The delay cells HB1xp67 to HB4xp67 are named in ``flow/settings.tcl``
(``hold_cells``), and stay barred everywhere but inside a hold repair that
frees them. Runs h2 and h4 freed them in every hold repair, runs h6 and h8 in
the functional ones only (after the tree, on global routes, in the ECO). Each of
these runs routed between 4,079 and 7,255 of them with no violation of the
router's checker, and the sign-off ``routing`` check (the checker run afresh,
opens and shorts) passed on run h8, which holds 4,182 delay cells
(``build/h_fp/signoff_routing_n8``), so their pins are reachable.

The runs below all start from the synthesis of run s3, with 4 threads, in
``build/h_fp``. Run h0 rebuilds the flow of s3 from commit 3b3bdda and reproduces
its layout to the cell (94,360 placed cells, 16,219 hold buffers). Figures are
the flow's own (extracted, final stage): setup at the slow corner, hold at the
fast corner, and the overflowing edges at global route against the router's
15% reserve. Every run ended with no violation of the router's checker.

.. list-table:: Runs of the layout changes
   :header-rows: 1
   :widths: 6 30 10 9 8 17 8 8 8

   * - Run
     - Change (folder)
     - Hold buffers
     - Placed cells
     - Util. %
     - Setup WNS ps (w, m, i)
     - Hold func
     - Hold shift
     - GR edges
   * - h0
     - s3 rebuilt (``base0``)
     - 16,219
     - 94,360
     - 58.16
     - +143.8, +147.8, +100.6
     - +12.4
     - +14.0
     - 65
   * - h1
     - chains by clock gate, pins from the macros (``n1``)
     - 8,650
     - 86,785
     - 57.02
     - +155.1, +134.5, +139.6
     - +15.1
     - +15.1
     - 69
   * - h2
     - h1 with delay cells in every hold repair (``n2``)
     - 7,127
     - 85,259
     - 56.36
     - +102.8, +73.4, +85.6
     - +15.3
     - +15.3
     - 131
   * - h3
     - h1 with M6 straps every 10.8 um (``n3``)
     - 12,388
     - 90,570
     - 57.51
     - +82.3, +85.8, -5.2
     - +14.9
     - +14.9
     - 30
   * - h4
     - h3 with delay cells in every hold repair (``n4``)
     - 7,291
     - 85,473
     - 56.32
     - -159.6, +55.5, -107.6
     - +14.9
     - +14.9
     - 52
   * - h5
     - h3, chains reversed to start south (``n5``)
     - 9,204
     - 86,989
     - 57.01
     - +37.2, +39.0, +183.3
     - +14.8
     - -17.4
     - 29
   * - h6
     - h5 with delay cells in the functional repairs (``n6``)
     - 7,921
     - 85,812
     - 56.53
     - +20.4, -110.6, +146.4
     - +14.8
     - -16.6
     - 72
   * - h7
     - the committed scripts: chains wrapped to start south, nearest flop first (``n7``)
     - 9,159
     - 87,147
     - 56.92
     - +130.5, +130.1, +103.3
     - +14.5
     - +14.5
     - 31
   * - h8
     - h7 with delay cells in the functional repairs (``n8``)
     - 6,710
     - 84,694
     - 56.20
     - +172.3, +140.1, +109.9
     - +14.2
     - +14.6
     - 48

.. list-table:: Sign-off ``slack`` check, all modes and corners (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - s3
     - h7
     - h8
   * - Setup WNS, func SS
     - +103.2
     - +111.0
     - +112.5
   * - Hold WNS, func FF
     - +11.1
     - +12.7
     - +13.7
   * - Hold WNS, shift FF
     - +12.2
     - +10.8
     - +13.7
   * - Setup WNS, shift SS
     - +1230.3
     - +1075.9
     - +1058.8

The sign-off ``slack`` check passed all 42 items on h7 and h8
(``build/h_fp/signoff_slack_n7`` and ``signoff_slack_n8``), run from a copy of the
repository whose constraints and layout scripts are those the layouts were
built with (commit 3b3bdda with the changed scripts). In h7 the worst functional setup path runs
from ``scan_in[9]`` to the first flop of its chain.

Stitching by clock gate removes about 6,400 scan-hop buffers in every run. The
rest moves from run to run by up to 3,000, nearly all of it on the port
registers (the input ports against the mean clock arrival in both modes) and,
in shift mode, on functional D pins between registers, which follow where the
tree puts each register against the mean arrival. In run h7 the classes are:
func input ports to D 4,320, shift-mode functional D 1,778 (274 of them behind
ports), SRAM pins 1,090, scan hops 1,196, crossings 582, other 193.

The runs also show a hazard of the shift-mode repair after the ECO
(``flow/shift_hold.tcl``): it times only the shift constraints, so the buffers
it puts on a register's output, or on a scan input's wire, can take the
functional setup slack, and nothing repairs setup after it. In that one step
functional setup fell in every run but h1: by 30 to 40 ps in h7 and h8, by
272 ps in h4 (clk_w from +112.8 to -159.6 ps, on the wire from ``scan_in[3]``
to its first flop) and by 244 ps in h6 (clk_m from +133.9 to -110.6 ps, behind
a feed port register). The delay cells make it worse where they drive a long
wire, because their weak output slows far more at the slow corner than a
buffer's. Runs h5 and h6 also ended with shift-mode hold failing (worst -17.4 and
-16.6 ps, and ``clk_i_out_east`` at -4.1 ps after the port loop's four
buffers). These figures vary with the tree from run to run, so one
clean run (h7, h8) is no proof that the hazard is gone.

The scan flop's Liberty view conditions its SI checks on SE high and its D
checks on SE low, and also gives each pin an unconditioned default check, which
OpenSTA times unless ``sta_cond_default_arcs_enabled`` is 0. On the final
layout of run h7, with that variable at 0, none of 2,000 sampled SI pins keeps
a hold check in the functional mode (all 2,000 with it at 1), and 2 of 2,000
sampled D pins keep one in shift mode (743 with it at 1). The buffers on those
two classes are 1,978 in run h7 (21.6%) and 6,924 in run s3 (42.7%), so that is
what the variable would save at most. It was not in the constraints while
these runs were made, and no run was repaired with it.

Release layout
==============

The release run r1 (``make signoff`` at commit 6186c8c) carries every change
above and the clock gate copies of run b9: chains by clock root and gate, the
delay cells freed in the functional hold repairs, the hold margins of the
record hold-margins (12 ps functional and 9 ps shift after routing), and the
RTL without the gap-fill skid entry. The shift-mode repair still uses plain
buffers. Of its 5,580 hold buffers, 4,406 are delay cells.

.. list-table:: Hold buffers before and after
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - s3
     - h7
     - h8
     - r1
   * - Hold buffers
     - 16,219
     - 9,159
     - 6,710
     - 5,580
   * - Their area (um2)
     - 1,318.5
     - 779.3
     - 482.4
     - 389.4
   * - Placed cells
     - 94,360
     - 87,147
     - 84,694
     - 82,803
   * - Cell area (um2)
     - 13,536
     - 13,017
     - 12,715
     - 12,688
   * - Utilization, cells and macros over the core
     - 58.2%
     - 56.9%
     - 56.2%
     - 55.6%
   * - Hold WNS at FF, func / shift (sign-off, ps)
     - +11.1 / +12.2
     - +12.7 / +10.8
     - +13.7 / +13.7
     - +11.1 / +8.8

Run r1 is not the same netlist as the others (68,493 cells after synthesis
against 69,507), so about 180 flops of its drop come from the RTL change. Its
shift-mode worst hold, +8.8 ps at a register-file input in the ``hclk``
domain, is just under the 9 ps margin of the repair, within the 3 ps by which
the record hold-margins found the flow's shift timing optimistic.

Scan hops in the functional mode
================================

In the functional mode ``scan_en`` is held at 0, so an SI pin selects nothing,
yet the scan flop's unconditioned SI check kept a hold check on every chain
hop there, and the functional repairs buffered it. The functional constraints
now cut the hold check of every SI pin that the flop before it in the chain
feeds (16,758 pins), with a written reason, and leave the 16 chain heads timed
against their ``scan_in`` ports. The constraints find the heads by following
each ``scan_in`` port through buffers and inverters. The setup checks stay. The
placed-design audit proves, in each mode, that the flop of every SI pin that
an exception names has its SE held at 0 by the timer's constant propagation,
and ``make test-audit`` shows it failing on constraints that leave ``scan_en``
free. The shift mode keeps its hold checks on the functional D pins, since no
capture mode is timed and they stand for stuck-at capture on ``scan_clk``
(specification, section "Modes").

The exception was removed again for release 1.2, because the specification
declares no path among the three related clocks false (record
si-hold-exception, run h14).

How a buffer is counted
-----------------------

``make hold-breakdown`` (``scripts/hold_breakdown.tcl`` in the open timer) reads
the final netlist and fast-corner parasitics with the functional constraints
that the layout was built with (``HOLD_SDC``). A hold buffer is an instance
named ``hold`` and a number. Its mode is that of the repair session of the
first stage database that holds it: functional for ``cts_tree``, ``route`` and
``eco_func``, shift for ``cts`` and ``eco``. Each buffer is followed through
any further buffers and inverters to the pins it drives, and each pin gets a
class:

* SRAM macro input: SRAM pins.
* SI of a scan flop: a scan hop in shift for a shift buffer. For a functional
  buffer, the worst functional path into the pin at FF (hold, or setup where
  the pin has no hold check) gives the launch and capture clocks, within one
  clock or across clocks.
* D of a scan flop: functional D in shift for a shift buffer. For a functional
  buffer, the same worst path gives behind input ports when it starts at a
  port, a crossing when the launch and capture clocks differ, and other
  otherwise.
* Anything else (scan outputs, non-scan cells): other.
* Any pin of a register that a balanced gate copy clocks (a copy with the
  clock step's ``enable_delay`` buffer ahead of its clock pin, or one named in
  ``BALANCED_GATES``): balanced, whatever class it would have otherwise, which
  is printed beside it.

A buffer serving pins of several classes counts in the class of most of them,
a tie going to the class listed first. We did not time each buffer's hold
slack with and without it, so a buffer that a functional session put on a
path that shift needed as well counts as functional.

Runs
----

Synthesis with the new constraints gives the netlist of r2 again. Run h12
(``build/flow``) rebuilds every stage from it with the new constraints only, on
4 threads. Run h13 (``build/flow_b``) starts from h12's database after the
functional repair of the tree and rebuilds the rest on 2 threads. Its functional repair after the tree added 1,968 buffers
against 2,235 in r2, but the shift repair after it added 1,995 against 1,735,
and the shift repair after the ECO, which had nothing to do in r2, added 816.
The hops need about as much hold in shift as they did in the functional mode.
Until now the functional repairs, which run first and use the delay cells,
padded them for both modes. With their checks cut, the hops fall to the
shift repairs, which used plain buffers and repaired the routed hops only
after the ECO. h12 ended with 5,633 hold buffers, 356 more than r2.

The shift repair now frees the delay cells as the functional repairs do
(``flow/shift_hold.tcl``). In run h13 it added 1,838 delay cells after the
tree (1,689 of them HB1xp67) in place of h12's 1,995 buffers, none after the
ECO, and the layout carries 5,210 hold buffers. The functional repair on global
routes then added 1,186 (917 in r2), mostly on the port registers.

.. list-table:: Hold buffers by endpoint (``make hold-breakdown``)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Class
     - r2
     - r2 um2
     - h12
     - h13
     - h13 um2
   * - Scan hops, shift
     - 473
     - 34.3
     - 1,038
     - 721
     - 42.5
   * - Scan hops, func, one clock
     - 681
     - 40.1
     - 0
     - 0
     - 0
   * - Scan hops, func, across clocks
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Functional D pins, shift
     - 1,219
     - 92.4
     - 1,711
     - 1,085
     - 64.8
   * - Functional D pins behind input ports, func
     - 1,173
     - 96.8
     - 1,118
     - 1,520
     - 117.1
   * - Crossings among ``clk_w``, ``clk_m``, ``clk_i``, func
     - 530
     - 31.5
     - 549
     - 666
     - 39.5
   * - SRAM pins, both modes
     - 973
     - 62.3
     - 981
     - 978
     - 62.4
   * - Other
     - 228
     - 14.7
     - 236
     - 240
     - 14.8
   * - Total
     - 5,277
     - 372.0
     - 5,633
     - 5,210
     - 341.1

The scan hops carry 721 buffers in h13 against 1,154 in r2. The port registers
and crossings took 483 more, and shift-mode D pins 134 fewer. These follow
where the tree puts each register against the mean arrival, which moves from
run to run, so the net gain of 67 buffers and 30.9 um2 is within that spread.

.. list-table:: Scan flops' pins with a hold check at FF (``make hold-checks``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pins (of 16,774 each)
     - r2, old constraints
     - h13, func
     - h13, shift
   * - SI, chain heads
     - 16 of 16 (both modes)
     - 16 of 16
     - 16 of 16
   * - SI, chain hops
     - 16,758 (both modes)
     - 0
     - 16,758
   * - D
     - 16,747 func, 16,751 shift
     - 16,747
     - 16,751

The 16,758 SI pins that the constraints name are exactly the chain hops that
the timer finds (every SI pin less the 16 that a path from ``scan_in`` reaches).
The D pins without a hold check are as many as before in both modes.

Before and after
----------------

Sign-off figures come from ``signoff run ... --only slack,sdc,constrained,exceptions``
and ``--only power`` on h13 (``build/so_hold`` and ``build/so_power_b``) and,
for r2, from its record (signoff-r2 and ``runs/signoff.csv``), whose layout the
baseline copy is. The power check was not run again on r2. Utilization counts cells and macros over the core
of 41,775 um2, as in the table of the release layout above. Run h12 was not
signed off.

.. list-table:: Layout of r2 against runs h12 and h13
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r2
     - h12
     - h13
   * - Hold buffers
     - 5,277
     - 5,633
     - 5,210
   * - Their area (um2)
     - 372.0
     - 418.9
     - 341.1
   * - Placed cells
     - 82,494
     - 82,853
     - 82,429
   * - Cell area (um2)
     - 12,670
     - 12,711
     - 12,632
   * - Utilization, cells and macros over the core
     - 55.54%
     - 55.64%
     - 55.45%
   * - Hold WNS at FF, func / shift (sign-off, ps)
     - +10.2 / +10.2
     - not run
     - +9.4 / +7.2
   * - Setup WNS, func SS (sign-off, ps)
     - +170.9
     - not run
     - +157.9
   * - Power on the workload (TT)
     - 74.439 mW
     - not run
     - 74.439 mW

The sign-off ``slack`` check passed all 42 items on h13, and ``power`` its 4
items (74.4394 mW against 74.4391 mW in r2, of which the SRAM macros take
60.2 mW). Its worst functional
hold is at an SRAM data input (``u_core.g_unit[3].u_unit.u_window.u_sram.u_macro/wd_in[32]``,
+9.4 ps), and its worst shift hold on a chain hop in unit 3's head
(``u_head.u_second_bank.g_entry[0].stored[73]``, SI, +7.2 ps), which the
flow repaired to its 10 ps margin with delay cells. That is 2.8 ps of
optimism, within the 3.5 ps of the record hold-margins, but it leaves less
room than r2. The worst setup path, +157.9 ps at SS, runs from
``u_state.expected[9]`` to ``u_state.request_limit[14]`` in unit 4 on
``clk_m``, through about 25 logic cells and no hold buffer. In the flow ``clk_m``
setup fell from +197.7 ps in r2 to +137.6 ps already in h12, so it follows the
new placement and tree rather than the delay cells of h13.

Release run r3
--------------

Run r3 builds h13's constraints and hold repairs together with the balanced
clock gate copies (record gate-enable-skew) and the spare cells. Its layout
is that of run i4, built from the same files in a build folder of its own, whose
breakdown is below (``make hold-breakdown``; the DEF of r3 was compared with
it, the same DEF, netlist and parasitics to the byte).

.. list-table:: Hold buffers of r3 by endpoint
   :header-rows: 1
   :widths: 46 14 14 13 13

   * - Class
     - r2
     - r3
     - r3 share
     - r3 um2
   * - Scan hops, shift
     - 473
     - 1,089
     - 17.9%
     - 63.9
   * - Scan hops, func, one clock or across clocks
     - 681
     - 0
     - 0%
     - 0
   * - Functional D pins, shift
     - 1,219
     - 1,716
     - 28.3%
     - 102.5
   * - Functional D pins behind input ports, func
     - 1,173
     - 1,296
     - 21.4%
     - 104.8
   * - Crossings among ``clk_w``, ``clk_m``, ``clk_i``, func
     - 530
     - 667
     - 11.0%
     - 40.6
   * - SRAM pins, both modes
     - 973
     - 936
     - 15.4%
     - 56.5
   * - Other
     - 228
     - 363
     - 6.0%
     - 22.8
   * - Total
     - 5,277
     - 6,067
     - 100%
     - 391.1

By session r3 has 2,008 buffers from the functional repair after the tree,
1,936 from the shift repair after it, 1,189 on global routes, none from the
ECO's functional repair and 934 from the shift repair after the ECO. The
hops carry 65 fewer buffers than in r2, but the 95 buffers that the clock step
puts ahead of the balanced gate copies make those copies' registers later, and
every path into them needs more hold in both modes. Shift-mode D pins took 497
more, port registers 123 and crossings 137. The hold-buffer area was therefore
not recovered in this release.

.. list-table:: Before and after, r2 and r3
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r2
     - r3
   * - Hold buffers
     - 5,277
     - 6,067
   * - Standard cells without fill, tap and spare cells
     - 82,494
     - 83,280
   * - Cell area, spare cells apart (um2)
     - 12,670
     - 12,681
   * - Utilization, cells and macros over the core
     - 55.5%
     - 55.6%
   * - Hold WNS at FF, func / shift (sign-off, ps)
     - +10.2 / +10.2
     - +10.7 / +10.1
   * - Setup WNS, func SS (sign-off, ps)
     - +170.9
     - +160.6
   * - Power on the workload (TT)
     - 74.4 mW
     - 74.5 mW
