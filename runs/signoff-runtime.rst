=====================================
Sign-off run time and the port audit
=====================================

A clean ``make signoff`` of the present commit on another machine of the same
kind (15 cores, 48 GB) built the layout of run r2 to the byte, but the sign-off
command failed four checks, each with the same time-out::

    SIGNOFF FAIL itasca_seq (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions
    openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/itasca_seq/timing/func/SS/audit.log

The four checks read one product, the command's audit of the functional
constraints at SS. It started about 48 minutes into the run, beside the
coverage, gate-simulation, mutant and DRC checks, and had written 52,190 rows
(1,130 of its 1,149 port hold rows) when it was stopped. The command took
2 h 48 min, against 122 min for the whole of run r2.

Cause
=====

The audit asks the timer for the paths of every port, once with the path
exceptions held back and once with them: a search from each input and a
search to each output. We timed these searches in a timer session of our own
on the layout of r2 (final DEF, the SS parasitics that the command extracted,
the SS libraries and the functional constraints), one thread, one port at a
time. A search to an output takes about a millisecond. A search from an input
takes about a second, whichever input it is: the unread ``hwdata[31]``, which
reaches no register, costs as much as a feed record bit. The search itself
visits only the port's own fan-out, 2 to 110 timing nodes for most ports
(5,170 for ``egress_ready``). A profile of 30 seconds of such searches shows
where the second goes. Nearly every sample falls in the visit of the path ends
of every endpoint of the layout, which are rejected one by one because they do
not start at the port, and in the network look-ups that this visit makes. The
arrival search is not among the 40 busiest functions.

The cost of the audit is therefore the number of data inputs (899, the 902
inputs less the three clock pins), twice over, times one sweep of the
layout's 71,337 timed endpoints. Neither number comes from the constraints.
On a lightly loaded machine that is about 30 minutes, and in run r2 the audit
took about 36 minutes (from the end of the slack check at 2,811 s to that of
the exceptions check at 4,971 s). The sweep runs on one core and slows as the
machine's load rises above its core count, so on a busier machine it passed
the 60 minutes that the command allows an openroad session.

Constraint forms
================

We timed the same 22 inputs and seven to ten outputs in sessions whose
functional constraints differed only at the ports. Removing a part of
the port constraints would weaken them, so these variants served only to
measure, and none was committed.

.. list-table:: Search time per port, func SS, one thread (scratch sessions)
   :header-rows: 1
   :widths: 40 16 16 14 14

   * - Constraints
     - Input, mean
     - Input, range
     - Output, mean
     - Load
   * - As committed (``-reference_pin`` from the mean arrival)
     - 1,029 ms
     - 822 to 1,518 ms
     - 26 ms
     - under 13
   * - Same, 80 feed record bits in a row
     - 1,050 ms
     - 820 to 1,507 ms
     - not timed
     - under 13
   * - Budgets against the clock edge, no ``-reference_pin``
     - 938 ms
     - 807 to 1,211 ms
     - 28 ms
     - under 13
   * - No driving cells
     - 1,059 ms
     - 813 to 1,602 ms
     - 1.6 ms
     - about 16
   * - No port delays at all
     - 1,274 ms
     - 812 to 1,610 ms
     - 1.5 ms
     - about 16

The output means include the first search of each session, which takes 10 to
250 ms. Every variant costs the same second per input within the spread that
the machine's load gives, even with no port delay at all. How the delays are
grouped cannot matter either, because the timer keeps one delay per port bit
however the SDC writes them. No form of our constraints makes the audit
materially cheaper, so the functional constraints are unchanged.

Audit phases
============

Run a1 repeated the command's timing sessions and audits on the baseline
layout (``--only exceptions``, 4 jobs), while other work kept the machine's
load between 13 and 19. We counted the rows of the functional audit's table
every 30 seconds. The table is written in blocks, so the phase boundaries
are good to about half a minute.

.. list-table:: Functional audit at SS, run a1
   :header-rows: 1
   :widths: 44 20 18 18

   * - Phase
     - From (min)
     - Length (min)
     - Rows
   * - Setup (endpoints, constraints read back, unconstrained items) and
       clock pairs, exceptions held back
     - 0
     - 8.5
     - 47,599
   * - Ports, exceptions held back
     - 8.5
     - 19.0
     - 2,298
   * - Exceptions and clock pairs with them
     - 27.5
     - 3.5
     - 33
   * - Ports with the exceptions
     - 31.0
     - 20.0
     - 2,298
   * - Port registers and timed endpoints
     - 51.0
     - 0.5
     - 38,421

The audit took 51.5 minutes, and the two port phases 39 of them (76%), about
1.3 s for each input at that load. The failed release run had written the
same 52,190 rows when it was stopped, a point that run a1 reached after 49 to
51 minutes, so there the audit would have needed a little over an hour.

Changes
=======

* ``patience = 3`` in the sign-off configuration, so that every tool's
  time-out is 180 minutes. The audit needed about 36 minutes in run r2, 51.5
  in run a1 and a little over 60 on the loaded machine, so the new time-out
  holds about three times the longest one seen. A tool that hangs is then
  found two hours later than before, which costs nothing in a passing run.
* ``SIGNOFF_JOBS`` stays at 8. The command keeps its tools within its jobs,
  so at 8 it leaves seven of the 15 cores to other work, and its own load
  stays under the core count, where the audit's searches keep their speed.
  Fewer jobs would start the six timing sessions later, and the audit waits
  for all of them. At 2 jobs (run a2) the shift audit did not start until
  the functional one had ended, where at 4 (run a1) they ran side by side.
  Both settings carry their reason as a comment.
* The two ``lmap`` filters of the shift constraints are plain ``foreach``
  loops. The constraints that the timer holds in shift, as written back by
  ``write_sdc`` in the timing sessions of runs a1 (before) and a2 (after), are
  identical byte for byte at SS, FF and TT: 1,797 input delays and 532 output
  delays with the same ports, values, clocks and reference pins. The rst_n
  and hresetn exceptions moved down six lines with their comment above them.

The comments beside ``patience`` and ``SIGNOFF_JOBS`` give only the reason
for each setting. The figures behind them are kept here: 899 data inputs,
each searched twice, about 1.0 s a search at a load under 13 and 1.3 s in run
a1 at a load of 13 to 19, and an audit of 36 minutes in run r2, 51.5 minutes
in run a1 and over 60 minutes on the loaded machine.

Before and after
================

Run a2 checked the changes on the baseline layout with ``--only
sdc,constrained,exceptions,clocks`` at 2 jobs, started while run a1 was still
in its audit. Its timing sessions ended and gave the shift comparison above,
and its functional audit ran at the pace of run a1 (48,967 rows after 19.6
minutes, against 17.8 in a1). It was stopped before the audits ended, since
at 2 jobs the shift audit would only have started after the functional one,
about an hour later, so its four checks have no verdict.

.. list-table:: Audit of the functional constraints at SS
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - Jobs
     - Audit
     - Result
   * - r2, quiet machine
     - 8
     - about 36 min
     - four checks passed
   * - Release run, other machine
     - 8
     - over 60 min
     - time-out, four checks failed
   * - a1, present constraints
     - 4
     - 51.5 min
     - exceptions passed, 67 min in all
   * - a2, shift loops and ``patience = 3``
     - 2
     - stopped after 20 min
     - no verdict

Release run r3
==============

Release run r3 ran the whole ``make signoff`` with ``patience = 3`` and 8 jobs
on a clean checkout of commit b29cca0. CI and the own checks' failure cases
shared the machine in its first half hour, and the release run (5 jobs) in its
last 35 minutes. Its functional constraints also carry the
cut hold checks of the 16,758 chain hops, whose ``covers`` search the audit
makes once more. The sign-off command took 120.5 minutes and passed every
check, the four that the audit feeds among them. The functional audit at SS
started 39 minutes into the command and ended about 49 minutes later, inside
the 180-minute time-out with room to spare.

.. list-table:: Long checks of run r3, seconds from the start of the command
   :header-rows: 1
   :widths: 40 20

   * - Check
     - Ended at
   * - equiv
     - 991
   * - lvs
     - 1,335
   * - bench
     - 2,099
   * - rtl
     - 2,170
   * - slack (the six timing sessions)
     - 2,352
   * - power
     - 2,538
   * - coverage
     - 2,831
   * - routing
     - 3,599
   * - gatesim
     - 4,114
   * - drc
     - 4,299
   * - mutants
     - 4,501
   * - exceptions, clocks, constrained, sdc (the audits)
     - 5,271 to 5,276
   * - faults, run last
     - 1,955 of its own

What was not run
================

Runs a1 and a2 did not give the checks sdc, constrained and clocks a verdict
on the changed shift constraints, because run a2 was stopped. Release run r3
later ran all four on them and they passed. The audit's time on a quiet
machine was not measured apart from run r2, since the machine was shared
throughout.
