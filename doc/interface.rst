======================
Itasca-SEQ interface
======================

This document gives everything that can be seen at the block's ports and in
its registers, fully enough to verify the block from its pins. The sequence
rules, the merge and the reset sequence are specified in the
*Itasca-SEQ specification*, and this document refers to them by section.


Ports
=====

Every port is a scalar or a packed vector named exactly as below. ``P`` stands
for the feed port number 0 to 3, so ``feedP_valid`` is four ports,
``feed0_valid`` to ``feed3_valid``.

The budget is the time taken outside the block, in ns, against the mean
arrival of the port's clock at the block's port registers. An input arrives at
most that long after the clock edge, and an output must arrive that much before
the next edge at the neighbour. The minimum is 0 in both directions. We apply
each interface's budget to both directions of its handshake, so a ready has the
same budget as its data. Each input is driven by a BUFx4_ASAP7_75t_R and each
output is loaded with 10 fF for timing.

.. list-table:: Ports
   :header-rows: 1
   :widths: 26 8 7 17 9 33

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Edge
   * - ``clk_w``
     - in
     - 1
     - 0.8 ns root
     -
     - south-west corner
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - south-west corner
   * - ``clk_i_out_west``
     - out
     - 1
     - ``clk_i`` forwarded
     -
     - west, beside the feed ports
   * - ``clk_i_out_east``
     - out
     - 1
     - ``clk_i`` forwarded
     -
     - east, beside ``gapreq``
   * - ``clk_m_out``
     - out
     - 1
     - ``clk_m`` forwarded
     -
     - east, beside ``egress``
   * - ``feedP_valid``
     - in
     - 1
     - ``clk_i``
     - 1.44
     - west
   * - ``feedP_ready``
     - out
     - 1
     - ``clk_i``
     - 1.44
     - west
   * - ``feedP_unit``
     - in
     - 4
     - ``clk_i``
     - 1.44
     - west
   * - ``feedP_seq``
     - in
     - 32
     - ``clk_i``
     - 1.44
     - west
   * - ``feedP_record``
     - in
     - 128
     - ``clk_i``
     - 1.44
     - west
   * - ``gapfill_valid``
     - in
     - 1
     - ``clk_i``
     - 1.44
     - west, middle
   * - ``gapfill_ready``
     - out
     - 1
     - ``clk_i``
     - 1.44
     - west, middle
   * - ``gapfill_unit``
     - in
     - 4
     - ``clk_i``
     - 1.44
     - west, middle
   * - ``gapfill_seq``
     - in
     - 32
     - ``clk_i``
     - 1.44
     - west, middle
   * - ``gapfill_record``
     - in
     - 128
     - ``clk_i``
     - 1.44
     - west, middle
   * - ``gapreq_valid``
     - out
     - 1
     - ``clk_i``
     - 1.6
     - east, south part
   * - ``gapreq_ready``
     - in
     - 1
     - ``clk_i``
     - 1.6
     - east, south part
   * - ``gapreq_unit``
     - out
     - 4
     - ``clk_i``
     - 1.6
     - east, south part
   * - ``gapreq_first``
     - out
     - 32
     - ``clk_i``
     - 1.6
     - east, south part
   * - ``gapreq_count``
     - out
     - 9
     - ``clk_i``
     - 1.6
     - east, south part
   * - ``egress_valid``
     - out
     - 1
     - ``clk_m``
     - 0.64
     - east, middle
   * - ``egress_ready``
     - in
     - 1
     - ``clk_m``
     - 0.64
     - east, middle
   * - ``egress_unit``
     - out
     - 4
     - ``clk_m``
     - 0.64
     - east, middle
   * - ``egress_seq``
     - out
     - 32
     - ``clk_m``
     - 0.64
     - east, middle
   * - ``egress_record``
     - out
     - 128
     - ``clk_m``
     - 0.64
     - east, middle
   * - ``hclk``
     - in
     - 1
     - 5.0 ns
     -
     - north
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     -
     - north
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - 2.75
     - north
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - 2.75
     - north
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - 2.75
     - north
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - 2.75
     - north
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - 2.75
     - north
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - 2.75
     - north
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - 2.75
     - north
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - 2.75
     - north
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 2.75
     - north
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - 2.75
     - north
   * - ``scan_clk``
     - in
     - 1
     - 10 ns, shift only
     -
     - south-west corner
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - south
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - south
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - 30%
     - south
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - 30%
     - south

