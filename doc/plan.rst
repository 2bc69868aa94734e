Ridgway-MAG plan
================

Ridgway-MAG is the mirror-session classifier and duplicate filter of one
forwarding slice. The chip has two slices, each fed parsed descriptors from six
100GbE taps. At the minimum frame size six taps deliver 893 Mpps, so the block
accepts one 192-bit descriptor in every cycle of a 1.0 GHz core clock. It finds
the mirror sessions that want the packet, drops a copy that another tap has
already delivered within a programmed interval, and hands the queue manager an
80-bit forwarding record with a 32-port tool bitmap.

The block is one flat level, ``ridgway_mag``, on ASAP7 with 23 SRAM macros and
about 50,000 instances. What is seen at the ports and registers, with the cycle
of every event, is in *Ridgway-MAG interface*. This note gives the structure,
the clocking, the floorplan and the budgets behind it.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock ``clk``
     - 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 30 ps; hold at
       FF with 8 ps
   * - APB clock ``pclk``
     - 100 MHz, asynchronous to ``clk``
   * - Modes
     - functional (``func``) and scan shift (``shift``, both clocks 100 MHz)
   * - Throughput
     - 1.0 G descriptors/s sustained
   * - Latency
     - at most 12 cycles from accept to record, without backpressure
   * - Port budgets
     - descriptors 450 ps, records 400 ps, APB and scan 5 ns, each way
   * - SLVT share
     - at most 32% of cells
   * - Idle power
     - standard cells at TT, idle against full load, at most 15%
   * - Clock skew
     - 80 ps over the block, 30 ps in the window's subtree
   * - Outline
     - 3:2, descriptors west, records east, APB, scan, clocks and resets south
   * - Utilization
     - 53% at the first floorplan, fixed at RTL freeze
   * - Layers
     - signals M1 to M7, power alone on M8 and M9
   * - Static IR drop
     - 3% per rail

Units and pipeline
------------------

The pipeline never stalls inside. Backpressure is taken up by a 16-entry output
queue, and the ingress hands out credits for its entries, so a descriptor that
is accepted always finds a place.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Work in the cycle before the edge
   * - E0
     - ``mag_ingress``
     - input register, credit count, wake of the root clock gate
   * - E1
     - ``mag_hash``, ``mag_tap_table``, ``mag_vlan_lookup``
     - first half of both CRCs; tap bitmap from flip-flops; VLAN macro
       ``v[11]`` reads word ``v[10:3]``
   * - E2
     - ``mag_hash``, ``mag_vlan_lookup``
     - flow hash and signature complete; byte ``v[2:0]`` gives the class, which
       addresses the class macro
   * - E3
     - ``mag_flow_table``, ``mag_dup_window``
     - flow macros read set ``H[7:0]``; window bank ``S[7:6]`` reads row
       ``S[5:0]``; class bitmap registered
   * - E4
     - ``mag_flow_table``, ``mag_dup_window``
     - two-way tag compare and bitmap select; window set decision
   * - E5
     - ``mag_merge``
     - session bitmap by merge mode, less dedup sessions of a duplicate;
       window write
   * - E6
     - ``mag_balancer``
     - per group, OR of its sessions
   * - E7
     - ``mag_balancer``
     - per active group, member port from bucket ``H[19:16]``; port bitmap
   * - E8
     - ``mag_egress``
     - record into the queue, or dropped when its port bitmap is empty
   * - E9
     - ``mag_counters``
     - counter increments

Latency is 8 cycles against the limit of 12, which leaves four stages in
reserve for registers that placement may call for.

The other units are ``mag_apb`` (APB slave and its side of the crossing, in the
``pclk`` domain), ``mag_regs`` (registers, table slots, staging register and
init sweep), ``mag_counters`` (fifty 48-bit counters) and ``mag_clock_ctrl``
(root clock gate and busy flag). SRAMs, clock gates and synchronizers sit
behind the wrappers ``mag_sram_sp256x64``, ``mag_sram_2p64x64``,
``mag_clock_gate``, ``mag_sync`` and ``mag_reset_sync``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organization
   * - VLAN to class
     - ``fakeram_256x64``
     - 2
     - 4,096 x 8, macro ``v[11]``, word ``v[10:3]``, byte ``v[2:0]``
   * - class to bitmap
     - ``fakeram_256x64``
     - 1
     - 256 classes x 64-bit bitmap
   * - flow table
     - ``fakeram_256x64``
     - 4
     - 256 sets x 2 ways, a key word and a bitmap word per way
   * - duplicate window
     - ``fakeregfile_64x64``
     - 16
     - 4 banks (``S[7:6]``) x 4 macros; a word holds 2 ways of one set

