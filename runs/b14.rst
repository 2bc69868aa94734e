Trials b14 and b15: a repair-only last round, and the leaf move in the tree stage
================================================================================

Trial b14
---------

Trial b14 ran the last ECO stage of commit c34e5e4 (flow/scripts/eco_fix.tcl
of that commit) on a copy of trial b13's ECO database, at 8 threads on seven
cores. The stage repairs on the routed block's extraction without changing
the tree, locks every cell that the repair left as it was while the placement
is legalized, and routes every signal net again.

A first version (b14a, commit d734330) took up only the wires of the 271 nets
that its first repair touched (147 new cells). The router read 813,542
markers at 30% of its first pass, as run b10 had with 1,531 nets, and b14a
was stopped.

b14 itself:

============  =====================================  ===========================
round         extracted before repair                repair
============  =====================================  ===========================
1             setup +1.1, hold -9.2 ps; slew 0.373   7 setup endpoints, to +12.8
              ns at u_balancer.g10647/B1             ps; 13 hold, to +10.1; 9
                                                     chain-link delay cells
2             setup +9.7, hold +8.8 ps; slew 0.355   1 setup endpoint, 3 hold,
              ns at u_balancer.g10455/B1             11 delay cells
============  =====================================  ===========================

Round 1's extraction equals sign-off's reading of b13 for hold (-9.2 ps at
FF) and is 2.8 ps better for setup (+1.1 against -1.7 ps). The routing after
the repair-only round took 3.1 ps of setup (+12.8 to +9.7) and 1.3 ps of
hold (+10.1 to +8.8); the routings of b13 and r03 after rounds that had also
changed the tree took 12 to 19 ps. The repaired slew at the balancer's pins
came back after routing (0.373 to 0.355 ns against 0.32), since that repair
judged its new nets without wires.

b14 was stopped during its second routing to free the cores for run r04, so
it has no sign-off reading. On run r03's ECO database the same stage stopped
in OpenROAD (runs/r03.rst), and it was taken out of the flow; the ECO stage
now ends with a repair-only round instead (commit eeb4d1d).

Trial b15
---------

Trial b15 ran the tree stage of commit 4d68812 (the same content as
0535bda: leaf buffers more than 15 um from their pins' centre move to it) on
run r03's scan-chained database, on one core. It ran to its end: 96 leaves of
``clk`` and one of ``pclk`` split, 52 leaves of ``clk`` moved (the four that
hold r03's 43 slow clock pins among them, 46 to 61 um each), 50 pads, the
block at 504.6 to 555.7 ps and the window at 511.9 to 555.7 ps on placement
estimates. It was not routed. The move was then taken back out of the tree
stage so that run r04 could keep r03's tree, and put into the ECO stage's
first round (commit 66f8968).
