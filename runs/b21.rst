Trial b21: a second repair-only round with the placement estimate
=================================================================

Trial b21 ran trial b20's round again (the ECO stage of commit fa61130, one
repair-only round, 25 ps and 20% margins) on b20's result, at 8 threads on
cores 0 to 7, from 05:45 to 06:14. The script also wrote the database and a
timing report before the route; it was not committed.

=============================  ==================  ==================
reading                        setup at SS (ps)    hold at FF (ps)
=============================  ==================  ==================
round's extraction             -8.3                +10.0
after the setup repair         +25.3               +10.0
extraction after the route     +4.1                +9.2
=============================  ==================  ==================

- The repairs: 2 slew nets, setup with 14 cells moved to a faster Vt and 15
  pin swaps, one hold buffer and one scan delay cell; the round printed 2
  cells added and 1 routed net touched. The route took 21 minutes and ended
  with no marker; no pin was over its slew or load limit after it.
- Setup and hold on the round's own extraction were both met after the
  route.

The worst path after the route, u_regs.counter_index[2] to
u_counters.g_counter[47].high_value[16], was timed on the database before
the route (the round's SPEF over the placement estimate) and after it (the
new extraction), at SS:

=================================  ===========  ==========
reading                            before       after
=================================  ===========  ==========
launch clock at the flop           549.0 ps     548.7 ps
data arrival                       1,369.9 ps   1,381.9 ps
capture clock at the flop          1,441.0 ps   1,439.3 ps
slack                              +18.2 ps     +4.1 ps
=================================  ===========  ==========

The clock moved by 2 ps; the 12 ps of data came from the wires of nets that
no repair had touched, routed again (one net's load from 2.1 to 5.3 fF, its
stage from 21 to 43 ps). The remaining loss of a round is the router's, on
the data paths.

b21's database went on to trial b23 (sign-off on it). From the commit that
records this trial the repair-only rounds repair to 40 ps, which covers the
33 and 21 ps that b20 and b21 lost.
