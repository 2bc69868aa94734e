Ridgway-MAG integration notes
=============================

Ridgway-MAG goes into the chip as one hard block, ``ridgway_mag``, of 207.252 x
139.860 um on ASAP7. It holds 23 SRAM macros, routes its signals on M1 to M7,
and carries its own power grid up to M9, where the chip connects to it. It runs
on a 1.0 GHz core clock and a 100 MHz APB clock. Its function and the cycle of
every event at its ports are given in *Ridgway-MAG interface*, and the
structure and budgets behind them in *Ridgway-MAG plan*.

The signed-off release is 1.2: run r24, ``make signoff`` from a clean
checkout of commit 5004034 with an empty build folder, reads SIGNOFF PASS
and passes every check of our own, and ``signoff run --release`` on its
database reads SIGNOFF PASS too. Every measured figure below comes from run
r24 and from its views as read back in run v05. These figures sit in the
tables marked *run r24*. Figures in other tables are targets and
constraints.

Views
-----

``make views`` writes the views from the final database into the build
folder's ``views`` directory. They are build products and are not kept in the
repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - Layout
     - ``ridgway_mag.gds``
     - Top cell ``ridgway_mag``. The cells of the two SRAM macros are empty,
       because the kit has abstracts only, so the chip merges the SRAM
       release's own layout.
   * - Abstract
     - ``ridgway_mag.lef``
     - CLASS BLOCK, signal pins on their edges, M1 to M8 obstructed over the
       whole outline, VDD and VSS on M9.
   * - Timing model, late
     - ``ridgway_mag_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Functional mode, one corner a library: SS 0.63 V 100 C, TT 0.70 V 25 C,
       FF 0.77 V 0 C. Read as the maximum library of its corner.
   * - Timing model, early
     - ``ridgway_mag_ss_early.lib``, ``_tt_early.lib``, ``_ff_early.lib``
     - The same corners, read as the minimum library of each.
   * - Netlist
     - ``ridgway_mag.v``
     - Flat. Fillers and taps are left out, since they have no Liberty. The
       GDS holds them.
   * - Parasitics
     - ``ridgway_mag_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - One extraction with the kit's single set of rules, so the three files
       hold the same wires. Each equals the sign-off run's SPEF of its corner.
   * - Constraints
     - ``ridgway_mag_func.sdc``, ``ridgway_mag_shift.sdc``
     - Resolved, in ps and fF, with no sourced script. Port delays name a
       register near the mean clock arrival (see Port budgets).

Pins
----

Signal pins lie on the west, east and south edges, and none on the north edge,
where the duplicate window's macros stand. Each pin is 0.024 um wide and
reaches 0.240 um in from the die edge, on a 0.048 um track pitch. The positions
are pin centres along the edge, measured from the die's lower left corner.

.. list-table:: Signal pins (run r24)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Bits
     - Position (um)
   * - west
     - M4
     - ``in_valid``, ``in_ready``, ``in_data[191:0]``
     - 194
     - y 57.180 to 135.660
   * - east
     - M4
     - ``out_valid``, ``out_ready``, ``out_data[79:0]``
     - 82
     - y 35.388 to 104.460
   * - south
     - M5
     - ``scan_in[15:0]``, ``scan_en``, ``scan_out[15:0]``
     - 33
     - x 11.484 to 81.804
   * - south
     - M5
     - ``rst_n``, ``clk``, ``pclk``, ``presetn``
     - 4
     - x 97.404, 101.532, 105.708, 109.836
   * - south
     - M5
     - ``psel``, ``penable``, ``pwrite``, ``paddr[15:0]``, ``pwdata[31:0]``
     - 51
     - x 124.764 to 167.436
   * - south
     - M5
     - ``prdata[31:0]``, ``pready``, ``pslverr``
     - 34
     - x 168.300 to 196.476

The abstract obstructs M1 to M8 over the whole outline. M8 is obstructed
because the block's own straps cross it from edge to edge. M9 holds nothing but
the power pins. The signal pins lie under the obstruction of their own layer at
the die edge, as OpenROAD writes the abstract. OpenROAD's router reaches them
nevertheless. In run v05 (``make pin-access``) the abstract was placed 9.6 um
in from every side of a parent made up for the test, and each of the 398
signal pins got one wire, on its own layer, from a parent port facing it.
Global and detailed routing connected all 398 nets with no marker. Approaches
from another layer or along the edge were not tried.

