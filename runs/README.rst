====
Runs
====

These are the runs of the flow that decided something, in the order they were
made. Runs p1 to p9 go from synthesis through placement, runs b1 to b9 from a
placed database through clock trees, routing and the ECO to the final views,
and s1 to s4, r1 and r2 are whole runs of the sign-off command, r1 and r2 from
a clean checkout. Runs h7 and h8 rebuild the
layout of s3 from its synthesis with a new floorplan, scan stitching and grid,
and i1 and i2 bring the changes together from the present RTL. Runs h9 to h11
rebuild the layout of r1 from its RTL with changes to the shift hold repair and
the hold margins, each in about 5 minutes on 8 threads. Run c1 rebuilds the
clock trees of r2 from its placement, and runs h12 and h13 rebuild the layout
of r2 with the chain hops' functional hold checks cut. Runs i3 and i4 bring
those changes and the spare cells together, and r3 is the release run of
i4's commit. Run h14 rebuilds the layout of r3 from synthesis with the chain
hops' functional hold checks restored. Run m1 rebuilds the clock trees of r3 from its placement with
lighter clock gate copies, and m2 rebuilds the layout from synthesis with the
window's data gate enable on ``clk_w`` as well.
Run g1 rebuilds r3's layout from its placement without the
gate-copy balancing, and runs t1 to t5 build only the clock trees, t1 with the
spare cells placed as in i3. Run k1 builds the layout from
synthesis with the clock root's run control moved to a reset sequencer at the
root. Run i5 brings every change of release 1.2 together from synthesis
before the release, r4 is its first release run, which failed its sign-off on
slew, and r5 is the release run. Runs h15 and h16 rebuild r5's layout from
its clock trees with a narrower hold repair after global routing, as trials
outside the released flow. Runs n1 to n5 lay out the RTL changes of release
1.3 from synthesis, each judged on a few sign-off checks, and r6 is the
release run of release 1.3. Each run that
changed the design or the flow has a record of its own, named in the last
column.

Setup slack (WNS) is in ps at the slow corner (SS) for ``clk_w``, ``clk_m`` and
``clk_i``, and TNS in ns. The placement runs use ideal clocks, and their hold
figure is at SS. The back-end runs give hold at the fast corner (FF) and
setup with extracted parasitics after the ECO. Global-route overflow counts
gcell edges over the router's adjusted capacity (15% reserve); in no run did
an edge exceed its real capacity. Area is that of cells and macros, and cells
count the synthesized netlist and, after the slash, the standard cells placed
(without fill and taps). A dash means the figure was not measured or not kept.

