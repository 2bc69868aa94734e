Run r08: a clean checkout of fc2e4c4, stopped in the first ECO round
====================================================================

Run r08 is ``make signoff`` in a clean clone of commit fc2e4c4, at 8 threads
on cores 8 to 14, started at 23:02 beside run r07. Its flow is r07's (commit
de3b980) with one change in the ECO stage: after the incremental global
route opens, ``estimate_parasitics -placement`` runs ahead of reading each
round's SPEF, so that the resizer would build the buffer trees of changed nets
from Steiner trees rather than from their global routes, the source of run
r06's RSZ-0074.

Every stage up to detailed routing came out byte for byte equal to r07's
(runs/b16.rst), and the first round read the same extracted slack (-25.0 ps
setup, +0.1 ps hold). The round then moved the tree as r07's did (balance,
and 65 window buffers resized) and stopped in its slew repair::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 176 EST-0104

The estimator, once its source is placement, keeps a list of nets whose
parasitics the round's moves and swaps made stale, and repair_design refuses
to start while that list is not empty. The test that preceded the commit
(on r06's routed database) read slack after the estimate and the SPEF, but
changed no cell, so it could not show this. Commit 13df4f4 reverts the change;
run r06's RSZ-0074 stays open (trial b17 takes it up).

r08 has no sign-off run.