Clocks
------

Both clocks come from the chip's clock generation and enter at the south edge.
They are asynchronous to each other in both modes, and the block crosses
between them only through its own synchronizers (*Ridgway-MAG plan*, section
Resets and crossings), so the chip needs no phase relation. The block gates
``clk`` internally with a root gate and local gates, so the chip delivers it
free-running. Both clocks must run while a reset is held, because each reset is
synchronized by its own clock.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Uncertainty in the block's SDC
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - setup 30 ps, hold 8 ps
   * - ``pclk``
     - 100 MHz
     - 100 MHz
     - setup 30 ps, hold 8 ps

.. list-table:: Clock pins (run r24)
   :header-rows: 1

   * - Clock
     - Pin capacitance, SS / TT / FF (fF)
     - Mean insertion delay, SS / TT / FF (ps)
   * - ``clk``
     - 10.2 / 10.3 / 10.5
     - 487.2 / 354.5 / 279.3
   * - ``pclk``
     - 14.4 / 14.5 / 14.7
     - 182.7 / 130.0 / 101.0

The capacitances are those of the timing models, and the insertion delays the
mean clock arrival at the port registers in the sign-off run.

Resets
------

Each reset is asynchronous at its pin, passes a two-flop synchronizer in its
own clock domain and then acts synchronously (*Ridgway-MAG interface*, section
Resets). The chip can therefore assert and release either one at any time. The
block's SDC bounds the wire from each reset pin to its first synchronizer stage
to 1 ns and checks no hold on it.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Takes hold
     - Shortest assertion
     - Alone, at the ports
   * - ``rst_n``
     - at the second ``clk`` edge after it falls
     - 4 ``clk`` cycles
     - ``in_ready`` and ``out_valid`` go low at that edge, and records still
       in the block are lost. After release the core clears its tables for
       256 cycles, and ``in_ready`` can first rise 258 cycles after the
       synchronizer sees the pin high. APB transfers meanwhile complete at
       once with ``pslverr`` and ``prdata`` zero.
   * - ``presetn``
     - at the second ``pclk`` edge after it falls
     - 3 ``pclk`` cycles
     - ``pready`` stays low while the APB side is in reset, and a request in
       flight is either finished once by the core or dropped. Descriptors and
       records keep flowing, and the core's registers, tables and counters
       keep their contents.

Modes
-----

The mode is set by ``scan_en`` alone.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
     - Use
   * - func
     - 0
     - ``clk`` 1.0 GHz, ``pclk`` 100 MHz
     - normal operation, ``scan_out`` held low
   * - shift
     - 1
     - both 100 MHz
     - loading and unloading the scan chains, SRAM enables held off

Both SDCs hold ``scan_en`` constant, so no path from it is timed. The kit's
clock gates carry a condition on their clock arcs under which OpenSTA passes
no edge through a gate whose SE is high. Shift must therefore be timed with
SEQ libraries whose clock-gate arcs lack that condition, as the block's
sign-off does. The chip
changes it with the clocks stopped, or leaves it time to settle, which the
block's sign-off does not cover. Capture cycles run with ``scan_en`` low and are
timed as the functional mode.

Port budgets
------------

Every port is taken to be driven by a BUFx4_ASAP7_75t_R and to see a 10 fF
load. A budget is the time left to the outside, given as the external delay
against the port's clock, late and early. The SDC references these delays to
a register near the mean clock arrival inside the block, chosen on the TT
wires as the sign-off run chooses them at TT: in run r24
``u_counters.g_counter[47].high_value[8]`` for ``clk`` and
``u_apb.request_data[0]`` for ``pclk``. The outside's time is therefore
counted from that arrival, not from the edge at the clock pin.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - func, in (late / early)
     - func, out (late / early)
     - shift, either way
   * - ``in_valid``, ``in_data`` / ``in_ready``
     - ``clk``
     - 450 / 0 ps
     - 450 / 0 ps
     - 5 / 0 ns
   * - ``out_ready`` / ``out_valid``, ``out_data``
     - ``clk``
     - 400 / 0 ps
     - 400 / 0 ps
     - 5 / 0 ns
   * - APB
     - ``pclk``
     - 5 / 0 ns
     - 5 / 0 ns
     - 5 / 0 ns
   * - ``scan_in[14:0]`` / ``scan_out[14:0]``
     - ``clk``
     - 450 / 0 ps
     - 400 / 0 ps
     - 5 / 0 ns
   * - ``scan_in[15]`` / ``scan_out[15]``
     - ``pclk``
     - 450 / 0 ps
     - 400 / 0 ps
     - 5 / 0 ns
   * - ``rst_n``, ``presetn``
     - none
     - 1 ns to the first synchronizer stage, no hold
     -
     - same

