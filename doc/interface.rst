Ridgway-MAG interface
=====================

Ridgway-MAG takes one parsed packet descriptor per core cycle, finds the mirror
sessions that want the packet, drops copies that another tap has already
delivered, and emits a forwarding record that carries a 32-port tool bitmap.
This note gives what is seen at the ports and registers, with the cycle of
every event, so that a testbench and a reference model can be written from it
alone.

Ports
-----

Every port is driven by a BUFx4 in the chip and sees a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous
   * - ``in_valid``
     - in
     - 1
     - clk
     - descriptor valid
   * - ``in_ready``
     - out
     - 1
     - clk
     - descriptor ready, from a flip-flop
   * - ``in_data``
     - in
     - 192
     - clk
     - descriptor
   * - ``out_valid``
     - out
     - 1
     - clk
     - record valid, from a flip-flop
   * - ``out_ready``
     - in
     - 1
     - clk
     - record ready
   * - ``out_data``
     - out
     - 80
     - clk
     - record
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``paddr``
     - in
     - 16
     - pclk
     - APB byte address, bits 1:0 ignored
   * - ``pwdata``
     - in
     - 32
     - pclk
     - APB write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - APB read data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - pclk
     - APB response
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, low while ``scan_en`` is low

Both streams use valid/ready. A transfer completes at a rising ``clk`` edge at
which valid and ready are both high. ``in_data`` is sampled only at such an
edge. ``out_data`` is stable while ``out_valid`` is high and ``out_ready`` is
low. The APB port follows APB3 (no ``pstrb``, no ``pprot``).

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - buffer handle
   * - 21:18
     - tap
   * - 22
     - tap VLAN valid
   * - 34:23
     - tap VLAN ID
   * - 35
     - VLAN valid
   * - 47:36
     - VLAN ID
   * - 55:48
     - TTL
   * - 71:56
     - IP checksum
   * - 87:72
     - IP identification
   * - 119:88
     - source IPv4 address
   * - 151:120
     - destination IPv4 address
   * - 159:152
     - protocol
   * - 175:160
     - source L4 port
   * - 191:176
     - destination L4 port

