Trial b26: this flow's ECO stage on run r12's routed block, stopped
====================================================================

Trial b26 ran the ECO stage of commit 5c6fcf5 (r14's ECO with the balance
change of commit 7977401: the whole block's group leaves parts of the
window's tree to the window's own group) on a copy of run r12's routed
database (14_detail_route.odb), at 8 threads on cores 0 to 7, from 10:53.
It was stopped at 12:40 in the third round's detailed route, before
landing; the stages after the ECO did not run.

=====  ==========================  ==================================  =========================
round  extracted before repair     window spread at the round's start  r14 at the same point
       (setup / hold, ps)          (trim's reading, SS)
=====  ==========================  ==================================  =========================
1      -39.6 / -10.3               493.7 to 567.6 ps (73.9)            as b26 (the same block)
2      -24.3 / -4.6                494.5 to 533.5 ps (39.0)            r12: 497.7 to 535.6 ps
3      -22.8 / +0.4                496.0 to 531.1 ps (35.1)            499.3 to 537.0 ps (37.7)
=====  ==========================  ==================================  =========================

In round 2 the block's group no longer padded window leaves (two pads on
clock_split_25 and clock_split_39, outside the window), but the window's own
group padded clock_split_120 and clock_split_118 (at 491.3 and 494.7 ps,
band 505.0 to 525.0 ps), whose predicted arrivals of about 520 and 524 ps
lie near the top of that band. After the round's route the window spread
over 35.1 ps: 2.6 ps less than r14 at the same point, and still over 30.
A pad's real delay on these leaves was 27 to 36 ps against the 29 ps that
the balance counts, so a pad that the band admits can still land outside
the window's limit.