``scan_out`` is tied to 0 in the RTL and the chains are stitched in layout. In
functional mode ``scan_mode`` and ``scan_en`` are 0.

The forwarded clocks carry the block's own ``clk_i`` and ``clk_m``. Their
rising edges are ``clk_w`` rising edges, and each pulse is high for 400 ps, so
``clk_m_out`` runs at a duty cycle of 25% and the ``clk_i`` outputs at 12.5%.
They stop low during ``rst_n`` (see `Resets`_) and carry ``scan_clk`` in shift
mode.


Handshake ports
===============

``feedP``, ``gapfill``, ``gapreq`` and ``egress`` are valid/ready ports. A
transfer happens at a rising edge of the port's clock at which valid and ready
are both high. The block drives its valid and ready outputs from registers,
each through an AND with the reset controller's ``ports_open`` register, which
changes only while the forwarded clocks are stopped or the register behind it
is low. Apart from the forwarded clocks no output of the block depends
combinationally on an input.

The block holds an offered output (``gapreq_valid`` or ``egress_valid`` high)
with its data unchanged until it is taken. The only exception is ``rst_n``,
which withdraws an offered output (see `Resets`_). The block places no rule on
how its neighbours drive valid. It looks at the inputs only at edges where its
own ready is high.

The data outputs (``gapreq_unit``, ``gapreq_first``, ``gapreq_count``,
``egress_unit``, ``egress_seq``, ``egress_record``) carry meaning only while
their valid is high. They have no reset and are unknown after power-up until
the first transfer.


Feed and gap-fill ports
-----------------------

Each feed port and the gap-fill port carries a 4-bit unit, a 32-bit sequence
and a 128-bit record, in which ``record[47:0]`` is the exchange timestamp and
``record[127:120]`` the record type. Every record that is taken is classified
as the specification's section "Classification of a record" says.

While the block runs (out of reset and configured), ``gapfill_ready`` is high
in every ``clk_i`` cycle, and so is ``feedP_ready`` unless a record ahead of
its unit's window is held in the port. Each feed port has a main entry and one
skid entry. When the record in the main entry is held, the port takes at most
one more record, into the skid entry, and ready is low from the edge that
takes it. Ready rises again at the first beat edge after the mid-beat edge at
which the held record was stored or dropped. Records behind a held record wait
in order and are classified after it.

The gap-fill port never holds a record, because a gap-fill record ahead of the
window is dropped. Its record is stored or dropped at the mid-beat edge after
the handshake, so the port has a single register and no skid entry.
``gapfill_ready`` follows the port enable one ``clk_i`` edge late and never
depends on the traffic (see `Resets`_ for when the ports open and close).


Gap request port
----------------

A gap request asks the TCP engine for ``gapreq_count`` records of unit
``gapreq_unit`` starting at ``gapreq_first``. ``gapreq_count`` is 1 to 256.
Requests leave in the order the gap queue took them, one per ``clk_i`` cycle at
most. Each sequence is requested at most once while it stays inside its unit's
window, and a request is never dropped. A request covers one run of missing
sequences, as the specification's section "Gap requests" says, and in-order
traffic produces none. A run that reaches the end of the window goes out in
pieces as the window moves. ``gapreq_first`` is never below the unit's ``E``
as it stood before the edge at which the gap queue took the request. A
request taken at a beat edge is offered on ``gapreq`` from the next beat edge
at the earliest, and at that edge when nothing older is in the queue or the
port. A run that ``E`` passes while it waits for the queue is withdrawn and
never appears on the port. A request can cover a record that was stored after its
run was found and before the gap queue took it, and the answer for that
record is then dropped as a duplicate. If the queue takes a run at the edge
at which the run's first sequence is released, the answer for that sequence
is dropped as late.


