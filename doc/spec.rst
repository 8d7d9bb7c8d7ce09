=========================
Itasca-SEQ specification
=========================

Itasca-SEQ takes market-data records from four multicast feed ports and one
TCP gap-fill port, puts each unit's records back into sequence order, and
merges the units into one stream ordered by exchange timestamp. The venue
splits its feed by symbol range into units, and every unit numbers its
records with its own 32-bit sequence. Records are lost or reordered on the
multicast path, so the block keeps a reorder window per unit, asks the TCP
offload engine for what is missing, and, when recovery takes too long, gives
up on the missing records and says so in the stream with a gap marker.

The block is one flat design named ``itasca_seq`` in ASAP7. It runs at
1.25 GHz at its fastest clock and holds ``NUM_UNITS + 3`` SRAM macros. The
plan had eight units, 11 macros and about 52,000 cells, and after trial
synthesis the block is built with six units and nine macros (see
`Units and pipeline`_). The chip carries four instances, one per venue.
Ports and registers are specified in the *Itasca-SEQ interface* document, and
what chip integration needs to know is in *Itasca-SEQ integration notes*.


Overview and data flow
======================

Data flows from west to east. A record enters on one of the feed ports
(``feed0`` to ``feed3``), each a valid/ready port on ``clk_i`` that carries a
4-bit unit number, a 32-bit sequence number and a 128-bit record. Unit ``u``
always arrives on feed port ``u mod 4``, so with six units ports 0 and 1
carry two units each (port 1 carries units 1 and 5) and ports 2 and 3 one
each. The gap-fill port has the same form and can carry any unit.

The record waits in its port register until the unit's checker compares its
sequence number with the unit's expected sequence ``E``. A record inside the
unit's 256-entry window is written into the unit's window SRAM at the address
given by the low eight bits of its sequence number, and its bit in the unit's
valid bitmap is set. The unit's head reads records out of the window in
sequence order into a small prefetch buffer and offers the next one to the
merge. The merge picks, in every ``clk_m`` cycle, the head record with the
oldest exchange timestamp and passes it to the egress buffer, which drives the
egress port toward the book builder at one record per ``clk_m`` cycle.

When a unit sees a record beyond a missing one, it posts a gap request (unit,
first sequence, count) into the gap queue, which sends it to the TCP engine on
the ``gapreq`` port. The engine answers on the gap-fill port, and the
recovered records are stored like any other. While a unit waits for a missing
record, the merge holds back newer records from the other units, so that the
merged stream stays in timestamp order. The wait ends when the gap is filled,
or when the programmed timeout expires and the head emits a gap marker and
skips ahead.

As an example, take unit 1 at ``E = 1000`` with records 1000 and 1001 on the
way and 1002 lost. Records 1000 and 1001 are stored and leave in order. Record
1003 arrives, so the unit posts the request (1, 1002, 1) and starts waiting
once 1001 has left. The TCP engine sends 1002 on the gap-fill port, it is
stored, and unit 1 releases 1002 and 1003 in order. Had the engine not answered
within the timeout, unit 1 would have emitted a marker for 1002 with a count of
one and gone on with 1003.


Units and pipeline
==================

The unit count is the parameter ``NUM_UNITS``. Any value from 6 to 10 is
legal, and the top level sets 6. The plan had 8, but trial synthesis of the
full design gave about 9,000 cells per unit, most of them in the head's
prefetch banks and the unit state, so that no legal count comes near the
planned 52,000 cells. The trial gave 64,895 cells at six units and 82,332 at
eight, and six, the nearest, was chosen. With the RTL as built, synthesis at
six units gives about 69,500 cells. The run records give each count with its
run. Every figure below is for six units unless it says otherwise. Each unit
has its own checker, window and head, and the other blocks are shared.

.. list-table:: Blocks
   :header-rows: 1
   :widths: 16 14 12 58

   * - Block
     - Clock
     - Count
     - Job
   * - Feed port
     - ``clk_i``
     - 5
     - Port register with one skid entry for ``feed0`` to ``feed3``, port
       register alone for ``gapfill``, drops of foreign, marker-type and
       disabled records, holding of records ahead of the window
   * - Checker
     - ``clk_m``
     - ``NUM_UNITS``
     - Classifies each record against ``E`` and requests the window write
   * - Unit state
     - ``clk_m``
     - ``NUM_UNITS``
     - Owns ``E``, the 256-bit valid bitmap, the highest seen sequence ``H``,
       the request pointer ``R``, the held record and the last released
       timestamp ``L``, and prepares the unit's gap request
   * - Window
     - ``clk_w``
     - ``NUM_UNITS``
     - Slot registers, one 256x128 SRAM (``fakeram_256x128``) and read
       capture
   * - Head
     - ``clk_m``
     - ``NUM_UNITS``
     - Reads records in order into the prefetch buffer, runs the gap timeout,
       finds the skip target, emits gap markers, registers its merge
       eligibility
   * - Gap queue
     - ``clk_m`` to ``clk_i``
     - 1
     - Round-robin arbiter, sixteen-entry queue and the ``gapreq`` port
   * - Merge
     - ``clk_m``
     - 1
     - Picks the oldest eligible head in every cycle and computes the hold
       limit
   * - Egress
     - ``clk_m``, ``clk_w`` slots
     - 1
     - 256-entry buffer in three 256x64 SRAMs (``fakeram_256x64``), output
       stage and egress port
   * - Registers
     - ``hclk``, ``clk_m``
     - 1
     - AHB-Lite slave with the configuration shadow, handshake, and the
       core's copy of the configuration
   * - Clock and reset
     - ``clk_w``
     - 1
     - Clock gates for the divided clocks, scan clock muxes, reset controller
       and synchronizers

The checker and the head read one copy of the unit's state, and only the unit
state changes it, so neither ever decides on a stale copy. SRAMs, clock gates
and synchronizers sit behind wrappers.


Beats and edges
---------------

A ``clk_i`` cycle is called a beat. It holds two ``clk_m`` cycles and four
``clk_w`` cycles, and every ``clk_i`` rising edge is also a ``clk_m`` and a
``clk_w`` rising edge. We call the ``clk_m`` edge that starts a beat the beat
edge and the one in the middle the mid-beat edge. The core uses them in a
fixed way.

* Port handshakes happen at beat edges.
* Every record in a port register is classified, and stored or dropped, at the
  mid-beat edge.
* Skips and gap request posts happen at beat edges, and reads and picks at any
  ``clk_m`` edge.

The ``clk_m`` logic learns which edge comes next without looking at the clock
gates. A toggle register on ``clk_i`` changes at every beat edge, ``clk_w``
registers sample it and rebuild the position within the beat, and one more
register tells the ``clk_m`` logic. The egress slots are found the same way
from a ``clk_m`` toggle. This keeps the core's logic off the clock root, so
that the root can sit early on the clock tree (see `Clock structure`_). The
root's only registers are the divider's count and the root reset sequencer,
which drive nothing but the count and the root's two clock gates.


Window slots
------------

Each window macro is single-ported and must serve a multicast write, a
gap-fill write and the head's reads in every beat. It therefore runs on
``clk_w``, which gives four macro cycles (slots) per beat, and the slots have
fixed uses.

.. list-table:: Window slots in one beat
   :header-rows: 1
   :widths: 10 34 56

   * - Slot
     - Slot registers loaded
     - Use
   * - 0
     - at the beat edge
     - Multicast write
   * - 1
     - one ``clk_w`` cycle later
     - Gap-fill write
   * - 2
     - at the mid-beat edge
     - Head read issued at the beat edge
   * - 3
     - one ``clk_w`` cycle later
     - Head read issued at the mid-beat edge

The write requests come from the checker on ``clk_m`` and hold from one
mid-beat edge to the next. The slot registers take them directly, and the clock
gate of the write data registers takes them through a ``clk_w`` register one
``clk_w`` cycle ahead of each write slot, so that the gate latches an enable of
its own clock.

The macro works at the ``clk_w`` edge after its slot registers are loaded, and
its read data are captured in ``clk_w`` registers beside the macro one edge
later. Only slots 2 and 3 read, so the capture needs just the low bit of the
slot number to pick the register for each read. Both reads of a beat are
pushed into the head's prefetch banks at the mid-beat edge of the following
beat. A slot with nothing to do leaves the macro's chip enable low.

The demand fits exactly. A unit is carried by one feed port, and a port takes
at most one record per beat, so a unit never needs more than one multicast
write per beat. The gap-fill port takes at most one record per beat for all
units together. Two reads per beat are one read per ``clk_m`` cycle, which is
the egress rate, so a single unit with a backlog can drain at the full egress
rate. A record stored at a mid-beat edge is written in slot 0 of the next beat
and can be read in slot 2 of that same beat, after its write.


Egress rate
-----------

The sustained workload offers one record every second ``clk_i`` cycle on each
of the four feed ports. That is 4 x 0.5 = 2 records per ``clk_i`` cycle, and
because a ``clk_i`` cycle is two ``clk_m`` cycles, it is one record per
``clk_m`` cycle, exactly the egress port's rate. Input and output rates are
equal, so a cycle in which the merge picks nothing is lost for good, and the
goal of 995 egress transfers per 1000 ``clk_m`` cycles allows no more than five
such cycles in a thousand. The merge must therefore pick in every cycle while
records are present. The only planned bubble is the look-ahead mask (see
`Merge and hold rule`_), which costs one cycle after a flagged pick, and the
workload's in-order traffic raises the flag only when a unit's next record is
stored while the one before it waits at the head. The workload run measures
the rate.


Latency
-------

An in-sequence record on an idle feed must reach the egress port within
14 ``clk_m`` cycles (22.4 ns) of its feed handshake, with ``egress_ready``
high. The first budget allowed 12, and the pipeline as built takes 8, counted
from the handshake edge to the edge after which ``egress_valid`` is high. The
latency run (``+test=latency``) measures 8.

.. list-table:: Latency of an in-sequence record on an idle feed
   :header-rows: 1
   :widths: 70 30

   * - Step, ending at
     - ``clk_m`` cycles
   * - Port register, classified and stored at the mid-beat edge
     - 1
   * - Read issued at the next beat edge, written in slot 0 of that beat
     - 1
   * - Read in slot 2, captured beside the macro at the next beat edge
     - 2
   * - Pushed into a prefetch bank at the mid-beat edge
     - 1
   * - Head register loaded
     - 1
   * - Merge pick into the egress input register
     - 1
   * - Egress output stage, ``egress_valid`` high
     - 1
   * - Total
     - 8

The first budget's two cycles of waiting for the write slot do not occur,
because the checker always finishes at a mid-beat edge and slot 0 follows at
the next beat edge. The six cycles of margin leave room for a register stage
should the checker, the window read or the merge need one at the slow corner.


Prefetch depth
--------------

A head keeps a few records ahead of the merge so that a unit with a backlog
can release one record per ``clk_m`` cycle. The depth follows from the read
loop. The head has two prefetch banks of three records, one for each read
slot, so that each entry is written only from its own capture register. Reads
issued at a beat edge use slot 2 and the first bank, and reads issued at a
mid-beat edge use slot 3 and the second bank. An order register records which
bank holds each record, oldest first, so the head loads them in sequence
order.

