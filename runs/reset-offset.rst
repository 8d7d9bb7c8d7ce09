===========================================
Reset sequencers a clk_w cycle apart
===========================================

From release 1.2 the reset controller has two sequencers that synchronize
``rst_n`` separately, the root sequencer on the ``clk_w`` pin net and the
domain sequencer on the ``clk_w`` tree (specification, section "Resets"). In
silicon their synchronized levels can change one ``clk_w`` cycle apart, while
in RTL simulation both see the same edge. The reset table of the
specification gives the counts for both offsets, and until now those counts
and the claim that the domains still release on one ``clk_i`` edge rested on
reasoning alone.

``make reset-offset`` now simulates the offsets. It copies the RTL three
times, leaves one copy as it is, and patches the root sequencer of the others
to pass its level through one synchronizer stage more (root a cycle late) or
one fewer (root a cycle early), on assertion and on release alike. Because
the assertion and the release are dozens of cycles apart and each count
depends on one edge only, the two patches cover all four combinations. The
``core_reset`` and ``both_resets`` cases of the testbench run on each copy with
a monitor bound into the reset controller (``tests/reset_offset``). For every
sequence that stays in the functional mode the monitor counts, in ``clk_w``
edges at the root, the gate closing after the domain resets assert, the
domain release after the first common pulse, and the ports opening after the
release. It fails unless the three domain resets fall on one edge, that edge
is a ``clk_i`` edge, and the counts are those of the table.

The first run, at commit ad9da01 on the RTL of release 1.2, took 2.6 s and
passed.

.. list-table:: Reset sequence counts in clk_w cycles, commit ad9da01
   :header-rows: 1
   :widths: 22 18 18 14 28

   * - Root sequencer
     - Gates close after domain resets assert
     - Domains release after gates open
     - Ports open after release
     - Sequences judged (core_reset, both_resets)
   * - with the domain's
     - 20
     - 24
     - 7
     - 13 and 11 closings, 14 and 12 releases
   * - a cycle late
     - 21
     - 24
     - 7
     - 13 and 11 closings, 14 and 12 releases
   * - a cycle early
     - 19
     - 28
     - 7
     - 13 and 11 closings, 14 and 12 releases

Every release fell on one ``clk_i`` edge for all three domain resets, and
the testbench passed on each copy, its checks of the port closing, the first
access after each reset and the shift-mode entries included. In the long
reset of ``core_reset`` the feed ports' ready rose 188 ``clk_w`` cycles after
``rst_n`` rose with the sequencers together, 189 with the root a cycle late
and 187 with the root a cycle early.

To see the check fail, ``make test-reset-offset`` runs it on a controller
whose release delay line is one stage short. The domain resets then fall on
different edges::

    reset offset FAIL at clk_w edge 233: domain resets released apart: rst_w 0, rst_m 1, rst_i 1
    reset offset FAIL at clk_w edge 233: domain resets released on a clk_w edge that is not a clk_i edge
    misaligned core_reset: FAILED, simulator exit 0, 'BENCH PASS', 'reset offset: 13 gate closings and 14 releases judged, 56 failures'

The testbench itself passes on that controller in both cases. None of its
checks looks at the domain resets inside the block, and the misaligned
release left nothing wrong at the ports in these runs. The release alignment
is therefore judged by this check alone, which runs in CI.

Release 1.3
===========

In release 1.3 the divided clocks stop as soon as ``rst_n`` clears the root's
run permit, without a synchronizer, so the offsets move only the release
(design review R84, R87). The monitor now requires the gates closed at the
first ``clk_w`` edge after the fall and kept closed until the domain resets
assert, 16 cycles after the fall in all three copies, and the release counts
as before. Both its builds also carry the testbench's port gate check
(``PORT_GATE_CHECK``). ``+test=core_reset`` now holds the 25 ``STATUS``
rounds of R85 as well, each with its own fall of ``rst_n``.

The run at commit 960fa7e took 4.3 s and passed.

.. list-table:: Reset sequence counts in clk_w cycles, commit 960fa7e
   :header-rows: 1
   :widths: 22 18 18 14 28

   * - Root sequencer
     - Domain resets assert after the fall
     - Domains release after gates open
     - Ports open after release
     - Sequences judged (core_reset, both_resets)
   * - with the domain's
     - 16
     - 24
     - 7
     - 38 and 11 closings, 39 and 12 releases
   * - a cycle late
     - 16
     - 24
     - 7
     - 38 and 11 closings, 39 and 12 releases
   * - a cycle early
     - 16
     - 28
     - 7
     - 38 and 11 closings, 39 and 12 releases

The port gate check judged 77 and 23 changes of ``ports_open`` in each copy
and found none with the clocks running and a ready or valid register high.
Before the run permit waited for a full thermometer (RTL of commit a5dd5a9), the
root-late copy of ``core_reset`` failed on the 0.32 ns pulse::

    reset offset FAIL at clk_w edge 9628: gates opened again before the domain resets asserted
    BENCH ERROR 7703.000 ns: forwarded clocks restarted 5 clk_w edges after rst_n rose, expected 45 or one apart

The short delay line still fails the check::

    reset offset FAIL at clk_w edge 233: domain resets released apart: rst_w 0, rst_m 1, rst_i 1
    misaligned core_reset: FAILED, simulator exit 0, 'BENCH PASS', 'reset offset: 38 gate closings and 39 releases judged, 156 failures', 'port gate: 77 changes of ports_open judged'

Not covered: an offset of more than one cycle, which two-flop synchronizers
do not give, the runt pulse that clears one catch register and not the other
(specification, section "Resets"), and the offsets in gate-level simulation.