Egress port
-----------

Each transfer carries a unit, a sequence and a 128-bit record, 164 bits in all.
An ordinary record leaves exactly as it was taken at its feed or gap-fill port.
A gap marker has this form.

.. list-table:: Gap marker
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - ``egress_unit``
     - The unit that skipped
   * - ``egress_seq``
     - First skipped sequence
   * - ``egress_record[47:0]``
     - The unit's last released timestamp
   * - ``egress_record[79:48]``
     - Count of skipped sequences
   * - ``egress_record[119:80]``
     - 0
   * - ``egress_record[127:120]``
     - ``8'hFF``

The egress port moves at most one record per ``clk_m`` cycle, in merge order.
While ``egress_ready`` is low the egress takes up to 260 records before the
merge stops, 256 in its store, counting the one in its input register, and
four in its output stage. A feed port whose only unit is behind a stopped
egress therefore takes exactly 518 records, 260 in the egress, 256 in the
unit's window and two in the port, and then holds its ready low.


AHB-Lite port
=============

The slave decodes a 4 KB window on ``haddr[11:0]`` and takes word accesses
only. A transfer's address phase is taken at a rising ``hclk`` edge at which
``hsel``, ``htrans[1]`` (NONSEQ or SEQ) and ``hready`` are high. IDLE and BUSY
transfers, and cycles with ``hsel`` low, get an OKAY response with no wait
state. The slave has no ``hburst`` or ``hprot`` input, because it would not
read them, and it treats every transfer of a burst as a single one.

An access to a register on the ``hclk`` side completes with no wait state. An
access that goes to the core holds ``hreadyout`` low for one handshake, four
or five ``hclk`` cycles at 200 MHz, at most seven when it follows another core
access at once, and at most six when one idle cycle lies between them. An
access that arrives while the handshake is busy waits for it first. ``hrdata``
is valid in the cycle that ends an OKAY read, and its value at other times
carries no meaning. Write data bits above a register's width are ignored and
read as 0.

An ERROR response takes two cycles, the first with ``hreadyout`` low and
``hresp`` high, the second with both high. It is given for

* a transfer with ``hsize`` other than 2 (word), or with ``haddr[1:0]`` not 0,
* an address that is not in the register map, including
  ``UNIT_EXPECTED[u]`` for ``u >= NUM_UNITS``,
* a write to a read-only register,
* a read of a core register while the core is not running.

An errored access changes nothing. The outcome of each access depends on what
the register file is doing, as below. "Waits" means that ``hreadyout`` stays
low, with ``hresp`` low, until the access can be handled in the new state.

.. list-table:: AHB access outcomes
   :header-rows: 1
   :widths: 25 19 19 19 18

   * - Access
     - Core in reset
     - Sending configuration
     - Running
     - Settling or reading back
   * - Read of ``ID``, ``STATUS``, ``UNIT_ENABLE``, ``GAP_TIMEOUT``
     - OKAY, no wait
     - OKAY, no wait
     - OKAY, no wait
     - Waits
   * - Write of ``UNIT_ENABLE`` or ``GAP_TIMEOUT``
     - Shadow only, OKAY, no wait
     - Waits until running, then as running
     - Shadow and handshake, waits, OKAY
     - Waits
   * - Read of a core register
     - ERROR
     - ERROR
     - Handshake, waits, OKAY
     - Waits
   * - Errored access (list above)
     - ERROR
     - ERROR
     - ERROR
     - Waits, then ERROR