The SRAM release withdraws the two-port 128x64 on which the window was first
built. The technology set-up script builds the macro list from the installed
kit without that shape, and synthesis stops if any view names it. The window
now uses sixteen two-port 64x64 macros with both ports on ``clk``, and keeps
its sets, ways and latency.

The kit's Verilog of the 64x64 has other ports than its LEF, so we wrote our
own model from the LEF and the Liberty. Those views do not define a read that
meets a write on one address at one edge, and our model returns X there. The
design never uses such data (see below). Both macros have typical timing only
(218 ps clock to data, 50 ps setup and hold), so every figure that rests on
them is an estimate. Macro enables are forced off while ``scan_en`` is high.

Single-port tables are reached over APB through an access slot. The ingress
holds ``in_ready`` low for one cycle, and the bubble carries the operation down
the pipeline to the stage that owns the table. A write therefore falls between
the descriptors ahead of the bubble and those behind it. Control registers that
descriptors use are written the same way. A 128-bit staging register lets one
slot write the key and bitmap words of a flow entry at one edge.

The flow table cannot hold the 104-bit 5-tuple, because four 256x64 macros
leave 61 bits of key per way. It matches protocol and ports exactly and 29 bits
of the CRC over the addresses (8 bits of index and 21 of tag). The interface
note states the sharing of an entry as a deviation from an exact match.

Duplicate window
----------------

The window's rules are given in *Ridgway-MAG interface*, section Duplicate
window. The implementation follows them with one read and one update per
descriptor.

- The set of a descriptor is read at E3, decided in the cycle up to E4, and
  written at E5. Descriptor k+1 reads before k's write lands, and k+2 reads at
  the edge where it lands. The decision therefore takes its set from the read
  data with the two in-flight updates forwarded, the newer winning.
- Every update writes the whole set, all four words, and forwards the whole
  set. A set that will be forwarded is not read at all, so a read never meets
  the write of its own word and the undefined read-during-write result of the
  macro does not matter.
- The decision registers the way selects and the set as read. The new set is
  formed in the cycle after E4 and drives both the macro write at E5 and the
  forwarding path, which keeps the final select out of the loop.
- Set matches for forwarding are computed one cycle early from registered
  indexes, so only the data mux stays in the loop. The bank select uses the
  registered ``S[7:6]``.
- The oldest way comes from 28 pairwise compares of the stored times, with a
  flag per way for ``time > now``. Such a way has wrapped and is older than any
  that has not, so no adder stands in the loop. The thresholds
  ``now - INTERVAL`` and ``now - 128`` come from the value that ``now`` takes
  at the decision edge and do not depend on the read data, so they stay out of
  the loop.
- The 512 seen bits are flip-flops. The set's two bits are read one cycle early
  and corrected for the descriptor ahead and for a period boundary at the
  decision edge.

Loop budget at SS, 0.63 V, 100 C:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 1000
   * - setup uncertainty
     - -30
   * - local skew in the window subtree, derate included
     - -30
   * - flop setup
     - -30
   * - macro clock to data, typical plus 10% derate
     - -240
   * - left for wire and logic with 5% derate
     - 670, which is 638 before derate
   * - wire to the channel and 4:1 bank select
     - 110
   * - forward mux
     - 40
   * - compare side in parallel with the victim matrix
     - 320
   * - final select, update word and write enables
     - 100
   * - reserve
     - 68

The macro figure is typical only, so we aim at 30 ps of placed slack on the
loop beyond zero. The sixteen macros and the decision flops hang on one clock
subtree from a common buffer, held to 30 ps of local skew. The decision logic
is placed below the middle of the window row, and SLVT cells go to this loop
first. If placement still misses, the next lever is useful skew, with the
window macros' clock up to 40 ps early, since the address and write paths into
them have room. Skew is then judged against the planned offsets, so a macro
pin counts at its arrival plus its planned lead. The loop is never split over
two cycles.

Clocks and gating
-----------------

``clk`` enters at the south edge and goes to a root clock gate near the core's
centre. Its enable is a registered busy flag, set by any of:

- the synchronized core reset (busy stays set until the init sweep ends)
- a valid descriptor anywhere in the pipeline, or a non-empty queue
- an APB request, the init sweep or a counter update
- a period boundary of the time base within the next two edges

A descriptor accepted at E0 sets busy at E0, so the gated clock gives its first
edge at E1 and waking costs no cycle. The ingress register, the credits, the
busy flag, the time base, the reset synchronizer and the core side of the APB
crossing sit on the free-running branch. Tables, counters and pipeline stages
have local gates (``mag_clock_gate``, an ICG with ``SE`` from ``scan_en``),
which also open while the core is in reset. Both branches of the tree are
balanced to 80 ps of skew at every corner. With no descriptors and static
tables only the free-running branch toggles, which sets the idle power.

The tree as built has these parts of its own besides the stock tree.

