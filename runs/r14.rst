Run r14: a clean checkout of db470f5, SIGNOFF FAIL on setup at one endpoint
===========================================================================

Run r14 is ``make signoff`` in a clean clone of commit db470f5 with an empty
build folder, at 8 threads on cores 8 to 14, from 08:58 to about 12:55. Its
flow is r12's (runs/r12.rst) with three changes to the ECO stage: the
repair-only rounds resize the window's tree buffers again on their own
extraction (the window trim), nets that repair_design leaves over the slew
margin by their slowest pin are split at the median, and each round's routed
block is written (eco_round_N.odb).

Verdict
-------

::

    SIGNOFF FAIL ridgway_mag (not signed off): 24 passed; failed: clocks,
    electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

- slack: setup -8.7 ps at SS in func mode at one endpoint,
  u_regs.table_code[0] to u_regs.table_write_data[16], 1 of 22,632
  endpoints. Hold met.
- electrical and clocks: met at every pin; the checks fail only because
  their pending rows (r11's) had nothing left under them.
- routing, drc and lvs passed: no marker in any ECO round.

Our own checks: the block's clock skew met, 76.9 / 72.9 / 72.1 ps at SS / TT
/ FF against 80 (earliest u_tap.entry[31] at 491.9 ps, latest
u_regs.table_write_data[66] at 568.9 ps at SS); the window subtree failed,
37.2 / 34.6 / 35.5 ps against 30 (earliest u_window.e4_read_ways[66] at
499.5 ps, latest u_window.e4_read_ways[164] at 536.7 ps). The idle ratio
passed, 12.71% (0.607 of 4.780 mW); SLVT share 17.46% of 43,787 cells;
four-state reset, scan shift, the withdrawn shape and the counter proof
passed. Sign-off's clock-pin slew is 43.8 ps at worst
(u_tap.entry[690]), port skew 29.9 ps at SS, IR drop 2.12%, clock power
2.09 mW in the workload.

Stages
------

Up to detailed routing 47 minutes (08:58 to 09:45), the ECO stage 133
minutes (to 11:58; cores 8 to 14 are seven for eight threads, and other runs
shared the machine), sign-off 32 minutes. Rounds 1 and 2 repeated r12's
exactly (same figures), since the slow-net split found nothing over the 10%
margin there.

=====  ==========================  ================================  ==================
round  extracted before repair     repair (on the round's            instances added,
       (setup / hold, ps)          parasitics)                       nets touched
=====  ==========================  ================================  ==================
1      -39.6 / -10.3               as r12's round 1                  435, 1,708
2      -41.9 / -5.9                as r12's round 2                  168, 502
3      -17.7 / +4.4                17 window buffers resized, 2      71, 691
                                   slow nets split (net5533,
                                   net5535: 36 loads over 43.4 x
                                   12.4 um, 266.5 and 263.2 ps
                                   against 256); setup to +40.0
4      -2.5 / -4.1                 3 window buffers resized; setup   29, 213
                                   to +40.2, hold to +10.0
final  -8.7 / met at sign-off
=====  ==========================  ================================  ==================

Findings
--------

- The last reroute lost 48.9 ps (+40.2 to -8.7 ps), against 28.1 ps in
  r12: the loss of a full reroute varies from run to run by more than the
  margin can cover. The eco_vt stage (commits 3a17b0e and 473fa50) repairs
  after the last route without routing again: on r14's ECO database it took
  setup from -8.65 to +18.0 ps with 84 swaps, as trial b27 read at sign-off.
- The window trim in the repair-only rounds moved 17 and 3 buffers: the
  spread at the start of round 4 was 498.5 to 535.5 ps (37.0), the padded
  leaves of round 2 still the latest. Resizing a leaf cannot take back a
  pad's 27 to 36 ps.
- The split of slow nets acted only in round 3, on two nets; r11's net9415
  has no counterpart in r14.

Not done
--------

- Hand-off views were not built from r14.
