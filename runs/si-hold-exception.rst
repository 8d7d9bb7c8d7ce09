========================================
Functional hold checks on the chain hops
========================================

Release 1.1 cut the functional hold checks of the 16,758 SI pins that the
flop before them in a chain feeds (``set_false_path -hold -to`` in the
functional constraints, record hold-breakdown, section "Scan hops in the
functional mode"). The placed-design audit proved that ``scan_en`` held SE at
0 on each of those flops. Chains 0 to 14 join flops of ``clk_w``, ``clk_m``
and ``clk_i``, so the exception declared paths among those clocks false, which
the specification does not allow. It also saved little, because the shift mode
needs the same hold on the hops, and its proof had gaps. It read SE from the
mode's own case analysis, it ran on the placed database only, and the
constraints found the chain heads by a cell-name pattern.

The exception and the audit's section for it are gone, with the freed
``scan_en`` fault of ``make test-audit``. The hops now keep their functional
hold check through the scan flop's unconditioned SI check (specification,
section "Modes"). Run h14 rebuilt the layout from synthesis with the new
constraints (``make finish FLOW_DIR=build/flow_si THREADS=4`` at commit
50c295d, 10 min 56 s). A second build of the same commit in another folder
gave the same DEF, netlist and parasitics to the byte.

Synthesis, floorplan and placement are those of r3 to the byte, since the SI
pins exist only once the chains are stitched and placement repairs no hold.
The clock trees have the same 266 buffers, name for name and cell for cell.
The layouts part at the timing repair after the tree, which now sees the hops'
hold. Its setup repair rebuilt 180 logic cones against 169 in r3, and its
functional hold repair found 1,809 endpoints with hold violations against
1,559 and inserted 2,224 buffers against 1,965.

``make hold-checks`` on each final layout at FF::

    r3   hold checks func: 16774 scan flops, SI 16 of 16774 (chain heads 16 of 16, hops 0 of 16758), D 16747 of 16774, SE 0 of 16774, clock gate ENA 852 of 852
    h14  hold checks func: 16774 scan flops, SI 16774 of 16774 (chain heads 16 of 16, hops 16758 of 16758), D 16747 of 16774, SE 0 of 16774, clock gate ENA 852 of 852
    h14  hold checks shift: 16774 scan flops, SI 16774 of 16774 (chain heads 16 of 16, hops 16758 of 16758), D 16751 of 16774, SE 0 of 16774, clock gate ENA 852 of 852

The shift line of r3 is the same as that of h14.

.. list-table:: Hold buffers by endpoint (``make hold-breakdown``)
   :header-rows: 1
   :widths: 46 14 14 13 13

   * - Class
     - r3
     - r3 um2
     - h14
     - h14 um2
   * - Scan hops, shift
     - 1,089
     - 63.9
     - 737
     - 43.0
   * - Scan hops, func, one clock or across clocks
     - 0
     - 0
     - 403
     - 23.7
   * - Functional D pins, shift
     - 1,716
     - 102.5
     - 2,010
     - 119.6
   * - Functional D pins behind input ports, func
     - 1,296
     - 104.8
     - 1,385
     - 110.0
   * - Crossings among ``clk_w``, ``clk_m``, ``clk_i``, func
     - 667
     - 40.6
     - 674
     - 41.0
   * - SRAM pins, both modes
     - 936
     - 56.5
     - 929
     - 56.1
   * - Other
     - 363
     - 22.8
     - 356
     - 22.3
   * - Total
     - 6,067
     - 391.1
     - 6,494
     - 415.8

By session, h14 has 2,267 buffers from the functional repair after the tree
(2,008 in r3), 1,695 from the shift repair after it (1,936), 1,412 on global
routes (1,189), none from the ECO's functional repair and 1,120 from the shift
repair after the ECO (934). The hops carry 1,140 buffers against 1,089, so the
functional repair now pads them first with delay cells, as it did in r2, and
the shift repair that follows has less to do. The other 376 buffers more fall
on functional D pins, 294 of them in the shift repairs. We did not trace
those buffer by buffer. The earlier runs of the record hold-breakdown moved
these classes by hundreds between layouts, so the cost of the exception's
removal is somewhere between the 51 buffers on the hops and the 427 in all.