"Settling" is the quiet period of eight ``hclk`` cycles of a low acknowledge
that the register file waits for after ``hresetn``, or after it abandoned a
handshake, while the core is out of reset. While the core is in reset it ends
at once, and a handshake starts only with the acknowledge low. The register
file spends one ``hclk`` cycle settling after it abandons its state, so an
access whose address phase is at the ``hclk`` edge that sets ``CORE_RESET``, or
at one of the two after it, can take up to three wait states before its
outcome in the column "Core in reset". From the third edge after it, every
access completes within two wait states while ``CORE_RESET`` stays set. An
access caught in flight when the core goes into reset ends within five. A
shadow write followed at once by a read of the same register returns the new
value.


Registers
=========

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 20 8 24 36

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - ``32'h15C0_0100 + NUM_UNITS``
     - Block identity and unit count (0x15C0_0106 at six units)
   * - 0x004
     - ``STATUS``
     - RO
     - see below
     - Bit 0 ``CORE_RUNNING``, bit 1 ``READBACK_BUSY``, bit 2
       ``CORE_RESET``, other bits 0
   * - 0x010
     - ``UNIT_ENABLE``
     - RW
     - all ``NUM_UNITS`` bits 1 (0x3F at six units)
     - Bit ``u`` enables unit ``u``, bits ``NUM_UNITS`` and up read 0
   * - 0x014
     - ``GAP_TIMEOUT``
     - RW
     - 4096
     - Bits 19:0, gap timeout in ``clk_m`` cycles, bits 31:20 read 0
   * - 0x100 + 4u
     - ``UNIT_EXPECTED[u]``
     - RO, core
     - 0
     - ``E`` of unit ``u``, 0 while the unit is unsynchronized
   * - 0x180
     - ``UNIT_STATE``
     - RO, core
     - 0
     - Bits 9:0 synchronized, bits 25:16 waiting, one bit per unit, bits
       for units at or above ``NUM_UNITS`` read 0
   * - 0x200
     - ``CNT_FOREIGN``
     - RO, core
     - 0
     - Records dropped as foreign
   * - 0x204
     - ``CNT_LATE``
     - RO, core
     - 0
     - Records dropped as late, including gap-fill records for an
       unsynchronized unit
   * - 0x208
     - ``CNT_DUPLICATE``
     - RO, core
     - 0
     - Records dropped as duplicates
   * - 0x20C
     - ``CNT_AHEAD``
     - RO, core
     - 0
     - Gap-fill records dropped as ahead of the window
   * - 0x210
     - ``CNT_MARKER_IN``
     - RO, core
     - 0
     - Inbound records of type ``8'hFF`` dropped
   * - 0x214
     - ``CNT_DISABLED``
     - RO, core
     - 0
     - Records dropped because their unit is disabled
   * - 0x218
     - ``CNT_MARKERS``
     - RO, core
     - 0
     - Gap markers picked by the merge
   * - 0x21C
     - ``CNT_GAPREQS``
     - RO, core
     - 0
     - Transfers on the ``gapreq`` port
   * - 0x220
     - ``CNT_EGRESS``
     - RO, core
     - 0
     - Transfers on the ``egress`` port, markers included

Each record taken at a port adds one to at most one drop counter, in the
order of the classification table. The counters are 32 bits wide, wrap, and
reset with ``rst_n`` only. The core registers live in the core and are read
through the ``hclk`` to ``clk_m`` handshake, which returns the value of one
``clk_m`` cycle between the address phase and the end of the access. A unit's
waiting bit in ``UNIT_STATE`` is set from the second ``clk_m`` cycle of a wait,
and clears at the skip, or one ``clk_m`` cycle after the record at ``E`` is
stored. Each counter, ``UNIT_EXPECTED`` and ``UNIT_STATE`` show an event from
the second ``clk_m`` edge after it at the latest. The event's edge is the
mid-beat edge that classifies a record, the pick, the skip or sync, or the
transfer on ``gapreq`` or ``egress``.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - Set while
   * - 0
     - ``CORE_RUNNING``
     - The configuration has been sent or read back and the core is not in
       reset
   * - 1
     - ``READBACK_BUSY``
     - The register file reads the configuration back after ``hresetn``
   * - 2
     - ``CORE_RESET``
     - The core family is held in reset, as seen through a synchronizer

