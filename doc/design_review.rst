=========================
Itasca-SEQ design review
=========================

The plan was reviewed before design work by reviewers who had no part in it and
were given only the statement of work and the plan. They worked concrete cases
through it and reported faults they could show, each with its failing case.
Findings R1 to R12 come from the review of the plan, and R13 to R18 from a
second review of the plan with those fixes in. Every fix is part of the
*Itasca-SEQ specification*. Each row names what covers it: a testbench run
(``+test=NAME``), a model run of ``make model`` or a broken variant of
``make model-faults``, a make target of the flow or its checks, or a run in
the run records (flow runs p1 to p9, back-end runs b1 to b8, sign-off run s1).

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Unit 1 at ``E = 1000`` with an empty window gets 1300. It is held at
       ``feed1`` with ready low, nothing is stored, so no gap is seen, no
       request leaves and no timeout runs. ``feed1`` and unit 5 hang for good
     - blocking
     - A held record counts as the highest seen sequence. The run up to it is
       requested as far as the window reaches, the head waits under the
       timeout, and the marker skips to the next stored or held record with a
       32-bit count
     - ``+test=gaps`` (990 to 999, then 1300, with unit 5 behind it:
       requests covering 1000 to 1255 once each, marker (1000, 300), then
       1300 and unit 5), ``make model`` (messages), ``make model-faults``
       (messages_held_ignored)
   * - R2
     - A gap-fill for 1000 is classified against ``E = 1000``, the timeout
       moves ``E`` to 1001 before the write, bit 232 stays set, 1256 is dropped
       as a duplicate and 1000 is released in its place
     - serious
     - One owner of ``E`` and the bitmap. Records are classified and stored in
       one stage at the mid-beat edge and skips happen only at beat edges, so
       every record is checked against the ``E`` that a skip has left, and one
       that a skip passed is dropped as late. The skipped sequences hold no
       valid bits
     - ``+test=gaps`` (arrival swept around the expiry, run past
       ``seq + 256``), ``make model`` (pipeline), ``make model-faults``
       (pipeline_skip_keeps_bits)
   * - R3
     - ``rst_n`` stops the dividers, so synchronous-reset ready and valid flops
       see no edge and stay high, and the first edge after release completes a
       handshake into logic still in reset
     - serious
     - The divided clocks stop low after the domains have been reset with
       the clocks running, restart on release, and the domains release
       together on one ``clk_i`` edge six ``clk_i`` cycles later. Ready and
       valid fall before any of this (see R17)
     - ``+test=core_reset``, the check in every run that no handshake happens
       in reset, ``make four-state``
   * - R4
     - Unit 2 picks 500 (timestamp 1000) with 501 missing and 502 stored.
       Registered eligibility lets unit 5's 1004 pass in the next cycle, the
       fill brings 501 (1002), and egress order is 1000, 1004, 1002
     - serious
     - Each head registers a look-ahead flag, and a pick of a flagged head
       masks every other head for the next cycle
     - ``+test=merge`` (exact order), ``make model`` (pipeline),
       ``make model-faults`` (pipeline_no_mask)
   * - R5
     - After ``rst_n`` the core runs on defaults until the configuration
       arrives, so a disabled unit passes records. ``hresetn`` alone pushes
       defaults into the running core
     - serious
     - After ``rst_n`` the core keeps its ports not ready until the whole
       configuration has arrived. After ``hresetn`` alone the register file
       reads the configuration back from the core
     - ``+test=core_reset`` (non-default configuration, traffic from the first
       beat after release), ``+test=bus_reset`` (egress compared transfer by
       transfer and cycle by cycle with a run without the reset)
   * - R6
     - A two-entry prefetch with a five-cycle read loop drains a backlogged
       unit at 0.4 to 0.5 records per ``clk_m``, so the workload has no
       headroom
     - serious
     - The prefetch holds six records counting reads in flight, in two banks
       of three, one per read slot, derived from the read loop. A unit that
       was presenting records holds the merge while its next record is read
     - ``+test=backpressure`` (200 records behind a gap that fills,
       ``FIGURE drain_per_kcycle``), ``+test=workload``
   * - R7
     - The platform's SRAM model ORs each write into the word, so the second
       record at an address reads back as the OR of both, and four-state runs
       read X
     - serious
     - The wrappers use the project's SRAM model, in which a write replaces the
       word, with the macro's read timing, and the design never uses read data
       from a cycle with chip enable low
     - ``+test=config`` (``E`` and ``E + 256`` of one unit),
       ``+test=workload`` (2,100 records per unit)
   * - R8
     - A record of type ``8'hFF`` is refused, so under valid/ready it is never
       taken and the port hangs
     - serious
     - Such records are taken, dropped and counted
     - ``+test=config`` (on each feed port and on ``gapfill``, ready high in
       the next beat, counter up by one; the ready check took in ``gapfill``
       only once a planted fault showed it missing), ``+test=random``, planted
       fault ``gap_port_ready_gap``
   * - R9
     - One latency target for all trees puts divider, mux and trunk into
       ``clk_w``'s 350 ps as well, 371 ps in RVT before any fanout
     - blocking
     - ``clk_w`` has its own target near 300 ps, and the divided clocks lag by
       about 40 ps. Trunk, root, muxes and clock gates use LVT or SLVT cells
     - ``make clock-report`` (run b8: latest arrival 334.1, 340.1 and
       333.2 ps at SS, worst crossing skew 36.4 ps)
   * - R10
     - Three egress macros stacked against the east edge in the north-east
       cover the middle of the edge where the egress pins go, and put a
       ``clk_w`` sink 393 um from the clock pin
     - serious
     - The egress column stands 15 um in from the east edge at mid-height
       beside the merge, and the pins are reached over it on M5 to M7
     - ``make check-floorplan`` (pin sides, macro placement), global routing
       of run b8 with no edge over capacity, ``make clock-report``
   * - R11
     - ``gapreq`` on ``clk_i`` sits on the east edge where only ``clk_m`` was
       forwarded, so its budget counts from a clock pin 205 um away
     - serious
     - ``clk_i`` is forwarded on both edges and ``clk_m`` on the east, each a
       generated clock on its port
     - Port budgets in the slack check of sign-off run s1,
       ``make check-floorplan``
   * - R12
     - The outline used the macros' Liberty area and flops before scan, and the
       SRAM inputs miss hold at the fast corner by about 13 ps on 1,326 pins,
       6,600 cells of padding
     - serious
     - The outline comes from the scan-replaced cell area and the LEF macro
       area. The SRAM clock pins are clocked about 20 ps ahead of their slot
       registers
     - ``make check-utilization`` after scan replacement, hold slack at FF
       in run b8 (+15.0 ps), window macro clock leads in run b8
   * - R13
     - With the gap queue full, a new request is dropped, and the missing
       records that the TCP engine could have sent are lost to the timeout
     - serious
     - Requests are never dropped. Each unit keeps the pointer ``R`` to its
       next unrequested sequence and advances it only when the queue accepts
     - ``+test=gaps`` (twenty requests held back while ``gapreq_ready`` is
       low, none lost), ``make model`` (messages)
   * - R14
     - ``hresetn`` rises while ``rst_n`` still holds ``clk_m`` stopped, and the
       read-back is never acknowledged, so the AHB stalls. Or a ``rst_n``
       pulse during a read-back leaves half the shadow at old values while the
       core runs on reset values
     - serious
     - The ``hclk`` side sees the core's reset through a synchronizer. While it
       is set, the register file abandons the read-back, loads reset values
       into the whole shadow, answers core accesses with ERROR, and sends the
       configuration once the core runs
     - ``+test=both_resets``
   * - R15
     - Unit 0 has 100 stored, 101 to 399 lost and 400 held at its port. The
       look-ahead flag looks only at stored records, so the pick of 100 does
       not mask the others and a newer record passes the wait
     - serious
     - The flag is set when the next sequence is missing and a later one is
       stored or held at the port
     - ``+test=merge`` (400 held at ``feed0`` behind the wait, and the head
       picked while the later record is held, on both kinds of edge), ``make
       model`` (pipeline_window2), planted fault ``look_ahead_stored_only``
   * - R16
     - ``hresetn`` in the middle of a configuration write resets the handshake
       data, and the core takes a corrupted value
     - serious
     - Handshake data registers have no reset and change only while the
       handshake is idle. A read-back starts only when the old request and
       acknowledge have cleared on both sides
     - ``+test=bus_reset`` (``hresetn`` with a write in flight)
   * - R17
     - Ready and valid fall asynchronously with ``rst_n`` while the
       neighbours' clocks run, which breaks the output budgets and can make a
       neighbour see half a handshake
     - serious
     - The fall of ``rst_n`` is synchronized. Port-clock registers drop ready
       and valid at a clock edge first, then the domains are reset, then the
       dividers stop
     - ``+test=core_reset`` (no handshake in reset, eight falls with every
       port busy), the check in every run that handshake outputs change only
       at their own clock edges and fall at the exact edges of the interface's
       reset table, port budgets in the slack check of sign-off run s1,
       planted faults ``reset_pulse_missed`` and ``ports_close_with_domains``
   * - R18
     - Taking the slot number from the divider's count puts functional loads on
       the divider, forces it late on the tree, and breaks the 80 ps skew
     - serious
     - No functional data come from the clock root. A ``clk_i`` toggle
       register, sampled by ``clk_w`` registers, rebuilds the slot number,
       and a ``clk_m`` toggle does the same for the egress slots
     - ``make clock-report`` (crossing pairs), ``+test=workload``