For one bank, a read issued at beat edge ``n`` is pushed into the bank at the
mid-beat edge ``n + 1``, can be loaded into the head register from beat edge
``n + 2``, and its freed entry is seen by the issue logic at ``n + 3``. A bank
issues at most once per beat, so to issue in every beat it needs three entries,
counting reads in flight. Two banks of three make the six records of the
prefetch, which give one read and one head load per ``clk_m`` cycle. With two
entries in all, one backlogged unit would drain at about 0.4 records per
cycle.

With a backlog, the head issues the read of its next stored sequence at the
first ``clk_m`` edge after the store and after its previous read at which the
bank of that edge has a free entry, counting reads in flight. An entry freed by
a head load is seen free from the next edge of its own bank after the load.
That is one beat after a load at an edge of the same bank, and one ``clk_m``
cycle after a load at an edge of the other bank.


Gap queue
---------

Each unit offers at most one request per beat, and a round-robin arbiter takes
one request per beat into the sixteen-entry queue, starting from the unit
after the last one taken. A unit that is not taken keeps its request and
offers it again, unless ``E`` passes it meanwhile (rule 5 of `Gap requests`_).
The queue sends one request per beat at most while ``gapreq_ready`` is high.
With the queue's output register and the ``gapreq`` port register, 18 requests
can be inside the block.

At the largest size every one of ten units can have a request waiting at
once, and six entries are left for the follow-on requests that units post as
their windows move. The depth affects only how soon a request leaves. A
request is never dropped (see `Gap requests`_).


Sequence rules
==============

This section is written so that a reference model can be built from it. All
sequence arithmetic is modulo 2^32, and the rules are per unit unless said
otherwise.


Unit state
----------

.. list-table:: Per-unit state
   :header-rows: 1
   :widths: 15 85

   * - Name
     - Meaning
   * - synced
     - The unit has taken its first record since reset or since it was last
       disabled
   * - ``E``
     - Expected sequence, the next sequence the unit will release. Records in
       the prefetch buffer and the head register still count as stored at
       their sequence until the merge picks them
   * - valid
     - One bit per window address, set while the record with that address
       (sequence modulo 256) in ``[E, E+256)`` is stored
   * - ``H``
     - Highest seen sequence, the highest sequence that is stored or has been
       held at the unit's port
   * - ``R``
     - Request pointer, the next sequence that has been neither requested nor
       seen as ``H``
   * - ``L``
     - Last released timestamp, ``record[47:0]`` of the unit's last record
       picked by the merge
   * - waiting
     - The unit waits on a gap, and its timer counts the wait's ``clk_m``
       cycles

A unit is unsynchronized after ``rst_n`` and for as long as it is disabled.
Its valid bits, prefetch, head register and pending request are then clear,
and ``UNIT_EXPECTED`` reads 0.


Serial arithmetic and the window
--------------------------------

For a record with sequence ``s`` and a synchronized unit, the offset is
``d = (s - E) mod 2^32``, and ``s`` is later than another sequence ``t`` when
``(s - t) mod 2^32`` lies in ``[1, 2^31)``.

* A record with ``d < 256`` is inside the window.
* A record with ``256 <= d < 2^31`` is ahead of the window.
* A record with ``d >= 2^31`` is late, behind ``E``.

The window covers ``[E, E+256)``. Because ``E`` is the next sequence to be
released, address ``s mod 256`` is free again as soon as the record at ``s``
has been picked, and record ``s + 256`` can then be stored there. The SRAM
write replaces the whole word.


Classification of a record
--------------------------

Every record in a port register is classified at a mid-beat edge by the first
matching row below. The first three rows are decided at the port, the rest by
the unit's checker against the unit's state as it stands before that edge.

.. list-table:: Classification, first match wins
   :header-rows: 1
   :widths: 48 30 22

   * - Condition
     - Outcome
     - Counter
   * - Feed port ``p`` and ``unit mod 4 != p``, or ``unit >= NUM_UNITS`` on
       any port
     - Dropped
     - ``CNT_FOREIGN``
   * - ``record[127:120]`` is ``8'hFF``
     - Dropped
     - ``CNT_MARKER_IN``
   * - Unit disabled in ``UNIT_ENABLE``
     - Dropped
     - ``CNT_DISABLED``
   * - Unit unsynchronized, multicast
     - ``E = H = s``, stored, unit synchronized
     - none
   * - Unit unsynchronized, gap-fill
     - Dropped
     - ``CNT_LATE``
   * - ``d >= 2^31``
     - Dropped
     - ``CNT_LATE``
   * - ``256 <= d < 2^31``, multicast
     - Held at its port, ``H = s`` if ``(s - H) mod 2^32`` lies in
       ``[1, 2^31]``
     - none
   * - ``256 <= d < 2^31``, gap-fill
     - Dropped
     - ``CNT_AHEAD``
   * - ``d < 256`` and the valid bit of ``s`` is set
     - Dropped
     - ``CNT_DUPLICATE``
   * - ``d < 256``
     - Stored, valid bit set, ``H = s`` if ``(s - H) mod 2^32`` lies in
       ``[1, 2^31]``
     - none

The checker reads ``E`` and the bitmap as they stand before the mid-beat edge,
so a release at that same edge is not yet seen. A record for the sequence
being released at that edge is a duplicate, and a multicast record at the new
``E + 255`` is held for one more beat.

A dropped record has still been taken at its port, so it never holds up the
port. The type byte ``8'hFF`` belongs to the block's own gap marker, which is
why an inbound record of that type is never passed on.

A unit can get a multicast record and a gap-fill record at the same mid-beat
edge. Both are classified against the same state, with one exception, which
is that a multicast record stored at that edge sets the valid bit that the
gap-fill record sees. So a gap-fill record of the same sequence is a duplicate,
and a gap-fill record in the beat in which a multicast record synchronizes
the unit is late, because the unit was unsynchronized when the beat began.


Held records
------------

A multicast record ahead of the window stays in its port register and is
classified again at every mid-beat edge until the window reaches it. Its port
takes at most one more record into its skid entry and then drops ready, so the
whole port waits, and the other units on that port wait too. The gap-fill
port needs no skid entry, because it drops a record ahead of the window
instead of holding it. The held record
is stored as soon as ``d < 256``, and it is dropped and counted
``CNT_DISABLED`` if its unit is disabled while it waits. ``E`` never passes a
held record, because ``E`` moves only by releases and by skips to the next
stored or held record, so a held record never becomes late or a duplicate.

A held record counts as the highest seen sequence. This matters because the
window may be empty. A unit at ``E = 1000`` with nothing stored that receives
1300 must still request the missing run and start its timeout, or the port
would stay blocked for good.


Gap requests
------------

A unit asks for exactly the runs of missing sequences below its highest seen
record. Its request pointer ``R`` walks forward through the window over the
valid bitmap. In each ``clk_m`` cycle it looks at the rest of the 32-bit group
of the bitmap that holds ``R``, so a run of 256 takes at most nine steps. The
walk follows these rules.

1. When the unit synchronizes at ``s``, ``R = E = s``.
2. Over stored records, ``R`` moves on to the first missing sequence, but not
   past ``min(H + 1, E + 256)``.
3. From a missing sequence, the walker looks for the first stored or held
   record after it, no further than ``min(H, E + 256)``. That record, or the
   window end ``E + 256``, ends the run.
4. The run ``[R, end)`` is offered to the gap queue as
   ``(unit, R, end - R)`` one edge later, at the next beat edge, and again at
   every beat edge until the queue takes it. The walker stops meanwhile. Once the run is taken,
   ``R = end`` and the walk goes on, stepping over the stored records that
   follow.
5. Whenever ``E`` passes ``R``, or passes the first sequence of a run that the
   queue has not yet taken, at any edge and whether by a release, a skip or a
   sync, the run is withdrawn, and at the next edge ``R`` is set to ``E``. The
   unit finds and offers nothing in the cycle in between. The edge after a
   skip or a sync is such a pause in every case, because the walker's bounds
   need one edge to follow the new ``E``.

A request ``(u, F, N)`` therefore has ``1 <= N <= 256`` and
``F + N <= E + 256``, and ``F`` is not below ``E`` as it stands before the
edge at which the queue takes the request. When its run was found, every
sequence in it was neither stored, held nor requested before, and ``F + N`` was
a stored or held record or the window end. A request is never dropped, and no
sequence is requested twice while it stays inside the window. In-order traffic
produces no requests at all. A run that reaches the window end is requested in
pieces as ``E`` moves, each piece exact.

A request can still cover a record that the unit already has in two cases.

* A record stored inside a run after the run was found and before the queue
  takes it is still covered, and its gap-fill copy is dropped as a duplicate.
  If that record is released before the queue takes the run, rule 5 withdraws
  the run.
* The queue can take a run at the same edge at which the merge releases the
  run's first sequence. The request then goes out with ``F`` equal to the
  released sequence, and its gap-fill copy is dropped as late, like that of any
  record released after its request left. Withdrawing the run at that edge
  would put the merge's pick on the request arbiter's path, so we accept the
  one late copy.

Take the first review case. Unit 1 has released 990 to 999, so ``E = 1000``.
Record 1300 arrives and is held, the window ends at 1256, and the unit posts
(1, 1000, 256). If the TCP engine fills 1000 to 1009 and they are released,
the window moves to ``E = 1010``, and the unit posts (1, 1256, 10). Had 1300
arrived while 997 to 999 were still in the head, the window would have ended
at 1253, and the run would have gone out as (1, 1000, 253), then (1, 1253, 1)
and (1, 1254, 2) as ``E`` moved, the same 256 sequences in three requests.

With several records arriving while the queue is full, the runs stay exact.
Unit 1 at ``E = 1000`` that receives 1001 and 1003 while 1000 and 1002 are
lost posts (1, 1000, 1) and (1, 1002, 1).

Two cases show rule 5, both with the queue full. Unit 1 at ``E = 1000``
receives 1001, so the run (1, 1000, 1) waits. Record 1000 then arrives late
on ``feed1``, is stored, and leaves with 1001. ``E`` has passed the run, the
run is withdrawn, and no request for unit 1 goes out. In the second case unit 1
at ``E = 1000`` receives 1005, so the run (1, 1000, 5) waits, and 1002 arrives
and is stored inside it. The wait for 1000 expires, the unit skips to 1002 with
the marker (1000, count 2), the run is withdrawn, and the walker starts again
at 1002. It steps over 1002 and finds (1, 1003, 2), which is the only request
that goes out. Had ``R`` been raised only to the end of the withdrawn run,
1003 and 1004 would never have been requested.


Waits, timeouts and markers
---------------------------

A synchronized unit waits when the record at ``E`` is missing and a later
record is stored or held at its port. The timer counts the wait's ``clk_m``
cycles. It starts at zero in the cycle after the edge that made the record at
``E`` missing (for example the pick of ``E - 1``) or that stored the first
later record, and it restarts for each new wait. Meanwhile the head searches
the bitmap for the first stored record after ``E``, one quarter of the bitmap
per cycle, which takes five cycles, and folds in records stored during the
search. A wait ends in one of two ways.

* The record at ``E`` is stored. The wait ends without a marker.
* The wait expires. With ``e0`` the edge at the end of the wait's first cycle,
  the skip happens at the beat edge right after the first mid-beat edge ``m``
  with ``m >= e0 + GAP_TIMEOUT`` and ``m >= e0 + 6``, because the search must
  have finished by then. A record at ``E`` stored at that mid-beat edge still
  cancels the skip.