While the configuration is being sent after a core reset, ``STATUS`` reads 0.
Every access waits while the read-back runs, so a read of ``STATUS`` never
returns ``READBACK_BUSY`` set. The bit is kept because the register map fixes
it.

The two configuration registers live in ``hclk`` shadow registers and in a
core copy on ``clk_m``. Reads return the shadow. A write while the core is
running updates the shadow, sends the value over the handshake and holds
``hreadyout`` low until the core acknowledges it. The core uses the new value
from the ``clk_m`` cycle in which it raises the acknowledge. A write while the
core is in reset updates only the shadow, and the value reaches the core with
the next configuration send.


Resets
======

The reset sequence itself is given in the specification's section "Resets".
Here is what each port does. "F" counts ``clk_w`` edges from the first one
that sees the synchronized fall of ``rst_n``, two to three cycles after the
pin falls.

.. list-table:: Ports during and after each reset alone
   :header-rows: 1
   :widths: 22 28 26 24

   * - Port
     - During ``rst_n``
     - After ``rst_n``, until configured
     - During and after ``hresetn``
   * - ``clk_i_out_west``, ``clk_i_out_east``, ``clk_m_out``
     - Stop when ``rst_n`` falls, before F1. A pulse already high ends
       normally, and no rising edge follows
     - Run again from the fifth ``clk_w`` edge of the root sequencer's
       drain, which starts 36 cycles after its synchronized level rises (the
       45th ``clk_w`` rising edge after ``rst_n`` rises)
     - Unchanged
   * - ``feedP_ready``, ``gapfill_ready``
     - Fall at F2 with the forwarded clocks stopped, then low
     - Low, rise at the ``clk_i`` edge after ``CONFIG_DONE`` reaches the core
     - Unchanged, traffic goes on
   * - ``gapreq_valid``
     - Falls at F2 with the forwarded clocks stopped, then low, an offered
       request is withdrawn
     - Low until a new request exists
     - Unchanged
   * - ``egress_valid``
     - Falls at F2 with the forwarded clocks stopped, then low, an offered
       record is withdrawn
     - Low until a record is picked
     - Unchanged
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - As in the column "Core in reset" of the access table
     - Core registers answer ERROR until ``CORE_RUNNING`` is set
     - ``hreadyout`` 1 and ``hresp`` 0 during ``hresetn``, then accesses wait
       until the read-back ends

A transfer can still happen at the last forwarded edge before ``rst_n``
falls. The forwarded clocks then stay stopped until ready and valid are low,
so no feed or gap-fill record is taken, and no gap request or egress record
leaves, until the core runs again. Ready and valid fall between forwarded
edges, at least 40 ``clk_w`` cycles before the next one, so a neighbour never
sees them change near an edge. Records, requests, held records and
buffered egress records inside the block are lost with ``rst_n``. The TCP
engine and the book builder must accept a valid that falls without a transfer
during the block's reset. Gap-fill records that answer requests sent before
the reset are dropped as late while their unit is unsynchronized, because only
a multicast record synchronizes a unit, and afterwards they are classified
against the new ``E`` like any gap-fill record.

At power-up ``rst_n`` clears the root's run permit before ``clk_w`` runs, so
the forwarded clocks do not toggle until they restart after ``rst_n`` rises,
whatever the registers powered up with, and no transfer can complete. The
ready and valid outputs hold power-up values until ``clk_w`` has run four
cycles with ``rst_n`` low, and are low from then until the ports open.

After ``hresetn`` alone the core never notices. The shadow registers take
their reset values, and after the quiet period the register file reads
``UNIT_ENABLE`` and ``GAP_TIMEOUT`` back from the core. Every AHB access waits
until the read-back ends, about 22 ``hclk`` cycles after ``hresetn`` rises, and
then completes normally.

The first access after each reset is handled as follows.

