Run r11: a clean checkout of 1460d7b, SIGNOFF OPEN
===================================================

Run r11 is ``make signoff`` in a clean clone of commit 1460d7b with an empty
build folder, at 8 threads on cores 8 to 14, from 02:29 to about 05:52. Its
flow is r09's (commit 3899634, runs/r09.rst) with one change: the clock
tree's delay pads are BUFx4 in place of BUFx12, both the balance's own pads
and those of the tree builder's delay buffers that drive one load, and a pad
counts 29 ps at SS (24 before).

Verdict
-------

::

    SIGNOFF OPEN ridgway_mag (not signed off): 24 passed; open: slack,
    clocks, electrical; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

- slack: setup -24.6 ps at SS in func mode, u_regs.counter_index[1] to
  u_counters.g_counter[23].high_value[16], 85 of 22,632 endpoints, -753.5 ps
  in all (the start point of r09's worst path); TT +175.1, FF +253.8 ps.
  Hold -1.1 ps at FF at one endpoint (u_regs.table_write_data[58] into the
  macro u_flow.u_key_ram1, wd_in[58]), +17.3 / +12.1 ps at SS / TT.
- electrical: slew 0.331 ns at FF against 0.32 at 11 pins, the worst
  u_balancer.g13200/A2, a load of net9415 (wire9417, BUFx16f, 41 loads over
  34.8 x 28.9 um).
- clocks: clock-pin slew 61.2 ps at TT against 60 at 2 pins, the worst
  u_tap.entry[354] (r09's pin); port skew met (40.9 ps against 50).

Our own checks: the idle ratio passed, 13.01% (0.627 of 4.821 mW; r09:
15.93%, 0.815 of 5.119 mW). Clock skew failed: 83.9 / 78.2 / 77.2 ps at SS /
TT / FF over the block (earliest u_window.e4_read_ways[128] at 491.8 ps,
latest u_regs.table_write_data[90] at 575.8 ps at SS), window subtree 33.6 /
30.9 / 30.1 ps. Scan shift, four-state reset, SLVT share (17.53% of 43,865
cells), the withdrawn shape and the counter proof passed. Sign-off's clock
power in the workload fell from r09's 2.451 mW to 2.124 mW.

Stages
------

Up to detailed routing 44 minutes (02:29 to 03:13), the ECO stage 120
minutes (to 05:13), sign-off 22 minutes; cores 8 to 14 are seven for eight
threads. The tree stage made 88 of the tree builder's delay buffers BUFx4
and ended with 81 pads (r09: 41); it split 145 leaves, as r09's did.

=====  ==========================  ================================  ==================
round  extracted before repair     repair (on the round's            instances added,
       (setup / hold, ps)          parasitics)                       nets touched
=====  ==========================  ================================  ==================
1      -75.6 / -10.2               45 pads in and out, 73 window     436, 1,848
                                   buffers resized, 202 enable nets
                                   split; setup to +10.4
2      -43.3 / -12.8               25 pads, 39 buffers resized;      160, 389
                                   setup to +10.1
3      -30.6 / +3.0                repair only; setup to +25.4       59, 478
4      -16.5 / +8.7                repair only; setup to +26.0       18, 114
=====  ==========================  ================================  ==================

Findings
--------

- The pads cut idle power by a quarter and passed the idle check; the
  rounds lost 41 to 54 ps of setup between a repair and the next extraction,
  the last one 50.6 ps (+26.0 to -24.6 at sign-off), as r09's did, with the
  same warning EST-0027 (12 times). Trial b20 and the ECO stage's parasitics
  change after it address that loss.
- The worst setup paths start where r09's do, at u_regs.counter_index[1],
  on the branch of 12 delay buffers, and end in u_counters behind the root
  gate.
- The clock-pin slew miss is r09's leaf: trial b22 and the dummy-load change
  after it address it.
- Between r09 and r11 the flows differ only in the pads; the two runs'
  misses at sign-off differ more than that change explains (setup -15.0
  against -24.6 ps, hold +0.3 against -1.1 ps, slew met against 11 pins), so
  much of the difference is the spread of the repair and routing that
  follows any change of the tree.

Not done
--------

- The skew misses were not traced.
- Hand-off views were not built from r11.
