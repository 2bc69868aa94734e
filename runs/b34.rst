Trial b34: the estimate scaled to the extraction, with the fresh global route
============================================================================

Trial b34 ran the ECO stage of commit 17fbb50 on a copy of run r21's build
folder (stages up to detailed routing, equal to r21's), at the flow's 8
threads on cores 0 to 7, from 13:53. Against r21 (commit 22e16df) it
changed one thing: each round scales the placement estimate to its own
extraction (runs/b33.rst), and clock nets start from the flow's clock
figures.

Round 1:

- the estimate scale read 1.224 for signal nets (4,810 nets of 5 fF and
  more) and 1.140 for clock nets (647);
- the round started where r21's did, at -34.2 ps;
- its repair added 556 instances on 2,250 routed nets (r21: 519 on
  1,870). It saw more slew misses and longer nets;
- like r21, it routed every net globally afresh and gave the untouched
  nets their guides back (41,954 nets).

Round 2 then started at **-105.8 ps** (r21: -42.0 ps), the scale reading
1.234 and 1.153. The trial was stopped there, at 14:18.

The worst path, u_regs.command_register[1] to
u_regs.table_write_data[9], crosses wires far longer than their pins'
span, all on nets that round 1 touched:

==========  =====  ===========  ============  =========================
net         pins   half-perim.  routed wire   guides by layer
==========  =====  ===========  ============  =========================
net5624     5      116.9 um     191.6 um      M2 35, M3 29, M4 12, M5 8
net9326     20     67.5 um      118.6 um      M1 19, M2 32, M3 23, M4 4
net3981     2      61.9 um      115.7 um      M2 41, M3 25, M4 11, M5 10
==========  =====  ===========  ============  =========================

In r21's ``15_eco_1.odb`` net5624 ran 171.2 um on guides mostly in M4 and
M5, and net3981 81.5 um. The wire delay from place5624 to u_regs.g3340
alone reads about 160 ps. Our reading: the fresh global route lays the
touched nets in a routing of the whole block that differs from the one
whose guides the untouched nets get back. The touched nets then meet those
guides in the detailed route and are pushed into long detours on the
lower metals. The more nets a round touches, the more this costs, and the
scaled estimate makes the repair touch more.

Commit 51bdfd7 keeps the scaled estimate and goes back to r18's way of
routing a round's touched nets: the incremental global route, opened
before the edits and closed after them, which routes them around the
wires of the other nets. The GRT-0703 that stopped this in a fresh session
(trial b30) came at the repair's first move. The first move in the
repair's sequence is the removal of a buffer, which merges two nets, and
the error is the global router's when it merges the routes of two nets
and finds no segment at a pin; in a fresh session it holds no routes to
merge. That is a reading from the router's source, not a run, so the
repair now removes no buffer and trial b35 tries it.
