=============================
Run s3: whole sign-off, OPEN
=============================

Run s3 is the whole sign-off run that the README quotes. It read the layout of
``build/run3``, which is the routed database of run s2 taken through the ECO
stage that now repairs slew and capacitance with the scan ports freed from case
analysis, then the finish stage and the hand-off views. The RTL is the frozen
one, and the command ran with ``--record``, which wrote ``runs/signoff.csv``.
Every check passed except the mutant bar, which is listed in
``signoff/pending``, so the verdict is OPEN and the block is not signed off.

::

    PASS  electrical   13 of 13 items passed, 1988 s
    PASS  slack        42 of 42 items passed, 1993 s
    PASS  ir           2 of 2 items passed, 2073 s
    OPEN  mutants      1 of 2 items passed, 2157 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  clocks       19 of 19 items passed, 4276 s
    SIGNOFF OPEN itasca_seq (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The full list of check lines is in ``runs/reports/signoff_s3.txt``.

.. list-table:: Before and after the ECO fix (sign-off figures)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run s1
     - Run s3
   * - Pins over the slew limit, func SS
     - 233
     - 0
   * - Setup WNS, func SS
     - +122.7 ps
     - +103.2 ps
   * - Hold WNS, func FF
     - +4.4 ps
     - +11.1 ps
   * - Static IR drop, worst rail
     - 1.00%
     - 0.64%
   * - Power on the workload
     - 72.9 mW
     - 72.7 mW
   * - Cells after synthesis
     - 68,966
     - 69,498
   * - Mutants caught, all modules
     - 19 of 30
     - 25 of 30

The project's own checks ran on the same layout and all passed: the clock
report (``runs/reports/clock_report_s3.txt``), its tightened-limit failure case,
the scan shift through all 16 chains and its broken-chain case, the four-state
simulation of the RTL, and the SLVT share (3.9% of 94,360 cells).

What was not run: ``make signoff`` as one command from an empty build folder.
The layout of s3 is the flow of s2, built from empty with ``make finish handoff``,
with its ECO and later stages run again after the ECO change, and the command
and the project's own checks were started by hand on that folder. The Murphi
models are outside this run (``make model``), and
the kit has no antenna rules, so that check had nothing to judge. The power
figure uses the SRAMs' typical-only timing views and the macro power the
specification gives, so it is an estimate.
