Trial b12: the ECO stage of commit 032ba72 on run r01's routed block
=====================================================================

Trial b12 ran the ECO stage of commit 032ba72 (a balance pass on extracted
wires in each round, then repair with a 10% slew margin and a 10 ps setup
margin, and a full reroute) on a copy of run r01's detailed-route database,
at 8 threads. The tree is r01's, so neither the leaf split nor the macro
buffers of commit 8f568f0 are in it. The rest was done by hand in a separate
checkout of 032ba72, by the same commands as flow/backend.mk: r01's tree
names 15 macro row clock nets like their buffers, which commit 8f568f0's
final stage rejects, so a one-off script renamed them first (as r01's final
stage had), then the final stage, the GDS, ``signoff run`` (no ``--record``)
and ``make own-checks``. It is a trial of the ECO stage, not a release figure,
since its stages came from two commits.

ECO rounds
----------

============  ==========================  =============================
round         balance (pads in / out)     extracted setup / hold before
============  ==========================  =============================
1             35 in, 5 out                -37.6 / -0.2 ps
2             16 in                       -10.2 / -6.3 ps
============  ==========================  =============================

Both reroutes ended with no router marker. Round 2 read the whole block at
70.6 ps of spread and the window at 29.0 ps on the stage's own extraction.

Sign-off
--------

``signoff run`` said::

    SIGNOFF FAIL ridgway_mag (not signed off): 25 passed; failed: slack;
    open: clocks, electrical

Slack failed only because nothing is left under its pending row: setup is met
at every corner and mode (+2.6 ps at SS, ``u_regs.counter_read`` into a
counter's high part; r01: -8.0 ps at 72 endpoints), and hold too (+2.7 ps at
SS, +1.2 ps at FF; r01: +0.3 ps).

=================================  ==========================  ==========================
reading                            r01                         b12
=================================  ==========================  ==========================
setup, SS func                     -8.0 ps, 72 endpoints       +2.6 ps
hold, SS / FF                      +0.3 / met                  +2.7 / +1.2 ps
clock-pin slew, TT                 114.8 ps at 64 pins         111.6 ps at 66 pins
slew over 0.32 ns, SS / TT / FF    4 / 11 / 19 pins            0 / 2 / 13 pins
worst slew                         0.350 ns at FF (balancer)   0.333 ns at FF (counter gate SE)
skew, SS / TT / FF                 98.0 / 76.4 / 68.0 ps       53.1 / 42.1 / 41.2 ps
window subtree, SS / TT / FF       47.9 / 37.7 / 33.2 ps       27.6 / 27.7 / 32.6 ps
SLVT share                         18.23%                      18.12%
idle ratio, TT (idle / workload)   15.07% (0.719 / 4.771 mW)   14.86% (0.719 / 4.835 mW)
scan shift, four-state reset       pass                        pass
power, workload at TT              101.4 mW                    101.5 mW
static IR drop, VDD / VSS          2.12 / 1.64%                2.12 / 1.64%
=================================  ==========================  ==========================

Everything else passed as in r01 (routing with no marker, DRC, LVS, bench,
gatesim 24 of 24, mutants, coverage, goals).

What this shows, and what it does not
-------------------------------------

- The balance on extracted wires closed the block's skew at every corner and
  the window's at SS and TT. The window still reads 32.6 ps at FF, where pads
  (cells) shrink more than the wires they balance.
- With the counters' branches pulled in, the setup miss of r01 closed without
  any logic change.
- The slew margin cleared the balancer's pins; what is left are the counter
  clock gates' SE pins on the ``scan_en`` net, 0.1 to 4% over at TT and FF.
- Clock-pin slew is unchanged, as expected: its fixes are in the tree stage
  (run r02).
- The idle ratio passes, but not because idle power fell (0.7186 against
  0.7191 mW): the 46 pads that the two rounds added (51 in, 5 out), almost all
  on gated branches, raised the workload figure by 0.064 mW. Outside the root
  gate's branch the tree still has 35 pads (r01's tree stage, counted by
  driver name), among them the chains of 12 to 14 ahead of the free-running
  registers, which toggle in every idle cycle; that is where the idle power
  would have to come down.