* After ``hresetn``, the synchronizer releases the slave at the second rising
  ``hclk`` edge after ``hresetn`` rises, so the first address phase that the
  slave takes is at the third. A transfer at the first or second edge is
  ignored with ``hreadyout`` high, so the fabric must keep ``htrans`` IDLE or
  ``hsel`` low until then. An access at the third edge waits for the read-back
  and then completes with the read-back values.
* After ``rst_n``, a feed or gap-fill record offered from the first ``clk_i``
  cycle on is taken at the first edge with ready high, and it is the first
  record its unit sees. A core register read at the first edge at which
  ``CORE_RUNNING`` reads 1 completes normally.

When the resets overlap, the register file follows ``CORE_RESET``. When it
sees the core in reset while it reads back, sends the configuration, runs or
waits for an access, it abandons the handshake. An access waiting on the core
ends, a read with ERROR and a configuration write with OKAY, its value kept in
the shadow. A core read whose acknowledge arrives in the same cycle as
``CORE_RESET`` completes with OKAY and its data.

.. list-table:: Overlapping resets
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``hresetn`` and ``rst_n`` low together, ``hresetn`` rises first
     - No read-back starts. The shadow holds reset values, ``hclk`` registers
       answer, core registers answer ERROR. When the core is out of reset the
       reset values are sent, then ``CORE_RUNNING`` rises
   * - Both low, ``rst_n`` rises first
     - The core waits for configuration with its ports not ready. After
       ``hresetn`` the register file finds the core out of reset and not
       configured, and sends its reset values
   * - ``rst_n`` pulse during a read-back
     - The read-back is abandoned, the whole shadow takes reset values and is
       sent after the core's reset, so shadow and core agree
   * - ``hresetn`` during a configuration write
     - The core holds either the old or the new value, which is free. The
       read-back then makes the shadow equal to the core
   * - ``rst_n`` during a configuration write
     - The write completes with OKAY, the shadow keeps the new value and sends
       it after the core's reset


End of each reset
=================

Each reset ends at the ports in one defined cycle, and a transfer in that
cycle has exactly one outcome.

After ``rst_n`` the ends below come in this order. The times depend on the phase
of ``hclk`` against ``clk_w``, so the rules are stated against the edges
themselves.

.. list-table:: End of ``rst_n`` at the ports
   :header-rows: 1
   :widths: 30 70

   * - Port
     - The reset ends, and the first transfer
   * - ``STATUS``
     - Reads 4 (``CORE_RESET`` alone) until the core's reset release has
       crossed into ``hclk``, then 0 while the configuration is sent, then 1
       (``CORE_RUNNING``). No other value appears, and accesses may wait during
       the quiet period after the handshake that the reset abandoned
   * - ``feedP_ready``, ``gapfill_ready``
     - All five rise at one ``clk_i`` edge, the first after ``CONFIG_DONE``
       reaches the core, which is before ``CORE_RUNNING`` is set. A record
       offered earlier is taken at that edge and is the first record its unit
       sees. A multicast record synchronizes its unit and leaves on egress, a
       gap-fill record for an unsynchronized unit is counted ``CNT_LATE``, and
       one for a disabled unit ``CNT_DISABLED``
   * - Core registers on AHB
     - ``CORE_RUNNING`` is set at one ``hclk`` edge. A ``STATUS`` read returns
       the bit as it stands in its data phase, so the read whose address phase
       is at that edge is the first to show it. A core register access is
       decided at its address phase by the bit as it stood before the edge, so
       an access with its address phase at that edge answers ERROR, and one at
       the next edge or later is carried out and answers OKAY
   * - ``gapreq_valid``, ``egress_valid``
     - Low until a request or a record exists, which needs a record taken at
       the feed or gap-fill ports

With ``clk_w`` at 0.8 ns and ``hclk`` at 5.00 to 5.24 ns, the ready outputs
rise 169 to 189 ``clk_w`` cycles after ``rst_n`` rises, depending on the phase
of ``hclk`` against ``clk_w``. ``+test=core_reset`` releases ``rst_n`` three
times at one phase of both clocks, finds the edge at which ``CORE_RUNNING`` is
set, and then puts a core read at that edge and at the next, with a record on
every port in the first ``clk_i`` cycle.