The next table gives what the block itself needs at its pins, from the routed
database with its SPEF and the resolved func SDC, one corner a session. Setup
is how long before the ideal edge at the block's clock pin an input must be
stable (negative: it may change up to that long after the edge), and hold how
long after that edge it must stay. Clock to output is the arrival at the pin
after the edge, late and early, with 10 fF. Each figure is the worst port of
its group.

.. list-table:: Timing at the pins in ps, SS / TT / FF (run r24)
   :header-rows: 1

   * - Ports
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
   * - descriptor
     - -41.1 / -54.6 / -33.3
     - 405.6 / 305.1 / 247.4
     - 879.1 / 657.9 / 530.6
     - 625.4 / 458.8 / 359.6
   * - record
     - 9.9 / 5.1 / 5.5
     - 381.4 / 285.3 / 231.0
     - 832.8 / 598.6 / 463.8
     - 545.3 / 393.9 / 307.3
   * - APB
     - 346.1 / 237.9 / 183.6
     - 128.8 / 92.1 / 75.8
     - 439.1 / 304.2 / 229.9
     - 289.2 / 204.8 / 156.5

Timing model
~~~~~~~~~~~~

Each corner has two models, which the chip reads as the maximum and minimum
library of that corner:

.. list-table:: Timing models
   :header-rows: 1

   * - Library
     - Read as
     - Clock to output
     - Serves
   * - ``ridgway_mag_<corner>.lib``
     - ``read_liberty -max``
     - latest path, late derate
     - setup at the chip and at the block's inputs
   * - ``ridgway_mag_<corner>_early.lib``
     - ``read_liberty -min``
     - earliest path, early derate
     - hold at the chip and at the block's inputs

Both carry the same setup and hold arcs. Every figure already holds the
block's OCV derate, so the chip must set the derate of the model cell to 1.0,
early and late (``set_timing_derate -cell_delay 1.0`` on
``ridgway_mag_*/ridgway_mag``). Otherwise the derate is counted twice, which
is pessimistic but costs about 40 ps of clock to output at SS.

The arcs count from the block's clock pin and hold no clock uncertainty and no
driver in front of that pin, which the chip adds itself. They are made 5 ps
more demanding than the block's own figures, because the chip's clock driver
sees the model's pin as one lumped capacitance and the block's extracted clock
net differently. That difference was up to 3.2 ps in run v04.

Read beside the block's own figures, with the resolved func SDC and the same
driver and load at every port, the models are never optimistic at SS, TT or
FF. In run v05 the model demanded between 1.0 and 11.4 ps more than the block
on every figure of every port group. ``make views-compare`` fails if any
figure is optimistic or more than 20 ps pessimistic.

The resolved SDC names registers inside the block as reference pins. Used with
the model they must be dropped, and the budgets then count from the clock pin,
earlier by the insertion delays in the clock table. Its derate lines for the
SRAM library cells only warn when the SRAM Liberty is not read.

The reset inputs carry setup arcs that come from the SDC's 1 ns bound on the
wire to the first synchronizer stage, not from the clock. They are
pessimistic against a check that credits the clock's insertion delay and are
not part of the comparison. The clock-tree arcs of the clock pins
(``min_clock_tree_path`` and ``max_clock_tree_path``) are left as
``write_timing_model`` writes them, without derate.

Shift timing
~~~~~~~~~~~~

There is no model of the shift mode. The chip times shift on the netlist, the
SPEF of the corner and the resolved shift SDC, with the kit's clock-gate
condition taken off as described under Modes.

