Run r12: a clean checkout of 1486f10, SIGNOFF FAIL on one routing marker
========================================================================

Run r12 is ``make signoff`` in a clean clone of commit 1486f10 with an empty
build folder, at 8 threads on cores 0 to 7, from 07:42 to about 11:00. Its
flow is r11's (commit 1460d7b, runs/r11.rst) with three changes: the ECO
stage reads the placement estimate under each round's extraction before it
repairs (trials b20 and b21), its repair-only rounds repair to 40 ps (25
before), and the tree stage moves the tree builder's dummy loads with their
leaf buffers (trial b22).

Verdict
-------

::

    SIGNOFF FAIL ridgway_mag (not signed off): 23 passed; failed: routing,
    slack, clocks, electrical; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

- routing: one marker, the only real miss::

      fail rules/Metal_Spacing/M3: 1 ...: inst:u_window.g_ram[14].u_ram.u_macro
           and net6146 at 135.369 81.642 um

  It lies at the bottom right corner of window macro g_ram[14] (macro box
  127.170 81.648 to 135.530 109.648 um). net6146 is a repair buffer's net
  (place6146, BUFx2, at 144.9 81.7 um) to three loads at 118.7 to 146.6 um.
  Its route (6_final.def) runs on M2 at y 81.621 um from x 144.369 to
  135.369 um, climbs a via stack there to M6, crosses over the macro on M6
  at y 81.680 um and comes down at x 119.2 um: the M3 piece of that stack
  (x 135.369 um, y 81.564 to 81.621 um) stands inside the macro's x span and
  27 nm under its edge, within M3 spacing of the macro's M3 obstruction. The
  rows stop 0.5 um from every macro (cells keep that halo), but routing has
  no such margin, so the router may put a via stack right at a macro's
  edge. The last ECO round's detailed route ended with this one marker
  (reports/eco_drc_4.rpt); the first three rounds ended with none.
- slack: met. Setup +12.2 ps at SS in func mode; hold +6.9 ps. The check
  fails only because the pending row (r11's) has nothing left under it.
- electrical: met at every pin; fails for the same reason.
- clocks: clock-pin slew and port skew met; fails for the same reason.

Our own checks: the clock skew of the block met, 77.1 / 73.9 / 73.2 ps at SS
/ TT / FF against 80 (earliest u_tap.entry[31] at 493.3 ps, latest
u_regs.table_write_data[66] at 570.4 ps at SS); the window subtree failed,
37.7 / 32.8 / 34.3 ps against 30 (earliest u_window.e4_read_ways[66] at
498.2 ps, latest u_window.e4_read_ways[164] at 535.9 ps). The idle ratio
passed, 12.71% (0.608 of 4.780 mW); SLVT share 17.52% of 43,779 cells; scan
shift, four-state reset and the withdrawn shape passed.

Stages
------

Up to detailed routing 46 minutes (07:42 to 08:28), the ECO stage 108
minutes (to 10:16), sign-off 23 minutes. Warning EST-0027 (a net timed with
no wire) appeared in no round; r11 had 12.

=====  ==========================  ================================  ==================
round  extracted before repair     repair (on the round's            instances added,
       (setup / hold, ps)          parasitics)                       nets touched
=====  ==========================  ================================  ==================
1      -39.6 / -10.3               58 pads in and out, 74 window     435, 1,708
                                   buffers resized, 202 enable nets
                                   split; setup to +10.5, hold to
                                   +10.0
2      -41.9 / -5.9                34 pads, 47 buffers resized;      168, 502
                                   setup to +10.1, hold to +10.4
3      -17.7 / +4.4                repair only; setup to +40.1       69, 645
4      -8.3 / -2.6                 repair only; setup to +40.3,      23, 259
                                   hold to +10.2
final  +12.2 / +6.9 at sign-off
=====  ==========================  ================================  ==================

Findings
--------

- With the estimate under the extraction, the last round lost 28 ps of
  setup to its reroute (+40.3 to +12.2), against 50.6 ps in r11, and the
  block met setup, hold, slew and the clock checks of sign-off for the first
  time in a clean checkout. The earlier rounds still lost 46 to 58 ps each.
- The window's latest leaves were padded by the whole block's balance
  group: in round 2 that group (band 497.4 to 537.4 ps) put a pad ahead of
  clock_split_9, clock_split_10 and clock_split_119, whose pins sat at 496.3
  to 506.6 ps, 1 ps under its band. At sign-off they were the window's
  latest, 523.4 to 535.9 ps, against a window median of about 512 ps
  (``make clock-leaves`` on r12's database). r11's two latest window leaves,
  clock_split_118 and clock_split_120, had been padded by the same group in
  its round 2. Commit 7977401 leaves a part of the window's tree to the
  window's own group (band 10 ps either side) in every balance pass.
- The block's latest clock pins are behind u_regs.g_stage[2]'s clock gate:
  the gate and its first buffer stand at 149 34 um and the leaves at 112 um,
  37 um away; the first buffer's net takes 77 ps to the leaves (442.7 to
  520.1 ps). The same branch was latest in r11 (575.8 ps). Not mended.
- The clock-pin slew miss of r09 and r11 is gone (dummy loads follow their
  buffers).

Not done
--------

- The routing marker is traced to a via stack at a macro's edge (above);
  a routing margin on M3 round the macros, the fix that follows, was not
  made or run.
- Hand-off views were not built from r12.
