Run r17: a clean checkout of 5027841, SIGNOFF PASS, window skew 35.0 ps at FF
=============================================================================

Run r17 is ``make signoff`` in a clean clone of commit 5027841 with an empty
build folder, at 8 threads on cores 0 to 7, from 15:50 to 18:55. Its
flow is run r16's (runs/r16.rst) with one change: the window trim runs in
the ECO stage's repair-only rounds (3 and 4) only, since r15 and r16 read
the window 20 ps and more away from what their first-round trims had
judged on wires that the round's extraction did not hold. The stages up to
detailed routing are r16's (the same inputs); run r16 had cores 8 to 14
beside it until 17:43, trial b28 after that.

Verdict
-------

::

    SIGNOFF PASS ridgway_mag: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

- slack: setup +15.9 ps at SS in func mode (u_regs.table_code[0] to
  u_regs.table_write_data[36]), +177.8 ps at TT, +255.8 ps at FF; hold
  +11.9 / +14.0 / +5.1 ps at SS / TT / FF (u_ingress.e0_handle[3] to
  u_ingress.e1_handle[3] at FF, as in r16); shift mode met.
- electrical, clocks, routing, drc and lvs passed: clock-pin slew 42.8 ps
  against 60, port skew 27.6 ps at SS against 50, no routing marker.
- IR drop 2.12% (14.9 mV); power 101.5 mW in the workload at TT, 96.0 mW
  of it in the macros and 2.11 mW in the clock (estimates).

Our own checks:

- clock skew, func mode: the block met, 66.1 / 58.6 / 55.8 ps at SS / TT
  / FF against 80. The window subtree met at SS and TT, **28.6 and 29.7
  ps**, and **failed at FF, 35.0 ps** against 30: earliest
  u_window.e5_ways[89] at 278.4 ps, latest u_window.e4_read_ways[202] at
  313.4 ps. Shift mode read the same figures (scan_en left free).
- idle ratio 12.69% (0.609 of 4.797 mW) against 15%; SLVT share 17.31% of
  43,894 cells; four-state reset, scan shift (16 chains, 10,300 flops), the
  withdrawn shape on the final views and the counter proof (with both broken
  holding registers rejected) passed.

Instances (build/ridgway_mag/reports/instances_6_final.txt): 49,057: 35,595
from synthesis with scan, 2,714 clock tree cells, 929 delay cells on scan
links, 934 hold delay cells, 3,722 repair buffers, 5,140 taps and end caps
and 23 macros; 365,180 fillers apart.

Stages
------

Up to detailed routing 43 minutes (to 16:33), the ECO stage 110 minutes
(to 18:23), eco_vt and finish 2 minutes, sign-off about 22 minutes.

=====  ========================  =====================================  ==================
round  extracted before repair   window at SS (macros +20 ps),          instances added,
       (setup / hold, ps)        at the round's extraction; trim        nets touched
=====  ========================  =====================================  ==================
1      -31.5 / -9.1              487.1 to 567.3, median 518.5; 54 pads  441, 1,506
                                 in and out, no trim
2      -15.4 / -2.7              504.8 to 567.6, median 517.8; 60 pads  220, 487
                                 in and out, no trim
3      -7.6 / -5.9               506.1 to 567.9, median 519.5; 98       88, 813
                                 buffers resized
4      -26.9 / +2.7              488.1 to 527.6, median 509.5; 72       50, 515
                                 resized
final  +15.9 / +5.1 (FF)         493.4 to 522.0 at sign-off (SS)
=====  ========================  =====================================  ==================

eco_vt found nothing to do (setup +15.85 ps after the last route).

Findings
--------

- Without a trim in the tree rounds, the window's east leaves under
  clkbuf_1_1__f_window_clock (x = 145 to 150 um) stayed 30 to 50 ps late
  through rounds 1 and 2 (up to 567.6 ps, median 517.8): the balance can
  only pad early subtrees or take pads out, and these leaves hold none. The
  third round's trim took them in (98 buffers), and the fourth read the
  window at 488.1 to 527.6 ps.
- The window meets 30 ps at SS and TT but not at FF. The trim judges SS
  only, and at FF the order changes (``make clock-leaves`` at both corners
  on the sign-off parasitics): the earliest FF leaves are leaves that the
  trim made BUFx4 to bring them later at SS (clock_split_5, 167, 153 at
  278.4 to 282.0 ps), and the latest are the east leaves that it made
  BUFx12f and BUFx16f to bring them earlier (clkbuf_leaf_11_window_clock,
  leaf 12, clock_split_157 and 158 at 308.4 to 313.4 ps), whose delay is
  mostly wire. Delay bought with a weak buffer shrinks more from SS to FF
  than delay in the wire. The next trim has to judge SS and FF together.
- The window's latest pins at SS are seen-bit group 8 behind its ICGx1
  clock gate, as in r16 (518.8 to 522.0 ps).
- Setup after the last route was +15.9 ps, from +38.0 ps at the fourth
  round's repair (r16: +40.3 to +6.7; r14: +40.2 to -8.7).

Compared with r16 (trim in every round): SS 28.6 against 32.5 ps, TT 29.7
against 28.2, FF 35.0 against 30.3. Neither meets all three corners.
