Clock balance trials on run r01's databases
===========================================

Two trials of the balanced tree before the release run r02, each on a copy of
a database of run r01, at 8 threads. Neither is a release figure.

Cause, from run r01's reports
-----------------------------

Clock-pin arrivals at SS, read with OpenSTA on r01's final database and the
sign-off run's extracted SPEF, against the same pins on r01's repair-stage
database with placement estimates:

=========================  =======  =====================  =====================
group                      pins     estimate min/mean/max  routed min/mean/max
=========================  =======  =====================  =====================
u_counters, high parts     1,800    509.5 / 526.0 / 540.9  496.6 / 515.6 / 538.9
u_counters, low and carry  650      455.5 / 506.2 / 543.4  440.9 / 492.8 / 532.2
u_tap                      1,152    487.8 / 503.1 / 524.1  460.4 / 479.1 / 519.1
u_window                   1,139    498.7 / 521.3 / 542.7  483.0 / 513.2 / 537.2
u_regs                     377      501.8 / 520.9 / 535.8  490.3 / 515.3 / 534.2
whole clk tree, median     10,238   455.5 / 516.8 / 543.4  440.9 / 502.6 / 538.9
=========================  =======  =====================  =====================

- The tree missed the 80 ps skew already on the estimates (88 ps). The
  balance of the tree stage only shortened the tree builder's pad chains where
  they were late, and nothing moved an early branch.
- Branches moved by 2 to 24 ps between estimate and routed wires (u_tap most),
  so a balance on the estimates alone cannot hold a 30 ps window.
- Every one of the 72 failing setup paths starts at ``u_regs.counter_read``,
  clocked at 534 ps behind 14 pads on the free-running branch, into counter
  flops clocked at 430 ps.
- Clock-pin slew at TT over 60 ps: the sixteen window macros (each a buffer
  with four 25 fF macro clock pins, 86 to 93 ps) and seven flop leaves whose
  pins spread over 12 to 43 um by 22 to 48 um (61 to 115 ps).

Trial b11a: the tree stage
--------------------------

The tree stage of the working tree before commit 8f568f0 on r01's
scan-chained database (its rounding of the pad count was the first version;
commit 8f568f0 leaves a branch less than three quarters of a pad off the
median): 61 leaves split, four balance passes.

===========  ================  ================  ========================
pass         whole block, ps   window, ps        pads in / out
===========  ================  ================  ========================
before       471.6 to 617.3    510.1 to 543.9
after 4      515.3 to 548.5    520.1 to 544.5    about 300 in, 20 out
===========  ================  ================  ========================

The first rounding moved branches 13 ps early to 11 ps late, to no gain,
and added about 300 pads, so commit 8f568f0 rounds with three quarters of a
pad.

Trial b11b: the ECO stage
-------------------------

The ECO stage of commit 8f568f0 on r01's detailed-route database. Round 1
balanced on its own extraction (35 pads in, 5 out), repaired and routed again
with no marker. Round 2 read the whole block at 464.1 to 534.7 ps (70.6 ps,
from 98.0) and the window at 495.4 to 524.4 ps (29.0 ps), setup -10.2 ps and
hold -6.3 ps before its repair. Its balance took one pad out and put 15 in,
and the global route after the repair stopped with a segmentation fault in the
router's pin access (FlexPA::genInstRowPattern). Round 1 had also taken pads
out, but before the router had run in that session, and no repair of either
run removed a buffer in a later round. Commit 032ba72 therefore lets only the
first ECO round take pads out. Why the router fails on a deleted instance was
not found.

What was not checked: these trials were not signed off, and round 2 of b11b
never finished, so their figures are OpenSTA readings on the stage's own
extraction only.