The first review did not reach these topics, which are left to the designers'
own checks: static IR drop with real strap widths (sign-off run s1), the SLVT
share (``make check-slvt``), scan chain balance (``make scan-shift``), the
merge tree's depth at the slow corner (flow and back-end runs) and at
``NUM_UNITS = 10`` (not checked), entering and leaving shift mode (not
checked), and the ``hclk`` crossings (crossing check of sign-off run s1).


Changes since the review
========================

The design made the following changes to the reviewed plan, and the runs
named cover their behaviour. The changes were reviewed in the same way as the
plan, and the findings follow in the next section.

.. list-table:: Changes after the review
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - ``clk_m`` and ``clk_i`` are ``clk_w`` pulses through clock gates, high
       for 400 ps, instead of flop dividers
     - With flop dividers a zero-delay simulation sees a ``clk_w`` register
       captured on a shared edge one cycle early, in RTL and gate-level runs
     - Every run, the clock report, timing at sign-off
   * - Records are classified and stored in one stage at the mid-beat edge,
       and skips happen only at beat edges, instead of a second offset check
       in a later write stage
     - Gives the R2 fix by construction, with no stage in which a store and a
       skip can meet
     - ``+test=gaps``, ``make model`` (pipeline)
   * - A unit that was idle does not hold the merge while its first new record
       is read, where the plan let every unit with its record at ``E`` stored
       hold
     - In the sustained workload every unit is idle between records, and the
       plan's rule would stall the merge for most cycles
     - ``+test=workload``, ``+test=merge``
   * - The look-ahead flag is set whenever nothing is buffered behind the head
       record and a later record is stored or held
     - Covers the R15 definition with less logic, at the cost of a bubble when
       the next record is only being read
     - ``+test=merge``, ``+test=backpressure``
   * - A wait expires only at a beat edge and after the five-cycle search for
       the skip target
     - The skip target must be exact, and skips must keep off the mid-beat
       edge where stores land
     - ``+test=timeouts``
   * - ``NUM_UNITS`` is 6, with nine macros, instead of the planned 8
     - Trial synthesis gave about 9,000 cells per unit, so no legal count
       comes near the planned 52,000 cells, and six (64,895 cells in the
       trial) is the nearest
     - Every testbench run, the unit-count trial in the run records,
       ``make check-utilization``