After ``hresetn`` the slave's synchronizer releases at the second rising
``hclk`` edge after ``hresetn`` rises, and the third edge is the one at which the
reset ends. An address phase there is taken, waits for the read-back and
completes OKAY with the value the core holds. A transfer at the first or second
edge is ignored with ``hreadyout`` high. The ports of the core never see
``hresetn``.

At power-up with ``rst_n`` low the core's clocks may never have run, so the
core's acknowledge can hold its power-up value of 0 or 1. The end of
``hresetn`` is then the same third edge. An access there is answered with at
most two wait states, ``STATUS`` reads 4, and a core register read answers
ERROR within two wait states, whatever the acknowledge holds. Every testbench
run begins this way.


Where requests meet
===================

These are all the cases in which two requests can meet on one address or
resource, with their outcome, or a note that the order is free.

.. list-table:: Meeting requests
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Multicast and gap-fill records of the same unit and sequence in one
       beat
     - The multicast record is stored and the gap-fill record is dropped and
       counted ``CNT_DUPLICATE``
   * - Multicast and gap-fill records of the same unit, different sequences,
       one beat
     - Both are classified against the same state, and both can be stored
       (window slots 0 and 1)
   * - A multicast record that synchronizes a unit and a gap-fill record of
       that unit in one beat
     - The multicast record synchronizes the unit, and the gap-fill record is
       dropped and counted ``CNT_LATE``
   * - A read and a write to one window address
     - They never meet. A write needs the address's valid bit clear and a read
       needs it set, and the bit stays set until the merge picks the record.
       Writes use slots 0 and 1 and reads slots 2 and 3 of a beat, so a record
       written in a beat can be read in the same beat
   * - A skip and a store of the same unit
     - They never act at the same edge. For a handshake near an expiry the
       order is free, and the outcome is one of the two in the
       specification's section "Skips and stores"
   * - A held record and a gap-fill record of the same sequence once the
       window reaches it
     - Both are classified at the same mid-beat edge, the held multicast
       record is stored and the gap-fill record is a duplicate
   * - Several units offering gap requests in one beat
     - The queue takes one per beat in round-robin order from the unit after
       the last one taken. The others keep their requests, and none is lost
   * - A gap request waiting for the queue and a release, skip or sync that
       moves ``E`` past its first sequence
     - The request is withdrawn, and the unit searches again from the new
       ``E``, so only sequences still missing are requested
   * - The queue taking a gap request at the edge that releases its first
       sequence
     - The request goes out, and the answer for that sequence is dropped and
       counted ``CNT_LATE``
   * - A record stored inside a gap request's run before the queue takes it
     - The request goes out unchanged, and the answer for that record is
       dropped and counted ``CNT_DUPLICATE``
   * - Several heads with equal timestamps
     - The lower unit number goes first
   * - A write and a read of the egress store in one ``clk_m`` cycle
     - They use separate ``clk_w`` slots. A record written at one ``clk_m``
       edge can be read from the second edge after it
   * - ``UNIT_ENABLE`` clears a unit's bit mid-traffic
     - As in the specification's section "Configuration changes", from the
       ``clk_m`` cycle of the acknowledge. A held record of the unit is
       dropped and its port's ready rises
   * - ``UNIT_ENABLE`` sets a unit's bit mid-traffic
     - The unit's next multicast record synchronizes it
   * - ``GAP_TIMEOUT`` changes during a wait
     - The wait compares against the new value from the next ``clk_m`` cycle
   * - AHB access during a read-back
     - Waits until the read-back ends, then completes as usual
   * - AHB access during the configuration send after ``rst_n``
     - As in the column "Sending configuration" of the access table
   * - Counter increment in the cycle a counter is sampled for a read
     - The value before or after the increment, which is free
   * - Two configuration writes back to back
     - The second waits until the first is acknowledged and the handshake is
       idle again, and the core sees them in order