``GAP_TIMEOUT`` is compared in every cycle, so a value written during a wait
applies to that wait from the next ``clk_m`` cycle, and a value at or below the
time already waited expires the wait at the next beat edge at which the rule
above allows it. Values from 0 to 6 all give the shortest wait.

On expiry, at one beat edge, the unit takes the skip target ``T``, the first
stored sequence after ``E``, or the held record's sequence when nothing after
``E`` is stored, and then

* puts one gap marker into its head register, with ``egress_seq = E``,
  ``record[47:0] = L``, ``record[79:48] = T - E`` (the count of skipped
  sequences, 32 bits), ``record[127:120] = 8'hFF`` and every other record bit
  0,
* sets ``E = T``, and ``R`` follows by rule 5 of `Gap requests`_.

The skipped sequences hold no valid bits, since ``T`` is the first stored
sequence after ``E``. The target can lie beyond the window when the only later
record is held at the port, so the count can exceed 256. In the first review
case, the wait expires with 1300 still held, the marker reads
(1000, count 300), ``E`` becomes 1300, the held record is stored at the next
mid-beat edge, and 1300 leaves after the marker, followed by unit 5's waiting
records on the same port.

A marker goes through the merge like a record, with ``L`` as its timestamp,
and picking it does not change ``L`` or ``E``. The unit's own hold, still in
the registered limit for up to two cycles after the skip, keeps the marker
back meanwhile.


Skips and stores
----------------

A skip and a store can never act on a unit's state at the same edge, because
records are classified and stored only at mid-beat edges and skips happen only
at beat edges. Every record is classified against the ``E`` that any skip has
left, so a skipped sequence is never released, and record ``s + 256`` is never
dropped as a duplicate of a skipped ``s``. Seen from the ports, a record whose
handshake falls close to an expiry still has one of two outcomes, and each is
consistent.

* The record is stored before the expiry. The wait ends without a marker, or
  the skip stops at that record.
* The expiry comes first. The record is counted ``CNT_LATE`` if the skip passed
  its sequence, and is otherwise classified normally.

In terms of the port, a record taken at a beat edge before the skip's beat
edge is classified at the mid-beat edge in between, so it is stored, and one
taken at the skip's beat edge or later meets the new ``E``. With 105 to 109
missing and 110 stored, for example, a gap-fill of 107 taken before the skip's
beat edge gives the marker (105, count 2), then 107, then the marker
(108, count 2) at the next expiry, and one taken at the skip's beat edge or
later gives the marker (105, count 5) and counts 107 late.


Configuration changes
---------------------

A unit whose bit in ``UNIT_ENABLE`` is 0 is unsynchronized, and its valid bits,
prefetch, head register and pending request are clear, in every ``clk_m``
cycle from the one in which the new value reaches the core. No marker is
emitted. At most the record that the merge picked in that same cycle still
leaves. Records of the unit in a port register, a held one included, are
dropped and counted ``CNT_DISABLED`` at the next mid-beat edge. Requests that
the gap queue has already taken still go out. When the unit is enabled again,
its next multicast record synchronizes it.

A ``GAP_TIMEOUT`` change applies as described in
`Waits, timeouts and markers`_.


Merge and hold rule
===================

In every ``clk_m`` cycle in which the egress buffer can take a record, the
merge picks, among the heads that hold a record and are eligible, the one with
the lowest 48-bit timestamp ``record[47:0]``, compared as unsigned numbers.
Equal timestamps go to the lower unit number. The picked record goes straight
into the egress input register, the unit releases it (``E = E + 1``,
``L = record[47:0]``, valid bit cleared), and the head presents its next record
from its prefetch buffer at the same edge.

The hold rule keeps the merged stream in order across a gap. A unit holds the
merge back while its head register is empty and something is still stored or
held for it, provided the unit has not gone idle since it last presented a
record or waited. A waiting unit therefore always holds, and so does a unit
with a backlog whose next record is still being read. A unit goes idle when
nothing is stored or held for it, and an idle unit that receives new records
holds nothing back until its first record reaches its head, unless it starts
to wait. Disabled and unsynchronized units never hold. While any unit holds, a
head record of another unit is eligible only if its timestamp is strictly less
than the limit, the smallest ``L`` among the holding units.

The exception for idle units is needed for throughput. In the sustained
workload every unit gets one record every four or eight ``clk_m`` cycles and
goes idle in between. If a unit held from the moment its record was stored,
several units would be reading a first record at any time, each with an ``L``
older than every record present, and the merge would stall for most cycles.
The cost is that a record can leave before an older record of an idle unit
that was still on its way to that unit's head, which is the same as the older
record having arrived a few cycles later.

The merge compares registered timestamps and eligibility in a tree of
``ceil(log2(NUM_UNITS))`` levels, because the full comparison and a fresh
eligibility would not fit in one 1.6 ns cycle. The hold state and the limit are
registered as well, so a new hold needs two edges to reach the eligibility,
and two mechanisms cover those edges.

* A wait opened by a store. The checker's result counts in the unit's hold
  decision at the store edge itself, and the merge picks nothing at the two
  edges that follow a wait opening, until the limit includes it.
* A hold opened by a pick. Each head presents a look-ahead flag with its
  record, and the merge reads it at the pick edge. The flag is high exactly
  when the head register holds a record or a marker, the entry that the head
  presents next (``E + 1`` behind a record, ``E`` behind a marker) is not yet
  in a prefetch bank, and the unit has some other record. Other records are
  those stored besides the head's own, a record held at the port or just made
  ``E`` by a skip, and a record stored or held at that same edge unless it is
  the very entry that the head presents next. When the merge picks a flagged
  head, it picks nothing at the next edge, and the picked timestamp joins the
  limit for the edge after, by which time the unit's own hold is in force.

  So the flag is always high on a record whose next sequence is missing, and
  it is high, at the cost of one bubble, on a record whose next record is
  stored but still being read. It is low when the next record is stored at the
  pick edge itself or later. The unit then goes idle at the pick, and the merge
  picks another unit's eligible head at the next edge. A flag raised in any
  other cycle is a fault, because it costs a pick that the rules require.

A hold leaves the eligibility in the same two edges. A hold that ends with a
head load at edge ``h`` can still hold back the picks at ``h + 1`` and
``h + 2``, and no later pick.

For the reference model this gives three rules. Edges are ``clk_m`` rising
edges, ``t`` is the edge of a record's feed or gap-fill handshake, and a record
picked at edge ``k`` is handed to the egress input register at ``k``. With the
egress buffer empty, ``egress_valid`` for it rises at ``k + 1``.

1. If a record taken at edge ``t`` opens a wait for unit ``u`` (``u`` is
   synchronized and not already holding, its record at ``E`` is neither
   stored nor in its head, prefetch or read path, and the record is not the
   one at ``E``), no record of any unit is picked at edges ``t + 2`` and
   ``t + 3``, and from ``t + 4`` until the wait ends a record of another unit
   is picked only if its timestamp is less than ``u``'s ``L``. A record picked
   at ``t + 1`` is not held back, because it was chosen while the new record
   was still in its port register.
2. If the merge picks the head of unit ``u`` at edge ``k`` and the head's
   look-ahead flag is high (its next record is not in the prefetch, and ``u``
   has another record, including one stored or held at edge ``k`` other than
   the next one), no record is picked at ``k + 1``, and from ``k + 2`` the
   limit, ``u``'s ``L``, which is the picked timestamp, applies. If the flag is
   low, a pick at ``k + 1`` is required whenever any head is eligible, the
   same unit's next record included, and no other rule stops it.
3. At any pick at edge ``k``, every other unit whose hold register was set
   during the cycle before ``k`` has an ``L`` greater than the picked
   timestamp. A unit's hold register is set at the edge at which its wait
   opens or its head empties, as in rules 1 and 2.

Take unit 2 picking 500 (timestamp 1000) in cycle ``t``, with 501 missing and
502 stored. Record 500 carries the flag, so no head is picked in ``t+1``, and
from ``t+2`` unit 2 holds with ``L = 1000``. Unit 5's record with timestamp 1004
is held back. The gap-fill brings 501 (timestamp 1002), and egress order is
1000, 1002, 1004. Without the mask, unit 5's 1004 would have left in ``t+1``
ahead of 1002.

The flag counts a record held at the port as later. A unit at 100 with 101 to
399 lost and 400 held at its port must set the flag on 100, or the merge would
let another unit's newer record pass in the cycle after 100.


Egress
======

The egress buffer absorbs backpressure from the book builder. The merge has no
output register of its own, and a picked record goes into the egress input
register at the pick edge. From there it goes straight into a four-entry flop
output stage while nothing older is buffered and the stage has room, which is
the normal case with ``egress_ready`` high and the path counted in the
latency. Otherwise it goes to the store, 256 entries of 164 bits (unit,
sequence and record) in three 256x64 macros side by side, which leaves 28 bits
unused. Once a record has gone into the store, later records follow it there
until the store has drained, so egress order is exactly pick order.

A single-port macro cannot take a write and a read in one ``clk_m`` cycle, so
the egress macros run on ``clk_w`` with one write slot and one read slot in
each ``clk_m`` cycle. A read is issued only when an output entry is free for it,
counting reads in flight. ``egress_valid`` and the data come from the output
stage's first entry, and ``egress_ready`` goes only into the output stage's
registers, which is what the port's 0.96 ns inside the block allows.

The store counts the record in the input register as one of its 256. The
merge stops picking when the store would hold 256 records after the edge,
which leaves the egress with 256 records in the store and four in the output
stage. The windows then fill, records ahead of a full window are held at
their ports, and the feed ports' ready falls. At one record per ``clk_m``
cycle the egress alone covers about 416 ns of stalled book builder before the
merge stops. What a feed port takes in all is given in the
*Itasca-SEQ interface* document, section "Egress port".


Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 40 12 34

   * - Clock
     - Source
     - Period
     - Loads
   * - ``clk_w``
     - Pin at the south-west corner (chip PLL)
     - 0.8 ns
     - Window and egress macros, slot and capture registers, clock root
   * - ``clk_m``
     - Every second ``clk_w`` pulse, through a clock gate
     - 1.6 ns
     - Checkers, unit state, heads, merge, egress logic and port
   * - ``clk_i``
     - Every fourth ``clk_w`` pulse, through a clock gate
     - 3.2 ns
     - Feed, gap-fill and gap-request port registers
   * - ``hclk``
     - Pin on the north edge (fabric)
     - 5.0 ns
     - AHB slave and shadow registers, asynchronous to the rest
   * - ``scan_clk``
     - Pin at the south-west corner
     - 10 ns
     - Every scan flop, in shift mode only

The divided clocks are ``clk_w`` pulses that a clock gate lets through, one in
two for ``clk_m`` and one in four for ``clk_i``, under a two-bit count on
``clk_w``. Every divided rising edge is therefore a ``clk_w`` rising edge, and
each divided clock is high for one ``clk_w`` high phase (400 ps). Flop
dividers would also give aligned edges in silicon, but in a zero-delay
simulation a ``clk_w`` register captured by a divided-clock register on a
shared edge would then be seen a cycle early. With gated pulses all three
domains switch in the same simulation step, so RTL and gate-level runs behave
as the hardware does. No design register uses a falling edge.