- The window's decision flops (the 355 E3 and E4 registers on the root gate's
  net) hang on one net, ``window_clock``, behind one buffer at their centre,
  so the loop's launch and capture flops share their clock path down to it.
  The clock gate of the forwarded set stays on the root gate's net, since
  moving it too made the tree builder pad every other branch by 100 ps.
- The window macros take their clock from one buffer each (a macro clock pin
  loads 25 fF), under eight buffers, one for each side of a channel, fed by
  one buffer at the centre of the row.
- The south row has one buffer for each macro, fed by one buffer at the
  centre of the row.
- A leaf whose register pins spread over more than 35 um (half perimeter),
  or 25 um for a leaf of window pins alone, is split: a copy of its buffer on
  the same input takes half the pins (a dummy load of the tree builder stays
  with the original), so the pins keep their depth in the tree and the leaf
  wire its slew. After the split, a leaf buffer more than 15 um (x plus y)
  from its pins' centre moves to it.
- The tree is balanced by pads (one BUFx4 each, counted at the median delay of
  the tree's pads at SS on the parasitics of the moment) against the median
  arrival of its clock pins: the whole block within 20 ps either side, and the
  window (every ``u_window`` clock pin, macros with their lead) within 10. A
  branch with pins outside the band, or early or late by three quarters of a
  pad on average, gets pads ahead of its top cell or loses pads from a chain
  above it, as far as its other pins stay in the band. The tree stage does
  this on placement estimates, and the ECO stage once more in its first two
  rounds on the extracted wires, where the first round also moves far leaf
  buffers to their pins once more. The whole block's band does not act on a
  part of the window's tree; the window's own band does. The ECO stage's last
  two rounds leave the tree's cells and pads in place and only resize the
  window's buffers, top-down to the window's median. After its last route the
  eco_vt stage makes cells of the failing data paths faster by
  threshold-voltage flavour on the final wires, with no new route.

Each row's centre buffer is fed from the net of the tree that clocks its
macros closest to 20 ps ahead of their flops, and no macro buffer hangs on a
tree's root net. The tree builder works with a clock wire of 31.4 ohm and
0.172 fF per um, the layer mix that the router gave the clock nets.

Resets and crossings
--------------------

Both resets are synchronized in their own domain by two flip-flops and then act
synchronously, because ASAP7 scan flip-flops have no asynchronous reset. The
outputs ``in_ready``, ``out_valid`` and the core's APB acknowledge are gated by
the synchronizer's output flop, so they are low in the very cycle in which the
reset takes hold.

The minimum core reset is 4 ``clk`` cycles. Two edges pass through the
synchronizer, the third sets busy and resets the free-running logic, and the
fourth reaches the gated logic through the root and local gates. The handshake
with the ``pclk`` side needs no extra length, because core-ready stays low for
the 256-cycle sweep, which is over 25 ``pclk`` cycles. The minimum APB reset is
3 ``pclk`` cycles: two for the synchronizer and one to reset the logic.

APB requests cross by a four-phase handshake. A request level and an
acknowledge level pass through two-stage synchronizers, and address, write data
and read data are held stable while they are qualified by those levels. A
core-ready level (out of reset and sweep done) is synchronized into ``pclk``.
The core's read-data register is not reset and is loaded only by a read, so an
acknowledge already in the synchronizer when a core reset hits still returns
correct data. A transfer takes about four ``pclk`` cycles.

Scan
----

Full scan with 16 chains. Chains 0 to 14 hold ``clk`` flip-flops and chain 15
holds ``pclk`` flip-flops, so no chain changes clock. Flip-flops are swapped to
their scan versions after the floorplan and stitched by placement. After the
clock tree the flops of each chain are put in clock-leaf order, the flops of
one leaf together and by placement, with each chain's members, length, clock
and ports unchanged, which leaves about 500 chain links that need delay cells
for hold instead of over 6,000. No chain ends on a synchronizer's first stage. Each ``scan_out`` is an AND with ``scan_en``,
so the functional mode has no path to it. In shift mode both clocks run at
100 MHz and every port has 5 ns each way.

Floorplan
---------

The outline is 3:2, wider than tall. Standard cells and macros cover 53% of the
core at the first floorplan, taken from the synthesized netlist. The macros
cover 8,661 um2 (seven 16.72 x 42 um and sixteen 8.36 x 28 um). With about
7,500 um2 of standard cells the core is about 30,500 um2, about 214 x 143 um.
The first floorplans derived the core from the netlist.

The RTL is frozen at commit 2f71d08. Its synthesized netlist has 5,919 um2 of
standard cells and 8,661 um2 of macros, and at 53% they give the outline below,
which the floorplan script now sets as fixed figures. Later RTL changes need a
reason from a report, a review finding or a failing test.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
   * - Die
     - 207.252
     - 139.860
   * - Core
     - 202.932
     - 135.540

The core is 3:2 within 0.2% (whole rows of 0.27 um and whole sites of
0.054 um), and the die adds 2.16 um on each side for the pins.

- The seven 256x64 macros form one row along the south side, lifted off the
  south edge by a band of rows that serves the south pins. West to east, VLAN 0
  (mirrored) and VLAN 1 face across a channel that holds the byte select, the
  class macro faces the back of VLAN 1 across a second channel, and the flow
  table follows as two facing pairs, key and bitmap of one way round each
  channel. The row is about 173 um long. A channel is 15.1 um from macro edge
  to macro edge, which leaves 14 um of rows after the 0.5 um halos and the
  whole sites cut at each side. Macros that stand back to back, and the two
  rows of the window, abut without a channel.
- The sixteen window macros form a row of eight columns by two along the north
  edge, centred, about 123 x 56 um, with a facing pair round each of its four
  channels in each of its two rows. Channel w holds word
  w of all four banks (macro ``g_ram[4b+w]``, bank b in column 2w + b mod 2,
  row b/2). The bank select of a word is then local to its channel, 256
  selected bits reach the decision logic, and each word of a new set writes
  only the four macros round its own channel. The decision logic sits below
  the middle of the row.
- The first arrangement put one bank round each channel. In the routed run b09
  the 1,024 read bits then met at the centre, and each word of the new set
  drove write data in all four channels, whose outer pair stand 92 um apart,
  on the nets that also feed the forward mux inside the loop.
- The band between the rows and the free corners carry the datapath. Ingress,
  hash and tap table lie west, merge and balancer in the middle and east, and
  the queue and output register at the east edge. Counters and APB sit south
  east, near their pins. Wide buses may cross the macros on M5 to M7.
- Macros are placed by script on the track grid, R0 or MY only, with 0.5 um
  halos and with at least 14 um of rows beside them, so that every row gets
  taps.

Power
-----

M1 and M2 carry the rails. Straps on M5 to M7 are shared with signals, and wide
straps on M8 and M9 carry power alone, with the block pins on M9. Macro power
pins on M4 join the M5 straps that cross them. The static drop is held within
3% of the 0.7 V typical supply per rail, 21 mV.

Macro power is taken as 2.0 mW per 64x64 and 3.5 mW per 256x64 at 1 GHz, 56.5
mW in all. These are estimates, as are all figures that rest on the abstract
macros.

Size
----

The planned counts were estimates. The first synthesis of the full RTL (run
p02, each unit kept as a module through mapping) gave these, and the right
column now stands as the estimate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Synthesized cells
   * - ingress and pipeline registers
     - 4,000
     - 579
   * - hash
     - 4,000
     - 1,885
   * - tap table
     - 2,000
     - 2,693
   * - VLAN lookup
     - 600
     - 717
   * - flow table
     - 900
     - 1,208
   * - window
     - 4,000
     - 7,718
   * - merge
     - 600
     - 593
   * - balancer, 16 groups
     - 6,500
     - 8,873
   * - egress queue
     - 2,500
     - 2,788
   * - counters
     - 8,000
     - 7,943
   * - APB, registers and clock control
     - 2,000
     - 2,278
   * - total
     - about 35,000
     - 37,280

The pipeline registers sit in the units that use them, so the ingress row is
small and the window and balancer rows are large. The window carries its
whole-set forwarding and the 28-compare victim matrix. The balancer takes
about 550 cells a group, not 400. There are 10,292 flip-flops. After
placement, with taps and repair buffers, the block holds 43,916 instances, and
the clock tree and hold repair will add to that, so we keep ``GROUPS`` at 16,
which lands near the planned 50,000 without adding groups that the tool ports
do not need.

Verification
------------

The interface note and a cycle-accurate SystemVerilog reference model come
first. The self-checking testbench is written from the interface note by
another engineer than the RTL's author, and compares every record and its cycle
with the model. Its runs cover a sustained workload (throughput, latency and the
activity for power), an idle run, same-set back-to-back descriptors,
backpressure, APB traffic during descriptors, each reset alone and both
together in mid-traffic and at their minimum lengths, and random traffic.

A carry out of bit 31 takes 2^32 counter events, beyond a bench run, so the
counter read is proved formally. The counter proof shows that a COUNT_LO
read and the COUNT_HI read after it return one sample of a counter. It
assumes that counter accesses are at least two edges apart. The access proof
shows this of the register unit's strobes for any sequence of requests and
resets, so the assumption does not rest on the APB side. Both run with ``make formal-counters``, and ``make
formal-counters-bad`` must see each proof fail on broken copies of the RTL.

Sign-off is the ``signoff`` command. Our own scripts cover scan shift through
every chain, a four-state reset simulation, skew, the SLVT share, the idle
power ratio, the withdrawn macro shape and the floorplan rules.
