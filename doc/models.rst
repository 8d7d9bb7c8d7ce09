Protocol models
===============

Sequence recovery and the merge hold are the ordering and replay rules of the
block, so two small Murphi models check them. The message model treats each
rule as an atomic step between messages, so it explores every order in which
records, requests and expiries can meet. The pipeline model follows the
checker, head and merge cycle by cycle with their registers, so it finds the
races that only a clock edge can create. Both are checked by Rumur, which
explores every reachable state. The message model also proves that the
traffic can always drain, which covers deadlock.

Message model
-------------

``model/messages.m`` has two units on one feed port, a window of two, a
sequence space of 16 and a stream of four records per unit that starts at 14,
so that sequence numbers wrap. The venue sends each record in order, loses it,
or delays it and sends it later behind newer records (one delayed record at a
time). The TCP engine answers each requested sequence or finds it unavailable.
The gap queue holds one request and refuses while it is full. The first record
synchronizes its unit. A timeout can expire at any time while a unit waits.

Gap requests follow the walker of the specification. The request pointer
``R`` steps over stored records up to ``min(H + 1, E + W)``, and from a
missing sequence it finds the run up to the first stored or held record, no
further than ``min(H, E + W)``. The run then waits for the gap queue, and the
walker stops meanwhile. Whenever ``E`` passes the first sequence of a run that
is not yet posted, by a skip or by releases, the run is withdrawn and ``R`` is
set to ``E``. The walker reads the bitmap by address, as the hardware
does. The walker needs one edge to step over a stored record and the head at
least four to read and release it, so the model lets a release overtake the
walker only while the walker is stopped by a waiting run.

Each record is classified as stored, held at the port, late or duplicate, and
a message that the unit's state cannot explain is an error. A record that the
venue did not delay and that arrives late or as a duplicate is one such
message, and so is a gap-fill record that is ahead of the window or is for an
unsynchronized unit. The model checks the following.

- Records of a unit are released in sequence order, and each is the record
  stored for that sequence.
- A loss is marked by exactly one marker, which starts at the next sequence,
  skips no stored record and is followed by the record at its end.
- A run, when it is found, covers only sequences inside the window that were
  never stored and never requested, so in-order traffic asks for nothing.
- A run that waits for the gap queue never starts below ``E``. A record stored
  inside it meanwhile is allowed, and its gap-fill copy is then a duplicate.
- ``R`` is never below ``E`` and never beyond ``E + W``.
- Every sequence between ``E`` and ``R`` has been requested, lies in the
  waiting run, has arrived, or waits at the port, so no request is dropped.
- No sequence is requested twice.
- From every state, all traffic can drain.

Pipeline model
--------------

``model/pipeline.m`` runs one rule firing per clk_m cycle. The cycle's free
inputs are the venue's action on one feed port, the lost record that the TCP
engine returns, and the expiry of one waiting unit's timeout. Per unit it has
the feed port register, the checker write stages for multicast and gap-fill
records, the shared unit state (E, the valid bitmap, the window data and the
last released timestamp), the read stage, a two-entry prefetch whose first
entry is the head register, the marker register, and the hold state (the
``active`` register and the hold register). The merge keeps the look-ahead
mask and the two-edge block after a wait opening. Two units sit on their own
feed ports, with three records each after a synchronizing record that is
already released at timestamp 0. Timestamps are 0 and 1. The engine returns a
lost record inside its unit's window at any time once a later record of that
unit is stored or held, which stands in for the requests that the message
model checks.

The hold logic is the one the specification states. A unit that was
presenting or waiting holds while its head is empty and something is stored
or held for it. A unit that was idle does not hold while its first in-order
record is read. A stored or held record that finds ``E`` missing opens a wait,
which sets the hold register at the store edge and blocks every pick for the
next two edges. The look-ahead flag is set when nothing is buffered behind
the head and a later record is stored, held or arriving at the pick edge, and
a flagged pick blocks every pick at the next edge. The limit includes a hold
opened by a store three edges after it, and a hold opened by a pick two edges
after it.