Record
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - tool-port bitmap (never zero in an emitted record)
   * - 49:32
     - buffer handle
   * - 53:50
     - tap
   * - 61:54
     - class
   * - 62
     - flow hit
   * - 63
     - duplicate seen (the window's decision, whatever ``DEDUP`` removes)
   * - 79:64
     - flow hash, bits 15:0

Function
--------

Hashes
~~~~~~

Both hashes are reflected CRC-32 computations with the register preset to all
ones and the result complemented, over a byte string whose byte ``k`` is bits
``8k+7:8k`` of a message vector, byte 0 first.

* The flow hash ``H`` is CRC-32 (polynomial 0x04C11DB7, reflected 0xEDB88320)
  over the 13 bytes of the 5-tuple, ``in_data[191:88]``.
* The signature ``S`` is CRC-32C (polynomial 0x1EDC6F41, reflected 0x82F63B78)
  over the 17 bytes of ``{in_data[191:72], 3'b000, in_data[47:35]}``, which is
  the VLAN valid bit and ID, the IP identification and the 5-tuple. TTL,
  checksum, handle, tap and the tap VLAN do not enter it, so copies of one
  packet from different taps have the same signature.

With these definitions the flow hash of the bytes ``"123456789"`` would be
0xCBF43926 and the signature 0xE3069283, the standard check values.

Session bitmaps
~~~~~~~~~~~~~~~

Three lookups each give a 64-bit session bitmap.

* Tap: ``TAP[tap]``.
* Class: the VLAN index is ``v`` = VLAN ID when VLAN valid is 1, else 0. The
  class is byte ``v[2:0]`` of word ``VLAN[v[11:3]]``, and the bitmap is
  ``CLASS[class]``.
* Flow: the set is ``H[7:0]``. The key of the descriptor is
  ``{H[28:8], destination port, source port, protocol}`` (61 bits). Way ``w``
  of the set hits when its valid bit is 1 and its tag equals the key. If both
  ways hit, way 0 is used. A hit gives the way's bitmap and merge mode. A miss
  gives bitmap 0 and mode 0, and the record's flow hit bit is 0.

The flow table stores 29 bits of the address hash, not the addresses. Two flows
with the same protocol and ports whose addresses give equal ``H[28:0]`` share an
entry. This is a deviation from an exact match, and software must not rely on
telling such flows apart.

The merged bitmap ``M`` depends on the merge mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``M``
   * - 0
     - tap | class | flow
   * - 1
     - flow
   * - 2
     - (tap | class) & flow
   * - 3
     - (tap | class) & ~flow

The session bitmap is ``M & ~DEDUP`` when the window calls the descriptor a
duplicate, else ``M``.

Duplicate window
~~~~~~~~~~~~~~~~

The window holds 256 sets of 8 ways. A way holds a 20-bit tag, a 4-bit tap and
an 8-bit time, and tag 0 marks an empty way. A descriptor uses set ``S[7:0]``
and tag ``T`` = ``S[27:8]``, with ``T`` = 1 where ``S[27:8]`` is 0.

The time base has a 20-bit prescale count and an 8-bit time ``now``. At every
``clk`` edge it either ticks (count reaches ``PRESCALE``: count becomes 0 and
``now`` advances by 1, modulo 256) or the count advances by 1. The age of a
way is ``(now - time) mod 256``. The edge at which a tick makes ``now[5:0]``
zero is a period boundary.

Each set has two seen bits, current and previous. At a period boundary every
set's previous bit takes its current bit and the current bit clears. A set is
live while either bit is set.

The decision for a descriptor is taken at its edge E4 (see Timing), with
``now`` the value that the time base takes at that edge, the seen bits after
that edge's period shift, and the set as left by every earlier descriptor.
Per way ``i``:

* ``present[i]``: the set is live, the tag is not 0, and the age is at most 128.
* ``hit[i]``: present and the tag equals ``T``.
* ``young[i]``: the age is at most ``INTERVAL``.

The descriptor is a duplicate when some way has ``hit``, ``young`` and a tap
other than the descriptor's tap. Then:

1. A duplicate writes no way.
2. Otherwise, if some way hits, that way is written. At most one way hits,
   because a tag is written only where no present way holds it.
3. Otherwise, if some way is not present, the lowest such way is written.
4. Otherwise the oldest way (largest age, lowest index on a tie) is written.

The written way gets ``{T, tap, now}``. Every other way that is not present is
cleared to zero, and the rest keep their contents. The current seen bit of the
set is then set. The clearing of ways that are not present and the seen bit
apply to every accepted descriptor, duplicates too.

Ways older than 128 ticks are cleared, and a set that no descriptor has used
since the previous period began reads as empty. Between two accesses that keep a seen
bit fewer than 128 ticks pass, so no surviving way reaches 256 ticks and the
8-bit time never aliases. Because ``INTERVAL`` is at most 64, a set read as
empty holds no young way, so no duplicate is lost.

Balancer
~~~~~~~~

``GROUPS`` tool-port groups (16 in this build) each have a 64-bit session mask
``GROUP[g]`` and 16 member buckets ``MEMBER[g][b]`` of an enable bit and a
5-bit tool port. Group ``g`` is active when the session bitmap and ``GROUP[g]``
share a bit. For each active group, bucket ``b`` = ``H[19:16]`` is read, and
if its enable is set, bit ``port`` of the tool-port bitmap is set.

A descriptor whose tool-port bitmap is zero is dropped and counted as a
no-destination drop. Every other descriptor gives a record.

Timing
------

Edges are named by the descriptor. E0 is the rising ``clk`` edge that accepts
it, and E``n`` is ``n`` edges later.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E0
     - accepted
   * - E4
     - window decision and update of the set and its seen bit, flow lookup
   * - E8
     - record written to the output queue, or descriptor dropped
   * - E9
     - counters incremented

The output queue holds 16 records. A record is presented on ``out_data`` with
``out_valid`` high from its edge E8 when the queue is empty, else from the edge
at which the record ahead of it is transferred. Without backpressure, latency
from E0 to presentation is therefore 8 cycles, and the transfer completes at
E9. Records leave in the order of acceptance.

``in_ready`` is high in a cycle exactly when the core is ready, a credit is
free and the cycle is not an access slot (below). Credits count the queue
entries that are neither occupied nor reserved by descriptors between E0 and
E8. There are 16. Acceptance takes one, and a transfer on the record port or a
drop at E8 returns one at that edge. With ``out_ready`` held high the block
accepts a descriptor in every cycle.

Time base
~~~~~~~~~

The time base is held at zero while the core is in reset and during the init
sweep. In the cycle that starts at edge R + 258 (see Resets), the first in
which ``in_ready`` can be high, the count and ``now`` are both zero, and they
advance from the edge that ends that cycle. A write to ``PRESCALE`` takes
effect at the edge that ends its slot: the count becomes zero there, and
``now`` does not advance at that edge.

Registers
---------

APB byte addresses. Bits not listed read as zero. Unmapped addresses complete
in their first access cycle with ``pslverr`` and no effect, and read as zero.
The APB side starts a transfer in the first cycle in which ``psel`` is high, so
a transfer whose setup phase falls while the APB side is still leaving reset is
taken up in its first access cycle, and an error then comes in its second
access cycle. A write to a read-only register is ignored without an error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x52474D10
     - bits 31:8 0x52474D, bits 7:0 ``GROUPS``
   * - 0x0004
     - ``TIME``
     - RO
     - 0
     - bits 7:0 ``now``
   * - 0x0008
     - ``PRESCALE``
     - RW, slot on write
     - 0
     - bits 19:0, ticks every ``PRESCALE + 1`` cycles
   * - 0x000C
     - ``INTERVAL``
     - RW, slot on write
     - 16
     - bits 6:0 of the written value, in ticks; a value of bits 6:0 above 64
       is stored as 64, and bits 31:7 are ignored
   * - 0x0010
     - ``DEDUP_LO``
     - RW, slot on write
     - 0
     - dedup enable of sessions 31:0
   * - 0x0014
     - ``DEDUP_HI``
     - RW, slot on write
     - 0
     - dedup enable of sessions 63:32
   * - 0x0020 to 0x002C
     - ``STAGE0`` to ``STAGE3``
     - RW
     - 0
     - staging register, bits 31:0 to 127:96
   * - 0x0030
     - ``TABLE_CMD``
     - RW, slot on write
     - 0
     - bits 15:0 index, bits 19:16 table, bit 31 write (1) or read (0)
   * - 0x0100 + 8i
     - ``COUNT_LO[i]``
     - RO, write clears
     - 0
     - counter ``i`` bits 31:0
   * - 0x0104 + 8i
     - ``COUNT_HI[i]``
     - RO
     - 0
     - bits 15:0 of the count-high holding register

Counters, ``i`` from 0 to 49:

.. list-table::
   :header-rows: 1

   * - ``i``
     - Counts, at E9 of each descriptor
   * - 0 to 31
     - records whose tool-port bitmap has bit ``i`` set
   * - 32 to 47
     - duplicates from tap ``i - 32``
   * - 48
     - no-destination drops
   * - 49
     - accepted descriptors

Counters are 48 bits wide and wrap. A read of ``COUNT_LO[i]`` returns bits
31:0 and copies bits 47:32 of the same value into the holding register, which
every ``COUNT_HI`` address returns. The holding register is in the core, so a
core reset clears it and an APB reset leaves it. Software reads the low word
first, so the two halves are one sample even when the low word carries between
the reads. A write of any value to ``COUNT_LO[i]`` clears the counter. An
increment at the clearing edge is kept, so the counter then reads 1. A read at
an incrementing edge returns the value before that edge.

Tables
~~~~~~

A table is written from ``STAGE`` and read into ``STAGE`` through ``TABLE_CMD``.
A read fills the whole staging register, unused bits zero. A write leaves
``STAGE`` unchanged. A table code above 5, or an index beyond the table,
completes with ``pslverr`` in its first access cycle, takes no slot and leaves
``TABLE_CMD`` unchanged. Bits 30:20 of ``TABLE_CMD`` read as zero.

.. list-table::
   :header-rows: 1

   * - Table
     - Name
     - Index
     - Entry in ``STAGE``
   * - 0
     - ``TAP``
     - tap, 0 to 15
     - bits 63:0 session bitmap
   * - 1
     - ``VLAN``
     - ``v[11:3]``, 0 to 511
     - bits 63:0, byte ``b`` is the class of VLAN ``{index, b}``
   * - 2
     - ``CLASS``
     - class, 0 to 255
     - bits 63:0 session bitmap
   * - 3
     - ``FLOW``
     - ``{way, set}``, 0 to 511 (bit 8 is the way)
     - bits 60:0 tag, 62:61 merge mode, 63 valid; bits 127:64 session bitmap
   * - 4
     - ``GROUP``
     - group, 0 to ``GROUPS - 1``
     - bits 63:0 session mask
   * - 5
     - ``MEMBER``
     - group, 0 to ``GROUPS - 1``
     - bucket ``b`` in bits ``6b+5:6b``: bit 5 enable, bits 4:0 tool port

The flow tag is ``{H[28:8], destination port, source port, protocol}``, with the
protocol in bits 7:0. A flow write puts the key and the bitmap of one way in
place at one edge, so an entry changes between two descriptors and is never
seen half written.

Access slots
~~~~~~~~~~~~

A write to ``PRESCALE``, ``INTERVAL``, ``DEDUP_LO``, ``DEDUP_HI`` or
``TABLE_CMD`` is carried by an access slot, and an APB read of them takes none.
The ingress holds ``in_ready`` low for one cycle, and the change applies to
every descriptor accepted after that cycle and to none accepted before it,
although the earlier ones are still in the pipeline. The slot is taken a fixed
few cycles after the request reaches the core. Its cycle relative to the
descriptors is not observable across the clock crossing, so a testbench finds it
as the cycle in which ``in_ready`` is low while a credit is free. If
``in_ready`` would have been low anyway for want of credit, the slot still takes
that cycle. A table read through ``TABLE_CMD`` uses a slot in the same way and
returns the entry as it stands at that boundary.

The APB transfer that starts a slot completes only after the slot has passed
the stage that uses the change, so the next APB transfer sees its result.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table or register write against descriptors
     - ordered at the slot, as above
   * - Flow entry rewritten while its flow runs at full rate
     - each record has either the old entry or the new one, and all records
       after the first with the new one have it too
   * - ``STAGE`` written while a ``TABLE_CMD`` is pending
     - cannot happen, since APB transfers are sequential and ``TABLE_CMD``
       completes after its slot
   * - Counter increment and ``COUNT_LO`` read at one edge
     - the read returns the value before the increment
   * - Counter increment and clear at one edge
     - the counter reads 1 afterwards
   * - Window read and write of one word at one edge
     - the in-flight update is forwarded, and that word is not read
   * - Two descriptors of one set on consecutive edges, or two edges apart
     - the later one sees the earlier one's update, as if the window were
       updated at E4
   * - ``TIME`` read while the time base ticks
     - the value before or after the tick, order free

Resets
------

The two resets are independent. Each is asserted asynchronously at its pin,
synchronized in its own domain by two flip-flops, and then acts synchronously.

Core reset
~~~~~~~~~~

``rst_n`` takes hold at the second ``clk`` edge after it falls. From that edge
on, ``in_ready`` and ``out_valid`` are low, so no descriptor or record is
transferred at the edge that resets the logic behind the port. The core then
empties the pipeline and the output queue (the records in them are lost),
clears the counters and the seen bits, returns every register, ``STAGE``
included, to its reset value, and stops the time base. The init sweep that follows clears every
table, those in flip-flops too.

``rst_n`` must stay low for at least 4 ``clk`` cycles. Let R be the first
``clk`` edge at which the synchronizer samples ``rst_n`` high. The core leaves
reset at edge R + 1 and runs the init sweep, which writes zero into every word
of every table and window macro in 256 cycles. ``in_ready`` is first high in
the cycle that starts at edge R + 258.

APB transfers and the core reset:

* While the core is in reset or sweeping, as seen through a two-stage
  synchronizer in the ``pclk`` domain, every transfer completes in its first
  access cycle with ``pslverr`` high, ``prdata`` zero and no effect.
* A transfer that is pending when the core reset takes hold completes with
  ``pslverr``, ``prdata`` zero and no lasting effect, unless the core had
  already executed it and its acknowledge had entered the synchronizer. It then
  completes normally, and a read returns the correct data, because the core's
  read-data register is loaded only by a read and is not reset.
* No transfer is executed twice. The core takes a new request only after its
  sweep and after it has seen the request level low.

APB reset
~~~~~~~~~

``presetn`` takes hold at the second ``pclk`` edge after it falls. From that
edge ``pready`` is low, so no transfer completes while the APB side is in reset.
``presetn`` must stay low for at least 3 ``pclk`` cycles. ``presetn`` resets
the APB master too, so ``psel`` is low while ``presetn`` is low. The request to
the core is dropped. If the core had already taken it, the core finishes it (a
write then takes effect once, a read has no effect, except that a
``COUNT_LO`` read loads the holding register), else it is never executed.
After the reset the APB side starts no new request before the core's
acknowledge is low. The core, its registers, tables and counters are not
affected.

Both resets
~~~~~~~~~~~

Asserted together, in any order or overlap, each acts as above. After both
have ended, transfers fail as under Core reset until the core is ready.

Scan
----

``scan_en`` high selects scan shift. There are 16 chains. Chains 0 to 14 hold
``clk`` flip-flops and chain 15 holds ``pclk`` flip-flops. ``scan_out`` is low
whenever ``scan_en`` is low. Macro enables are forced off while ``scan_en`` is
high. In the RTL the chains are not stitched yet and ``scan_out`` is zero.

In the routed block chains 0 to 14 hold 681 flip-flops each and chain 15
holds 85, 10,300 in all. A chain's order follows the clock tree's leaves and
the placement, so it is given by the netlist, not by this note. Each scan
flip-flop drives the next from its inverted output, so a bit is inverted once
for every stage that it passes, and the test program takes each chain's order
and polarity from the netlist.
