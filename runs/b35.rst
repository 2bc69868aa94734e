Trial b35: the scaled estimate with the incremental global route
================================================================

Trial b35 ran the ECO stage of commit 51bdfd7 on a copy of run r21's build
folder (stages up to detailed routing, equal to r21's), at the flow's 8
threads on cores 0 to 7, from 14:20. Against r21 (commit 22e16df) it
changes three things:

- each round scales the placement estimate to its own extraction
  (runs/b33.rst);
- the round opens the incremental global route before its edits and closes
  it after them, as r18's rounds did in one session;
- its setup repair removes no buffer.

Nets that the closing route leaves alone keep their last guides, as in r21.
No round met GRT-0703, and no net was left without guides. A round took
22 to 29 minutes (r21: 28 to 37, with a second build beside it for most of
them).

=====  ============  =================  =================  ==================
round  scale         setup / hold at    repair reached     instances added,
       signal/clock  start (extracted)                     nets touched
=====  ============  =================  =================  ==================
1      1.224 / 1.140 -34.2 / -3.9 ps    +10.1 ps           557, 2,251
2      1.219 / 1.135 -35.4 / -27.4 ps   +10.2 ps           207, 704
3      1.215 / 1.128 -20.8 / -6.2 ps    +20.6 ps (8 left)  140, 1,264
4      1.209 / 1.125 -31.7 / -6.5 ps
=====  ============  =================  =================  ==================

r21's rounds started at -34.2, -42.0, -43.6 and -13.9 ps, and r18's at
-31.5, -15.4, -7.6 and -26.9. So the rounds still lose 31 to 52 ps between
a repair and the next extraction, and the scaled estimate has not removed
that loss. The estimate is therefore not its only cause, and the reading in
runs/b33.rst holds for the path it traced but does not explain the loss as
a whole.

At round 2's start the worst setup path was again u_regs.counter_index[1]
to a counter's high part (g_counter[41].high_value[18], -35.4 ps), with
130 ps on the wire from place4911 (39.6 fF). The worst hold was a write
data pin of u_flow.u_bitmap_ram0 (-27.4 ps at FF), with scan links of
u_balancer next. Round 2's hold repair added 13 cells.

The window's pins at the start of round 4 spread from 497.1 to 547.3 ps at
SS (r21: 505.3 to 553.5).

Round 4's repair reached +14.3 ps with 8 endpoints left. The eco_vt stage
then started at -14.7 ps setup and +6.2 ps hold, and made no swap at all:
every one of the 44 cells on the failing paths was already of the fastest
flavour or not swappable. The scaled estimate had led the rounds' repairs
to spend the flavour swaps that r21 left to eco_vt (48 swaps there, from
-23.1 to +16.9 ps). The window read 54.1 ps at SS and 58.2 at FF, and the
flavour trim found no swap that helped. The trial was stopped in sign-off,
at 16:08; it would have missed setup by 14.7 ps.

So this flow is worse than r21's on every figure that reached eco_vt, and
the flow goes back to r21's ECO rounds (commit 22e16df's eco.tcl): kept
guides after a fresh global route, the platform's clock figures and no
estimate scaling. The measurements of probes b33 stand, but a scaled
estimate needs a flavour budget kept back for eco_vt before it is tried
again.

Next: a round should print, at its end, the slack that its repair saw at
the worst few hundred endpoints, and the next round should print the
extracted slack at the same endpoints, split by whether the round touched
their paths. That shows whether the loss comes from the nets that the
repair judged or from the reroute of the nets it did not touch.
