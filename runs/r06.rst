Run r06: clean checkout of b3c5fb5, stopped by the resizer in the third ECO round
================================================================================

Run r06 is ``make signoff`` in a clean clone of commit b3c5fb5 with an empty
build folder, at 8 threads on cores 8 to 14. Against run r04 it has the
leaf move in the tree stage as well as in the first ECO round (commit
0ead5fd, with the leaf test, median split and buffer clone shared by the
three tree procedures) and synthesis that sorts the design after each
``splitnets`` (commit b3c5fb5, runs/b16.rst). A first start at 0ead5fd was
stopped in its repair after the tree to take up b3c5fb5; its tree stage had
moved 46 leaves.

Stages
------

The stages up to detailed routing took 49 minutes (21:03 to 21:52): the
tree stage split 55 leaves and moved 142 to their pins, the repair after the
tree took 6 minutes (1,569 setup endpoints at its start, +0.5 ps setup and
+5.9 ps hold at its end), global routing with repair 9 minutes (no
overflow; -7.5 ps setup, +9.5 ps hold after its repair) and detailed routing
22 minutes (no marker).

The ECO stage ran from 21:52 and stopped at 22:44 in its third round:

=====  =====================================  ======================================
round  extracted before repair (setup / hold)  tree changes and repair
=====  =====================================  ======================================
1      -28.4 / -10.1 ps; one slew pin,          1 leaf moved; 34 pads in and out;
       route_hold_165/A at 399 ps (320)         80 window buffers resized; 483 cells
                                                added, 2,118 routed nets touched
2      -42.9 / -3.1 ps; slew met                25 pads; 39 buffers resized; 185 cells
                                                added, 686 nets touched
3      -32.8 / -10.6 ps; slew met               repair only: stopped in the setup
                                                repair (673 endpoints)
=====  =====================================  ======================================

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'place4571/Y' and net 'net4571' at grid (21375, 27645): found route to 1
    pins, expected 8
    Error: eco.tcl, 161 RSZ-0074

The resizer builds a changed net's buffer tree from its global route while
incremental global routing is open, and this route did not reach the net's
pins. The separate last ECO stage stopped on the same error earlier (commits
d734330 to 0db9151); r04's three rounds did not meet it. Commit fc2e4c4 made
the rounds estimate changed nets by Steiner trees instead (``estimate_parasitics
-placement`` ahead of reading the SPEF, which still gave every unchanged net
its extracted wires: the same -28.4 / -10.1 ps and slew pin on r06's routed
database), but run r08 then stopped in its first round with EST-0104, and the
change was reverted (runs/r08.rst).

Late clock branch
-----------------

On the first round's extraction the block's clock pins spread from 496 to 628
ps at SS, with the median at 521 ps. The latest were the flops of two u_tap
entries, below the clock gates ``u_tap.g_entry[2].u_gate.u_cell`` and
``g_entry[15]`` (ICGx1). The tree builder had moved both gates, like 211 of
the block's 266 gates (by more than 2 um; r04's tree stage moved as many),
and left each 20 um from the one buffer that it drives, so each gate drove a
20 um wire: 186 and 157 ps of slew at its output, and 97 and 86 ps from its
clock input to its output, against 12 to 36 ps of slew and about 33 ps at
the other 264 gates, whose buffers stood 2 to 4 um away. The worst path::

    clkbuf_0_clk                 in  25.9  out  66.3 ps
    ...
    clkbuf_leaf_0_gclk           in 349.7  out 391.2 ps   at (31.6, 28.6) um
    u_tap.g_entry[2] gate ICGx1  in 393.0  out 489.9 ps   at (51.4, 28.1) um, slew 185.9 ps
    clkbuf_0_..entry_clock       in 498.8  out 565.9 ps   at (31.5, 28.4) um
    clkbuf_3_6__f_..entry_clock  in 575.6  out 617.8 ps
    u_tap.entry[881] CLK         627.5 ps

The balance pads early branches and shortens pad chains above late ones; no
pad chain stood above these flops alone, so neither the tree stage nor the
ECO rounds could bring them in (round 2 still read 627 ps at the latest pin).
Commit de3b980 moves a clock gate's only buffer to the gate when it stands
more than 6 um away, in the tree stage and again in the first ECO round. On
r06's tree database that step moves exactly these two buffers; on r04's,
none. Its effect is judged in run r07.

Not known
---------

- Why setup was worse after the first round's repair than before it (-28.4
  to -42.9 ps). The ECO stage keeps no database between rounds, and the
  paths of the second round were not reported.
- Whether the late u_tap branch also made the setup misses; no path was
  read.

r06 has no sign-off run.
