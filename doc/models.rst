Protocol models
===============

Sequence recovery and the merge hold are the ordering and replay rules of the
block, so two small Murphi models check them. The message model treats each
rule as an atomic step between messages, so it explores every order in which
records, requests and expiries can meet. The pipeline model follows the
checker, head and merge cycle by cycle with their registers, so it finds the
races that only a clock edge can create. Both are checked by Rumur, which
explores every reachable state and also proves that the traffic can always
drain, which covers deadlock.

Message model
-------------

``model/messages.m`` has two units on one feed port, a window of two, a
sequence space of 16 and a stream of five records per unit that starts at 14,
so that sequence numbers wrap. The venue sends each record in order on the
port or loses it, and the units interleave freely. The TCP engine answers each
requested sequence or finds it unavailable. The gap queue holds one request
and refuses while it is full. The first record synchronizes its unit. A
timeout can expire at any time while a unit waits.

Each record is classified as stored, held at the port, late or duplicate, and
a message that the unit's state cannot explain is an error. A multicast record
that arrives late or as a duplicate is one such message, and so is a gap-fill
record that is ahead of the window or is for an unsynchronized unit. The
model checks the following.

- Records of a unit are released in sequence order, and each is the record
  stored for that sequence.
- A loss is marked by exactly one marker, which starts at the next sequence,
  skips no stored record and is followed by the record at its end.
- Every sequence below the request pointer has been requested, has arrived or
  waits at the port, and no sequence is requested twice.
- From every state, all traffic can drain.

Pipeline model
--------------

``model/pipeline.m`` runs one rule firing per clk_m cycle. The cycle's free
inputs are the venue's action on one feed port, the TCP engine's action and
the expiry of one waiting unit's timeout. Per unit it has the feed port
register, the checker write stages for multicast and gap-fill records, the
shared unit state (E, the valid bitmap, the window data, H, R and the last
released timestamp), the read stage, a two-entry prefetch and the marker
register. The merge keeps the last pick and the look-ahead mask. Two units sit
on their own feed ports, with three records each after a synchronizing record
that is already released at timestamp 0. Timestamps are 0 and 1.

The model runs twice. A window of four is the smallest in which a record can
be stored two ahead of a missing one (design review finding R4). A window of
two lets a record be held at the port behind a missing one within three
records, which a window of four would need five records for, and that run
does not finish in five minutes.

Besides order and data, the pipeline model checks the hold rule. When the
merge picks a record, every other unit whose head is empty and which had seen
a record at or after its E at the start of the previous cycle must have a last
released timestamp above the picked one. The previous cycle is the freshest
information that a registered eligibility can carry.

What the models leave out
-------------------------

- clk_i pacing of the ports and the clk_w slots of the window macro. A port
  can deliver in any clk_m cycle, and a window write and its valid bit take
  effect in the same cycle. This relies on the write slots of a beat preceding
  its read slots.
- The two checker stages, which the model folds into one register between the
  port and the write.
- Unit enable and disable, configuration changes, resets, counters, foreign
  records, inbound markers and egress backpressure.
- The timeout counter. Expiry is a free event during a wait.
- Full sizes. The gap queue holds one request instead of 16, and the prefetch
  holds two records instead of six.

Rules the models fixed
----------------------

The models settled the following points, which the specification states.

- The request pointer R steps past the highest seen sequence H once the record
  at H is stored. Without this, a unit that stores 0 and then 1 before it
  releases 0 would request 0 again.
- A request covers R to min(H, E + 256) - 1. When a second record arrives for
  a unit before the first run is posted, the run includes that record, and its
  gap-fill copy is dropped as a duplicate.
- A unit holds the merge back while its head is empty and it has seen a record
  at or after E, wherever that record is (port register, checker, window or
  read). Only an idle unit holds nothing back.
- The look-ahead flag is set when, after the head's pick, the head would be
  empty while the unit has seen a record beyond the picked one. It covers the
  next record being read or still on its way from the port, and marker picks.