Review of the changes
=====================

Findings R19 to R24 come from the review of the changed plan. Each was worked
through the design as built.

.. list-table:: Findings on the changes
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R19
     - Unit 2 at ``E = 100`` stores 105 and posts (2, 100, 5). If ``R`` then
       stops at 105, every in-order record above the gap (106, 107 and on)
       posts a request for a record already stored, and the useless fills
       crowd out the real ones on the gap-fill port
     - serious
     - Held in part. ``R`` already moved past ``H``, so in-order records
       posted nothing, but records that arrived while a request waited for the
       queue widened it over stored records. Fix: the request pointer walks
       the bitmap and a request covers exactly one missing run, ``R`` never
       falls behind ``E``, and only a record stored after its run was found
       can still be covered
     - ``+test=gaps`` (a full queue with 1001 and 1003 arriving gives
       (1, 1000, 1) and (1, 1002, 1)), ``+test=workload`` (no gap request on
       in-order traffic), ``make model`` (messages), ``make model-faults``
       (messages_old_request_rule)
   * - R20
     - A ``rst_n`` pulse of a few ``clk_w`` cycles leaves a short bubble in a
       free-running shift-register sequencer, so the ports open again while a
       domain is still in reset, and the clock gates never close
     - serious
     - Held in part. The thermometer already drained only after it had
       filled, so a pulse of a few cycles ran the whole sequence, but a pulse
       shorter than one ``clk_w`` cycle between two edges, or any pulse while
       ``clk_w`` was stopped, was missed. Fix: ``rst_n`` first clears a catch
       register asynchronously, whose release is synchronized, so any pulse
       that clears it runs the whole sequence once ``clk_w`` runs
     - ``+test=core_reset`` (a 0.32 ns pulse between two ``clk_w`` edges
       mid-traffic)
   * - R21
     - A store opens a wait that reaches the merge four edges later. (a) A
       flagged pick of the unit's head in between leaves a cycle open.
       (b) An idle unit whose later record is stored lets other units' newer
       records pass for three edges
     - serious
     - Held. Fix: the checker's result at the store edge counts in the hold
       decision at once, the look-ahead flag also sees a record arriving at
       the pick edge, and the merge picks nothing at the two edges after a
       wait opens, until the limit includes it
     - ``+test=merge`` (a wait opened by a store at 16 offsets, with the pick
       edges checked), ``make model`` (pipeline), ``make model-faults``
       (pipeline_no_open_block)
   * - R22
     - After ``hresetn`` the read-back waits for an acknowledge from a core
       whose clocks ``rst_n`` has stopped, and the AHB stalls for as long as
       ``rst_n`` stays low
     - serious
     - Held in part. The register file already saw the core's reset through a
       synchronizer (R14), but after power-up with ``rst_n`` low the
       acknowledge could keep its power-up value of 1, and the wait for a
       quiet acknowledge then stalled every access. Fix: while the core is in
       reset the register file skips that wait, and it starts a handshake
       only with the acknowledge low
     - ``+test=both_resets`` (``hresetn`` released first with ``rst_n``
       low). The power-up case with the acknowledge at 1 is
       ``+test=both_resets`` built with ``POWER_UP_ACKNOWLEDGE``, which sets
       the acknowledge and the reset sequencer full at time 0, checks that the
       first access finds them so and requires the one outcome of the
       interface. It fails on the RTL with the wait for a quiet acknowledge
       put back in reset. It runs as ``make power-up`` in CI in the
       project's simulator, and not at sign-off, whose testbench must not
       reach inside the design
   * - R23
     - After ``rst_n`` alone, a stale gap-fill record that answers a request
       sent before the reset is taken first and synchronizes the unit far
       behind the live feed
     - serious
     - None needed. Only a multicast record synchronizes a unit, and a
       gap-fill record for an unsynchronized unit is dropped as late
     - ``+test=core_reset``
   * - R24
     - The plan's size of about 52,000 cells at eight units does not hold.
       The first synthesis gave 64,895 cells at six units, before clock-tree
       and hold buffers, so no legal unit count comes near the planned size
     - serious
     - Settled. The size is corrected to the synthesized count at six units
       rather than trimmed to the plan's figure. The first synthesis gave
       64,895 cells, and the frozen RTL gives about 69,500 with synthesis
       ready for scan. Nothing is removed to reach a size beyond the
       gap-fill port's skid entry, which never filled, and the window's
       redundant read-slot registers (R28). The routed layout has 94,757
       cells with its tree and hold buffers
     - ``make synth`` cell count, the unit-count trial in the run records,
       run b8 for the placed count


