===============
Mutant 17 proof
===============

Mutant 17 of run r5 holds ``macro_read_odd`` at 1 in the enable of unit 5's
second read gate, so that ``read_second`` loads on the slot-2 read as well as on
the slot-3 read. The testbench does not catch it, and the *Itasca-SEQ open
items and known weaknesses* document (section "Mutants not caught") gives a
reason why it may be equivalent. We checked that reason with unbounded proofs
on the RTL, using Yosys with its SystemVerilog reader, SymbiYosys and ABC's
PDR. They find the mutant equivalent: no input sequence after a reset makes
any output of the block differ. The proofs are per data bit, and two steps of
the argument rest on reading the RTL (see "Not covered"). The reason given in
the open items is not quite right, and the exception is described below.

Harness
=======

The harness in ``tests/mutant_17`` holds one unit's window and head together
with the clock root, the reset controller and the beat phase, all as RTL, in
functional mode (``scan_mode`` and ``scan_en`` at 0). Each solver step is one
``clk_w`` phase. ``clk_m`` and ``clk_i`` are the clock root's gated pulses from
its two-bit count, and every clock gate is a latch, transparent while its clock
is low, as in the kit's cell. Every unit has the same window and head, so one
unit stands for unit 5. The SRAM's read data are a free input, which covers any
contents and any value after a cycle with chip enable low, and the design's
capture registers and the mutant's take the same input. The
signals from the checker, the unit state and the merge are free inputs too, so
the result holds for any behaviour of those blocks. The one exception is
``synced``, which must stay low until ``ports_enable`` has been seen high after
the last domain reset. This follows from the RTL: the unit state sets it only
from a classified feed record, and the feed port takes no record before then.
Without it, the free input would issue reads in the first beats after a
release, while the slot counters are still finding the beat.

The mutant register feeds only the head's second prefetch bank. So we did not
build two full copies. Beside the design we placed the mutant's register,
loaded through a copy of the gate with the mutated enable, and a second
instance of the prefetch bank that takes that register. Both are driven by the
design's own push, pop and clear. The proof begins at any state inside a
domain reset (tap 12 set, ``rst_w`` asserted, the two sequencers equal and each
holding a thermometer), with the mutant's register and bank equal to the
design's. Every ``rst_n`` that both catch registers see passes through such a
state. The checks
start at the first ``clk_m`` edge that samples ``rst_m``, and they are:

* the mutant's bank always holds as many records as the design's, and
  whenever it holds any, the record at its front is the same;
* at every ``clk_m`` edge that pushes into the second bank while the head is
  not being cleared, the mutant's ``read_second`` equals the design's;
* lemmas that help the solver, all proven with the rest: the two reset
  sequencers move together and each holds a thermometer, and once the ports have
  opened, until the next domain reset, both slot counters equal the divider
  count and ``check_cycle`` is high for counts 1 and 2.

These checks imply that the block's outputs cannot differ. A bank record reaches
``head_record`` only through a load, which needs a nonzero fill. When the bank
is empty, its front can still show an old entry in ``next_timestamp``. In that
case ``next_ready`` is low, so the head's eligibility is forced low. The
merge's first-level order for that head is then unused in the next cycle,
because the head is empty. Every register outside the mutant's own register
and bank entries therefore stays equal in both designs.

Results
=======

No control signal of the capture, the banks or the checks depends on read data,
so each data bit is a separate copy of the same problem. The script checks this
with a cone query on the prepared model. It then proves bits 0 and 127, each in
2 to 5 minutes on one core in our runs. A byte in the middle passed as well,
in 16 minutes. The same check on all 128 bits at once had no verdict after 65
minutes and was stopped, so it counts as undecided and is not part of the
result.

.. list-table:: Proof runs
   :header-rows: 1
   :widths: 18 30 14 24 14

   * - Task
     - Copied gate enable
     - Data bits
     - Result
     - Wall time
   * - ``proof_bit``
     - ``macro_read`` (mutant 17)
     - 0
     - PASS, PDR converged
     - 260 s
   * - ``proof_top_bit``
     - ``macro_read`` (mutant 17)
     - 127
     - PASS, PDR converged
     - 299 s
   * - ``proof_byte``
     - ``macro_read`` (mutant 17)
     - 40 to 47
     - PASS, PDR converged
     - 982 s
   * - ``proof``
     - ``macro_read`` (mutant 17)
     - 0 to 127
     - undecided, stopped at PDR frame 63
     - 65 min
   * - ``push``
     - ``macro_read``, push check even at a clearing edge
     - 0 to 127
     - FAIL, trace of 58 steps
     - 52 s
   * - ``bad_bit``
     - stuck at 0
     - 0
     - FAIL, trace of 38 steps
     - 31 s
   * - ``bad``
     - stuck at 0
     - 0 to 127
     - FAIL, trace of 38 steps
     - 34 s