.. list-table:: Runs
   :header-rows: 1
   :widths: 5 13 20 8 15 5 7 8 5 7 11 9

   * - Run
     - Name
     - RTL or change
     - Stage
     - WNS SS (w, m, i)
     - TNS
     - Hold
     - GR overflow
     - DRC
     - Area um2
     - Cells
     - Record
   * - p1
     - first-synthesis
     - First full RTL, eight units, balanced synthesis
     - place
     - +11.7, -187.0, +316.6
     - -4.5
     - -8.4 (SS)
     - -
     - -
     - 30,826
     - 104,457 / -
     - unit-count
   * - p2
     - gated-clock-root
     - Divided clocks become gated ``clk_w`` pulses
     - place
     - -57.9, -178.6, +333.9
     - -37.1
     - -
     - -
     - -
     - -
     - 105,436 / -
     - gated-clock-root
   * - p3
     - balanced-repair
     - Port buffers and setup repair added
     - place
     - +182.1, -209.7, +399.6
     - -54.0
     - +10.9 (SS)
     - -
     - -
     - 28,023
     - 77,792 / 92,745
     - synthesis-goal
   * - p4
     - speed-goal
     - Synthesis for speed
     - place
     - +160.4, +25.4, +409.6
     - 0
     - +8.1 (SS)
     - -
     - -
     - 28,152
     - 81,943 / -
     - synthesis-goal
   * - p5
     - speed-scan-buffers
     - Speed goal, ``scan_en`` and ``scan_mode`` buffered by repair
     - place
     - +162.6, +113.4, +352.6
     - 0
     - +16.5 (SS)
     - 1,844 edges (probe)
     - -
     - 28,206
     - 82,332 / 91,881
     - synthesis-goal
   * - p5b
     - balanced-compare
     - Same RTL as p5, balanced goal
     - place
     - +175.8, +52.5, +397.9
     - 0
     - +16.5 (SS)
     - -
     - -
     - 27,932
     - 77,449 / 89,771
     - synthesis-goal
   * - p6
     - hclk-exceptions
     - ``hclk`` exceptions narrowed to existing pairs, eight units
     - place
     - +228.0, +71.1, +390.7
     - 0
     - +17.7 (SS)
     - 2,701 edges (probe)
     - -
     - 28,510
     - 84,541 / 94,530
     - none
   * - u
     - unit-trial
     - Synthesis at six to ten units
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - 64,895 to 100,202
     - unit-count
   * - p7
     - six-units
     - Six units, first request walker, egress macros apart, scan pins moved
     - place
     - +204.9, +105.6, +390.0
     - 0
     - +17.0 (SS)
     - -
     - -
     - -
     - 70,083 / 78,630
     - first-backend-chain
   * - p8
     - six-units-b
     - Intermediate RTL
     - place
     - +189.2, +136.7, +399.0
     - 0
     - +18.3 (SS)
     - -
     - -
     - -
     - 67,626 / 75,112
     - none
   * - p9
     - six-units-c
     - Request walker on 32-bit groups, hold and reset fixes, merge output
       register removed
     - place
     - +189.0, +135.1, +395.5
     - 0
     - +18.0 (SS)
     - 56 edges (probe)
     - -
     - -
     - 68,975 / 77,203
     - none
   * - b1
     - buffer-trunk
     - One tree per root mux, buffer trunk, eight units
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - clock-trees
   * - b2
     - source-trees
     - Trees built from the clock sources
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - clock-trees
   * - b3
     - first-backend-chain
     - First run to the final views, eight units
     - finish
     - +127.8, +142.9, +148.1
     - 0
     - -3.0
     - 225 tracks
     - 2
     - -
     - -
     - first-backend-chain
   * - b4
     - shift-hold
     - Shift-mode hold repair, eight units
     - finish
     - +153.4, +140.3, +122.0
     - 0
     - +3.4
     - 199 edges
     - 2
     - 29,861
     - -
     - none
   * - b5
     - slvt-clock-gates
     - Six units, egress macros apart, clock gates ICGx2 SLVT
     - finish
     - +119.4, +129.8, +82.7
     - 0
     - +9.9
     - 139 edges
     - 0
     - 24,307
     - -
     - clock-trees
   * - b6
     - port-shift-hold
     - Forwarded clock ports in the shift hold repair
     - finish
     - +169.8, +159.6, +139.7
     - 0
     - +9.3
     - 89 edges
     - 0
     - 24,001
     - -
     - clock-trees
   * - b7
     - openroad-scripts
     - Layout scripts with OpenROAD commands only, p9 placement
     - finish
     - +165.4, +159.5, +131.8
     - 0
     - +10.0
     - 108 edges
     - 0
     - 24,147
     - - / 92,198
     - none
   * - b8
     - shift-margin
     - Shift hold repaired to a 15 ps margin, p9 placement
     - finish
     - +144.5, +153.2, +122.3
     - 0
     - +15.0
     - 135 edges
     - 0
     - 24,347
     - - / 94,757
     - none
   * - s1
     - first-signoff
     - Sign-off command on the layout of b7
     - sign-off
     - pass
     - 0
     - pass
     - -
     - pass
     - -
     - -
     - first-signoff
   * - s2
     - second-signoff
     - Fresh build of the final RTL with buffered scan ports (``build/run2``)
     - sign-off, stopped
     - pass
     - 0
     - pass
     - 0 over capacity
     - -
     - -
     - 69,507 / -
     - second-signoff
   * - s3
     - final-signoff
     - ECO repairs slew with the scan ports freed from case analysis (``build/run3``)
     - sign-off
     - +144.3, +148.0, +100.5 (flow); sign-off +103.2 (func SS)
     - 0
     - +11.1 (sign-off, func FF)
     - 0 over capacity
     - 0
     - 24,300
     - 69,507 / 94,360
     - final-signoff
   * - h7
     - scan-by-gate
     - Chains stitched by clock root and gate, pin bands by query, M6 straps at 10.8 um, s3 synthesis
     - sign-off
     - sign-off +111.0 (func SS)
     - 0
     - +12.7 (sign-off, func FF)
     - 31 edges
     - 0
     - 23,551
     - 69,507 / 87,147
     - hold-breakdown, power-grid
   * - h8
     - hold-cells
     - h7 with the hold delay cells freed in the functional hold repairs
     - sign-off
     - sign-off +112.5 (func SS)
     - 0
     - +13.7 (sign-off, func FF)
     - 48 edges
     - 0
     - 23,249
     - 69,507 / 84,694
     - hold-breakdown
   * - b9
     - clock-trunk
     - Trunk and root by query, two-stage trunk, clock gates split at their registers, s2 placement
     - finish
     - +137.2, +163.1, +131.9
     - 0
     - +11.4
     - 50 edges
     - 0
     - 24,397
     - 69,507 / 93,020
     - clock-trunk
   * - i1
     - integration-1
     - RTL without the dead logic, h8's floorplan, chains and grid, derived hold margins, s3's tree
     - finish
     - +139.6, +168.3, +173.2
     - 0
     - +12.3
     - 42 edges
     - 0
     - 23,448
     - 68,502 / 84,146
     - none
   * - i2
     - integration-2
     - i1 with the clock tree of b9
     - finish
     - +137.6, +152.6, +172.4
     - 0
     - +12.4
     - 93 edges
     - 0
     - 23,484
     - 68,502 / 83,488
     - none
   * - r1
     - release-signoff
     - Clean ``make signoff`` at commit 6186c8c, outline fixed at RTL freeze
     - sign-off
     - +173.3, +193.9, +177.4 (flow); sign-off +171.6 (func SS)
     - 0
     - +11.1 (sign-off, func FF)
     - 71 edges
     - 0
     - 23,222
     - 68,493 / 82,803
     - release-signoff
   * - h9
     - shift-scenes
     - r1's flow with the shift hold repairs timing the functional mode at SS beside shift at FF, delay cells freed there
     - finish
     - +170.6, +178.2, +172.0
     - 0
     - +12.1
     - 67 edges
     - 0
     - 23,441
     - 68,493 / 83,159
     - hold-margins
   * - h10
     - shift-scenes-2
     - h9 with the delay cells barred in the shift repairs again
     - finish
     - +168.5, +197.6, +178.1
     - 0
     - +12.5
     - 76 edges
     - 0
     - 23,445
     - 68,493 / 82,783
     - hold-margins
   * - h11
     - hold-margins-r1
     - h10 with the routed hold margins from r1, 10 ps in both modes
     - finish
     - +168.6, +197.7, +178.1
     - 0
     - +11.3
     - 76 edges
     - 0
     - 23,431
     - 68,493 / 82,494
     - hold-margins
   * - s4
     - shift-scenes-signoff
     - Whole sign-off of h10's layout in a scratch worktree, before the planted faults
     - sign-off
     - sign-off +170.4 (func SS)
     - 0
     - +11.6 (sign-off, FF)
     - 76 edges
     - 0
     - 23,218
     - 68,493 / 82,783
     - hold-margins
   * - r2
     - signoff-r2
     - Clean ``make signoff`` at commit 96515c1, the layout of h11
     - sign-off
     - +168.6, +197.7, +178.1 (flow); sign-off +170.9 (func SS)
     - 0
     - +10.2 (sign-off, FF)
     - 76 edges
     - 0
     - 23,204
     - 68,493 / 82,494
     - signoff-r2
   * - c1
     - gate-enable-skew
     - Clock gate copies balanced against crossing enables, forwarded clocks tuned, trunk rule dropped, r2 placement
     - finish
     - +148.6, +149.6, +147.8
     - 0
     - +10.4
     - 65 edges
     - 0
     - -
     - 68,493 / 83,659
     - gate-enable-skew
   * - h12
     - scan-hop-exception
     - r2's flow with the chain hops' hold checks cut in the functional mode
     - finish
     - +161.1, +138.7, +175.9
     - 0
     - +11.7
     - 68 edges
     - 0
     - 23,245
     - 68,493 / 82,853
     - hold-breakdown
   * - h13
     - scan-hop-delay-cells
     - h12 with the delay cells freed in the shift hold repairs
     - finish
     - +160.7, +137.6, +173.1 (flow); sign-off +157.9 (func SS)
     - 0
     - +10.9; sign-off +9.4 func, +7.2 shift (FF)
     - 82 edges
     - 0
     - 23,166
     - 68,493 / 82,429
     - hold-breakdown
   * - i3
     - spares-before-tree
     - c1, h13 and the spare cells placed after global placement
     - finish
     - -
     - 0
     - +10.9
     - -
     - 0
     - -
     - 68,493 / 85,079
     - gate-enable-skew
   * - i4
     - release-candidate
     - i3 with the spare cells placed after the clock trees
     - finish
     - +153.7, +151.1, +175.6
     - 0
     - +11.6
     - 124 edges
     - 0
     - 23,215
     - 68,493 / 83,280
     - signoff-r3
   * - r3
     - signoff-r3
     - Clean ``make signoff`` at commit b29cca0, the layout of i4; release 1.1
     - sign-off
     - +153.7, +151.1, +175.6 (flow); sign-off +160.6 (func SS)
     - 0
     - sign-off +10.7 func, +10.1 shift (FF)
     - 124 edges
     - 0
     - 23,215
     - 68,493 / 83,280
     - signoff-r3
   * - h14
     - si-hold-exception
     - r3's flow with the chain hops' functional hold checks kept
     - finish
     - +146.1, +150.8, +146.4 (flow); sign-off +146.7 (func SS)
     - 0
     - +11.4; sign-off +9.8 func, +9.8 shift (FF)
     - 97 edges
     - 0
     - 23,240
     - 68,493 / 83,714
     - si-hold-exception
   * - m1
     - clock-margins
     - Clock gate copies of 12 registers within 24 um, r3 placement
     - finish
     - +147.0, +140.4, +160.9
     - 0
     - +11.0
     - -
     - 0
     - -
     - -
     - clock-margins
   * - m2
     - clock-margins
     - As m1, with the window data gate enable from a ``clk_w`` register
     - finish
     - +164.0, +185.4, +119.3
     - 0
     - +12.3
     - -
     - 0
     - -
     - -
     - clock-margins
   * - g1
     - gate-balance-control
     - r3's placement, clock step without the gate-copy balancing
     - finish
     - +162.6, +140.9, +147.5 (flow); sign-off +139.5 (func SS)
     - 0
     - +10.9; sign-off +11.8 func, +8.8 shift (FF)
     - 82 edges
     - 0
     - 23,182
     - 68,493 / 82,669
     - gate-balance-control
   * - t1
     - spares-tree-again
     - r3's floorplan, the spare cells placed after global placement as in i3
     - tree
     - -
     - -
     - -
     - -
     - -
     - -
     - 68,493 / -
     - gate-balance-control
   * - k1
     - clock-root-run-control
     - Reset sequencer at the clock root stops the dividers, root registers in a cluster behind one buffer, r3's constraints
     - finish
     - +109.4, +123.3, +109.7
     - 0
     - +12.7
     - 128 edges
     - 0
     - 23,558
     - 69,160 / 86,215
     - clock-root-run-control
   * - i5
     - integration
     - Every change of release 1.2 from synthesis, before the trunk inverter and ECO hold fixes
     - finish
     - -
     - -
     - -
     - -
     - -
     - -
     - - / -
     - signoff-r5
   * - r4
     - signoff-r4
     - Clean ``make signoff`` at commit a2f3463; sign-off failed on slew at SS
     - sign-off
     - +158.0, +174.5, +171.5 (flow)
     - 0
     - +12.7
     - 146 edges
     - 0
     - -
     - 68,755 / -
     - signoff-r5
   * - r5
     - signoff-r5
     - Clean ``make signoff`` at commit 37a4868, the ECO with a 20% slew margin; release 1.2
     - sign-off
     - +157.6, +174.1, +171.2 (flow); sign-off +159.6 (func SS)
     - 0
     - +12.7; sign-off +12.0 func, +8.1 shift (FF)
     - 146 edges
     - 0
     - 23,650
     - 68,755 / 86,177
     - signoff-r5
   * - h15
     - hold-scope
     - r5's flow, routed hold repairs pad no end that meets the margin
     - finish
     - +188.7, +173.3, +178.1 (flow); sign-off +178.5 (func SS)
     - 0
     - +9.9; sign-off +8.9 func, +3.3 shift (FF)
     - 146 edges
     - 0
     - -
     - 68,755 / -
     - hold-repair-scope
   * - h16
     - hold-scope-shift
     - h15 with the routed shift hold margin at 13 ps
     - finish
     - +188.7, +173.3, +178.1 (flow); sign-off +178.5 (func SS)
     - 0
     - +9.9; sign-off +10.2 func, +3.3 shift (FF)
     - 146 edges
     - 0
     - 23,510
     - 68,755 / 83,756
     - hold-repair-scope
   * - n1
     - reset-trial
     - Catch register in the divider's run control, port gate, STATUS mask, command load (be9693e)
     - finish
     - +151.1, +171.2, +172.9 (flow)
     - 0
     - +11.3
     - 100 edges
     - -
     - -
     - -
     - signoff-r6
   * - n2
     - reset-trial
     - One-flop run permit set by the drain (db5a204)
     - finish
     - +139.1, +161.0, +185.8 (flow)
     - 0
     - +12.8
     - 257 edges
     - -
     - -
     - -
     - signoff-r6
   * - n3
     - reset-trial
     - Two-flop run permit (a5dd5a9)
     - finish
     - +133.2, +152.1, +163.9 (flow)
     - 0
     - +10.0
     - 43 edges
     - -
     - -
     - -
     - signoff-r6
   * - n4
     - reset-trial
     - Permit from a full thermometer, held by its second flop (0d4c6ba)
     - finish
     - +198.0, +209.8, +193.2 (flow)
     - 0
     - +10.8
     - 127 edges
     - -
     - -
     - -
     - signoff-r6
   * - n5
     - reset-trial
     - Release 1.3 RTL (3f4b615), r6's layout to the byte
     - finish
     - +145.0, +135.1, +171.6 (flow)
     - 0
     - +14.7
     - 240 edges
     - -
     - -
     - -
     - signoff-r6
   * - r6
     - signoff-r6
     - Clean ``make signoff`` at commit 960fa7e; release 1.3
     - sign-off
     - +145.0, +135.1, +171.6 (flow); sign-off +152.4 (func SS)
     - 0
     - +14.7; sign-off +13.5 func, +13.5 shift (FF)
     - 240 edges
     - 0
     - 23,609
     - 68,914 / 86,157
     - signoff-r6