Later changes and model findings
================================

Two changes came after the review of the changed plan, the withdrawal of a
waiting gap request that ``E`` passes and the removal of the merge output
register. The message model found R25 in the design as then built. Both
changes, and the later removal of the gap-fill port's skid entry and of the
window's redundant read-slot registers, were then reviewed in the same way
from the specification and the statement of work, which gave R26 to R29.

.. list-table:: Later findings and changes
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R25
     - With the gap queue full, unit 1 at ``E = 1000`` receives 1001, so the
       run (1, 1000, 1) waits. 1000 arrives late, is stored inside the run
       and leaves with 1001. The run still goes out for a released sequence,
       whose fill is late. With a longer wait ``E`` also passes the run's
       end, ``R`` stays below ``E``, and the walker reads bitmap addresses
       that now belong to sequences 256 higher, so released sequences are
       requested again. A skip to a record stored inside a waiting run left
       the rest of the run unrequested
     - serious
     - Whenever ``E`` passes ``R`` or the first sequence of a waiting run, by
       a release, a skip or a sync, the run is withdrawn and ``R`` is set to
       ``E`` at the next edge (rule 5 of the specification's section "Gap
       requests"). One late copy remains possible, for a run that the queue
       takes at the edge that releases its first sequence, which the
       specification accepts and ``+test=gaps`` sets up (R26)
     - ``+test=gaps`` (both cases, exact requests, and a skip while the walker
       crosses the skipped run), ``make model`` (messages), ``make
       model-faults`` (messages_keep_passed_run), planted faults
       ``waiting_run_kept`` and ``request_after_release``
   * - Change
     - The merge output register is removed, and the egress input register
       takes the pick at the pick edge. The register was a second copy of
       the egress input register
     - none
     - Saves about 330 cells and one ``clk_m`` of latency. The egress holds
       one record fewer while stopped, 518 at a feed port in all
     - ``+test=latency`` (8 cycles), ``+test=backpressure`` (518 records)
   * - R26
     - The late copy left by R25 is real. With ``gapreq_ready`` low and 18
       requests of other units inside the block, unit 1 has released 51000
       and holds 51002, so the run (1, 51001, 1) waits. At ``clk_i`` edge
       ``H`` ``feed1`` takes 51001 and ``feed0`` takes unit 0's next record,
       one timestamp older. ``gapreq_ready`` rises after ``H + 3``, the first
       request leaves at ``H + 4`` and the queue frees an entry at the next
       mid-beat edge. At ``H + 5``, a beat edge, the merge picks 51001 one
       edge after unit 0's record, and the queue takes (1, 51001, 1) at the
       same edge. Egress carries unit 0's record, 51001 and 51002, the request
       leaves at ``H + 22``, and its answer is counted ``CNT_LATE``. Without
       the unit 0 record the pick lands on a mid-beat edge, so any one-edge
       delay of the pick brings the case on in ordinary traffic
     - minor
     - None, as the specification's section "Gap requests" accepts it. No
       record is lost or duplicated at egress, and the cost is one gap-fill
       transfer. Withdrawing at that edge would put the pick tree in front of
       the request arbiter and the queue's clock-gate enables, whose path
       already arrives about 1.06 ns into the 1.6 ns cycle at the slow corner
     - ``+test=gaps``, which builds the case from the ports and sweeps the
       rise of ``gapreq_ready`` over ten ``clk_i`` cycles after ``H`` with and
       without the older unit 0 record. A request for unit 1 goes out up to
       a rise after ``H + 3`` with that record and up to ``H + 2`` without it,
       so the queue takes the run at the pick edge in exactly one round, and
       the run fails if that round is missing. With ``F`` in the place of
       51001, each request is (1, ``F``, 1) and goes out once, its answer is
       counted ``CNT_LATE``, and egress carries unit 0's record, ``F`` and
       ``F + 1``
   * - R27
     - Without the merge output register the pick tree drives the egress
       input register, its clock-gate enable and the store count that sets
       ``merge_ready``. Checked for a long path, a lost or doubled record at
       a full store, and reset
     - none
     - No fault. ``merge_ready`` is a register, so nothing loops, and the
       pick is counted in the store in the same cycle, so the store never
       takes a 257th record and a read always precedes the write to its
       address. The input register's data and enable were the merge output
       register's before, so the deepest path is unchanged. Timing of the
       layout of sign-off run s3 at the slow corner with extracted
       parasitics, reported again for this review, gives 218.7 ps of slack
       into the egress input register, 1,027 ps at its clock-gate enable and
       374.4 ps at ``merge_ready``, against 166.9 ps on the worst
       eligibility path. The interface's 260 and 518 records still hold
     - Static timing as above, which was run. ``+test=backpressure`` and
       ``+test=latency`` on the RTL with R28 in, run for this review
   * - R28
     - The gap-fill port's skid entry is removed and the window's read
       capture keeps one slot bit instead of two. Checked that
       ``gapfill_ready`` and the window reads still match the specification
     - none
     - No fault. Every gap-fill record is stored or dropped at the mid-beat
       edge, so the old port's main entry was always free again at the next
       ``clk_i`` edge and its skid entry never filled. The new port gives the
       same ``gapfill_ready``, high in every ``clk_i`` cycle while the block
       runs and low from the same edges in reset. Only slots 2 and 3 read,
       so the low slot bit alone selects the capture register. Both were
       checked by reading, not by equivalence
     - ``+test=gaps`` and ``+test=config`` (same-beat multicast and gap-fill
       pair) on the changed RTL, run for this review and passing
   * - R29
     - The documents still give the gap-fill port a skid entry, in the block
       table of the specification's section "Units and pipeline" and in the
       interface's section "Feed and gap-fill ports" ("Each port has a main
       entry and one skid entry")
     - minor
     - Fixed with R28. Both texts now say that only the feed ports have a
       skid entry and that the gap-fill port has a single register, whose
       record is stored or dropped at the mid-beat edge after the handshake
     - Reading only
   * - R30
     - The specification did not say when the head issues the read of its
       next stored sequence for a backlog, so the testbench could not judge
       the required pick while a unit had a backlog. In the workload run it
       judged 24 of 16,800 pick edges
     - minor
     - Sentences added to the specification's sections "Prefetch depth" (read
       issue and the edge from which a freed entry counts) and "Merge and
       hold rule" (the two edges a hold takes to leave the eligibility, and
       rule 2 counting the same unit's next record), matching the RTL as
       built, which is unchanged. An entry freed by a load at the other
       bank's edge is seen one ``clk_m`` cycle after the load, and a probe in
       the head counted 499 reads of the workload run that went out so
     - The reference model follows every read of a backlog by these
       sentences. In Verilator the twelve runs judge 20,312 edges with a
       required pick against 3,396 before, the workload run all 16,800, and
       every run passes in both simulators. Dropping the merge's eligibility
       at one edge in 200 gives 84 errors in the workload run against one
       before

