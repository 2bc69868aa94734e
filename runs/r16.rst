Run r16: a clean checkout of 91d47f4, SIGNOFF PASS, window skew 32.5 ps
=======================================================================

Run r16 is ``make signoff`` in a clean clone of commit 91d47f4 with an empty
build folder, at 8 threads on cores 8 to 14 (seven cores; run r15, then
r17, had cores 0 to 7), from 14:02 to 17:43. Its flow is run r15's
(commit 9a54613: r14's with the eco_vt stage, the window's parts of the
tree left to the window's balance group, one window-trim block for every
ECO round) with three changes:

- the clock balance counts a pad at the median delay of the tree's pads on
  the parasitics loaded at the time, not at the constant 29 ps (on r14's
  sign-off extraction the pads added 25.7 to 46.1 ps, median 35.0);
- the window trim tries every buffer master whichever way a subtree is off,
  BUFx2 to BUFx4 among them, so that the pads (BUFx4) are sized too: a
  buffer's delay does not follow its drive (on r14's wires, one window leaf
  read 503.6 ps with BUFx4, 499.6 with BUFx8, 493.4 with BUFx4f and 491.0
  with BUFx6f);
- the tree stage splits the window's leaves at 25 um (half perimeter of
  their pins), the rest at 35 um: on r14's sign-off extraction the window
  leaves over 30 um spread their own pins by up to 10.9 ps.

Verdict
-------

::

    SIGNOFF PASS ridgway_mag: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

- slack: setup +6.7 ps at SS in func mode (u_regs.table_code[0] to
  u_regs.table_write_data[9]), +176.8 ps at TT, +255.3 ps at FF; hold
  +9.2 / +10.8 / +5.4 ps at SS / TT / FF (u_ingress.e0_handle[3] to
  u_ingress.e1_handle[3] at FF); shift mode met. Both paths are in
  runs/r16_paths.txt.
- electrical, clocks, routing, drc and lvs passed: clock-pin slew 40.9 ps
  at worst against 60, port skew 27.3 ps at SS against 50, no routing
  marker.
- IR drop 2.12% (14.9 mV); power 101.5 mW in the workload at TT, of which
  96.0 mW in the macros and 2.10 mW in the clock (estimates).

Our own checks (``make signoff`` runs them after sign-off):

- clock skew, both modes: the block met, **64.3 / 56.5 / 53.9 ps** at SS /
  TT / FF against 80 (r14: 76.9 / 72.9 / 72.1; earliest
  u_regs.core_read_data[18] at 490.0 ps, latest
  u_regs.table_write_data[66] at 554.3 ps at SS). The window subtree
  **failed at SS and FF: 32.5 / 28.2 / 30.3 ps** against 30 (r14: 37.2 /
  34.6 / 35.5). At SS the earliest is u_window.e5_ways[131] at 490.5 ps, the
  latest u_window.g_seen[8].current[4] at 523.0 ps.
- idle ratio 12.57% (0.603 of 4.795 mW) against 15%; SLVT share 17.35% of
  43,858 cells; four-state reset, scan shift (16 chains, 10,300 flops), the
  withdrawn shape on the final views and the counter proof (with both
  broken holding registers rejected) passed.

So r16 is the first clean checkout with SIGNOFF PASS; it misses the exit
criteria on the window skew check only, by 2.5 ps at SS and 0.3 ps at FF.

Instances (build/ridgway_mag/reports/instances_6_final.txt): 49,021 against
the planned 50,000: 35,594 from synthesis with scan, 2,700 clock tree cells,
914 delay cells on scan links, 932 hold delay cells, 3,718 repair buffers,
5,140 taps and end caps and 23 macros; 365,155 fillers apart.

Stages
------

Up to detailed routing 54 minutes, the ECO stage 130 minutes (14:56 to
17:06), eco_vt, finish and sign-off 37 minutes.

=====  ========================  =====================================  ==================
round  extracted before repair   window at SS (macros +20 ps),          instances added,
       (setup / hold, ps)        at the round's extraction; trim        nets touched
=====  ========================  =====================================  ==================
1      -31.5 / -9.1              487.1 to 567.3, median 518.5; 54 pads  444, 1,732
                                 in and out, 91 buffers resized
2      -58.8 / -10.4             475.1 to 527.8, median 499.7; 46 pads  236, 859
                                 in and out, 96 buffers resized
3      -12.1 / -1.7              490.7 to 527.4, median 503.1; 33       74, 553
                                 resized
4      +0.9 / +5.7               489.0 to 521.6, median 503.8; 15       9, 240
                                 resized
final  +6.7 / +5.4 (FF)          490.5 to 523.0 at sign-off
=====  ========================  =====================================  ==================

The measured pad delay was 29.4 ps in the first round and 31.4 ps in the
second, so the balance changed little from the constant in these rounds.
eco_vt found nothing to do (setup +6.66 ps after the last route; 0 swaps).

Findings
--------

- The block's skew fell from 76.9 to 64.3 ps at SS. Its latest pins are
  still those of u_regs.g_stage[2] far from their clock gate (run r14:
  the gate's buffer at x = 148.6 um drives leaves at x = 112 um, which
  read 127 ps of slew at their inputs).
- The first round's trim judged the tree in the same round as its leaf
  moves and new pads, whose nets that extraction does not hold: it resized
  91 window buffers, the window's root and its first level among them, and
  the second round read the decision flops' leaves at 475 to 500 ps and the
  seen bits' at 522 to 528. Commit 5027841 therefore trims in the
  repair-only rounds only; run r17 checks it.
- At the end the window is limited at both ends by subtrees that sizing
  cannot move:

  - early: clock_split_146, a leaf of one pin (u_window.e5_ways[131]) that
    the 25 um split left; on round 3's extraction it read 478.1 to 490.4
    ps over every buffer master, none later than 490.4 (BUFx24), against a
    median of 503.5;
  - late: the 32 pins of seen-bit group 8 behind its clock gate
    (ICGx1_ASAP7_75t_R) and buffer: on round 4's extraction the trim left
    them at 518.7 to 521.6 ps.

- A probe on r16's final block with its sign-off parasitics (no routing):
  sizing the window's clock gates among ICGx1 to ICGx5 of the R flavour in
  the trim took seen-bit group 8 from a mean of 521.2 to 515.5 ps (ICGx2)
  and the window from 490.5-523.0 to 490.5-518.0 ps. Trial b28 runs it on
  r16's routed block (runs/b28.rst).

Not done
--------

- No hand-off views were built from r16.
- Lock read not applicable, as in every run in a clone.