Besides order, data and the marker rules, the pipeline model checks rule 3 of
the specification's merge section: at every pick, each other unit whose hold
register was set during the cycle before has a last released timestamp above
the picked one.

The model runs twice. A window of four is the smallest in which a record can
be stored two ahead of a missing one (design review finding R4). A window of
two lets a record be held at the port behind a missing one within three
records, and that run adds a cover for it.

What the models leave out
-------------------------

- clk_i pacing of the ports and the clk_w slots of the window macro. A port
  can deliver in any clk_m cycle, and a window write and its valid bit take
  effect in the same cycle. This relies on the write slots of a beat preceding
  its read slots.
- The beat edge and mid-beat edge. Stores and skips can fall in one cycle in
  the pipeline model, where the skip wins and the store counts as late, which
  is the outcome the specification gives for a record classified after a skip.
- The checker is a classification cycle in the port register followed by a
  write stage, so a record is stored two cycles after its handshake rather
  than one. The hold rule is checked from the store edge, so this shifts when
  a wait opens but not the rule.
- Unit enable and disable, configuration changes, resets, counters, foreign
  records, inbound markers and egress backpressure.
- The timeout counter and the request arbiter. Expiry is a free event during a
  wait, and a run waits for the queue for any number of steps.
- Gap requests in the pipeline model, and the drain proof there, which does
  not finish in five minutes.
- Full sizes. The gap queue holds one request instead of 16, the feed port
  holds one record instead of a register and a skid entry, and the prefetch
  holds two records instead of six.
- A run of three or more sequences inside the window of the message model, so
  a skip into the middle of a waiting run cannot occur there (see below).

Results
-------

``make model`` runs the three checks and goes on after a failure, and it fails
if any run failed. It takes about four minutes. A run that reports an error,
leaves a cover unreached, crashes or runs past five minutes fails.

=============================  ======  ======  ===========  =========  ==========
Run                            Window  Stream  States       Time (s)   Result
=============================  ======  ======  ===========  =========  ==========
messages                       2       4       2,212,937    116        pass
pipeline                       4       3       1,382,520    85         pass
pipeline_window2               2       3       1,157,586    61         pass
=============================  ======  ======  ===========  =========  ==========

Times are with two threads on a shared machine and include the drain proof of
the message model.

A walker that raises ``R`` to ``E`` only at the edge after a skip or a sync
fails the message model, and the ``messages_keep_passed_run`` variant below
keeps that rule so that the model must fail on it. The shortest trace (11
steps, from a one-thread run) is the following. Unit 0 sends 14, delays 15 and
sends 0. 14 synchronizes the unit, ``R`` steps to 15 and 14 is released. 0 is
stored, and the walker finds the run (15, 1), which waits for the queue. The
delayed 15 arrives and is stored inside that run, and it is released. ``E`` is
now 0, and the request (15, 1) still goes out for a released sequence, whose
gap-fill copy is late. With a longer wait ``E`` also passes the run's end,
``R`` is left below ``E``, and the walker reads bitmap addresses that now
belong to sequences 256 higher, so that it can ask for released sequences
again. The specification and the design therefore withdraw the run.
Setting ``R`` to ``E`` rather than to ``max(R, E)`` also covers a skip
to a record stored inside a waiting run, where ``max(R, E)`` would leave the
sequences between the skip target and the run's end unrequested. That case
needs a run of three inside the window, so the model cannot show it.

Broken variants
---------------

``make model-faults`` breaks one rule at a time by a substitution in a copy of
the model under ``build/model``, and each variant must fail. The traces stay in
``build/model/<variant>.log``.

=========================  =============================================  ============================================  ==========
Variant                    Rule broken                                    Failure                                       States
=========================  =============================================  ============================================  ==========
messages_old_request_rule  count = min(H, E + W) - R, R moved by posts    request run covers a stored sequence          450
messages_keep_passed_run   a run that E has passed stays pending          request pointer never below E                 4,624
messages_held_ignored      wait ignores a held record                     deadlock                                      296,451
pipeline_no_mask           no look-ahead mask                             record passed a holding unit                  103,105
pipeline_no_open_block     no block after a wait opened by a store        record passed a holding unit                  22,191
pipeline_skip_keeps_bits   skip leaves the skipped bits                   window holds only its own sequences           124,256
=========================  =============================================  ============================================  ==========