Review of the release 1.0 hand-off
==================================

Before release 1.1 the hand-off of release 1.0 and of run r2 was read as a
chip team reads a block before accepting it, and one clean ``make signoff`` of
r2's commit was made on another machine of the same kind. The cases below came
from that reading. Each was checked against the design, and the second column
says whether it held. The RTL and the testbench did not change.

.. list-table:: Findings on the hand-off
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R31
     - ``make signoff`` of r2's commit on another machine failed the clocks,
       sdc, constrained and exceptions checks: the functional audit at SS
       ran past the command's 60-minute time-out beside the coverage,
       gate-simulation, mutant and DRC checks. Held
     - serious
     - The audit sweeps all 71,337 endpoints for each search from one of
       the 899 data inputs, twice, about a second a search whatever the
       constraints say, so no constraint form makes it cheaper (five forms
       timed). The configuration triples every time-out (``patience = 3``),
       and ``make signoff`` keeps 8 jobs, with the reasons written beside them
     - Runs a1 and a2 (record signoff-runtime), run r3
   * - R32
     - The skew targets are stated with OCV, but the clock report judged
       every pair on arrivals midway between the derates. Held: judged with
       OCV on r2's layout, 26 crossing pairs into clock-gate enables fall
       below -80 ps on the setup side at SS (worst -94.9 ps)
     - serious
     - The report judges every pair on its setup and hold side with the
       common path pessimism removed, at SS and FF, within each clock too.
       The clock step balances the gate copies behind enables from another
       clock (95 buffers on 92 copies). Worst in r3: -72.3 and +70.8 ps
       across clocks, -75.0 ps within ``clk_m``
     - ``make clock-report`` and ``make test-clock-report``, runs c1 and r3
       (record gate-enable-skew)
   * - R33
     - ``clk_m_out`` left 22.9 ps (SS) and 14.3 ps (FF) after the mean
       arrival at the egress registers, taken from the book builder's hold
       margin. Held
     - minor
     - Each forwarded clock's branch is tuned after the tree. r3: +9.1 and
       +3.5 ps; the two ``clk_i`` outputs +6.2/-3.0 ps at SS
     - Clock report of run r3; integration notes, section "Clocks"
   * - R34
     - The trunk's double-width rule has no effect, since the router tapers
       it, and the trunk delay was measured on r1 only. Held
     - minor
     - The rule is removed. The clock report measures the trunk: 86.6 ps
       late and 68.4 ps early at SS, 70.6 and 57.0 ps at FF in r3
     - Clock report of run r3
   * - R35
     - The documents said that the open timer passes no clock through a
       clock gate whose test enable is held, without the cause, and warned
       no chip team. Held
     - serious
     - With ``scan_en`` at 1 the kit's condition ``ENA + !ENA * SE`` on a
       falling-edge CLK to GCLK arc evaluates to 1, so the timer turns off
       the unconditioned arc, the only one with a rising edge. The
       integration notes give the remedy (library copies without the
       conditions, ``make clock-gate-liberty``), and the view check says
       that it times no mode
     - One-gate netlist and r2's netlist in OpenSTA (record hold-margins),
       ``make test-clock-gate-liberty``
   * - R36
     - The hold-buffer breakdown by cause was that of run s3. Held
     - minor
     - ``make hold-breakdown`` classes every hold buffer of a routed layout
       by the endpoint it serves, for r2, h12, h13 and r3
     - Record hold-breakdown
   * - R37
     - In the functional mode an SI pin selects nothing, yet its hold check
       was repaired there. Held, but the buffers saved are few, because the
       shift mode needs the same hold on the chain hops
     - minor
     - The functional constraints cut the hold checks of the 16,758 chain
       hops, not of the 16 chain heads, and the placed-design audit proves
       that SE is held at 0 on each. The shift mode keeps every check, and
       its D-pin checks stand for stuck-at capture. Hops' buffers 1,154 in
       r2 and 1,089 in r3, but all hold buffers 5,277 and 6,067, since the
       balanced gate copies added some
     - ``make hold-checks``, ``make test-audit``, sign-off run of h13 and r3
   * - R38
     - The layout had no spare cells for a later metal-only change. Held
     - minor
     - 800 spares in 80 clusters and 80 tie cells, placed after the trees
       (specification, section "Spare cells"); no sign-off entry was needed
     - ``make check-spares``, ``make test-spares``, sign-off run of r3
   * - R39
     - The README called r2 signed off while the release bars ran on r1
       only, and the release record still called ``runs/signoff.csv`` r1's
       record. Held
     - minor
     - Each release names the commit that built its layout and the commit
       whose ``runs/signoff.csv`` is its record, in the README and in the
       record release-signoff
     - Reading
   * - R40
     - The README's shift setup slack and port-register skew had no kept
       report behind them. Held
     - minor
     - The release run's slack and port lines and its twenty worst
       functional setup paths are kept under ``runs/reports``
       (``scripts/signoff_items.py``, ``make setup-paths``)
     - Run r3
   * - R41
     - Two area figures of one layout (23,204 and 23,431 um2, 55.5% and
       56%). Held: the first is the sign-off's cell area and the macros, the
       second the router's, taps included
     - minor
     - One definition everywhere: standard cells without fill, tap and
       spare cells, and the macros, over the core (``make
       check-utilization``, ``check-utilization-final``)
     - Run r3
   * - R42
     - The layout picture did not show the macros, density, trunk or pin
       groups. Held
     - minor
     - Redrawn from the GDS and DEF with a legend
     - ``make layout-picture``
   * - R43
     - Margins hard-coded in the routing and tree steps, corner and scan pins
       at fixed offsets, and ``lmap`` filters with ``continue`` in the shift
       constraints and the clock report. Held
     - minor
     - Margins in the flow settings with their derivation, the pins placed
       from the core edges and their neighbours (same positions), plain
       loops
     - Floorplan and placement of run r3, byte for byte as before at the
       pins