In run v05 that view gave the database's figures exactly at SS, TT and FF.
At every corner the scan ports meet their 5 ns budgets with more than 4 ns
to spare, and the worst slack of the mode is the hold slack of the scan
link under Open items (0.6 ps at FF), which the functional mode checks as
well.

Scan
----

The block has full scan with 16 chains, their ports on the south edge. Each
chain holds flops of one clock, and each ``scan_out`` is the last flop of its
chain ANDed with ``scan_en``. Both clocks shift at 100 MHz with 5 ns budgets
on every port.

.. list-table:: Scan chains of the hand-off netlist (run r24)
   :header-rows: 1

   * - Chains
     - Scan in
     - Scan out
     - Clock
     - Flops a chain
   * - 0 to 14
     - ``scan_in[0]`` to ``scan_in[14]``
     - ``scan_out[0]`` to ``scan_out[14]``
     - ``clk``
     - 681
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - ``pclk``
     - 85

That is 10,300 flops in all. After the clock tree the flops of each chain are
ordered by clock leaf and placement, so most links stay within one leaf. The
few hundred links that cross leaves get delay cells for hold.

Spare cells
-----------

The flow places spare cells so that a late logic change can be made in the
metal layers alone. Release 1.1 (run r18) predates them, so its database
and views hold none. Release 1.2 holds them, and its run r24 placed them
exactly as run r19, the first clean build with them, did: the placement
databases are equal byte for byte.

There are 24 clusters of 18 cells, 432 cells in all, of which 384 are
gates. That is 1.0% of the 37,500 cells of the synthesized netlist. The
cluster centres lie on a fixed list in the
placement stage, spread over the free areas of the floorplan: the band under
the south macro row, its channels, the band between the macro rows, and the
columns west and east of the window. No centre lies in the window row or
within 6 um below it, where the decision logic is placed. The detailed
placement legalizes each cluster among the logic, and in run r19 the
clusters ended 1.6 to 3.2 um across.

.. list-table:: Contents of one cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs tied to
   * - Inverter
     - INVx2_ASAP7_75t_R
     - 3
     - TIELO
   * - Buffer
     - BUFx2_ASAP7_75t_R
     - 2
     - TIELO
   * - NAND2
     - NAND2x1_ASAP7_75t_R
     - 3
     - TIEHI
   * - NOR2
     - NOR2x1_ASAP7_75t_R
     - 3
     - TIELO
   * - AOI
     - AOI21x1_ASAP7_75t_R, AOI22x1_ASAP7_75t_R
     - 1 each
     - TIELO
   * - OAI
     - OAI21x1_ASAP7_75t_R, OAI22x1_ASAP7_75t_R
     - 1 each
     - TIELO
   * - 2:1 mux
     - AO22x1_ASAP7_75t_R
     - 1
     - TIEHI
   * - Tie
     - TIELOx1_ASAP7_75t_R, TIEHIx1_ASAP7_75t_R
     - 1 each
     - none

The kit has no 2:1 mux cell. The AO22 serves as one, with one of the
cluster's inverters on its select. Every spare is RVT, which keeps their
leakage low and adds nothing to the SLVT share.

Names follow the pattern ``spare_NN_KIND_I``, for example
``spare_07_nand_1``, with ``NN`` the cluster from 00 to 23. The ties are
``spare_NN_tie_low`` and ``spare_NN_tie_high``, on nets ``spare_NN_low`` and
``spare_NN_high``. Each cluster has its own ties, so no spare input shares a
net with the logic. Outputs are left open.

Every spare and its tie nets are marked dont-touch in the database, so the
repairs of the placement, tree and ECO stages neither resize nor remove them.
The clusters hold no flop. A flop whose clock pin is tied is an unclocked
register, which fails the sign-off's check that check_setup is clean, and a
clock created on those pins would time no path, which its exceptions check
rejects. A clock from the tree would load it. A register change therefore
still needs new base layers.

A metal-only change uses a spare as follows:

- The input is cut from the cluster's tie net by removing its wire and via
  above the pin, and reconnected to the new net. An input that the change
  does not use stays on its tie.
- The output is wired to its loads. The net it replaces is cut at the old
  driver's pin.
- All changes are in M1 to M7 and the vias V1 to V6. The cell layers up to
  and including V0 stay as taped out.

