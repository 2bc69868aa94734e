Trial b28: clock gates sized in the window trim, on run r16's routed block, stopped
==================================================================================

Trial b28 ran the ECO stage of commit 91d47f4 (run r16's flow, with the window
trim in every round) on a copy of r16's routed database (14_detail_route.odb),
at 8 threads on cores 8 to 14, from 17:48, with two changes in
flow/scripts/eco_trim.tcl that no commit holds yet:

- the trim also sizes the clock gates whose whole subtree is in the window's
  scope, among ICGx1 to ICGx5 of the R flavour that the plan names for the
  clock gates;
- the trim reports the window's spread as it leaves it, on the same
  parasitics.

The reason: in r16 the window's latest pins at sign-off were seen-bit group
8 behind its ICGx1 gate (523.0 ps at SS), and a probe on r16's final block
with its sign-off parasitics (no routing) sized that gate to ICGx2 and took
the group's mean from 521.2 to 515.5 ps and the window from 490.5-523.0 to
490.5-518.0 ps.

It was stopped at 18:55 in its third round's routing.
It is not a clean checkout; no sign-off ran on it.

=====  ===============================  ========================================
round  window at SS at the round's       trim (after: the trim's own reading on
       extraction (macros +20 ps)        the same parasitics)
=====  ===============================  ========================================
1      487.1 to 567.3 (as r16)          100 resized, u_window.u_older_gate to
                                        ICGx2; after: 489.1 to 532.8
2      473.3 to 525.1                   85 resized, 13 gates to ICGx2 to ICGx5;
                                        after: 479.9 to 515.2
3      481.1 to 517.5                   29 resized; after: 483.3 to 516.6
=====  ===============================  ========================================

Against r16 at the same rounds (490.7 to 527.4 at round 3's extraction),
the late end came 10 ps earlier and the early end 10 ps earlier too: the
spread at round 3 was 36.4 ps against r16's 36.7. The gates took the late
groups in, but the early end, leaves that no buffer master makes later,
followed the median down. Setup and hold at the rounds' extractions were
close to r16's (round 3: -11.4 / -7.6 ps against -12.1 / -1.7).

Not judged: the FF corner (the trim judges SS only; run r17 showed that this
is where the window then fails), equivalence with resized clock gates, and
sign-off.