``scripts/mutant_17_proof.sh`` runs ``proof_bit``, ``proof_top_bit``, the cone
query and ``bad_bit`` in order. It prints one result line and exits with 0 only
when both proofs pass and the bad input gives a counterexample. With a time
limit of 20 s, and with the bad task put in place of the proofs, it printed FAIL
and exited with 1. A run took 9 minutes 50 seconds beside other work, and a
second run of ``make mutant-17-proof`` on the committed files took 5 minutes
22 seconds and printed
``mutant_17_proof: PASS (proof_bit PASS 123 s, proof_top_bit PASS 172 s,
bad_bit FAIL with counterexample 27 s)``. These are its result
line and the engine's last lines on ``proof_bit``::

    mutant_17_proof: PASS (proof_bit PASS 260 s, proof_top_bit PASS 299 s, bad_bit FAIL with counterexample 31 s)

    engine_0: Proved output 14 in frame 78.
    engine_0: Property proved.  Time =   258.51 sec
    summary: engine_0 (abc pdr) returned PASS
    DONE (PASS, rc=0)

An ``abc pdr`` proof covers every depth. No bounded result is claimed here.
The ``proof_byte`` run was made on an earlier version of the harness with the
same logic and was not repeated on the final files, and the runs of
``proof_bit`` and ``proof_top_bit`` on the final files are those of the
runner.

The push invariant
==================

The open items say that the bank pushes ``read_second`` only after a
slot-3 read, which loads it again. That holds except at an edge where the
domain reset clears the head. The first run of the ``push`` task gave this
trace. A read is issued at a beat edge and served in slot 2, which the mutant
also captures into ``read_second``. No read is issued at that beat's mid-beat edge. In the
next beat, a read is issued at the mid-beat edge, and at the same ``clk_w``
edge the domain sequencer raises the domain reset. The slot-3 registers still
load, but ``rst_w`` clears ``macro_read`` before the capture, so that read
never reaches ``read_second``. ``rst_m`` rises at the next beat edge, after
``landing_second`` and ``check_cycle`` are already set. At the following
mid-beat edge the bank pushes while ``clear`` is high. The bank's entry gates
have no clear term, so the entry is written. It holds the old value in the
design and the slot-2 record in the mutant. The same edge empties the bank, and
the entry is overwritten before it is ever handed on. So the designs do differ
inside the bank, but no output can tell. The run in the table, after the last
edits to the harness comments, fails at the same step by the same path. There
the two registers differ from the first ``clk_w`` edge, because the start
state had ``macro_read`` high, which the mutant's gate latched before
``rst_w`` cleared it.

Bad input
=========

With the odd-slot term stuck at 0, the copied register never loads. The
``bad_bit`` and ``bad`` tasks end in the same counterexample. The domain reset
releases, the ports open, the head issues a read at a mid-beat edge, slot 3
serves it, and at the next mid-beat edge the bank pushes a record that the copy
never took. The run shows that the harness and its assumptions allow a live
push after a slot-3 read, so the proof does not pass only because its
assumptions rule that case out.

Not covered
===========

The proof covers the RTL in functional mode, with two-state values. It does not
cover shift or capture in scan mode, the netlist, or the unknown values of the
simulator. It also does not cover the two reset sequencers seeing ``rst_n`` one
``clk_w`` cycle apart, which can happen in silicon (specification, section
"Resets") but never in the RTL, where they move together. The inputs from the
rest of the unit are left free. The only constraint on them is the one on
``synced``, which we derived from the RTL by reading it and did not prove. The
argument that a stale front in ``next_timestamp`` cannot reach the merge's
choice also rests on reading the head and the merge, not on the proof. The
all-bit run did not finish, so covering all 128 bits rests on the cone query
and on each bit being a copy of the same problem.