Paths among the three related clocks are timed as single-cycle paths at the
nearest edge pair, which gives 800 ps to any path with a ``clk_w`` end and
1.6 ns to paths between ``clk_m`` and ``clk_i``. None of them is false. The
one multicycle path is the setup check from the reset controller's
``ports_open`` register to the seven ready and valid outputs that it gates,
for the reason given in section "Resets".

The ``hclk`` crossings use a four-phase request and acknowledge handshake with
two-flop synchronizers on each side. The data travel in registers that change
only while the handshake is idle, so they are stable whenever the other side
samples them, and those paths are bounded at one ``clk_m`` period with hold
cut.


Resets
------

``rst_n`` resets the ``clk_w``, ``clk_m`` and ``clk_i`` family, and ``hresetn``
resets the ``hclk`` side. Both assert asynchronously at their pins and are
synchronized inside. All flops except reset synchronizers use synchronous
reset, because ASAP7 has no scan flop with an asynchronous reset. The one
other exception is the root sequencer's run permit (below). The family's
domain resets ``rst_w``, ``rst_m`` and ``rst_i`` are registered active-high
signals, one per clock.

The reset controller runs on ``clk_w``, which must keep running during
``rst_n``. It has two sequencers of the same form. The root sequencer is
clocked from the ``clk_w`` pin net at the clock root and only stops and starts
the divided clocks. The domain sequencer is clocked by the ``clk_w`` tree and
closes the ports and resets the domains. So no register on a tree drives the
root, and no root register drives a tree.

Each sequencer has a catch register that ``rst_n`` clears asynchronously, so
that even a pulse shorter than a ``clk_w`` cycle, or one while ``clk_w`` is
stopped, is kept. The catch register's release is synchronized, and its
output passes a two-flop synchronizer into a 36-stage thermometer register,
which fills with ones while the synchronized level is low. A six-bit fill
count is cleared in every cycle in which the level is low and otherwise counts
fill cycles up to 36, and the thermometer drains from the top only once the
level is high and the count has reached 36. Every drain therefore starts from
a full thermometer, whatever state the registers powered up in or a shift
left in them.

The root sequencer also has a run permit of two flops, which ``rst_n`` clears
asynchronously with the catch register. The divider runs only while the
permit is set and tap 32 is clear, so the divided and forwarded clocks stop
at once when ``rst_n`` falls, even at power-up before ``clk_w`` has run. The
permit is set again only when the thermometer starts to drain, with the
catch register released, and tap 32 then restarts the divider four cycles
into the drain. A short pulse, or a ``clk_w`` that starts late, therefore
cannot restart the clocks before the whole sequence has run.

The domain sequencer's tap 0 closes the ports, and its tap 12 asserts the
domain resets directly. On release, tap 12 passes a ``clk_i`` register and
then a delay line of eleven ``clk_w`` registers. Each domain reset register
takes tap 12 or the third delay stage, so all three release on the ``clk_i``
edge four ``clk_w`` cycles after the ``clk_i`` register clears.
``ports_enable`` also waits for the last delay stage, so it rises seven cycles
after the release. ``STATUS.CORE_RESET`` is taken from the ``rst_w`` register.

The ready and valid registers run on the divided clocks, which are stopped by
the time the ports close. So every ready and valid output leaves through an
AND with ``ports_open``, a ``clk_w`` register that follows ``ports_enable`` one
cycle later. It falls a few cycles after the clocks stop and rises eight
cycles after the domain resets release, when the domain resets have long
cleared every register behind the AND. It therefore never changes an output
while a forwarded clock runs, and its paths to the outputs get a setup check
one port clock cycle later than the nearest edge. The testbench asserts both
conditions at every change.

No port completes a transfer while the logic behind it is in reset. A
neighbour sees its forwarded clock stop first, with ready and valid as they
were at its last edge, then sees them fall while the clock is stopped, and
the clock restarts with them low. The domain resets ``rst_m`` and ``rst_i``
are registers on the stopped clocks, so they assert at the first divided edge
after the restart. At that edge the ``clk_m`` and ``clk_i`` logic takes one
step from the state in which it stopped, which the domain resets clear long
before they release, and which no port shows.

The two sequencers synchronize ``rst_n`` separately, so in silicon their
levels can change one ``clk_w`` cycle apart. This moves only the release,
since the clocks stop without a synchronizer. The counts in the table are for
levels that change together, and the table says where a cycle either way
changes a count. A simulation of both offsets gives those counts (section
"Verification plan").

