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

The faults check fails on the three misses and will do so in every sign-off
run until the testbench catches them.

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

Misses
======

``look_ahead_stored_only`` survives because the R15 case of ``+test=merge``
picks unit 0's record 106 before record 400 reaches ``feed0``. The flag is
needed when the head is picked while a later record is already held at the
port, and no run checks the merge order in that case. A case that holds 400 at the port before
106 is stored, then checks that no newer record passes at the edge after the
pick, would catch it.

``ports_close_with_domains`` closes the ports eight ``clk_w`` cycles late.
Every run allows transfers for three ``clk_i`` cycles (12 ``clk_w``) after
``rst_n`` falls, and the late closing still fits in that allowance. With a
probe in a scratch copy of the testbench, over the 16 falls of
``+test=core_reset`` and ``+test=both_resets``, the last port ready fell 11.3
to 14.5 ``clk_w`` cycles after ``rst_n`` with the fault and 3.3 to 6.5 without
it. Only three falls met traffic, and their last transfers came 10.2 to 11.7
``clk_w`` cycles after the fall, just inside the allowance. A check that ready
and valid fall at the first ``clk_i`` or ``clk_m`` edge after step 2 of the
specification's ``rst_n`` sequence would catch it.

``request_after_release`` removes the cursor's own realignment and keeps the
withdrawal of a waiting run. By our reading of the walker, ``E`` passes the
cursor outside a waiting run only when a skip comes while a run is still being
walked across the 32-bit groups of the bitmap. That walk takes at most nine
edges, far less than any timeout the runs use, so no run reaches the case. The
term may be redundant in every reachable state, which no proof has settled.

Not planted
===========

Findings R1 and R2 are built into the classification stage and the
skip-at-beat-edge rule, and putting them back means a second write stage, which
is too large for a patch. R3 is met by the same sequence as R17 and R20. R5,
R8, R16 and R22 were not planted for time (R22's power-up case runs by hand
only). R6 is a depth, R7 lives in the memory model and not in the RTL, R19 has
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
