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


Review of the release 1.1 hand-off
==================================

Before release 1.2 the hand-off of release 1.1 and of run r3 was read in the
same way, and one clean ``make signoff`` of the release commit on another
machine of the same kind reproduced r3 with the same figures in 120 minutes.
The cases below came from that reading and from the work that followed. Each
was checked against the design, and the second column says whether it held.
The change of the clock root's run control (R44) was reviewed before its RTL
was written, and the findings of that review follow in the next section. The
runs named are in the run records. Run k1 is the layout of the changed RTL
from synthesis, m1 and m2 are the runs on the clock margins, h14 is the layout
without the chain hops' hold exception, g1 is the control without the gate
copy balancing, i5 is the integrated layout before the release, r4 is the
first release run, whose sign-off failed on slew (R80), and r5 is the release
run.

.. list-table:: Findings on the hand-off of release 1.1
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R44
     - The clock report of r3 listed four ``clk_w`` pairs into the clock
       root without judging them, at -213.8 ps on the setup side and
       +180.7 ps on the hold side at SS and -140.7 ps at FF, and it left out
       every capture register named ``u_clock_root.*``. The README marked the
       skew target met. The pairs ran from the reset sequencer's tap
       ``stage[32]`` on the ``clk_w`` tree into the root's ``divider_count``
       flops and its two divider gates, which are clocked from the trunk
       ahead of the trees. Held
     - serious
     - A second reset sequencer on the ``clk_w`` pin net, beside the count,
       now drives the divider's run control, and the sequencer on the tree
       only closes the ports and resets the domains, so no timed path joins
       a root register and a tree register (specification, section
       "Resets"). The change was reviewed first (R58 to R77). The clock
       report judges every timed pair and finds the root's registers by
       their clock net, not by a name pattern
     - ``make clock-report`` on run k1 (377 pairs into the root judged,
       -36.5 ps at SS and -24.3 ps at FF at worst, PASS) and on r3's layout
       (fails at -213.8 ps). On the new RTL the locked testbench
       (``signoff run --only lock,design,bench``, design 14 of 14, bench 17
       of 17), ``make four-state``, ``make power-up``, ``make ci-equiv`` and
       the crossing check on the placed netlist and on k1's final netlist
       (7 of 7). Run r5
   * - R45
     - At SS with OCV the worst ``clk_m`` pair kept 5.0 ps of the
       specification's 80 ps, ``u_core.u_beat_phase.check_cycle`` into unit
       4's head gate copy ``u_icg_leaf_13`` at -75.0 ps in r3. Held. The
       cause is the copy, not the enable register. The tree put a buffer
       below 15 copies of 10 to 23 registers spread wide, which clocked them
       about 20 ps ahead of their registers, and unit 4's own head registers
       missed the same copy by -72.1 ps, so a clone of ``check_cycle`` per
       unit would not have helped
     - minor
     - Each gate copy drives at most 12 registers within 24 um, where it
       drove 24 within 40 um (flow settings ``clock_gate_group_size`` and
       ``clock_gate_group_span``). No copy has a tree buffer below it, and
       the gate stage is shorter. ``clk_m`` reaches -65.5 ps in m1,
       -62.7 ps in m2 and -68.3 ps in run r5
     - Clock report of runs m1 and m2 (record clock-margins), run r5
   * - R46
     - At SS with OCV the worst crossing kept 7.7 ps, ``feed_write`` and
       ``gap_write`` (``clk_m``) into the window data gate copies
       (``clk_w``) at -72.3 ps in r3. Held. The gate latched a ``clk_m``
       enable at its own clock pin, a gate stage ahead of the write data
       registers. The balancing judged these copies on the placement
       estimate (-34 ps, inside its aim of 35 ps), and they read 40 to 43 ps
       late on the routed layout. More delay on them would have pushed the
       write data registers against the hold side from ``slot_next``
       (+63.3 ps), the setup side into the macro (-63.2 ps) and the ``clk_w``
       insertion, which they set (333.2 ps)
     - minor
     - The data gate takes its enable from a ``clk_w`` register per unit
       (``data_write``), loaded one ``clk_w`` cycle ahead of each write
       slot, since the write requests hold from one mid-beat edge to the
       next. The crossing now ends at a register. ``clk_m`` to ``clk_w``
       reaches -63.6 ps in m2 and -50.4 ps in run r5, against -75.2 ps in m1
       with the lighter copies alone
     - Locked testbench on the new RTL (design 14 of 14, bench 17 of 17),
       ``make ci-equiv``, clock report of run m2, run r5
   * - R47
     - At SS with OCV the ``clk_i`` to ``clk_m`` hold side reached +70.8 ps
       in r3 (feed port ``main_seq`` into unit 1's ``held_seq``), 9.2 ps
       inside the limit. Held. The balancing of the held gate copies put
       ``held_seq`` at the latest ``clk_m`` arrival. Where one launch
       register feeds both a gate's
       enable and the registers behind it, the setup side into the gate and
       the hold side into the registers lie about 140 ps apart (the gate
       stage and the derates), so balancing only trades one for the other
     - minor
     - The lighter copies of R45 shorten the gate stage, +65.2 ps in m1. In
       m2 the new placement left three feed port 2 registers on a leaf of
       three loads that the tree took from the level of the gate copies,
       36 ps ahead of the ``clk_i`` mean, and their pairs into the valid
       bitmap reach +73.3 ps, within 80 ps but not within 70 ps. That leaf
       was not fixed. In run r5 the hold side reaches +65.4 ps (feed port 1
       ``main_seq`` into unit 5's ``held_seq``), 14.5 ps inside the limit
     - Clock report of runs m1 and m2, run r5
   * - R48
     - The ``clk_w`` insertion kept 16.8 ps of its 350 ps limit (333.2 ps in
       r3), set by write data registers behind balanced data gate copies.
       Held
     - minor
     - 330.4 ps in m1, and 325.3 ps in m2, where the data gate copies need
       no balancing (R46). 332.1 ps in run r5, at a window's ``sram_wdata``
       register
     - Clock report of runs m1 and m2, run r5
   * - R49
     - The clock step delays 92 gate copies behind enables from another
       clock. Between r2 and r3 the ``clk_w`` insertion, the hold-side skew
       of ``clk_w`` and ``clk_i``, the setup slack and the hold buffers
       (5,277 to 6,067) all moved, and the README laid about 800 hold
       buffers on the balancing, though the breakdown counts buffers by
       endpoint class and the spare cells, the forwarded-clock tuning and the
       trunk changed in the same step. Held
     - minor
     - Run g1 builds r3's placement without the balancing. Its clock report
       fails at SS, with 25 crossing pairs into gate copy enables below
       -80 ps (-93.9 ps at worst), so the balancing stays. It costs 8.9 ps
       of ``clk_w`` insertion (333.2 against 324.3 ps) and raises the
       hold-side skew of ``clk_w`` and ``clk_i`` to +63.3 and +58.5 ps from
       +46.5 and +41.8 ps. Sign-off setup is +160.6 ps in r3 against
       +139.5 ps in g1, so removing it would not raise the block's slack.
       ``make hold-breakdown`` has a class for the registers behind balanced
       copies, which carry 1,625 buffers in r3 against 1,403 in g1. The
       balancing's own cost is therefore about 220 buffers, and at most the
       622 between the layouts. The figure of about 800 compared r3 with r2
       across the spare cells and the trunk change
     - Run g1 (clock report, hold breakdown, sign-off slack check), record
       gate-balance-control, run r5
   * - R50
     - The functional constraints cut the hold check of the 16,758 chain
       hops' SI pins on chains that join flops of ``clk_w``, ``clk_m`` and
       ``clk_i``, while the specification declares no path among those
       clocks false. The cut saved few buffers, since the shift mode needs
       the same hold on the hops, and its proof in the placed-design audit
       read SE from the mode's own case analysis, ran on the placed database
       only and found the chain heads by a cell-name pattern. Held
     - serious
     - The exception and its section of the audit are removed. The hops keep
       their functional hold check through the scan flop's unconditioned SI
       check. Run h14, from synthesis, has 6,494 hold buffers against 6,067
       in r3 (1,140 on the hops against 1,089, the rest on functional D
       pins, not traced), cell area 12,706 against 12,681 um2, sign-off setup
       +146.7 ps at SS against +160.6 ps, and hold +9.8 ps at FF in both
       modes against +10.7 and +10.1 ps
     - ``make hold-checks`` (16,774 of 16,774 SI pins checked in the
       functional mode), ``make test-audit``, ``make ci-place``, the
       sign-off slack check on h14 (record si-hold-exception), run r5
   * - R51
     - The shift constraints said that the cells check their D pins whatever
       ``scan_en`` holds. The kit's Liberty checks D, and a clock gate's ENA,
       only under SE low, so with ``scan_en`` at 1 only the cells'
       unconditioned checks remain, which the timer keeps only while
       ``sta_cond_default_arcs_enabled`` is 1. Nothing said what these
       checks stand for, nor that no mode times a stuck-at capture (SE at 0,
       live gate enables, ``scan_clk``). Held
     - minor
     - The shift constraints set the variable to 1, its default, with the
       reason. The specification (section "Modes") says what each mode times
       and by which rule, and that the D and ENA checks stand in for the
       capture on ``scan_clk``, since the unconditioned table is the larger
       of the SE-low ones in all 324 tables of the kit's SDFH and ICGx5
       cells. It lists what no mode times as a known weakness, the
       ``scan_en`` change around the capture, the reliance on the timer's
       rule and the gates timed held open. The integration notes give the
       tester ``scan_en``'s settling time, about 1.44 ns at SS on r3 and
       1.73 ns on r5 (``make scan-enable-arrival``, which traces each SE pin
       to the port)
     - Liberty tables compared, one-flop and one-gate netlists in the open
       timer, r3's sign-off timing in shift at FF (16,755 D, 16,774 SI and
       852 ENA pins, no SE pin), ``make hold-checks`` (record
       si-hold-exception)
   * - R52
     - When the spare cells were placed before the tree (run i3), the tree
       builder made 951 ``clk_w`` buffers instead of 253, and the jump had
       no diagnosed cause. Held
     - minor
     - Diagnosed from the tree builder's own report. Both trees have the
       same 16,659 sinks, ten levels and no blockage, but 875 leaf buffers
       against 223, and 554 of the 850 gate copies get a buffer right below
       them, against 15 in r3. The spare cells themselves do not cause it,
       since placing them just before the tree on r3's placement gives 261
       buffers. The builder's choice between driving a copy's registers from
       the copy and giving the copy a tree of its own is unstable near the
       60 ps slew aim, and the placement that repair built around the spares
       tipped it. Declaring every copy but six a leaf of the tree gives r3's
       tree again (254 buffers). The flow keeps the spares after the trees
       and does not declare the copies leaves, so the choice stays near its
       edge
     - Tree-only runs t1 to t5 (record gate-balance-control), the builder's
       reports in the tools' notes
   * - R53
     - The trunk's layer range, M6 to M7, stood only in the router's hook for
       the tree builder, without its reason. Held
     - minor
     - The clock tree settings hold it as ``trunk_layers`` with its reason,
       beside the other trunk limits, and the hook only turns it into the
       router's own command. The value and the layout are unchanged
     - Run k1, run r5
   * - R54
     - ``flow/cts.tcl`` had 785 lines and 25 procs, seven of them called from
       one place, and held a grid path search, gate cloning and three tuning
       loops. Run history stood in comments of the flow settings, the tree
       builder's hook, the Makefile, the sign-off configuration and the
       clock step. ``scripts/clock_report.sh`` opened with a summary of its
       usage, and the audit still had an ``lmap`` filter with ``continue``.
       Held
     - minor
     - The clock step is now its stage's sequence of commands in
       ``flow/cts.tcl`` (153 lines), which sources one file per larger part
       (``cts_queries``, ``cts_trunk``, ``cts_gates``, ``cts_srams``,
       ``cts_enables`` and ``cts_forward``). The seven procs called once are
       written inline, and each of the 17 procs left is used more than once.
       The run history moved to the records setup-margins, clock-trunk and
       signoff-runtime, the usage summary is gone, and the audit's filter is
       a plain loop
     - On r3's inputs the rewritten step gives the same DEF at every stage,
       to the byte. Runs k1 and r5
   * - R55
     - The README gave IR drop (0.81% and 1.48%), mutants (29 of 30 and 18
       of 20), coverage (98.66% and 97.74%) and placed utilization (53.8%),
       but ``runs/reports`` kept only the pass lines behind them. The record
       gate-enable-skew called the sign-off port-skew limit 30 ps where the
       sign-off prints 40, 80 and 160 ps, and the README's port-budget row
       repeated its mean. Held
     - minor
     - ``make run-reports`` excerpts the reports behind the IR, mutant,
       coverage and utilization checks of a sign-off run into
       ``runs/reports`` (each rail's solver summary, the mutant tally with
       every mutant not caught, the uncovered points and the utilization
       logs), and fails on a missing file, section or row. The excerpts of
       r3 are kept. The record gives 40, 80 and 160 ps, 5% of each clock's
       period and at least 30 ps, and the row states its mean once
     - ``make test-signoff-items``, the excerpts of run r3
       (``ir_r3.txt``, ``mutants_r3.txt``, ``coverage_r3.txt``,
       ``utilization_r3.txt``), run r5
   * - R56
     - The README held the release history, the hand-off views and the detail
       of the open items beside what the statement of work asks of it. Held
     - minor
     - The README keeps what the design is, the layout picture, the table of
       targets against results, the status with its run and commit, how to
       build and pointers to the rest. The release history moved to the
       record release-signoff, the open items to the document *Itasca-SEQ
       open items and known weaknesses*, and the hand-off views to the
       integration notes
     - Reading, run r5
   * - R57
     - The tuning of the forwarded clocks moved a port buffer up the tree or
       added a delay buffer without checking that the step helped, so a
       level up could add more wire than it saved and a delay could
       overshoot the 5 ps bound. In run k1 it raised the buffer of
       ``clk_i_out_east`` two levels and took its estimate from +6.2 to
       +57.7 ps (-26.1 ps in the clock report). On the integrated placement
       of run i5 the loop took ``clk_m_out`` from 26.8 ps only to 16.1 ps
       and ``clk_i_out_east`` from -7.0 to +13.7 ps at SS. Found while
       integrating. Held
     - minor
     - A step is kept only when it brings the pin closer to the mean of its
       port registers, and otherwise it is undone and the tuning stops. On
       i5's placement ``clk_m_out``, ``clk_i_out_west`` and
       ``clk_i_out_east`` end at -6.4, -4.2 and -7.0 ps. Runs r4 and r5
       build their tree on the same placement after the trunk change and end
       at -10.2, -3.6 and -7.7 ps, and the clock report of r5 gives -10.6,
       -6.8 and -7.1 ps
     - The tree step of runs i5 and r5, the clock report of run r5


Reviews of the clock root change
================================

The fix of R44 moves the clock root's run control from the reset sequencer on
the ``clk_w`` tree to a second sequencer clocked at the root, which changes
the architecture of the clock root. Findings R58 to R68 come from a review of
the change given only the specification, made before the RTL was written, and
R69 to R77 from a second such review of the revised change. Each was checked
against the design. The RTL as built passes the locked testbench (design 14 of
14, bench 17 of 17), ``make power-up``, ``make four-state``, ``make
ci-equiv`` on the placed netlist and the crossing check on the placed netlist
and on the final netlist of run k1, its layout from synthesis.

.. list-table:: Findings on the clock root change
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R58
     - The change fixes no requirement, since the specification exempted
       the four pairs from the old sequencer's tap on the ``clk_w`` tree into
       the root's count and gates. Not held. The specification's skew target
       covers every timed register pair within a clock, and the exemption
       goes with the change
     - none
     - The exemption is removed from the specification (section "Clock
       structure") and from the clock report, which judges every pair and
       leaves out no register by its name
     - ``make clock-report`` on run k1 (377 pairs into the root judged,
       setup side -36.5 ps and hold side +2.1 ps at SS at worst, PASS), and
       on r3's layout, where it fails on the four pairs (-213.8 ps)
   * - R59
     - With two catch registers on separate ``rst_n`` branches, a pulse near
       the catch flops' own minimum width clears one and not the other. With
       only the root's cleared, the divided clocks stop while the domains run
       and the ports stay open. Held
     - serious
     - Two catch registers stay, since one catch with a synchronizer at the
       root would need a timing exception inside ``clk_w``. The
       specification states a minimum ``rst_n`` low width of 200 ps, against
       the catch flops' own 35 to 81 ps at SS, both catch flops stand side by
       side on one ``rst_n`` net, and the split below that width is listed
       as a known weakness (R69)
     - Specification, section "Resets". ``+test=core_reset`` (a 0.32 ns
       pulse). Both catch flops 2 um apart in run k1
   * - R60
     - Power-up or shift leaves the two thermometers out of step, the
       domain's full and the root's empty. A short ``rst_n`` then drains the
       domain before the root has filled, so the domains release while
       ``clk_i`` is stopped and ``ports_enable`` rises before the gates open.
       Held
     - serious
     - Both sequencers drain only after 36 fill cycles since the last low
       cycle (a six-bit fill count), so each drain starts from full whatever
       the start state, and the two drains start at most one cycle apart
     - ``+test=core_reset``, ``+test=both_resets``, ``make four-state``.
       The start states that the testbench cannot set rest on reasoning
   * - R61
     - At power-up with the root thermometer holding stage 32, a short
       ``rst_n`` never lets the ``clk_i`` register see tap 8 high, so the
       domains are never reset. Held
     - serious
     - As R60, and the domain resets assert directly from the tap (R62)
     - As R60
   * - R62
     - With the gates closed at power-up or across shift, domain resets
       taken only through the ``clk_i`` register never assert while
       ``rst_n`` is low, so the ``clk_w`` logic runs out of reset. Held
     - serious
     - ``rst_w``, ``rst_m`` and ``rst_i`` each take tap 12 or the third delay
       stage. They assert from the tap at once and release through the
       ``clk_i`` register on a common ``clk_i`` edge
     - ``+test=core_reset``, ``make power-up``
   * - R63
     - In shift with ``rst_n`` low or pulsed, the root sequencer fills on pin
       edges, so the first divided edge after shift no longer follows the
       held count, or the clocks stop after the return. Held
     - serious
     - The root sequencer holds its whole state while ``scan_mode`` is high,
       and ``rst_n`` is kept from its catch register there (R72). The rule
       for the first edge is stated for a divider that ran when shift began,
       and ``rst_n`` must be applied after ``scan_mode`` falls
     - ``+test=both_resets`` (the count held at each value, then both
       resets)
   * - R64
     - With tap 8 and a domain sequencer one cycle ahead, ``ports_enable``
       rises on the edge of the domain release. Held
     - serious
     - The release takes tap 12, so it comes 24 or 28 cycles after the gates
       open, and ``ports_enable`` waits for the eleventh delay stage, seven
       cycles after the release for either lead (R71)
     - ``+test=core_reset`` (ready at one edge in three rounds), and the
       case a cycle apart in ``make reset-offset`` (R77)
   * - R65
     - ``STATUS.CORE_RESET`` taken from the aligned chain never asserts with
       the clocks stopped at power-up, and taken from tap 8 it leaves the
       domains before the domain reset releases. Held
     - serious
     - ``STATUS.CORE_RESET`` is the ``rst_w`` register, which asserts from
       the tap with ``clk_w`` running and releases with the domain resets.
       The power-up build deposits the root thermometer full
     - ``make power-up``, ``+test=core_reset``, ``+test=both_resets``
   * - R66
     - In RTL both sequencers see the same edge, so a difference of one
       cycle is never simulated, and the planted faults do not reach the new
       synchronizer. Held in part
     - minor
     - The outcome depends on the difference only in the times of steps 4
       and 7, which the specification states for either case. The planted
       fault that bypasses the catch registers now bypasses both. The case a
       cycle apart is simulated by ``make reset-offset`` (R77)
     - ``+test=core_reset`` with the regenerated fault
       ``reset_pulse_missed`` (110 testbench errors)
   * - R67
     - 39 more flops on the root net load the root inverter and do not fit
       within 2 um of it. Held
     - minor
     - The root's registers, the count and the root sequencer (48 flops),
       take their clock through one BUFx12f and stand in a cluster 4 um
       south of the root inverter, which now drives only the ``clk_w`` mux,
       the two gates and that buffer. The 36-stage thermometer stays,
       because the locked testbench's power-up build deposits it by name
     - Run k1, ``clk_w`` insertion 330.4 ps at SS (333.2 ps in r3), slew at
       the root registers 40.7 ps against 88 ps with a BUFx4f in an earlier
       build of the change, every pair into the root within the limit
   * - R68
     - The root sequencer is not scanned, new crossing pairs appear, and the
       scan and clock report texts are out of date. Held
     - minor
     - The specification lists the root sequencer among the unscanned flops,
       with the missing stuck-at coverage as a known weakness. The scan step
       leaves plain the flops on the ``clk_w`` pin net, found by their net,
       the chains rebalance, and the clock report judges the new pairs
     - Floorplan of run k1 (46 flops on the ``clk_w`` pin net left plain,
       16,791 replaced), scan shift of its final netlist (16 chains pass),
       ``make clock-report``
   * - R69
     - A runt pulse clears the root's catch register and not the domain's,
       so the divided clocks stop with the domains out of reset and the ports
       open. Held
     - serious
     - As R59. The minimum low width is stated (200 ps), the catch flops
       stand side by side on one ``rst_n`` net, and the split below that
       width is listed as a known weakness. One catch with a synchronizer at
       the root was not taken, since it needs a timing exception inside
       ``clk_w``
     - Specification, section "Resets", placement of the catch flops in
       run k1
   * - R70
     - The power-up build deposits only the root thermometer, so
       ``CORE_RESET`` may not be set yet at the first access. Not held for
       the locked testbench, since the domain sequencer fills and sets
       ``rst_w`` within about 16 of the 64 ``clk_w`` cycles before the first
       access
     - minor
     - Both sequencers use if and else, so an unknown level takes the fill
       branch. The specification's verification plan says what the deposit
       does
     - ``make power-up`` (passes, first access with the acknowledge at 1 and
       the core in reset)
   * - R71
     - ``ports_enable`` rose 4, 6 or 7 cycles after the domain release,
       depending on the sequencers' difference of one cycle. Held
     - minor
     - ``ports_enable`` waits for the eleventh delay stage, so it rises
       seven cycles after the release in every case, and the time from the
       gates to the release reads 24 or 28 cycles
     - ``+test=core_reset``, the table of the specification's section
       "Resets"
   * - R72
     - ``rst_n`` in shift clears the root's catch register asynchronously
       despite the hold, so the clocks stop after the return with the domains
       out of reset. With ``rst_n`` low when shift begins, the rule for the
       first edge is untrue, and a shifted fill count can drain a thermometer
       that is not full. Held
     - serious
     - The root's catch register is cleared by ``rst_n`` only while
       ``scan_mode`` is low, so the root ignores ``rst_n`` in shift. The
       rule for the first edge is stated for a divider that ran when shift
       began, and ``rst_n`` must be applied after ``scan_mode`` falls, which
       clears the domain's fill count
     - ``+test=both_resets``, specification, section "Modes"
   * - R73
     - ``STATUS.CORE_RESET`` as the combinational OR of tap 12 and the third
       delay stage can glitch into the ``hclk`` synchronizer. Held
     - minor
     - ``STATUS.CORE_RESET`` is the ``rst_w`` register
     - The crossing check (synchronizer from ``u_reset_ctrl.rst_w``) on the
       placed netlist and on the final netlist of run k1
   * - R74
     - About 45 root flops are not scanned, and stuck-at tests do not reach
       the divider's control. Held
     - minor
     - Listed in the specification (section "Modes") as unscanned, with the
       coverage gap as a known weakness. No observe points were added
     - Reading
   * - R75
     - The root sequencer does not fit within 2 um of the root, one small
       buffer may miss the slew limit, and its pairs into the count and the
       gates are now judged. Held
     - minor
     - Placed as a cluster 4 um south of the root inverter behind one
       BUFx12f, kept in SLVT and ``dont_touch`` like the root's gates, with
       its pairs judged by the clock report
     - Clock step and clock report of run k1
   * - R76
     - The step times of the sequence table change (12 and 20 cycles, and
       the fill of 36 cycles after the level rises). Held
     - minor
     - The table and its text are rewritten, and the interface's port table
       and the integration notes follow
     - Specification, sections "Resets" and "Modes"
   * - R77
     - A difference of one cycle between the two sequencers is never
       simulated. Held
     - minor
     - Release 1.2 listed it as a known weakness. After the release,
       ``make reset-offset`` runs the reset cases with the root sequencer's
       synchronizer a stage longer and a stage shorter and checks the counts
       of the reset table with a monitor. No RTL change
     - ``make reset-offset`` in CI (record reset-offset)


Found in the integrated layout
==============================

The integrated layout of run i5 brought every change above together and was
read before the release run. Two faults of the flow showed there, and both
were fixed before run r4.

.. list-table:: Findings on the integrated layout
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R78
     - Setup repair in placement put two RVT inverters (INVx4, INVx3) on the
       last net of the ``scan_clk`` trunk, which the trunk step did not take
       out, since it removed only buffers there. ``scan_clk`` reached the
       root muxes about 235 ps late in shift mode, and the shift hold repair
       after the tree inserted 2,349 buffers (1,936 in run r3). Held
     - serious
     - The trunk step also removes a pair of inverters on a pin's net and
       moves their loads to the pin. On the same placement the shift repair
       after the tree inserts 1,452 buffers, and the layout's hold buffers
       fall from 8,350 to 7,344
     - Tree step and hold breakdown of runs i5 and r5, clock report of run
       r5
   * - R79
     - The routed ECO judged hold only before its design-rule repair (35
       slew and 4 capacitance misses), which sped up the path into an egress
       macro's ``we_in`` pin and left 4.3 ps of hold at FF, under the routed
       margin of 10 ps. Held
     - minor
     - Hold is judged again after the design-rule repair. The repair works
       on estimated wires for the nets it reroutes and reports 664 hold
       buffers inserted for that one endpoint, and every clock ends at
       +12.7 ps or more in the flow's routed timing. The final layout has
       7,460 hold buffers against 7,344 without the second repair. A repair
       aimed at the failing endpoints alone was not written in release 1.2
       (trials after it in R82)
     - ECO of runs r4 and r5


Found in the release run
========================

The first release run, r4, was a clean ``make signoff`` of the layout read
above. Its sign-off failed one check, and the fix went into run r5.

.. list-table:: Findings in the release run
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R80
     - The sign-off's electrical check of run r4 failed at SS in both modes:
       six pins on one ``scan_en`` net read up to 358 ps of slew against the
       limit of 320 ps, the input of a buffer and five SE pins of the gap
       queue and of unit 5's head gate copies. The routed ECO's design-rule
       repair had put that buffer there. It judges the nets that it changes
       on wires estimated from the global route, and on the extracted wires
       the net read 377 ps in the flow's own timer. The ECO printed the 12
       misses that it left and went on. Held
     - serious
     - The ECO's design-rule repair keeps 20% of each slew and capacitance
       limit in hand (flow setting ``eco_rule_margin``), and the ECO stops
       with an error when any miss is left on the extracted wires. On r4's
       routed database the repair with the margin leaves none at either
       corner, for 27 more buffers, and setup and hold move by 0.4 ps at most
     - The ECO on r4's routed database with the margin at 0 stops with 12
       misses left. Run r5 (ECO with no miss left, sign-off electrical check
       13 of 13)


Found after release 1.2
=======================

The check of the sequencers a cycle apart was first run on a bad controller,
to see it fail, and showed a gap in the testbench (R81). A reading of the
hold repairs' logs found where a third of the hold buffers come from (R82).
A formal proof on the surviving mutant 17 corrected the reason given for it
(R83).

.. list-table:: Findings after release 1.2
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R81
     - A reset controller whose release delay line is one stage short
       releases ``rst_w`` one ``clk_w`` edge before ``rst_m`` and ``rst_i``,
       off a ``clk_i`` edge, and the testbench still passes
       ``+test=core_reset`` and ``+test=both_resets``. None of its checks
       looks at the domain resets inside the block. Held
     - minor
     - The testbench is locked for this release. The monitor of ``make
       reset-offset`` requires the three domain resets to release together
       on a ``clk_i`` edge in every sequence, and runs in CI
     - ``make test-reset-offset`` (the short delay line fails with
       ``domain resets released apart``)
   * - R82
     - In r5's flow the hold repair at global routing found 21 ends below
       its margin and inserted 1,840 buffers, and the routed ECO's found one
       and inserted 664, a third of the layout's 7,460. The router's repair
       pads ends that already meet the margin. Held
     - minor
     - Not changed in release 1.2. Confining the repairs after global
       routing to the missing ends gives 4,997 buffers and +178.5 ps setup
       at sign-off, but the shift hold at the input port ``hwdata[12]``
       falls from +8.1 to +3.3 ps at FF, and the router's optimism on that
       port path, about 7 ps, was not traced. Left for a later release
     - Trials h15 and h16 with the sign-off slack check (record
       hold-repair-scope)
   * - R83
     - The open items called mutant 17 possibly equivalent because the head
       pushes ``read_second`` only after a slot-3 read reloads it. A proof
       found that push without the reload: a slot-2 read, then a mid-beat
       read whose capture ``rst_w`` cancels, and a push at the edge where
       the head clears. Held in part
     - minor
     - The pushed entry is emptied by the same edge and never handed on, so
       the outputs stay equal. Unbounded proofs per data bit show the mutant
       equivalent, with two assumptions taken from reading the RTL
     - ``make mutant-17-proof`` (record mutant-17-proof)


Review of release 1.2 at the ports
==================================

Release 1.2 was simulated from its ports against the interface and the
specification, and its RTL was read against the crossing argument of the
specification's section "Resets". Three faults came out of that reading. Each
is mended at its cause in release 1.3, and each has a test that fails on the
release 1.2 form of the RTL and passes on the mended one.

.. list-table:: Findings on release 1.2 at the ports
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R84
     - At power-up every flop holds an arbitrary value, ``clk_w`` starts with
       ``rst_n`` low, and the neighbours hold valid and ready high. The root
       thermometer and its fill count have no reset, and the stop tap alone
       ran the divider, so the forwarded clocks pulsed 9 to 13 times in the
       first 32 ``clk_w`` cycles while the port registers and
       ``ports_enable`` held power-up values, and transfers completed with
       the block in reset. Held
     - serious
     - A run permit of two flops, which ``rst_n`` clears asynchronously and
       only the start of a drain sets, now runs the divider with the stop
       tap. The clocks stop at once at every fall of ``rst_n``. Ready and
       valid leave through an AND with the new ``ports_open`` register, which
       falls while the clocks are stopped, so they are low before the first
       forwarded edge after the restart. A power-up state can equal a
       running state with the catch registers cleared, so the stop at an
       ordinary fall has to be immediate too, and ready and valid then fall
       between forwarded edges (specification, section "Resets")
     - ``make power-up-random``: eight power-up states drawn over the whole
       design, no forwarded edge with ``rst_n`` low and no transfer before
       the ports open. ``make test-power-up-random`` runs it with the stop
       tap alone in ``divider_run`` and sees ``forwarded clock edges with
       rst_n low``
   * - R85
     - ``STATUS`` read back to back while ``rst_n`` falls returns 5,
       ``CORE_RUNNING`` with ``CORE_RESET``, because the control state
       leaves RUNNING one ``hclk`` edge after the synchronized core reset
       rises. Held
     - minor
     - ``CORE_RUNNING`` is masked with the synchronized core reset. The same
       lag shows nowhere else in ``STATUS``, since no read returns
       ``READBACK_BUSY``
     - The ``STATUS`` case of ``+test=core_reset``, also run alone as
       ``+test=status_fall``: 25 phases of ``hclk`` against the fall. On the
       release 1.2 RTL every round reads 5 (``CORE_RUNNING and CORE_RESET
       set together``)
   * - R86
     - The request takes the synchronized ``hclk`` reset as a clear, and the
       command registers took it as a load condition. The reset asserts at
       any point of a cycle, so a start edge that it splits between the two
       cones raises the request with a stale or mixed command, and the core
       can take bus noise as ``GAP_TIMEOUT`` or disable a unit that nobody
       wrote. The crossing's written reason was untrue of that edge. Held
     - serious
     - The command registers load on the start conditions alone, which
       change only at edges. No other group of ``hclk`` registers reaches
       the core within the one edge that a split can last. The crossing's
       reason now says that the command loads at the edge that raises the
       request
     - ``make hreset-split``: ``+test=bus_reset_start`` on a copy whose
       request sees the fall an edge late. ``make test-hreset-split`` puts
       the release 1.2 load condition back and sees ``the core took a
       configuration value that was never written``


Review of the reset controller change
=====================================

The fix of R84 changes the architecture of the reset controller, so the
change was reviewed as the clock root change was (R58 to R77). The review read
the first form of the change, in which the catch register itself entered
``divider_run``, against the statement of work and the specification, and
simulated the cases it found. It confirmed three claims of the change's
argument: a power-up state can equal a running state with the catch registers
cleared, so no divided edge may follow the clear at an ordinary fall, and
ready must then fall between forwarded edges. It also confirmed that in that
form no forwarded edge came with ``rst_n`` low in four drawn power-up states,
that ``ports_open`` fell 2.8 to 3.6 ns after an ordinary fall and rose with
every register behind it low, and that the ``STATUS`` mask and the command
load condition of R85 and R86 were sound. The findings and what became of
them are below. The testbench checks that the change made untrue, and the
planted fault that it made harmless, follow at the end.

.. list-table:: Findings on the reset controller change
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R87
     - A short ``rst_n`` pulse, from the specified 200 ps to about 2.6 ns,
       released the catch register two edges after ``rst_n`` rose, before
       the thermometer had filled to its stop tap, so the clocks ran again
       about 30 cycles, stopped at the tap and restarted at the drain, and
       ``ports_open`` fell while they ran (22 of 35 widths and phases).
       Held
     - serious
     - The run permit replaces the catch register in ``divider_run``. Only
       the first cycle of a drain from a full thermometer sets it, so the
       clocks stay stopped from any fall until the sequence has run
     - ``+test=core_reset`` (0.32 ns pulse between two edges). ``make
       reset-offset``, whose root-late copy showed a restart five cycles
       after the rise until the permit waited for the full thermometer
   * - R88
     - The multicycle from ``ports_open`` to the outputs rested on the
       clocks staying stopped for 40 cycles, which R87 made untrue. The
       constraint was not yet committed with the RTL, nothing in the
       testbench checked its condition, and the specification said that no
       path is multicycle. Held
     - serious
     - With the permit the clocks stay stopped for the whole sequence. The
       testbench checks at every change of ``ports_open`` that the clocks
       have been stopped for two edges or that every register behind the
       AND is low, and the specification names the exception
     - The port gate check of the ``make reset-offset`` and ``make
       power-up-random`` builds, which fails on both falls of
       ``+test=core_reset`` with the stop tap alone in ``divider_run``
   * - R89
     - ``rst_n`` reaches the clock gates' enables without a synchronizer. A
       fall within a gate latch's setup and hold window before a ``clk_w``
       edge with a divided pulse due can shorten that pulse, on the trees
       and at the forwarded clock pins. The timing checks cannot see it.
       Held as a hazard
     - serious
     - None possible, since the stop must be immediate (R84). The catch
       registers, the permit and the root gates stand together at the clock
       root. The specification states the hazard and the open items list
       it, with the window's width not characterized
     - Not simulated, because the cell model has no setup window
   * - R90
     - A runt that clears only the domain catch register leaves the clocks
       running, and ``ports_open`` then falls between two forwarded edges,
       0.8 ns before the next one at every phase tried. In release 1.2 ready
       and valid fell at port edges in that case. Held
     - minor
     - Below the specified 200 ps, which is already a known weakness (R69).
       Listed with it in the specification and the open items
     - Not covered
   * - R91
     - A runt that clears only the root catch register stopped the clocks
       twice in the first form, with two phase jumps of the count. Held
     - minor
     - With the permit the clocks stop once, for the root's whole sequence
       of about 45 cycles, and restart at a new phase. Still a known
       weakness below 200 ps
     - Not covered
   * - R92
     - The root catch flops are not held in shift, so a shift that starts
       within about 33 cycles of a fall let the clocks run after shift
       until the stop tap. Held
     - minor
     - The permit is set only by a drain, and the thermometer and its fill
       count hold in shift, so the clocks stay stopped after such a shift
       until a whole sequence has run, except for a fall in the very cycle
       in which ``scan_mode`` rises (R98). ``rst_n`` is required after shift
       in any case
     - Reasoning on the RTL, and the second review's bench (R98)
   * - R93
     - ``rst_m`` and ``rst_i`` are registers on the stopped clocks, so they
       assert only at the first edge after the restart. At that edge the
       ``clk_m`` and ``clk_i`` logic steps once from its stopped state: a
       feed port can take a record that its pin showed not ready, and the
       configuration side can raise its acknowledge for a cycle. Held
     - minor
     - Every such step is cleared by the domain resets 24 cycles or more
       before they release, and ``ports_open`` hides it from the ports. The
       ``hclk`` side sees the core in reset throughout and ignores the
       acknowledge. Stated in the specification
     - ``+test=core_reset`` and ``+test=both_resets`` (no transfer, no
       wrong record)
   * - R94
     - The testbench's neighbour models sampled ``egress_valid`` at the
       falling edge of ``clk_m_out``, so after a stop they booked a transfer
       at the restart edge from a stale sample. A testbench fault. Held
     - minor
     - The models take the value just before each rising edge, also when it
       changed while the clock stood low
     - Every bench run
   * - R95
     - With ``clk_w`` starting fewer than about 35 edges before ``rst_n``
       rises, the stop tap could still hold its power-up value and the
       clocks run with the domains never reset. Held
     - minor
     - The permit waits for a drain from a full thermometer with the catch
       released, so the clocks stay stopped. ``CORE_RESET`` and
       ``ports_open`` still hold power-up values until the sequence after
       the release has run, which the specification states with the rule of
       38 cycles
     - Reasoning on the RTL, not simulated
   * - R96
     - Two testbench checks described the release 1.2 sequence and fail on
       any design that meets R84: the closing check expected the clocks to
       run eight edges after the fall and the ports to close at a port
       clock edge, and the handshake checks allowed ready and valid to
       change only at an edge of their clock. Held
     - none
     - Replaced by the strictest checks the mended design allows: no
       forwarded rising edge from the fall until the common restart 45
       ``clk_w`` edges after ``rst_n`` rises (one either way for the offset
       copies), ready and valid falling once together with the clocks
       stopped and all low before the first edge after the restart, and a
       change away from an edge only while its clock is stopped and at
       least a ``clk_w`` period from the edges on either side. Handshakes
       are refused from the fall itself instead of three ``clk_i`` cycles
       after it. The checks of a change after an edge stay as they were
     - ``+test=core_reset`` and ``+test=both_resets`` fail on the release
       1.2 RTL (113 and 31 errors), pass on release 1.3. Two branches of the
       edge check, a change within a ``clk_w`` period of an edge and ready
       and valid not all low at once, have not been seen to fail
   * - R97
     - The planted fault that closes the ports on the domain tap no longer
       fails any test, because the ports now close while the clocks are
       stopped, and it no longer undoes a fix. Held
     - none
     - Replaced among the planted faults by one that takes ``ports_open`` out
       of the ready and valid outputs, which ``+test=both_resets`` fails.
       The old patch stays in the tree, since R17 names it
     - The sign-off command's fault check


Second review of the reset controller change
============================================

The revised change, the run permit of two flops at commit 960fa7e, was
reviewed again in the same way, with a bench of the reset controller and the
clock root alone in the project's simulator: about 3,000 cases of single and
double ``rst_n`` pulses at every phase and gap, power-up states with
``clk_w`` starting early and late, the offset copies of ``make reset-offset``
and a copy with the root level two cycles late. It confirmed that no divided
edge came with ``rst_n`` low in any case, that the permit never set early,
set twice, dropped while running or oscillated, that the first divided pulse
is the 45th ``clk_w`` edge after ``rst_n`` rises (one either way with the
offsets), that ``ports_open`` fell at least two edges after the last divided
edge and 40 to 42 edges before the next, and that the crossing reason of the
permit holds, since its first stage's input is 0 at every release. The full
testbench was not part of this review, and no gate-level or delay case was
run.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R98
     - A fall of ``rst_n`` in the ``clk_w`` low phase in which ``scan_mode``
       rises clears the permit but reaches no root edge before the root
       holds, so the root sequencer never runs for it. After shift the
       clocks stay stopped, or restart a few edges after it, with the domains
       not reset. R92's statement that the clocks stay stopped after such a
       shift until a whole sequence has run is untrue of this case. Held
     - minor
     - ``rst_n`` is required after shift, and it recovered every case. The
       specification's section "Modes" states the case
     - The review's bench (11 cases from the running state, and drain steps
       -3 to 7)
   * - R99
     - ``ports_open`` rises eight cycles after the domain release, not seven
       as the specification's reset section and the constraints' comment
       said. Held
     - minor
     - Both corrected. The sequence table was right
     - The review's bench
   * - R100
     - The constraints' comments named the catch register as what stops the
       clocks, and said that ``rst_n`` enters only a synchronizer, while it
       now also reaches the clock gates' enables and the divider count
       through the permit. Held
     - none
     - The comments name the permit and the asynchronous path, whose bound
       only keeps it timed (R89)
     - Reading
   * - R101
     - The RTL comment called the permit's flops a reset synchronizer,
       though the second feeds back into the first's condition. Held
     - none
     - The comment describes the loop. The crossing check takes the pair as
       two stages, and the state in which the loop could alternate is
       reachable only from power-up, where ``rst_n`` clears it
     - Reading
   * - R102
     - With a second fall 74 to 76 cycles after the first rise,
       ``ports_open`` rises for three edges while the clocks are stopped and
       every register behind it is low, so the claim that the ports open no
       earlier than 76 cycles after the last fall is untrue of the gate
       register. Held
     - none
     - No port shows it. The specification now states the claim for the
       ready and valid outputs and names this case. The port gate check
       allows it by its registers-low condition
     - The review's bench
   * - R103
     - The specification's flop counts of the root, 46 and 48, left out the
       two permit flops. Held
     - minor
     - Now 50 on the root net, 46 plain and four with an asynchronous clear
       that the scan step leaves plain
     - Reading of the clock step's log of run r6
