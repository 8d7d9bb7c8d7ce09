==============
Planted faults
==============

The sign-off command's faults check plants each patch of ``tests/faults`` in
a copy of the project, runs the check item that the ``[[fault]]`` entry names
and requires it to fail. Our entries put back design faults that the design
review found and that were fixed in the RTL. Each patch undoes one fix in the
smallest way a designer could get it wrong, a changed term, tap or bit rather
than a stuck signal, and names the testbench run that covers the finding.
Twelve faults cover the gap-request walker and queue, the merge, the register
file, the reset sequencer, the gap-fill port, the window's read capture and one
clock-domain crossing.

Run f1 is the faults check alone
(``signoff run signoff/itasca_seq.toml --only faults -j 4``) on the RTL and
testbench of commit f97790b, in a scratch copy of the tree with the DEF of
release run r1 in its build folder. Before it, every patch was applied by hand
in a copy of its own and all twelve testbench runs were built and run in the
simulator of the bench check, once without a patch (all pass) and once with
each.

Results
=======

Nine of the twelve faults are caught, eight by the testbench run named in the
design review and one by the crossings check. Three survive the testbench and
are listed as misses below.

::

    FAIL  faults       9 of 12 items passed, 2033 s
            fail request_after_release: no item of bench:run/test=gaps went from pass to fail
            fail look_ahead_stored_only: no item of bench:run/test=merge went from pass to fail
            fail ports_close_with_domains: no item of bench:run/test=core_reset went from pass to fail

In f1 the faults check failed on the three misses. The testbench gained a
case for each (below), and in run r2 all twelve are caught.

For every fault, run f1 failed exactly the testbench runs that failed by hand.
The patch headers were reworded after the run, and their changes are the same.

.. list-table:: Faults, run f1 and the hand runs
   :header-rows: 1
   :widths: 22 7 37 20 14

   * - Patch
     - Finding
     - Fault
     - Failing runs by hand
     - f1
   * - ``gap_request_dropped``
     - R13
     - A unit takes its gap request as accepted while the queue is full
     - gaps ("76 gap requests seen, expected 80")
     - caught, gaps
   * - ``waiting_run_kept``
     - R25
     - A waiting request is withdrawn only when ``E`` passes its end
     - gaps ("0 gap requests from unit 1 after E passed its waiting runs")
     - caught, gaps
   * - ``request_after_release``
     - R25
     - The cursor is not moved up when ``E`` passes it outside a waiting run
     - none
     - missed
   * - ``merge_open_block_short``
     - R21
     - The merge blocks one edge instead of two after a wait opens
     - merge, core_reset, random seed 1
     - caught, merge
   * - ``merge_mask_missing``
     - R4
     - A look-ahead pick does not mask the other heads in the pick tree
     - merge, timeouts, core_reset, bus_reset, both random runs
     - caught, merge
   * - ``look_ahead_stored_only``
     - R15
     - The look-ahead flag ignores a record held at the feed port
     - none
     - missed
   * - ``shadow_kept_in_core_reset``
     - R14
     - A core reset during the read-back leaves the shadow half read back
     - both_resets ("UNIT_ENABLE 0000002f GAP_TIMEOUT 4096")
     - caught, both_resets
   * - ``reset_pulse_missed``
     - R20
     - ``rst_n`` enters the two-flop synchronizer past the catch register
     - core_reset (egress transfers while the core is in reset)
     - caught, core_reset
   * - ``ports_close_with_domains``
     - R17
     - The ports close on the domain reset tap, eight ``clk_w`` cycles late
     - none
     - missed
   * - ``gap_port_ready_gap``
     - R28
     - The gap-fill register reads as full for the beat after each take
     - gaps (a pick missed while a filled record was due)
     - caught, gaps
   * - ``window_read_slot_bit``
     - R28
     - The read capture takes the high slot bit instead of the low one
     - all twelve (records read back as zero)
     - caught, config
   * - ``request_unsynchronized``
     - none
     - The core copies the register command on the raw ``hclk`` request
     - none (zero-delay simulation cannot show it)
     - caught, crossings