- The eligibility of a head is computed for the record that the head will
  present in the next cycle, so a unit picked twice in a row is checked against
  its new record.
- A skip and a store in the same cycle resolve in favour of the skip, and the
  store counts as late. This can drop a multicast record in its write stage
  when the skip goes to a record held at the port beyond it. The marker covers
  it.

Results
-------

``make model`` builds and runs the three checks. A run that reports an error,
leaves a cover unreached, crashes or runs past five minutes fails.

================  ======  ======  ===========  =========  =======
Run               Window  Stream  States       Time (s)   Result
================  ======  ======  ===========  =========  =======
messages          2       5       4,191,768    147        pass
pipeline          4       3       1,488,492    179        pass
pipeline_window2  2       3       1,640,766    217        pass
================  ======  ======  ===========  =========  =======

Times are with two threads and include the drain proof.

Broken variants
---------------

``make model-faults`` breaks one rule at a time by a substitution in a copy of
the model under ``build/model``, and each variant must fail. The traces stay in
``build/model/<variant>.log``.

============================  ====================================  ==============================
Variant                       Rule broken                           Failure
============================  ====================================  ==============================
messages_held_ignored         wait ignores a held record            deadlock
pipeline_no_mask              no look-ahead mask                    record passed a holding unit
pipeline_window2_stored_only  flag as planned, stored records only  record passed a holding unit
pipeline_skip_keeps_bits      skip leaves the skipped bits          window holds another sequence
============================  ====================================  ==============================

Counterexamples and their tests
-------------------------------

Each counterexample is replayed through the ports by a directed testbench case.

Held record over an empty window (messages_held_ignored)
   Unit 0 stores 14 and releases it. 15 and 0 are lost, 1 arrives ahead of the
   window, the request for 15 and 0 goes out and the engine has neither. The
   window is empty, so without the held record no wait starts, the timeout
   never runs and the port hangs. The directed case of review finding R1
   replays it: unit 1 sends 990 to 999, then 1300, with unit 5 traffic on
   feed1, and expects a request for 1000 with count 256, a marker at 1000 with
   count 300 after the timeout, then 1300 and the unit 5 records.

Next record on its way (pipeline_no_mask, pipeline_window2_stored_only)
   Unit 0's head holds 15 while record 0 of unit 0 is in the port register or
   the write stage. The merge picks 15. In the next cycle unit 0 has no head
   but holds, and unit 1's head (timestamp 0, equal to unit 0's last released
   timestamp) passes. The look-ahead flag as first specified does not see a record
   outside the window. The merge-hold case replays it: unit 0 sends s at
   timestamp T and s + 1 at timestamp T + 1, and unit 2 presents a record at
   timestamp T + 1. The delay of s + 1 behind s on feed0 is swept across the
   cycle in which s is picked. Whenever s + 1 had reached the feed port
   register before s was picked, the egress order must be unit 0's s, unit 0's
   s + 1, then unit 2's record. The reference model gives the boundary.

Gap fill against a skip (pipeline_skip_keeps_bits)
   Unit 0 loses 15 and stores 0. The gap-fill record 15 reaches the write
   stage in the cycle that the timeout expires, passes its check against the
   old E and is written, and the skip moves E to 0. If the skip does not clear
   the bit, sequence 3 later finds it set with record 15 in its slot. Review
   finding R2's sweep replays it: the gap-fill arrival is moved from 4 clk_m
   before to 4 clk_m after the expiry, and the run goes past sequence + 256,
   which must be stored and released with its own data.

Request over a stored record (message model, covered)
   Unit 0 releases 14, loses 15 and stores 0, and 1 arrives held before the run
   is posted. The request then covers 15 and 0, and the gap-fill copy of 0 is a
   duplicate. The test holds gapreq_ready low with the gap queue full, sends
   990 to 999, 1001 and 1003 on unit 1, and then raises gapreq_ready. It
   expects one request for 1000 with count 3, CNT_DUPLICATE up by one when the
   engine resends 1001, and 990 to 1003 in order at egress.