The changed netlist must still pass the equivalence and structure checks,
and the changed layout its timing and DRC and LVS before the new masks.

Power
-----

M1 and M2 carry the rails, M5 to M7 carry straps that are shared with
signals, and M8 and M9 carry power alone (*Ridgway-MAG plan*, section Power).
The block's pins are its M9 straps, which run north to south over the whole
core height.

.. list-table:: Power pins (run r24)
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - x of the first strap (um)
     - Pitch (um)
     - y (um)
   * - ``VDD``
     - M9
     - 10
     - 1.600
     - 5.360
     - 21.600
     - 2.151 to 137.709
   * - ``VSS``
     - M9
     - 10
     - 1.600
     - 3.360
     - 21.600
     - 2.151 to 137.709

The chip's grid joins the block on M9 only. Its M9 straps run across the block
over these pins, at the same x and at least as wide, and its M8 stays off the
block, whose own M8 straps are obstructed. The supply is 0.7 V at TT.

The static drop is held to 3% of that supply per rail, 21 mV, from the chip's
supply to every cell. The block's own analysis feeds its grid at the M9 pins,
so its drop is counted from the pins inward and the rest of the 3% is left to
the chip's grid up to the pins.

.. list-table:: Static drop at the workload (run r24, estimate)
   :header-rows: 1

   * - Rail
     - Block, pins to cells
     - Share of the 3%
     - Left for the chip's grid
   * - ``VDD``
     - 14.9 mV (2.12%)
     - 71%
     - 6.1 mV (0.88%)
   * - ``VSS``
     - 11.5 mV (1.64%)
     - 55%
     - 9.5 mV (1.36%)

.. list-table:: Power at TT (run r24, estimate)
   :header-rows: 1

   * - Condition
     - Power
     - Source
   * - workload, whole block
     - 101.5 mW, of which 96.0 mW in the SRAM macros
     - sign-off power
   * - workload, standard cells
     - 4.813 mW
     - idle power check
   * - idle, standard cells
     - 0.616 mW, 12.81% of the workload figure, under the 15% limit
     - idle power check
   * - idle, SRAM macros
     - not measured
     -

SRAM release
------------

The block is built for the SRAM release that withdraws the two-port
fakeregfile_128x64. It uses seven fakeram_256x64 (VLAN, class and flow tables)
and sixteen fakeregfile_64x64 (the duplicate window). No view names the
withdrawn macro. Each view script stops if one does, and run v05 checked all
fourteen files.

Estimates
---------

The SRAM views have typical timing only, 218 ps clock to data and 50 ps setup
and hold, and the SDC doubles the cell derate on them to 10% (*Ridgway-MAG
plan*, section Memories). These figures rest on those views and are
estimates:

- setup and hold on every path through a macro, the window's decision loop
  among them
- the macro power, 96.0 of the 101.5 mW, and with it the workload power and
  the static drop
- the idle power ratio of 12.81%
- the clock skew between macro clock pins

Open items
----------

Run r24 meets every sign-off check and every check of our own, but the
block misses one requirement. The flow table is not the exact-match table
that the requirements ask for (Function), because four 256x64 macros leave
61 bits of tag a way against the 104-bit 5-tuple. Two flows with the same
protocol and ports whose addresses agree in flow hash bits 28:0 share an entry
(*Ridgway-MAG interface*, section Session bitmaps).

What remains weak, with the figures of run r24 (*Ridgway-MAG*, section Open
items):

- Hold at FF is met by 0.6 ps, on the scan link from
  ``u_window.e5_ways[224]`` to ``u_egress.fifo[1011]``, against the 10 ps
  that the flow's hold repair aims at. Timing at the chip, with the chip's
  own parasitics round the block, may read it tighter.
- Setup at SS is met by 7.9 ps and the window subtree's skew by 6.0 ps at
  SS (24.0 ps against 30). Both rest on the SRAMs' typical views
  (Estimates).
- Mutant 24 of the counters' high-part mux survives the bench, which cannot
  count to 2^37. The counter proof rejects it.

The views add items of their own, measured in run v05:

- The timing models carry 1.0 to 11.4 ps of pessimism, most of it the 5 ps
  margin for the clock driver, and they hold no shift mode.
- Pin access was tried with one straight wire a pin, on the pin's own layer.
