==========================================
Hold repair scope after global routing
==========================================

Release 1.2 (run r5) carries 7,460 hold buffers against 6,067 in release 1.1.
Two of its repairs stand out in the logs. At global routing the functional
hold repair found 21 ends below its margin of 5 ps and inserted 1,840
buffers, and in the routed ECO it found one end below 10 ps, the write
enable of egress bank 1 at 4.3 ps after the design-rule repair, and inserted
664. The repair before the trees, by contrast, found 2,894 ends and inserted
3,291 buffers, about one for each end.

The cause is the router's hold repair itself. By default it also pads ends
that meet the margin narrowly, so a handful of missing ends starts a repair
that lifts hundreds of ends that had already met it. Its option to keep
nothing in hand at ends that meet the margin confines it to the missing
ends. The routed margins already hold the router's measured optimism
against sign-off, so the padding is not needed after global routing.

Trials
======

The flow at commit 0447dd9 rebuilt r5's layout on this machine from the RTL
in 263 s, with the same 7,460 hold buffers. On that build we ran two trials
from the clock trees on, in a separate work tree, and judged each with the
sign-off command's slack check (h15 also with its electrical check).

* h15: the hold repairs at global routing, in the routed ECO and in the
  routed shift repair keep nothing in hand at ends that meet the margin. The
  repairs before routing are unchanged.
* h16: h15 with the routed shift margin raised from 10 to 13 ps, to see
  whether the shift ports' hold (below) follows the router's margin.

.. list-table:: Hold buffers and sign-off slack (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - r5 (release 1.2)
     - h15
     - h16
   * - Hold buffers
     - 7,460 (488.8 um2)
     - 4,997
     - 5,027 (345.4 um2)
   * - Buffers at global routing, ECO, routed shift
     - 2,002, 664, 0
     - 181, 21, 1
     - 181, 21, 31
   * - Setup, func SS
     - +159.6
     - +178.5
     - +178.5
   * - Hold, func FF
     - +12.0
     - +8.9
     - +10.2
   * - Hold, shift FF
     - +8.1
     - +3.3
     - +3.3
   * - Sign-off checks run
     - all
     - slack, electrical (42 and 13 items passed)
     - slack (42 items passed)

In h16 the standard cells cover 12,977 um2 without the spare cells, 56.3% of
the core with the macros (56.6% in r5), and 83,756 cells against 86,177.
By endpoint class the buffers fall most on functional D pins behind input
ports (2,455 to 1,600), on the hops in the functional mode (1,322 to 720),
on crossings (768 to 159) and among the others (394 to 70), while the hops
in shift (1,152 to 1,177) and the SRAM inputs (1,091 to 1,069) hardly move.

The worst shift hold at FF in both trials is the input port ``hwdata[12]``
into ``command_data[12]``, at +3.3 ps where r5 kept +8.1 ps on the same
path. The router's timer read it at 10 ps or more after the routed shift
repair, so its optimism on this port path is about 7 ps, twice the 3.5 ps
from which the routed margins were derived, and raising the margin to 13 ps
did not reach it (h16). The sign-off command takes the port's input delay
from its own reference register in shift, which the flow does not see, and
the cause was not traced further.

Outcome
=======

Release 1.2 stays as it is, and the flow at the release commit is unchanged.
The change is one option on three repairs and saves a third of the hold
buffers, with 19 ps more setup slack. It was not taken into a release here
because a release needs a whole sign-off run and the release bars, and
because the shift hold at the input ports would fall from +8.1 to +3.3 ps
for a reason that was not traced. A later release can take it with that
margin traced first. No check other than slack and electrical was run on
h15 and h16, and their own clock reports were not made.