The crossings fault needs a netlist, and its entry builds one in the copy:
synthesis of the patched RTL into ``build/fault``, then
``tests/faults/netlist_def.tcl`` links it and writes it unplaced at the
layout's DEF path, which is where the crossings check reads the final netlist.
By hand, the same build of the unchanged RTL passed all 9 crossings items, and
the patched one failed one::

    fail synchroniser/u_regs.u_ahb_slave.request: logic ahead of
    u_regs.u_config.held_address[0] joins u_regs.u_ahb_slave.command_address[0],
    u_regs.u_ahb_slave.request and can glitch ... and 29 more

Misses of run f1 and the cases that now catch them
==================================================

Three faults survived the testbench of commit f97790b.

``look_ahead_stored_only`` survived because the R15 case of ``+test=merge``
picks unit 0's record 106 before record 400 reaches ``feed0``. The flag is
needed when the head is picked while a later record is already held at the
port. At a mid-beat edge the held record is classified again and counts as
held at that same edge, so the flag rises even with the fault; only a pick at
a beat edge rests on the held record alone, and a record reaching an idle
unit is always picked at a mid-beat edge. ``+test=merge`` now holds the
later record at ``feed0`` before the head is picked, behind another unit's
wait that releases one to four records, so that in four rounds the pick
lands on both kinds of edge, and it requires the exact egress order. With
the fault the run fails with 8 errors in both simulators.

``ports_close_with_domains`` closes the ports eight ``clk_w`` cycles late.
Every run allowed transfers for three ``clk_i`` cycles (12 ``clk_w``) after
``rst_n`` falls, and the late closing fitted in that allowance; only three of
the 16 falls met traffic. Every run now checks that each ready and
``gapreq_valid`` fall at the first ``clk_i`` edge, and ``egress_valid`` at
the first ``clk_m`` edge, after F1 of the interface's reset table, and
``+test=core_reset`` drops ``rst_n`` eight times with every port busy, at
each ``clk_w`` position of the beat. With the fault it fails with 58 errors.

``request_after_release`` removes the cursor's own realignment and keeps the
withdrawal of a waiting run. ``E`` passes the cursor outside a waiting run
when a skip comes while a run is still being walked across the 32-bit groups
of the bitmap. With ``GAP_TIMEOUT`` at 5 or less the skip comes seven
``clk_m`` edges after the record that opens the wait, while the nine steps of
a 256-record walk are still going, so the case is reachable at the ports.
``+test=gaps`` now sets it up with ``GAP_TIMEOUT`` 5, a record held 506 ahead
at ``feed1`` and the missing record on the gap-fill port nine beats later,
and requires the one exact request that must follow the marker. With the
fault the walker crosses the old window first and finds the record stored,
so no request goes out and the run fails with 2 errors. The fault's only
visible effect is that delay: the case passes on the unchanged RTL with the
gap-fill offset at 7 to 10 beats and fails with the fault, and it uses 9.

Run r2, the whole sign-off at commit 96515c1, ran the faults check on the
testbench with these cases, and all twelve faults were caught::

    PASS  faults       12 of 12 items passed, 1600 s

Not planted
===========

Findings R1 and R2 are built into the classification stage and the
skip-at-beat-edge rule, and putting them back means a second write stage, which
is too large for a patch. R3 is met by the same sequence as R17 and R20. R5,
R8, R16 and R22 were not planted for time (R22's power-up case runs in
``make power-up`` outside the sign-off bench). R6 is a depth, R7 lives in the memory model and not in the RTL, R19 has
no single term to undo, and R23 needed no fix. R9 to R12, R18 and R24 are
layout and size findings, and R26, R27 and R29 changed nothing in the RTL.

Cost
====

The faults check runs the whole bench check once on the unchanged copy and
once with each bench fault, and the crossings check once on the layout and
once on the fault's netlist. In run f1 each bench fault took 490 to 518 s on
one job, most of it building the testbench, the crossings fault 38 s of
synthesis and 114 s of crossings, and the unchanged crossings check 210 s on
the DEF of r1. The whole check took 2,033 s at ``-j 4`` (106 CPU minutes), so
it adds about half an hour to a sign-off run at four jobs. At the eight jobs of
``make signoff`` it should add about a quarter of an hour, an estimate that
assumes the check gets every job.

In the sign-off runs of the whole command the check ran last, after every
other check had ended, and took 1,600 s in run r2 and 1,955 s in release run
r3 at eight jobs, where it caught all twelve faults again (record signoff-r3).