Counterexamples and their tests
-------------------------------

Each counterexample is replayed through the ports by a directed testbench case.

Run below E (messages_keep_passed_run)
   The trace is given under Results. The ``+test=gaps`` run replays it with
   ``gapreq_ready`` low and the queue full. Unit 1 receives the record after
   a missing one, so a run of one waits. The missing record then arrives on
   feed1, is stored and is released, and no request for it may go out when
   ``gapreq_ready`` rises. The same case goes on with a skip to a record
   stored inside a waiting run of five, after which exactly one request, for
   the two sequences after the skip target, must go out. The design before
   the withdrawal rule sent the passed run and then asked for released
   sequences again.

Old request rule (messages_old_request_rule)
   Unit 0 stores 14 and releases it while ``R`` stays at 14. 15 is stored, and
   the run starts at 14, which has been released. The ``+test=gaps`` run
   checks the exact requests of the review case (99, then 105 to 108 in order,
   112 and 110 give exactly (2, 100, 5) and (2, 109, 3)), and its full-queue
   case expects (1, 1000, 1) and (1, 1002, 1) for 1001 and 1003 with 1000 and
   1002 lost. The workload run allows no request at all.

Held record over an empty window (messages_held_ignored)
   Unit 0 stores 14 and releases it. 15 and 0 are lost, 1 arrives ahead of the
   window, the request for 15 and 0 goes out and the engine has neither. The
   window is empty, so without the held record no wait starts, the timeout
   never runs and the port hangs. The ``+test=gaps`` run replays it: unit 1
   sends 990 to 999, then 1300, with unit 5 traffic on feed1, and expects a
   request for 1000 with count 256, a marker at 1000 with count 300 after the
   timeout, then 1300 and the unit 5 records.

Hold opened by a pick (pipeline_no_mask)
   Unit 0 stores 15 and then 0, both at timestamp 0, and picks 15 while 0 is
   still being read, so nothing is buffered behind the head. Unit 0 then holds
   with ``L = 0``, and in the next cycle unit 1's 15 (timestamp 0) passes.
   With the mask nothing is picked in that cycle, and the limit holds unit 1
   back from the one after. The ``+test=merge`` run replays it with the exact order of
   review finding R4, and its sweep moves the delay of a unit's next record
   across the cycle in which the record before it is picked.

Wait opened by a store (pipeline_no_open_block)
   Unit 0 has stored 15 (timestamp 0), and it reaches its head. Unit 1 loses
   15 and stores 0, which opens a wait with ``L = 0``, and the hold register is
   set at that store edge. Without the block, unit 0's 15 is picked at the
   next edge although its timestamp is not below unit 1's ``L``. The
   ``+test=merge`` and ``+test=timeouts`` runs cover the hold
   during a wait. The store-edge case itself (an idle unit at ``E = 50`` with
   a last timestamp of 1000 that receives 51 while other units stream newer
   records) is in the unit-level testbench, where the latest other pick
   after the store edge ``t`` is ``t + 1``.

Gap fill against a skip (pipeline_skip_keeps_bits)
   Unit 0 loses 15 and stores 0. The gap-fill record 15 reaches the write
   stage in the cycle that the timeout expires, passes its check against the
   old ``E`` and is written, and the skip moves ``E`` to 0. If the skip does not
   clear the bit, sequence 3 later finds it set with record 15 in its slot.
   The ``+test=gaps`` run replays it with review finding R2's
   sweep: the gap-fill arrival is moved over 26 clk_m cycles around the
   expiry, and the run goes past sequence + 256, which must be stored and
   released with its own data.

Where the models and the specification differ
---------------------------------------------

- The pipeline model leaves a wait opening two cycles after the handshake
  rather than one, because its checker has two register stages. The rule is
  checked from the store edge, which is how the specification counts it.