.. list-table:: Before and after, r3 and h14
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r3
     - h14
   * - Hold buffers
     - 6,067
     - 6,494
   * - Their area (um2)
     - 391.1
     - 415.8
   * - Standard cells without fill, tap and spare cells
     - 83,280
     - 83,714
   * - Cell area, spare cells apart (um2)
     - 12,681
     - 12,706
   * - Utilization, cells and macros over the core
     - 55.6%
     - 55.6%
   * - Setup WNS, flow, SS (ps, ``clk_w``, ``clk_m``, ``clk_i``)
     - +153.7, +151.1, +175.6
     - +146.1, +150.8, +146.4
   * - Global-route edges over the adjusted capacity
     - 124
     - 97
   * - Setup WNS, func SS (sign-off, ps)
     - +160.6
     - +146.7
   * - Hold WNS at FF, func / shift (sign-off, ps)
     - +10.7 / +10.1
     - +9.8 / +9.8

The r3 figures come from its sign-off record and from a copy of its build
(``make hold-breakdown`` and ``make hold-checks`` there gave the tables of
r3 above to the buffer). The sign-off figures of h14 come from ``signoff run
signoff/itasca_seq.toml --only slack`` on its final layout
(``build/signoff/slack_si``), which passed all 42 items in 17 minutes. The
worst functional setup path is that of r3, into ``sram_wdata[60]`` of unit 3
from its slot counter, 13.9 ps later than in r3, followed by the head of chain
1 (+147.2 ps from ``scan_in[1]``). The worst hold at FF is +9.8 ps in both
modes, at the window SRAM input ``wd_in[65]`` of unit 0 from its
``sram_wdata`` register, where r3 had +10.7 ps at ``wd_in[56]``. At SS the
worst hold in both modes is now a chain hop in unit 3 (+33.2 ps).

``make test-audit`` on h14 reports the six remaining findings, and ``make
ci-place`` passes the audit in both modes. Not run on h14: the rest of the
sign-off (the clock report, electrical, power, equivalence and the gate-level
and scan shift simulations among them) and the project's own checks other than
the audit.

Checks in shift mode
====================

The shift constraints claimed that the cells check their D pins "whatever
scan_en holds", while the record hold-breakdown said that the Liberty
conditions those checks on SE low. We read the kit's sequential Liberty and
timed a one-flop netlist in the open timer to settle it.

Every SDFH flop of the kit checks D under ``!SE * SI`` and ``!SE * !SI``, and
SI under ``D * SE`` and ``!D * SE``, and ICGx5 checks ENA under ``!SE``. Each
of these pins also has an unconditioned setup and hold check, and in all 324
tables compared (SDFHx1 to SDFHx4 and ICGx5, every flavour, SS, TT and FF) it
is the larger of the conditional tables at every point. On one SDFHx1 with SE
held by case analysis, the timer gives these hold checks:

.. list-table:: Hold checks of one SDFHx1 in the open timer
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - D
     - SI
   * - SE at 0, ``sta_cond_default_arcs_enabled`` 1
     - yes
     - yes
   * - SE at 0, variable 0
     - yes
     - no
   * - SE at 1, variable 1
     - yes
     - yes
   * - SE at 1, variable 0
     - no
     - yes

So the D checks of the shift mode are the unconditioned ones, kept only by the
timer's default, and likewise the gate enables' checks (one ICGx5 with SE at 1
kept its ENA checks at 1 and lost them at 0). In the sign-off of r3 at FF the
shift mode has hold checks on 16,755 D pins, 16,774 SI pins and all 852 gate
enables, and none on an SE pin (the command's ``sta.tsv``). The shift
constraints now set the variable to 1, its default, and say so, and the
specification states what each mode times and what a stuck-at capture lacks.

``scan_en`` is a constant in both modes, so its network has no check. Timed
alone at SS from an ideal edge at the port, with ``scan_mode`` held high, it
reaches the last flop SE pin 1.435 ns and the last gate SE pin 1.427 ns after
the port on r3's layout (1.426 and 1.472 ns on h14). That session is not part
of the flow. The integration notes give the figure to the tester.
