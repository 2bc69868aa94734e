Trial b30: ECO rounds in sessions of their own
===============================================

Runs r17 and r18 started the ECO stage from byte-equal detailed-route
databases and ended with different wires. All four rounds ran in one
OpenROAD session. Rounds 1 and 2 gave byte-equal databases and round 4 an
equal extraction (eco_4.spef), but the router's first pass after round 4's
repair read 5,123 markers in r17 and 5,129 in r18. Our reading was that some
order inside the tools follows memory addresses once a threaded step has run
in the session. Each round is now a make stage and a session of its own,
which reads the last round's database. Trial b30 tried round 3 that way on
r18's round-2 database (eco_round_2.odb), twice side by side, each at the
flow's 8 threads on four cores.

First try: incremental global route
-----------------------------------

With the round script as it was, only split into sessions, both copies
stopped their setup repair at its first move::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    round 3: setup repair stopped: GRT-0703

The round went on without setup repair. A third copy that ran a full
``global_route`` before ``global_route -start_incremental`` stopped the same
way, so the guides stored with the database were not the cause. In one
session the incremental global route had been started on routes that the
session had made itself, and it never met this error.

Second try: global route afresh
-------------------------------

The rounds no longer use the incremental global route. After the repairs
and the detailed placement, every signal wire is taken up, the block is
routed globally with the global-route stage's layer adjustments, and then in
detail, as the rounds did before on the incremental route's guides. The
resizer works on the placement estimate under the round's extraction, so it
needs no global route.

Both copies repaired round 3 alike and were stopped in the detailed route to
free the cores for the release runs:

===========================================  ===========  ===========
                                             copy 1       copy 2
===========================================  ===========  ===========
round extraction (SPEF, date aside)          equal        equal
instances added, routed nets touched         84, 823      84, 823
router markers after iterations 0, 1 and 2   21,759,      21,759,
                                             3,762, 2,876 3,762, 2,876
log, times and folder names aside            equal up to the stop
===========================================  ===========  ===========

r18's round 3, in one session after round 2, added 88 instances on 813
nets, so the split rounds do not repeat r18 either. They are not meant to.

The threshold-voltage stage with the refactored window trim (shared tree
walk, eco_vt's slack, clock_pin_slew in clock_balance.tcl) was run on r18's
ECO database as well. It made the same 11 swaps as r18 and left the window
at 22.0 ps at SS and 25.1 ps at FF, with setup at +14.03 ps and hold at
+5.24 ps.

Not shown here: that whole builds repeat. Runs r19 and r20, two clean
checkouts of one commit, test that.