.. list-table:: ``rst_n`` sequence (times in ``clk_w`` cycles)
   :header-rows: 1
   :widths: 8 52 40

   * - Step
     - Action
     - Seen at the ports
   * - 1
     - ``rst_n`` falls and clears both catch registers and the run permit.
       The clock gates close at once with ``clk_m`` and ``clk_i`` low
     - Forwarded clocks stop, a pulse already high ends normally
   * - 2
     - The domain sequencer's level is synchronized (2 cycles), and
       ``ports_enable`` falls (1 cycle later)
     - Nothing yet
   * - 3
     - ``ports_open`` falls (1 cycle later)
     - Ready and valid fall, with the forwarded clocks stopped
   * - 4
     - ``rst_w`` asserts (12 cycles after step 2), and ``STATUS.CORE_RESET``
       starts on its way to ``hclk``
     - Nothing
   * - 5
     - ``rst_n`` rises, the catch registers release (2 cycles) and the levels
       are synchronized (2 cycles). Each thermometer fills 36 more cycles and
       then drains, and the root's drain sets the run permit
     - Nothing yet
   * - 6
     - The clock gates open again (4 cycles into the root sequencer's drain),
       the first pulse common to ``clk_m`` and ``clk_i``, at which ``rst_m``
       and ``rst_i`` assert
     - Forwarded clocks running, ready and valid low
   * - 7
     - Domain resets release on one common ``clk_i`` edge (24 cycles, six
       beats, later, or 28 when the domain sequencer's level rises a cycle
       after the root's)
     - Ready and valid low
   * - 8
     - ``ports_enable`` rises (7 cycles later), and ``ports_open`` a cycle
       after it
     - Ready still low
   * - 9
     - The register file sends ``UNIT_ENABLE``, ``GAP_TIMEOUT`` and then
       ``CONFIG_DONE``
     - Feed and gap-fill ready rise at the ``clk_i`` edge after
       ``CONFIG_DONE`` arrives

Once ``rst_n`` has cleared both catch registers, both sequencers run the whole
sequence, even if ``rst_n`` rises again at once, and the time between steps 7
and 8 is always the same. A fall while a sequence still runs continues it
from where it stands. The forwarded clocks then stop at once if they had
restarted, ready and valid stay low, and no ready or valid output rises
earlier than 76 ``clk_w`` cycles after the last fall. ``ports_open`` itself
can rise for three edges when the second fall comes 74 to 76 cycles after
the first rise, while the clocks are stopped and every register behind it
is low. ``rst_n`` must be low for at least 200 ps at its
pin. The catch flops' own minimum pulse width on their clear pin is 35 to 81
ps at the slow corner for input transitions of 5 to 80 ps, and the two catch
registers stand side by side on one ``rst_n`` net, so that both see the same
pulse. A runt pulse below that width may clear one catch register and not the
other. If it clears only the root's, the divided clocks stop for the root's
whole sequence, about 45 cycles, and restart at a new phase of the count,
while the domains stay out of reset and the ports stay open. If it clears only
the domain's, the domains run a whole reset while the clocks keep running,
and ``ports_open`` falls between two forwarded edges, so a neighbour can see
ready or valid fall 0.8 ns before an edge. This is a known weakness of the
design.

The stop itself cannot be synchronized. A power-up state can equal a running
state with the catch registers cleared, so a design that gives no forwarded
edge at power-up must also stop the clocks at once at an ordinary fall. The
fall of ``rst_n`` therefore reaches the clock gates' enables asynchronously,
and a fall that lands in a gate latch's setup and hold window just before a
``clk_w`` rising edge with a divided pulse due can shorten that pulse. This is
a known hazard of the design.

``clk_w`` must run for at least 38 cycles after ``rst_n`` falls, 2 for the
synchronizer and 36 to fill the thermometers, which at power-up also flushes
whatever values the sequencers powered up with. The divided clocks stay
stopped even when it runs less, but ``STATUS.CORE_RESET`` and ``ports_open``
then hold power-up values until the sequence after the release has run.
``ports_enable`` rises no earlier than 76 ``clk_w`` cycles after the fall, for
a pulse shorter than a cycle in simulation, and the ports open after the
configuration send that follows.

After ``rst_n`` alone, the core's configuration registers take their reset
values, but the core keeps the feed and gap-fill ports not ready until the
register file has sent the whole configuration held in its shadow registers.
The core therefore never handles a record under a configuration that software
did not write. Counters reset with ``rst_n`` only.

After ``hresetn`` alone, the shadow registers take their reset values, the
register file waits until the handshake has been quiet for eight ``hclk``
cycles, and then reads ``UNIT_ENABLE`` and ``GAP_TIMEOUT`` back from the core.
While the core is in reset it skips that wait, because the acknowledge may
hold its power-up value when the core's clocks have never run, and it starts
a handshake only with the acknowledge low.
The running core never changes, and its egress stream is the same as without
the reset. AHB accesses wait until the read-back ends. The quiet period makes
sure that any old request and acknowledge have cleared on both sides before
the read-back starts, and the handshake data registers have no reset and change
only when a request is raised on an idle handshake, so a reset in the middle of
a handshake can never hand the core a changed value.

Resets can overlap. The ``hclk`` side keeps a synchronized copy of the core's
reset (``STATUS.CORE_RESET``), and when it sees the core in reset while it
reads back, sends the configuration or runs, it abandons what it was doing. An
unfinished read-back is replaced by reset values in the whole shadow. Core
registers then answer ERROR, and the configuration is sent once the core is
out of reset. Two cases show why.

* ``hresetn`` rises first while ``rst_n`` is still low. The core's clocks are
  stopped, so a read-back would never be acknowledged and the AHB would stall.
  With the core reset visible, no read-back starts, the shadow holds reset
  values, and these are sent to the core after it comes out of reset.
* A short ``rst_n`` pulse arrives during a read-back. Half the shadow would
  hold the old core's values and half the reset values while the core runs on
  reset values. Abandoning the read-back and loading reset values everywhere
  keeps the shadow and the core equal.

The outcome at every port during and after each reset is tabulated in the
*Itasca-SEQ interface* document, section "Resets".


Modes
-----

The block has two modes, ``func`` and ``shift``. In ``shift`` both
``scan_mode`` and ``scan_en`` are high, the clock root's count and the root
reset sequencer hold, and the clock muxes at the clock root put ``scan_clk``
on all four trees.

The clock root's two-bit count and the root reset sequencer are clocked from
the ``clk_w`` pin net, ahead of its mux, so they see ``clk_w`` in both modes.
While ``scan_mode`` is high they keep their values at every ``clk_w`` edge,
``rst_n`` is kept from the root sequencer's catch register, and the muxes
bypass the two divider gates. When ``scan_mode`` falls, the root sequencer
goes on from the state it held, and so does the count. If the divider ran when
``scan_mode`` rose, the count goes on from the value ``c`` it held, whatever
``rst_n`` did in shift. If ``rst_n`` fell before ``scan_mode`` rose, its fall
cleared the run permit and the divided clocks stay stopped until the
root sequencer drains. A fall in the ``clk_w`` low phase in which
``scan_mode`` rises clears the permit but reaches no root edge before the
root holds, so the root sequencer never runs for it and the clocks can stay
stopped, or restart a few edges after shift, with the domains not reset.
``rst_n`` is required after shift in any case, and it ends both. With the
divider running, the first ``clk_w`` edge
after the fall is a
``clk_m`` edge when ``c`` is even and a ``clk_i`` edge when ``c`` is 0, and
from there the count steps as usual, so the first ``clk_i`` edge comes
``(4 - c) mod 4`` and the first ``clk_m`` edge ``c mod 2`` ``clk_w`` edges
after the fall. Held for ``4k + 1`` edges, the divided clocks therefore come
back one ``clk_w`` cycle later than a free-running count would give.
``scan_mode`` must change only while ``clk_w`` and ``scan_clk`` are low, so
that no tree sees a short pulse. The run ``+test=both_resets`` holds the count
at each of its four values for ``4k + 1`` edges with ``scan_clk`` low and
checks the first ``clk_i_out_west`` and ``clk_m_out`` edges to the ``clk_w``
edge. There are 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chains 0 to 14 hold the flops of the ``clk_w``, ``clk_m`` and ``clk_i``
domains and are balanced in length, and chain 15 holds the ``hclk`` flops, so
no chain mixes ``hclk`` with the other domains. No chain ends on a
synchronizer's first stage. The clock root's count and the root reset
sequencer (50 flops, its catch register and run permit included) are not
scanned, nor is the domain sequencer's catch register, which resets
asynchronously. Stuck-at
tests therefore do not reach the logic that stops and starts the divided
clocks, a known weakness. SRAM chip enables are held low while ``scan_mode``
is high.
The clock-gate wrapper holds an ICGx1_ASAP7_75t_R cell, and the layout swaps
every one for the ICGx5_ASAP7_75t_SL cell of the same function before the tree
is built, and splits each gate of the core into copies at its registers
(section "Clock structure"). Every clock gate has its test enable on
``scan_en``, except the two in the clock root, which only make the divided
clocks and which the muxes bypass in shift mode. The state after shifting is
arbitrary, so both resets must be applied before the block returns to
functional use, ``rst_n`` after ``scan_mode`` has fallen, since the root
sequencer ignores ``rst_n`` in shift.

Only these two modes are timed, and which checks each keeps follows from the
cells' Liberty. The scan flops (SDFHx1 to SDFHx4) check D under the
conditions ``!SE * SI`` and ``!SE * !SI`` and SI under ``D * SE`` and
``!D * SE``, and the clock gate (ICGx5) checks ENA under ``!SE``. Each of these
pins has one more setup and hold check without a condition, whose table is the
larger of its conditional tables at every point, in every flavour and corner of
the kit. The timer turns off a conditional check whose condition the case
analysis makes false, and it keeps an unconditioned check beside conditional
ones while its variable ``sta_cond_default_arcs_enabled`` is 1. That is its
default, and the shift constraints set it so.

In ``func``, ``scan_en`` is low, so D keeps all its checks and SI its
unconditioned one. An SI pin selects nothing there, but its hold check stays,
because no path among ``clk_w``, ``clk_m`` and ``clk_i`` is declared false and
the chain hops need the same hold in shift anyway.

In ``shift``, ``scan_en`` is high, so SI keeps all its checks, and the chain
hops from each flop to the next on ``scan_clk`` are what the mode is for. D and
ENA keep only their unconditioned checks, on the functional logic between the
flops, clocked by ``scan_clk`` through the clock root's muxes and through every
clock gate, which its test enable holds open. No SE pin has a check in either
mode, since ``scan_en`` is a constant in both. On the layout of run r6 the
sign-off timed hold at FF in shift on 16,826 D pins, all 16,798 SI pins and
all 1,627 gate enables, and on no SE pin (the command's timing tables of that
mode and corner).

The D and ENA checks of the shift mode stand in for the capture pulse of a
stuck-at test. In a capture, ``scan_mode`` stays high and ``scan_en`` is low,
and one ``scan_clk`` edge makes every flop take its D input, which the last
shift edge launched through the functional logic, except behind a clock gate
whose enable is low. The
shift mode times those paths on the same clock and trees, with setup over the
scan period and hold on one edge. For D it uses the larger of the two tables
that SE low would select, and for ENA the same table.

No timed mode has ``scan_mode`` high with ``scan_en`` low, so a capture is
never timed as it runs. That is a known weakness of the block's test timing,
in three parts.

* The change of ``scan_en`` around the capture edge is not timed. It is a
  constant in both modes, so none of the SE pins of the 16,798 scan flops and
  1,627 clock gates in the layout of run r6 has a check, and the tester must
  let ``scan_en`` settle with ``scan_clk`` stopped (*Itasca-SEQ integration
  notes*, section "Scan").
* The stand-in rests on the timer's rule for unconditioned checks. A timer
  that drops them beside conditional ones, as this one does with the variable
  at 0, leaves D and ENA untimed in shift without any message.
* The gates are timed open. In shift each gate passes every edge, while in a
  capture it passes the edge only where its functional enable is high. A
  closed gate holds its registers, which removes paths and adds none, so no
  check should be missing, but this rests on reasoning, not on a timed mode.

Floorplan
=========

The outline is square and is sized from the cell area after scan replacement
and the macros' LEF outlines at a starting utilization of 53%. The plan's
estimate for eight units and the synthesis behind the latest layout at six
units (flow run p9 in the run records, 68,975 cells) compare as follows.

.. list-table:: Area (um2)
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Plan, 8 units
     - Current, 6 units
   * - Window macros, 16.72 x 84 um, 1,404.48 each
     - 11,235.84
     - 8,426.88
   * - 3 egress macros, 16.72 x 42 um, 702.24 each
     - 2,106.72
     - 2,106.72
   * - Standard cells, flops at the size of their scan twins
     - 11,000
     - 11,512
   * - Cells and macros
     - 24,343
     - 22,046
   * - Core at 53%
     - 45,930
     - 41,596
   * - Core side (um)
     - 214.3
     - 203.9

The plan's estimate put the core near 215 um for eight units. With every flop
counted at the size of its scan twin, the cells of that synthesis take
11,512 um2. The Liberty area of the macros must not be used, because the LEF
outline is what blocks placement. The floorplan script computes the core in
this way from the synthesized netlist, rounds it up to whole rows of 0.27 um
and adds a margin of 2.16 um (eight rows) on each side. The outline followed
each synthesis until RTL freeze, where the RTL as built gave 757 rows, a core
of 204.39 um and a die of 208.71 um square, and it has been fixed there since.
The removal of the gap-fill port's skid entry after freeze would have given
203.58 um, so the fixed outline now holds the cells at a little under 53%. At
``NUM_UNITS = 10`` the macros alone take 16,151 um2.

The placement follows the data flow from west to east. With ``C`` the core's
side, the regions below are in um from the core's south-west corner, with the
figures for a core of 204.12 um. The fixed core of 204.39 um moves the
regions measured from its north edge up by 0.27 um.

.. list-table:: Regions of the core
   :header-rows: 1
   :widths: 20 34 46

   * - Region
     - Extent
     - Contents
   * - West band
     - x 0 to the window field (31.8)
     - Five port register banks, ``gapfill`` at mid-height because it feeds
       every unit
   * - South window row
     - y 0 to 84
     - Ports 2 and 3 (units 2 and 3), one facing pair at the west end of the
       field, flush with the core's south edge
   * - Centre band
     - y 84 to ``C - 99.12`` (105.0)
     - Checkers, unit state and heads at the channel mouths, head-to-merge
       buses, clock root
   * - North window row
     - 84 um high, up to ``C - 15.12`` (105.0 to 189.0)
     - Ports 0 and 1 (units 0, 4, 1 and 5), two facing pairs
   * - North strip
     - the top 15.12 um (189.0 to 204.1)
     - AHB slave, register file, ``hclk`` tree
   * - East band
     - x from the window field (140.6) to ``C``
     - Merge at mid-height, egress macro column, egress output stage, gap
       queue and ``gapreq`` port in the south-east, which the south row
       leaves free

Each facing pair is a macro mirrored about the y axis (MY, pins east) and a
macro unrotated (R0, pins west) around a channel 15 um wide that holds both
units' slot and capture registers. A pair is 16.72 + 15 + 16.72 = 48.44 um wide,
and each pair holds the two units of one feed port (units ``p`` and ``p + 4``),
or at six units the single units of ports 2 and 3. The two pairs of a row stand
12 um apart, so the window field is 2 x 48.44 + 12 = 108.88 um wide, centred
between the core's west edge and the egress column (x 31.8 to 140.6). The rows
are in port order, ports 0 and 1 in the north and ports 2 and 3 in the south,
matching the feed pins, which run from ``feed0`` in the north to ``feed3`` in
the south. The north strip is 15.12 um (56 rows) high. A fence keeps every
cell out of a channel except the slot and capture registers of its pair and
the gates between them and the macro pins.

The egress macros form one column at mid-height, 15 um in from the east edge
(x ``C - 31.72`` to ``C - 15``, 172.4 to 189.1), unrotated with their pins
facing west toward the merge. The three macros stand 1.104 um apart, their
1.08 um halo rounded up to whole 48 nm M4 tracks, so the column is
3 x 42 + 2 x 1.104 = 128.2 um high (y 38.0 to 166.2). Abutted macros left two
M4 spacing violations at their touching pin corners that no reroute cleared
(see the run records). Their
obstructions stop at M4, so the output stage and the egress pins in the strip
along the east edge are reached over them on M5 to M7. A column against the
edge would cover the middle of the east edge where the egress pins belong, and
would put a ``clk_w`` sink far from the clock root.

Macros are placed on the manufacturing grid and on track by a script that
finds them by master name, with halos of 1 um.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 14 66 20

   * - Edge
     - Ports
     - Pins
   * - West
     - ``feed0``, ``feed1``, ``gapfill``, ``feed2``, ``feed3`` from north to
       south (166 each). ``gapfill`` is centred on the band between the window
       rows, ``feed0`` and ``feed1`` share the edge beside the north row and
       ``feed2`` and ``feed3`` the edge beside the south row, and
       ``clk_i_out_west`` stands at the north end of ``gapfill``
     - 831
   * - East
     - ``egress`` (166) beside the middle egress macro with ``clk_m_out`` at
       the north end of its band, ``gapreq`` (47) in the upper two thirds of
       the edge below the egress column with ``clk_i_out_east`` at its north
       end
     - 215
   * - North
     - AHB-Lite (86), ``hclk``, ``hresetn``, between the two north channels
     - 88
   * - South
     - ``clk_w``, ``rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en`` at the
       west end, ``scan_in`` and ``scan_out`` (16 each) in chain order over
       the parts of the edge that no window macro or channel on the core edge
       covers
     - 37

The floorplan script finds each band from the placed macros and the channel
regions in the database rather than from fixed offsets. The west edge is the
crowded one. Its pins use the horizontal layers M4 (48 nm track pitch) and M6
(64 nm), one pin per track, so a feed port takes about 16 um of M4 or 21 um of
M6. The integration notes give each group's span and layer on the routed
layout.

Spare cells
-----------

The layout carries spare gates and flops so that a later change of function
can be made in the metal layers alone. They come in 80 clusters of ten cells,
each cluster on one tie cell, so there are 800 spares, about 1% of the placed
cells. The kit has no mux, so an AO22 with a spare inverter on its select
serves as one. Drives are x1, the smallest outside the don't-use list, and x2
for the inverter, which a change often needs as a buffer. Every spare is RVT,
which keeps its leakage low. The counts and cells are set in the flow's
settings.

.. list-table:: Spare cells
   :header-rows: 1
   :widths: 14 34 16 16 20

   * - Kind
     - Cell
     - Per cluster
     - Count
     - Area (um2)
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - 2
     - 160
     - 9.33
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 160
     - 14.00
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 160
     - 14.00
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_R``
     - 1
     - 80
     - 9.33
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 80
     - 11.66
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - 80
     - 10.50
   * - ``flop``
     - ``DFFHQNx1_ASAP7_75t_R``
     - 1
     - 80
     - 23.33
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 80
     - 3.50
   * - All
     -
     - 11
     - 880
     - 95.64

The spares are placed in the clock step, right after the trees are built, and
are legalized among the placed cells there. Placed before the tree, they moved
the placement just enough that the tree builder made 951 buffers for the clock
where it makes 253 without them. The core is cut into
an 8 by 8 grid of tiles about 25.3 um wide. The keep-outs are the macros with
their halos and the channel fences, each widened by 1 um, and a tile counts as
open when at least a quarter of its points on a 2 um grid lie outside them.
Every open tile gets one cluster, and the clusters left over are shared out
among the open tiles in proportion to the registers placed in each. Inside a
tile the registers are sorted along their longer spread and
cut into equal slices, one per cluster, and each cluster goes to the open
point nearest the centroid of its slice. The gates of a cluster are set in one
row east of the tie cell and the flop just west of it, so legalization moves
them little. The tree builder therefore never sees a spare register. No spare
stands in a channel or a macro's halo.

Every input of a cluster's cells is held low by its tie cell (``TIELO``), and
every output is left open. The gates, tie cells and tie nets are dont_touch
from the moment they are placed, so that no repair removes, sizes or buffers
them. The flops are not, because the tree
builder stops at a dont_touch register. With clock and data tied low a spare
flop starts and ends no timing path, so repair leaves it alone, and its clock
pin is on the tie net rather than on any clock net.

A spare is named ``spare_<kind>_<n>``, numbered from 0 for each kind in
cluster order, and the tie cell and net of cluster ``n`` are ``spare_tie_<n>``
and ``spare_tie_net_<n>``. A frozen comparison can therefore list them all as
``spare_*``. The utilization, SLVT and floorplan checks leave the spares out
and say how many they left out, and ``make check-spares`` finds every spare of
the settings in the final DEF, placed, tied and with its output open.

A change takes the spare nearest the logic that it alters. Its inputs come off
the tie net and join their new nets, the inputs that it does not use stay
tied, and its output is wired to its loads. For a spare flop, ``CLK`` comes off
the tie net and joins the nearest leaf net of the tree of the wanted clock,
that is, the net of a leaf buffer or clock gate copy that already clocks
registers of that clock beside the spare. The leaf then has one more load, so
the change is checked again with extracted parasitics for that leaf's
insertion and skew and for setup and hold of the new paths at both corners.
A spare flop has no scan input and stays out of the chains, so the change
notes the register that scan does not reach.


Clock structure
===============

The ``clk_w`` pin sits at the south-west corner, but the macros and the merge
are far from it. The clock root (``u_clock_root``) therefore stands at the
centroid of the registers of ``clk_w``, ``clk_m`` and ``clk_i``, which run r6
puts at (106.75, 93.08) um, 2.4 um east and 11.3 um south of the die centre. A
``clk_w`` trunk of two SLVT inverters (INVx11) joins the pin to the root, one
beside the pin and one at the root, with 192 um of wire on M6 and M7 between
them. The wire runs only east and north through free space, so it is as short
as any route along the two axes. ``scan_clk`` runs beside it in the same way.
Before it builds a trunk, the clock step removes the buffers and inverter
pairs that placement's repair put on the pin's net and connects their loads to
the pin. The trunk runs at the default width, because the router tapers a
trunk wire of a wider rule to the default width (DEF keyword TAPER; a rule of
twice the width and spacing in runs r1 and r2). On the routed layout of run
r6, with extracted parasitics, the trunk takes 92.6 ps late and 73.5 ps early
at SS from the pin to the root mux, and 75.8 and 61.4 ps at FF, against the
125 ps of the budget below.

The clock step finds the macros (with their halo) and the channel fences in
the database and places the trunk and root cells by query, 2 um clear of them.
The trunk cells are legalized before any other clock cell and then fixed, and
the step stops if one moves more than 1 um (0.11 and 0.34 um in run r6). The
root holds the clock gates for ``clk_m`` and ``clk_i`` and the scan clock
muxes ``u_mux_w``, ``u_mux_m`` and ``u_mux_i``, all in SLVT and all within 2
um of the root inverter. The root's registers, the two-bit count and the root
reset sequencer, 50 flops with their logic, stand in a cluster 4 um south of
the root inverter. They take their clock from the root net through one BUFx12f
of their own, so that they do not load the root inverter, and the flops are
SLVT too. The clock step finds them as the flops on the root net, not by name.
The domain sequencer's catch register stands in the same cluster, so that both
catch registers take ``rst_n`` at one place. The fourth mux, ``u_mux_h``,
stands with the ``hclk`` tree, which is local to the north strip. ``clk_m``
and ``clk_i`` are defined at the outputs of their muxes.

The trees are built from the clock sources with a skew bound of 40 ps and a
slew limit of 60 ps, and without regard to the data paths. The tree builder
uses BUFx12f and BUFx16f only (238 buffers in run r6).
Every clock gate of the core is split into copies that share its clock, enable
and test enable. Each copy drives at most 12 of the gate's registers within 24
um of their centroid and stands at the nearest place outside macros and fences.
A copy is an ICGx5 in SLVT, which has the input load of an ICGx2 and drives its
registers without a buffer, so its clock pin sits at the level of a leaf buffer
and it captures its enable at about the time its registers capture their data.
Wider groups of 24 within 40 um, as in runs r1 to r3, gave 850 copies, and the
tree put a buffer below 15 of them, which took their clock pins about 20 ps
earlier still. In run r6 the 100 clock gates of the core become 1,625, and with
the two at the root the layout holds 1,627. The tree puts no buffer below any
of them.

The tree builder leaves some copies with their registers well ahead of the
rest of their clock, and a copy's clock pin is a gate stage ahead of its
registers, so an enable launched by a late register of another clock met such
a copy up to 95 ps early with OCV at SS in run r2. After the tree, the clock
step therefore finds the copies whose enable comes from a register of another
clock and puts BUFx2 buffers of about 15 ps ahead of their clock pins until
the worst enable pair, taken late at SS, is within 35 ps, as long as the
copy's registers stay within half a buffer of the latest register of the three
trees. In run r6 that took 29 buffers on 29 of the 214 such copies, and the
worst enable pair went from -60.6 to -34.3 ps on the tree step's estimate. The
forwarded clocks are then tuned towards their port registers' mean at SS, each
by moving its port buffer up the tree or by a small buffer ahead of it, until
the pin is within 5 ps of that mean. A step that would leave the pin further
from the mean is undone, since a level up can add more wire than it saves and
a delay buffer can overshoot, so a pin can end more than 5 ps from the mean
(-7.4 to +5.6 ps on the tree step's estimate in run r6).

Each forwarded clock has a BUFx12f of its own beside its pin, within 4 um of
it, and the tree reaches that buffer as a sink. Trunk, root, muxes, gates and
tree buffers are SLVT cells and count in the SLVT share (at most 35% of cells).

.. list-table:: Insertion delay at the slow corner (ps)
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - ``clk_w``
     - ``clk_m``, ``clk_i``
   * - Pin to clock root (trunk)
     - 125
     - 125
   * - Mux, and clock gate for the divided clocks
     - 20
     - 60
   * - Tree from the root to the farthest sink
     - 155
     - 155
   * - Target
     - 300
     - 340
   * - Limit
     - 350
     - 420
   * - Margin
     - 50
     - 80

The table is the plan's budget. In it the divided clocks lag ``clk_w`` by
about 40 ps at the root, the delay of their clock gate. We do not pad
``clk_w`` to match, because a full matching
delay would put that delay into ``clk_w``'s 350 ps as well, and one estimate
of that path came to 371 ps in RVT before any fanout level. At a crossing the
lag adds to the difference between the two trees, and the trees' own skew
bound of 40 ps leaves the rest of the 80 ps for it. CRPR removes the shared
trunk, so only the trees count at crossings, and the clock report lists every
crossing pair.

Built from the sources, the tree builder balances the three trees against one
another rather than keeping ``clk_w`` early, and every limit is met that way,
so nothing was forced. Our clock report gives the following on the routed
layout of run r6 with extracted parasitics. Insertion is the late arrival at
each sink from the ``clk_w`` pin with the OCV derate, since the limits are
stated with OCV. Skew is judged pair by pair, for every timed pair of
registers within a clock and across clocks, as the timer's setup and hold
checks see it. The setup side of a pair is the early arrival at the capture
register less the late arrival at the launch register, plus the common path
pessimism (the late less the early arrival at the last pin the two clock paths
share), and the hold side is the late capture arrival less the early launch
arrival, less that pessimism. The setup side must not fall below -80 ps and
the hold side must not rise above +80 ps.

.. list-table:: Measured insertion and skew within each clock (ps, run r6)
   :header-rows: 1
   :widths: 14 10 12 12 22 22 8

   * - Clock
     - Sinks
     - Mean at SS
     - Latest at SS
     - Setup and hold side at SS
     - Setup and hold side at FF
     - Limit
   * - ``clk_w``
     - 2,869
     - 313.0
     - 333.8
     - -74.3, +50.0
     - -51.3, +35.5
     - 350
   * - ``clk_m``
     - 12,327
     - 314.0
     - 343.3
     - -66.2, +48.6
     - -47.4, +38.8
     - 420
   * - ``clk_i``
     - 1,541
     - 319.7
     - 331.1
     - -50.1, +47.7
     - -37.3, +32.4
     - 420

``clk_w`` has the least insertion margin, 16.2 ps on its 350 ps, at a
window's ``sram_wdata`` register. The worst setup side within every clock ends
at a clock gate's enable, because a gate's clock pin is one gate stage ahead
of its registers and the clock step balances only enables from another clock.
Every pair within a clock stays at least 5 ps inside the limit at both
corners. The closest, -74.3 ps at SS in ``clk_w``, runs from the
``data_write`` register of unit 3's window to the enable of that window's
data gate. The gate's clock pin is 58 ps
ahead of the launch register on late arrivals, and the derates on the paths
below the shared buffer add 16 ps. No pair within a clock comes within 28 ps of
the limit at FF.

Every pair into the clock root starts at a register of the root, since the
divider's run control comes from the root's own reset sequencer, and the clock
report judges it like any other pair within ``clk_w``. In run r6 the 386
pairs into the root lie within -36.1 and +3.0 ps at SS.

A pair that ends at a clock gate's enable counts as a register pair, because
the gate's latch captures the enable at the gate's clock pin. Of the 189,425
register pairs that cross among the three clocks in run r6, 1,458 end at a
gate enable, and none passes the limit of 80 ps on either side at either
corner. Since the window's data gate takes its enable from a ``clk_w``
register, no crossing into ``clk_w`` ends at a gate enable.

.. list-table:: Crossing skew in run r6 (ps, worst setup side and worst hold side)
   :header-rows: 1
   :widths: 22 14 16 24 24

   * - Launch to capture
     - Pairs
     - At gate enables
     - At SS
     - At FF
   * - ``clk_w`` to ``clk_m``
     - 5,270
     - 0
     - -63.3, +53.3
     - -43.9, +39.6
   * - ``clk_w`` to ``clk_i``
     - 25
     - 8
     - -54.4, +50.2
     - -25.9, +40.7
   * - ``clk_m`` to ``clk_w``
     - 1,552
     - 0
     - -57.4, +55.1
     - -41.0, +37.0
   * - ``clk_m`` to ``clk_i``
     - 258
     - 186
     - -69.2, +52.1
     - -42.5, +39.1
   * - ``clk_i`` to ``clk_w``
     - 838
     - 0
     - -62.7, +62.5
     - -47.1, +40.3
   * - ``clk_i`` to ``clk_m``
     - 181,482
     - 1,264
     - -64.6, +66.0
     - -54.9, +40.8

Every crossing pair stays at least 10 ps inside the limit at both corners.
The worst setup side, -69.2 ps at SS, runs from ``feed_consume[2]`` to a copy
of the main gate of feed port 2, which the clock step left without a delay
buffer, because on the tree step's estimate of late arrivals it was within its
35 ps aim. On the routed layout their late arrivals differ by 40 ps, and the
derates on paths that share only the trunk (18.9 ps of pessimism removed) add
29 ps. The worst hold side, +66.0 ps at SS, runs from a ``main_seq`` register
of feed port 3 to the ``held_seq`` register of unit 3 that stores it. The
``held_seq`` registers are among the latest of ``clk_m``, so the capture comes
34 ps after the launch on late arrivals, and the derates add 32 ps.

Without the balancing of the gate copies, on the layout of run r2, the same
report finds 26 pairs below -80 ps on the setup side at SS, all into gate
enables, the worst -94.9 ps from ``feed_consume[3]`` on ``clk_m`` to the
enable of the main gate of feed port 3 on ``clk_i``.

In run r6 the forwarded clocks reach their pins -11.0 to -4.9 ps at SS, and
-8.9 to -4.3 ps at FF, from the mean arrival at the registers of the ports
they time, so every pin's edge comes before that mean. Midway between the
derates their high pulse is 399.9 to 405.0 ps at SS and 397.8 to 399.8 ps at
FF.
The *Itasca-SEQ integration notes*, section "Clocks", give the figures per
pin.

A crossing from ``clk_m`` or ``clk_i`` to ``clk_w`` has 800 ps. Less 24 ps of
setup uncertainty and up to 80 ps of skew, about 700 ps remain for
clock-to-output, logic and setup, and the crossings are planned register to
register with at most a mux between. A path launched by ``clk_w`` into a
``clk_m`` or ``clk_i`` register also has 800 ps, because the ``clk_w`` edge
just before the divided edge launches it, so the read data of the window and
egress macros pass from their ``clk_w`` capture registers into ``clk_m``
registers with at most a mux between. In that direction the divided clock
arrives up to 80 ps late at hold, which the hold repair covers with a buffer
or two on those paths.

The window macros' clock pins are taken off the tree before it is built and
then driven by a buffer of their own at each macro, tuned to arrive about 20
ps ahead of their slot registers. The macro's hold time of 50 ps against a
slot register's clock-to-output and 8 ps hold uncertainty would otherwise miss
by about 13 ps on each of the 1,050 macro input pins (138 on each window
macro, 74 on each egress macro), and padding them at five buffers a pin would
cost about 5,250 cells. In run r6 the clock step's
estimate of late arrivals at SS puts the window macros' clocks 12.6 to 25.6
ps and the egress macros' 20.4 to 28.3 ps ahead of their slot registers. The
hold repair pads whatever the lead leaves short. In run r6 the flow's worst
hold slack at FF is +14.1 ps at the finish stage, and the sign-off gives
+13.5 ps in the functional mode and +13.5 ps in shift at FF. The early clock
costs the write path its lead and gives the read path the same.

The read path runs within ``clk_w``. From the macro's clock, 218 ps of access,
the wire across the channel and the capture register's setup leave roughly
450 ps of the 800 ps period. The macro figures come from a typical-corner model
only, which the constraints derate by 10% rather than the cells' 5%, so the
read and hold margins stated here are estimates.

Our own clock report gives, at SS and FF, the insertion and skew of each
clock, each forwarded clock against its port registers, and the skew of every
register pair that crosses among ``clk_w``, ``clk_m`` and ``clk_i``, gate
enables included.


Power
=====

The grid uses M1 and M2 rails, M5 straps at a 5.4 um pitch, M6 straps at
10.8 um, and M7 straps at 10.8 um that carry the block's supply pins. Each SRAM
brings its supplies as M4 bars, and M5 straps over the macro take them up to
the M6 straps. Signal routing stays on M1 to M7.

Each level of the grid is sized from the drop it causes and the tracks it
takes from the router. The budget is 3% of 0.7 V, 21 mV per rail. On the
workload the block takes about 73 mW, 104 mA, of which about 86 mA feed the
macros and 18 mA the cells. Spread over the cells, that current drops well
under a millivolt on any level. The worst drop is local, at a strong cell such
as a clock buffer, whose current runs along the M1 and M2 rails (28 ohm/um
together) to the nearest M5 strap. Between straps p apart a cell sees at most
I x 28 ohm/um x p / 4, but beside a macro a row can end just past a strap that
it does not reach, and then the drop is up to I x 28 ohm/um x p. For the
strongest leaf buffer (BUFx16f, about 75 uA on the workload) and p = 5.4 um
that is 11 mV, half the budget, so M5 keeps its 5.4 um pitch with 0.12 um
straps, which take 7% of its tracks; M5 has tracks to spare (23% used at global
route). M6 is the layer the router needs most (41% used, and most of the
congested edges), and it only carries current from the M5 straps up to M7, so it
has a strap pair every 10.8 um, which takes 7.7% of its tracks rather than 15%.
On one placement, doubling the M6 pitch raised our own analysis of the worst
drop by 0.03 to 0.13 points. M7 keeps 0.544 um straps every 10.8 um (12% of its
tracks), because they are the block's pins. On the layout of back-end run h7 in
the run records the sign-off ``ir`` check gives 0.88% on VDD and 1.44% (10 mV)
on VSS, at a BUFx16f leaf buffer in the gap between the north window pairs,
whose rail reaches a strap only 4.5 um to the east. On the release layout
(run r6) it gives 1.40% (9.8 mV) on VDD and 1.49% (10.4 mV) on VSS, both at
buffers of the clock tree.

Static IR drop is held to 3% of the supply per rail at the block's own supply
pins. The analysis adds 4 mW for each window macro and 1.5 mW for each egress
macro to the power of the workload run, 28.5 mW of macro power for six
units. The macros are the largest loads and sit in the window field, and the
strap pitch is tightened there first if the drop exceeds the limit. Cell power
comes from the workload's activity. On run r6 the sign-off power check gives
76.1 mW at TT on the workload. The block sits
inside the chip's grid, and the chip's drop to the block's pins adds to the
block's own.


Verification plan
=================

The specification and a SystemVerilog reference model come before the RTL.
The testbench is self-checking against the model and is written by someone
other than the RTL's author. It drives every port as a neighbour would, on the
forwarded clocks, answers gap requests from an archive of every record it
published, and checks every output transfer and the registers through AHB.

The reference model follows `Sequence rules`_ and `Merge and hold rule`_ at
transaction level. It predicts what the ports show, and where the outcome
depends on timing inside the block it accepts each outcome that the rules
allow.

* Each unit's egress stream is a contiguous run of records and markers from
  its first record, and every record equals its first stored copy. Markers
  have a count of at least one, start at the next expected sequence, carry the
  last released timestamp, never come two in a row, and start at a sequence
  that was requested before. The one exception is a ``GAP_TIMEOUT`` of 6 or
  less with a run long enough that its skip comes while the walker is still
  crossing it, which the directed walk case of ``+test=gaps`` sets up.
* A marker must not leave before ``GAP_TIMEOUT`` cycles, the smallest value in
  force, after the earliest time its wait could have begun, and it may not skip
  a record that was stored 14 cycles before that point.
* Gap requests have a count of 1 to 256, come from a synchronized unit, never
  overlap the unit's previous request, never reach its highest seen sequence,
  and never cover a record that was stored 14 cycles before the run could have
  been found. The directed cases check their exact contents.
* The merge order is checked where the rules decide it with a margin of 14
  cycles. A record is an error if it leaves while another unit's older record
  (or equal, of a lower unit) had been stored 14 cycles before the record's
  earliest pick time, or if its timestamp is not below the ``L`` of a unit that
  surely waits, unless that unit's marker follows within three transfers. The
  directed merge cases check the exact order.
* The counters, ``UNIT_EXPECTED`` and ``UNIT_STATE`` are compared once traffic
  has drained, exactly where the model is sure and as a range otherwise, and
  the six drop counters must add up exactly.

Every run also checks that no feed or gap-fill handshake, gap request or
egress transfer happens from the fall of ``rst_n`` until 32 ``clk_w`` edges
after the clocks restart, that no forwarded clock rises from the fall until
all three restart together 45 ``clk_w`` edges after ``rst_n`` rises, that
ready and valid fall once, together, with the clocks stopped and are all low
before the first edge after the restart, that ready and valid change only at
their own clock's rising edge or while it is stopped, at least a ``clk_w``
period from the edges on either side, that an offered gap request or egress
record keeps its valid and data until taken, that no control output is
unknown once the resets have acted, and that every AHB error has the two-cycle
form and every wait ends. Every run begins with the power-up case of the
*Itasca-SEQ interface* document, section "End of each reset", the first
accesses after ``hresetn`` with ``rst_n`` still low.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it covers
   * - ``+test=workload``
     - One record every second ``clk_i`` cycle on each feed port with
       ``egress_ready`` high, 2,100 records per port and unit pair, sequence
       wrap on two units, no gap request allowed. Prints
       ``FIGURE egress_per_kcycle N`` (at least 995) and gives the activity
       for power
   * - ``+test=latency``
     - 64 single in-sequence records on idle feeds and one in-sequence
       gap-fill record per unit. Prints ``FIGURE idle_latency_cycles N`` (at
       most 14)
   * - ``+test=gaps``
     - Exact gap requests and fills, the held record over an empty window (R1),
       gap-fill arrival swept over 26 ``clk_m`` cycles around an expiry with
       both outcomes required and ``seq + 256`` after it (R2), a full gap
       queue that loses no request (R13), a gap-fill record beyond ``H`` in
       the beat of the unit's next multicast record, the two waiting runs
       that ``E`` passes in `Gap requests`_ (R25), and the one late copy that
       rule 5 accepts (R26). For that case the rise of ``gapreq_ready`` is
       swept over ten ``clk_i`` cycles behind a full queue, with and without
       unit 0's older record. The queue must take the run at the very edge
       that releases its first sequence in exactly one round, and each request
       must be exact, go out once and have its answer counted ``CNT_LATE``,
       with egress order exact. A skip with ``GAP_TIMEOUT`` at 5 comes while
       the walker still crosses the skipped run, and the one request that
       follows must be exact (R25)
   * - ``+test=timeouts``
     - Marker timing, a timeout that restarts for each wait, ``GAP_TIMEOUT``
       shortened and lengthened during a wait, a skip of 127, skip targets on
       every position of a bitmap group in every unit, a skip put against
       every step of the request walk (40 rounds on both ``clk_m`` phases)
       with exact requests, the marker's timestamp, the waiting bit, and the
       hold during a wait
   * - ``+test=merge``
     - Exact order for R4, ties, the record held at the port behind a wait
       (R15), a head picked while a later record of its unit is held at the
       port behind a missing one, in four rounds behind another unit's wait
       so that the pick lands on both kinds of edge (R15), the model's
       counterexamples swept over the delay of a unit's
       next record, a wait opened by a store at 16 offsets in a stream of
       other units (R21), with the pick edges of rules 1 and 2 of
       `Merge and hold rule`_ checked, and 42 records that must leave in 42
       cycles while an idle unit's next record arrives at its pick edge, so
       that the look-ahead flag is exact
   * - ``+test=backpressure``
     - Egress stopped and released, ready at 55% with workload traffic, and
       201 records draining behind one gap at one record per cycle (R6, prints
       ``FIGURE drain_per_kcycle N``)
   * - ``+test=core_reset``
     - ``rst_n`` alone mid-traffic with a non-default configuration, core
       accesses during the reset, a ``rst_n`` pulse of 0.32 ns between two
       ``clk_w`` edges mid-traffic (R20), and the end of ``rst_n`` at the
       ports. Three releases at one phase of ``clk_w`` and ``hclk`` find the
       ``hclk`` edge at which ``CORE_RUNNING`` is set and put a core read at
       that edge (ERROR) and at the next (OKAY), and a record offered on every
       port from the first ``clk_i`` cycle must be taken at the one edge at
       which all ready outputs rise. Eight ``rst_n`` falls with every port
       busy, at each ``clk_w`` position of the beat, must each meet a
       transfer offered on both sides that does not complete, and close the
       ports with the clocks stopped (R17, R84). Then ``STATUS`` is read at
       every ``hclk`` edge across a 100 ns ``rst_n`` pulse, 25 rounds at
       phases 0.2 ns apart against ``hclk``, and no read may show
       ``CORE_RUNNING`` with ``CORE_RESET``, the values coming as 1, 4, 0, 1
       (R85). That case also runs alone as ``+test=status_fall``
   * - ``+test=bus_reset``
     - ``hresetn`` alone mid-traffic, egress compared transfer by transfer and
       cycle by cycle with an undisturbed run, the first access at the third
       ``hclk`` edge, and ``hresetn`` during a configuration write (R16).
       Then ``hresetn`` falls before each of the ten edges after an access's
       address phase, for a ``GAP_TIMEOUT`` write followed at once by a
       counter read with noise on ``hwdata``, and for a ``UNIT_ENABLE`` write
       followed by a ``GAP_TIMEOUT`` write, and after the read-back each
       register must hold a value that was written and every unit must pass
       records (R86). That case also runs alone as ``+test=bus_reset_start``
   * - ``+test=both_resets``
     - Both resets low with ``hresetn`` released first, ``rst_n`` pulses
       during the read-back, ``rst_n`` during a configuration write (R14),
       and scan mode. Shift mode holds the divider count at each of its four
       values for ``4k + 1`` ``clk_w`` edges, and the first ``clk_i`` and
       ``clk_m`` edges after it must come at the picosecond the count gives.
       Both resets then precede functional use, and every unit passes
       records again
   * - ``+test=config``
     - Register map, reset values and error responses, marker-type and
       foreign records on every port with ready on the beat after each, the
       gap-fill port included (R8), ``E`` and ``E + 256`` in one window
       address (R7), every drop counter, a same-beat multicast and gap-fill
       pair, disable and enable of a waiting unit, and a timeout change
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Constrained random traffic with loss, late resends, unrecoverable
       records, duplicates, foreign and marker-type records, gap-fill after
       random delays, ``gapreq_ready`` and ``egress_ready`` stalls, and
       sequence wrap

These are the twelve runs, about 6 s together. Besides the checks above, every
run holds each gap request to the rules of `Gap requests`_, and, while
``egress_ready`` has stayed high, holds each pick to rules 1 and 2 of
`Merge and hold rule`_ at its exact edge. It requires a pick at every
``clk_m`` edge at which a head is surely eligible and nothing masks the edge.
For that the model follows each unit's head, prefetch reads and look-ahead
flag as `Prefetch depth`_ and `Merge and hold rule`_ time them, while the
unit's records arrive in order, and it also counts a unit that is idle or
holds a gap-free run from ``E`` once nothing has happened for 14 cycles. In
the twelve runs of sign-off run r6 it judged 20,496 such edges, all 16,800 of
the workload run among them.
The testbench does not check the exact cycle of a pick where a unit is not
followed (from a record that may open a wait, across skips, markers, sync and
enable changes, behind a held or out-of-order record, and after
``egress_ready`` first falls), the choice among late, duplicate and ahead for a
record that arrives within reach of a skip (only the sums and ranges), the
exact requests in random traffic, the gap queue's depth and arbitration order,
throughput other than the workload and drain figures, the scan chains (a
separate shift simulation of the routed netlist covers them), other unit
counts, AHB accesses at the first two ``hclk`` edges after ``hresetn``, and
enable changes while the affected unit's records are at the ports.

The RTL simulation starts from zeros, so the runs above meet the power-up case
only with the core's acknowledge at 0. With the acknowledge at 1 the case
needs a start state that no port sequence reaches after a reset, and setting
it means reaching inside the design, which the sign-off testbench must not
do. A build that defines ``POWER_UP_ACKNOWLEDGE`` therefore sets the
acknowledge to 1 and the root reset sequencer's thermometer full at time 0 in
``+test=both_resets`` alone, fails if the first access does not find the
acknowledge at 1 in ``hclk`` with the core in reset, and then requires the
same single outcome. The root thermometer full keeps the divided clocks
stopped while ``rst_n`` is low, and the domain sequencer fills on its own
within the 64 ``clk_w`` cycles before the first access. It runs as ``make
power-up`` in CI, in the project's simulator, and not at sign-off.

``make power-up-random`` starts eight runs from power-up states that the
simulator draws over the whole design, with ``rst_n`` low, ``clk_w`` stopped
until 0.8 ns and every neighbour offering from power-up. It requires no
forwarded clock edge while ``rst_n`` is low, the common restart 45 edges
after the release with ready and valid low before it, no transfer before the
ports open, and then the usual run (R84). Its build and that of ``make
reset-offset`` also define ``PORT_GATE_CHECK``, which checks at every change
of ``ports_open`` that the divided clocks have been stopped for two edges or
that every register behind the AND is low, the condition of the port gate's
multicycle path. A zero-delay simulation never
splits an ``hclk`` edge between two cones, so ``make hreset-split`` runs
``+test=bus_reset_start`` on a copy of the RTL in which the request and the
command data see the fall of the synchronized ``hclk`` reset an edge after
the rest of the slave, and requires at least two such split edges with only
written values in the core (R86). Both run in CI.

In RTL the two reset sequencers see the same ``clk_w`` edge, so the runs
above never meet the case in which their synchronized levels change a cycle
apart. ``make reset-offset`` covers it. It runs ``+test=core_reset`` and
``+test=both_resets`` on copies of the RTL whose root sequencer passes its
level through one synchronizer stage more or one fewer, with a monitor in the
reset controller. The monitor requires the counts of the reset table for
each offset (gates closed at the first ``clk_w`` edge after the fall and
kept closed until the domain resets assert 16 cycles after it, and domains
releasing 24, 24 or 28 cycles after the gates open), the three domain resets
released together on a ``clk_i`` edge, and the ports enabled seven cycles
later. The testbench's own checks cannot see a release that misses
that edge, so the monitor is the only check of it. It runs in CI.

The sign-off's faults check plants twelve faults, each undoing one RTL fix of
the design review or bypassing one synchronizer, and requires the named run
of the testbench, or the crossings check for the synchronizer, to fail on
each. All twelve are caught in run r6. The run records list
them in the record planted-faults.

Two small Murphi models check sequence recovery and the merge hold, because
they are the ordering and replay rules of a link protocol. The message model
takes every order in which records, requests and expiries can meet, and the
pipeline model follows the checker, head and merge cycle by cycle. Both run
under ``make model``, in CI. Their sizes, what they leave out, their
results and the broken variants that must fail are in the *Protocol models*
document, and each counterexample there is replayed through the ports by a
directed case of the testbench.

The models settled several points that the plan left open. The table shows
what they settled and how the design follows it.

.. list-table:: Model decisions and the design
   :header-rows: 1
   :widths: 38 62

   * - Point the models settled
     - In the design
   * - ``R`` steps over stored records, so a stored record is never requested
     - As in the message model, which follows the walker of `Gap requests`_
       and reads the bitmap by address as the design does
   * - A run that waits for the gap queue can come to cover a record stored
       after the run was found, whose gap-fill copy is then a duplicate
     - As in the models
   * - A waiting run that ``E`` passes is withdrawn and ``R`` is set to ``E``
     - As in the models (rule 5 of `Gap requests`_). The message model found
       the fault in an earlier design that raised ``R`` only after a skip or
       a sync
   * - ``E`` moves at the pick, and valid bits stay set while a record is read
       or in the prefetch
     - As in the models
   * - Eligibility is computed for the record that the head will present in
       the next cycle
     - As in the models
   * - Markers take part in the merge with ``L`` as their timestamp, obey the
       hold rule and can set the mask
     - As in the models
   * - A skip and a store in the same cycle resolve in favour of the skip, and
       the store counts as late
     - They never meet, because stores happen at mid-beat edges and skips at
       beat edges. A record classified after a skip that passed it is late,
       which is the same outcome
   * - The hold rule, the look-ahead flag and the block after a wait opened by
       a store
     - As in the pipeline model, which checks rule 3 of
       `Merge and hold rule`_ with the design's own hold logic, idle units
       included

The pipeline model counts a wait from the store edge, with one more checker
stage than the design, and the message model leaves out the one late copy that
rule 5 of `Gap requests`_ accepts, because in that model a release and the
queue taking a request are separate steps. What else the models leave out is
listed in the *Protocol models* document.

Each finding of the design review has a test or run, listed in the
*Itasca-SEQ design review* document. Sign-off adds gate-level runs of the same
testbench, coverage, mutants, equivalence, timing in both modes at the slow and
fast corners, the port budgets, and the layout checks. Our own scripts cover a
scan shift simulation through every chain, a short four-state simulation in
which no control output is unknown after reset, the reset sequencers a cycle
apart, the clock report, the SLVT share and the floorplan checks.


RTL freeze
==========

The RTL was frozen at the version that sign-off runs s2 and s3 were built
from. The freeze fixed the outline as a square die of 208.71 um with a core of
204.39 um, sized at 53% starting utilization from the scan-replaced cell area
and the macros' LEF area, and the outline stays as fixed. An RTL change after
the freeze needs a reason from a report, a review or a failing test, named with
the change. Each change made since has a design review finding as its reason,
and the release record, *Releases and their sign-off runs*, lists them with
their commits.