The build folder of run i5 was lost when the machine was replaced, and only
the figures that the design review gives were kept (8,350 hold buffers in
R78, the forwarded clocks in R57). Run r4's sign-off stopped
before its own checks, so its area and routed cell count were not taken.

Run p6 and the runs before it are at eight units, like b1 to b4. The global
route of p5, p6 and p9 was a probe on the placed database, not a stage of the
flow. The DRC count of the back-end runs is that of the router's check after
detailed routing. Run s1 ran the kit's deck on 89 of the die's 441 windows and
judged none of its 51,894 markers, which all lie in 13 rules that stock blocks
break too.

The notes kept with runs b6 to b8 name one placement for all three. The final
databases of b7 and b8 carry the die of p9 (208.44 um); for b6 the database was
not kept. Runs b1 to b8 and s1 come from RTL before the last change to the
gap-request walker (withdrawal of a run that ``E`` passes). Runs s2 and s3 are
built from the frozen RTL, whose synthesis gives 69,507 cells.

Records
=======

Each record below has a file of its own in this folder under its name.

* unit-count: runs p1 and u, the first synthesis and the choice of six units.
* synthesis-goal: runs p3 to p5b, speed against balanced synthesis.
* gated-clock-root: run p2, the divided clocks as gated pulses.
* first-backend-chain: run b3, the first run to the final views, and the
  egress macro spacing.
