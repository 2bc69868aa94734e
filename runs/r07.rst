Run r07: a clean checkout of de3b980, SIGNOFF FAIL
=================================================

Run r07 is ``make signoff`` in a clean clone of commit de3b980 with an empty
build folder, at 8 threads on cores 0 to 7, from 22:29 to about 01:10. It is
the first run of this flow from a clean checkout that reached sign-off. Its
flow is r04's with these changes:

- synthesis sorts the design after each ``splitnets``, so that one commit
  gives one netlist (b3c5fb5, runs/b16.rst);
- the tree stage moves leaf buffers more than 15 um from their pins' centre
  to it, as the first ECO round did already (0ead5fd);
- the tree stage and the first ECO round move a clock gate's only buffer to
  the gate when it stands more than 6 um away (de3b980, runs/r06.rst).

Every later commit up to the one that records this run leaves the stage
inputs as they are in de3b980 (fc2e4c4 changed the ECO stage and 13df4f4
took the change back out).

Verdict
-------

::

    SIGNOFF FAIL ridgway_mag (not signed off): 24 passed; failed: slack,
    clocks, electrical; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

- slack: setup -14.5 ps at SS in func mode, u_regs.table_code[0] to
  u_regs.table_write_data[32], 129 of 22,632 endpoints, -563.2 ps in all.
  Setup at TT +181.0 ps and FF +261.5 ps; hold +12.2 / +10.2 / +9.3 ps at
  SS / TT / FF; shift mode met.
- electrical: slew 0.375 ns at SS (0.396 at FF) against 0.32 ns at 22 pins,
  all loads of one net, net5397 (driver place5397, BUFx10, 43 pins over 36 x
  29 um in u_balancer).
- clocks: clock-pin slew 72.7 ps at TT against 60 at 2 pins
  (u_regs.table_write_data[45] the worst); port skew met (34.4 ps at SS
  against 50).

Our own checks: clock skew failed (87.4 / 75.9 / 67.9 ps at SS / TT / FF
against 80, earliest u_regs.table_write_data[64], latest
u_balancer.g_table[15].group_value[51]; window subtree 41.5 / 35.9 / 32.9 ps
against 30). Scan shift (16 chains, 10,300 flops, no wrong bit), four-state
reset, the SLVT share (17.42%) and the withdrawn-shape check on the final
netlist, LEF list and GDS passed. The idle ratio failed: 15.87% against 15%
(0.807 mW idle, 5.085 mW at load; r04: 0.725 and 5.002 mW); which change
raised the idle figure was not separated.

The counter proof passed and rejected both broken holding registers. The
final block holds 49,048 instances: 35,593 logic, 2,494 clock tree cells,
920 scan delay cells, 1,191 hold delay cells, 3,687 repair buffers, 5,140 taps
and 23 macros, with 364,856 fillers apart.

runs/r07_paths.txt holds the worst setup path at SS and the worst hold path
at FF; runs/signoff.csv holds this run's figures; runs/routed.png is its GDS.

Stages
------

The stages up to detailed routing took 37 minutes (22:29 to 23:06) and came
out byte for byte equal to those of run r08, built beside it from another
clean checkout. The tree stage split 55 leaves, moved 142 leaves to their
pins and 22 gate buffers to their gates. The repair after the tree took 4
minutes (1,598 setup endpoints at its start; +0.6 ps setup and +5.9 ps hold
at its end), global routing 6 minutes (no overflow; -0.0 ps setup and +1.0 ps
hold after its repair), detailed routing 18 minutes (no marker).

=====  =====================================  ======================================
round  extracted before repair (setup / hold)  tree changes and repair
=====  =====================================  ======================================
1      -25.0 / +0.1 ps; clock pins 495.9 to     1 leaf moved, 1 gate buffer moved; 28
       649.0 ps, median 523.7                   pads in and out; 65 window buffers
                                                resized; 202 enable nets split; 461
                                                cells added, 2,356 nets touched
2      -37.3 / -8.8 ps; clock pins 473.5 to     17 pads; 47 buffers resized; setup
       580.1 ps; window 504.5 to 538.2 ps       repair from -29.5 to +10.1 ps (508
                                                endpoints); 85 hold buffers; 178
                                                cells added, 621 nets touched
3      -19.1 / -3.3 ps                          repair only: 14 cells added, 79 nets
                                                touched
=====  =====================================  ======================================

Each round routes every signal net again, clock nets included.

Findings
--------

- The gate buffer move works only in part in the tree stage. The tree
  builder put the gate ``u_tap.g_entry[2].u_gate.u_cell`` on the macro
  u_vlan.u_vlan_ram1 (x 34.0 to 50.7 um), at (41.9, 28.3) um, and its buffer
  9.2 um away. The move put the buffer on the gate, and the next
  legalization pushed the two to the macro's two sides, (51.4, 28.1) and
  (32.5, 28.6) um, 19.4 um apart, as in r06 (a replay of the tree stage's
  first steps on r07's scan-stitched database, with the positions printed
  after each step). The other 21 moved buffers stayed within 6 um of their
  gates. The first ECO round moved this buffer to its gate on the legal
  placement, and the latest clock pin fell from 649.0 ps to 580.1 ps at the
  second round. Legalizing the tree builder's cells before the moves is the
  change that follows; it is not made.
- Setup gets worse after the first round (-25.0 to -37.3 ps before repair),
  as in r06 (-28.4 to -42.9), and the last round's repair did not hold
  through the routing after it (-19.1 ps before its repair, -14.5 ps at
  sign-off). The worst paths in round 2 and at sign-off run from the table
  command registers (u_regs.table_code) through u_tap into
  u_regs.table_write_data; at sign-off their largest stage is the wire of
  net4642 (place4642, BUFx24, 56 pins over 35 x 38 um) to an OA222 at its far
  end (153 ps with the gate).
- The slew miss is the same kind of net: 43 loads over 36 x 29 um behind one
  BUFx10. The enable split (flow/scripts/eco_trim.tcl) splits only the scan
  enable's nets; repair_design in the last round left this net, and the
  routing after it gave 0.375 ns.
- The two slow clock pins sit on leaf clock_split_14 (three flops): two
  flops 1.6 um from it and u_regs.table_write_data[45] 37 um away (77.7 ps at
  SS). Why that flop ended so far from its leaf's other pins was not traced.
- The skew misses were not traced. The second round balanced on its own
  extraction (window 504.5 to 538.2 ps before its balance); two routings
  followed, the second round's and the last's, with no balance after them.

Not done
--------

- No ECO was run on r07's routed database, and no change was made for the
  misses above in this run.
- Hand-off views were not built from r07.
