Run r15: a clean checkout of 9a54613, stopped in the ECO stage
==============================================================

Run r15 was ``make signoff`` in a clean clone of commit 9a54613 (run r14's
flow with the eco_vt stage, the window's parts of the tree left to the
window's balance group, and one window-trim block for every ECO round), at 8
threads on cores 0 to 7, from 13:51. It was stopped at 15:49 in the third
ECO round's routing, to free its cores for run r17, whose commit (5027841)
holds r15's flow and the changes that r15 and r16 showed were needed. No
sign-off figure is taken from it.

Stages
------

Worst setup slack at SS, from the stage logs:

============================  ==========  ==========
stage                         setup (ps)  hold (ps)
============================  ==========  ==========
9_place_detail                +14.9
12_repair                     -0.0        +8.9
13_global_route               -12.1       +10.0
ECO round 1, extracted        -48.8       +1.9
ECO round 2, extracted        -35.4       -9.6
ECO round 3, extracted        -14.5       -1.4
============================  ==========  ==========

Window skew in the ECO rounds
-----------------------------

From build/ridgway_mag/reports/eco_balance_N.txt (SS, the window's clock
pins, macros counted 20 ps later, as the skew check counts them):

=======  =====================================  ==================
round    window pins at the round's extraction  buffers resized
=======  =====================================  ==================
1        489.1 to 579.9 ps (after the balance:  144
         505.5 to 579.4, median 532.2)
2        510.5 to 556.3 ps, median 529.4        18
3        514.4 to 557.6 ps, median 530.6        8
=======  =====================================  ==================

The first round's trim resized 144 of the window's buffers on the
extraction of the routed block, in the same round as the leaf moves and the
new pads, whose nets that extraction does not hold. The second round read
the window over 45.8 ps, against 37.9 ps in run r14 at the same point
(497.7 to 535.6 ps). The window group inserted no pad in the second round.
Commit 5027841 takes the trim out of the tree rounds (run r16 showed the
same miss with the changed trim of 91d47f4; runs/r16.rst).

Not run: the last ECO round, eco_vt, finish, sign-off and the own checks.