* clock-trees: runs b1, b2, b5, b6 and b8, insertion and the SRAM clock lead.
* first-signoff: run s1, the first whole sign-off run.
* second-signoff: run s2, buffered scan ports, stopped at the slew check.
* final-signoff: run s3, the last whole sign-off run before the changes that
  follow.
* hold-breakdown: runs s3 (h0), h7 and h8, the hold buffers by cause and what
  the scan stitching and the delay cells saved.
* power-grid: runs h3 and h7, the grid sized from the drop budget and the
  router's tracks.
* hold-margins: runs s3 and r1, the margins of the hold repairs against sign-off,
  and runs h9 to h11, the shift hold repair beside the functional mode.
* setup-margins: runs r2 and r3, the margins of the setup repairs and why
  none of them acted.
* clock-trunk: run b9, the trunk, the root and the clock gate copies.
* liberty-vs-layout: run s3, the block's timing view against flat timing.
* own-check-tests: the failure cases of the project's own checks, last run.
* reset-offset: the reset sequencers a ``clk_w`` cycle apart, simulated on
  patched copies of the RTL.
* hold-repair-scope: runs h15 and h16, the hold repairs after global routing
  confined to the ends that miss their margin.
* mutant-17-proof: the unbounded proofs that mutant 17 of run r5 changes no
  output.
* planted-faults: runs f1 and r2, the planted design faults, the misses of f1
  and the cases that now catch them.
* signoff-r2: run r2, a signed-off layout after release 1.0 that was not
  released.
* signoff-r3: runs i3, i4 and r3, the release candidate and release 1.1.
* signoff-r5: runs i5, r4 and r5, the integrated layout, the first release
  run that failed on slew, and release 1.2.
* signoff-r6: runs n1 to n5, the trial layouts of the reset controller
  change, and r6, release 1.3.
* release-signoff: the releases, the commits that built them and wrote their
  records, and run r1 with its release run (release 1.0).
* signoff-runtime: runs a1 and a2, the run time of the sign-off command's port
  audit, its time-out and the sign-off job count.
* gate-enable-skew: run c1, crossing skew at clock gate enables with OCV, the
  forwarded clocks and the trunk rule.
* si-hold-exception: run h14, the chain hops' functional hold checks
  restored, and what the shift mode times at the scan flops.
* gate-balance-control: run g1, the clock step without the gate-copy
  balancing, and runs t1 to t5, the 951 clock buffers with the spare cells
  placed before the tree.
* clock-margins: runs m1 and m2, the clock pairs within 10 ps of the skew
  limits and the lighter gate copies.
* clock-root-run-control: run k1, the clock root's run control from a reset
  sequencer at the root, and the four pairs into the root judged.
