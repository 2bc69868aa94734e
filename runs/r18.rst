Run r18: a clean checkout of e63c73b, SIGNOFF PASS, every own check passing
===========================================================================

Run r18 is ``make signoff`` in a clean clone of commit e63c73b with an empty
build folder, at 8 threads on cores 0 to 7, from 19:33 to 22:50. Its flow is
run r17's (runs/r17.rst) with one change: the eco_vt stage first trims the
window's clock tree by threshold-voltage flavour, judged at SS and FF on the
final wires (flow/scripts/vt_trim.tcl; trial b29, runs/b29.rst, tried it on
a copy of r17's build folder). Trial b29 had cores 8 to 14 beside it until
20:10, then a release check and the views on b29's database until about
20:45; the cores were then idle but for short probes.

Verdict
-------

::

    SIGNOFF PASS ridgway_mag: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

- slack: setup +14.0 ps at SS in func mode (u_regs.step[0] to
  u_window.e4_write_way[6]), +178.0 ps at TT, +256.1 ps at FF; hold +9.0 /
  +12.4 / +5.2 ps at SS / TT / FF (u_ingress.e0_handle[3] to
  u_ingress.e1_handle[3] at FF, as in r16 and r17); shift mode met. The
  paths are in runs/r18_paths.txt.
- electrical, clocks, routing, drc and lvs passed: clock-pin slew 42.8 ps
  against 60, port skew 27.3 ps against 50, no routing marker.
- IR drop 2.12% (14.9 mV) on VDD and 1.64% (11.4 mV) on VSS; power 101.5
  mW in the workload at TT, 96.0 mW of it in the macros and 2.11 mW in the
  clock (estimates).

Our own checks (``make signoff`` exit status 0):

- clock skew, both modes: the block 65.8 / 58.2 / 55.5 ps at SS / TT / FF
  against 80; the window subtree **22.0 / 21.5 / 25.1 ps** against 30 (at
  FF earliest u_window.e5_ways[87] at 282.9 ps, latest
  u_window.e4_read_ways[202] at 308.0 ps).
- idle ratio 12.68% (0.609 of 4.798 mW) against 15%; SLVT share 17.32% of
  43,894 cells against 32%; four-state reset, scan shift (16 chains, 10,300
  flops), the withdrawn shape in the final netlist, LEF list and GDS, and
  the counter proof with both broken holding registers rejected: pass.

Instances (build/ridgway_mag/reports/instances_6_final.txt): 49,057, as in
r17; the flavour trim swaps cells and adds none.

``signoff run --release`` on r18's database, run from the project's
checkout at commit c5dd1d9 (r18's flow, with runs/signoff.csv from r18), at 8
threads on cores 0 to 7 from 22:50 to 23:09, read::

    SIGNOFF PASS ridgway_mag: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The lock check compared the locked limits with the project's copy, and
the record check compared the run's 21 recorded figures with
runs/signoff.csv; both passed.

Stages
------

Up to detailed routing 46 minutes (to 20:19), the ECO stage 114 minutes (to
22:13), eco_vt 2 minutes, finish and GDS under a minute, sign-off 17
minutes, our own checks and the counter proof about 18.

=====  ========================  =====================================  ==================
round  extracted before repair   window at SS (macros +20 ps),          instances added,
       (setup / hold, ps)        at the round's extraction; trim        nets touched
=====  ========================  =====================================  ==================
1      -31.5 / -9.1              as r17                                 441, 1,506
2      -15.4 / -2.7              as r17                                 220, 487
3      -7.6 / -5.9               as r17; 98 buffers resized             88, 813
4      -26.9 / +2.7              488.1 to 527.6, median 509.5; 72       50, 515
                                 resized
eco_vt +14.1 / +5.2              28.6 ps at SS, 35.0 at FF; 11          0, 0
                                 flavour swaps to 22.0 / 25.1
final  +14.0 / +5.2 (FF)         495.1 to 517.0 at sign-off (SS)
=====  ========================  =====================================  ==================

The flavour trim (build/ridgway_mag/reports/eco_vt_trim.txt) swapped seven
BUFx4 leaves from LVT to RVT (clock_split_5, 8, 153, 156, 167 and 173 and
clkbuf_leaf_13_window_clock) and, from LVT to SLVT, the east leaf
clkbuf_leaf_11_window_clock (BUFx12f), the first buffers of seen-bit
groups 4 and 8 and window_clock_root (BUFx8). Setup went from +14.1 to
+14.0 ps and hold stayed +5.2 ps; the setup passes then had nothing to do.

Findings
--------

- The window's skew check agrees with the trim: the trim ended at 22.0 ps
  at SS and 25.1 ps at FF on the stage's extraction, and the check read
  22.0 and 25.1 ps on sign-off's. TT, which the trim does not judge, read
  21.5 ps (r17: 29.7).
- The ECO stage does not repeat exactly. r17 and r18 started it from
  byte-equal detailed-route databases (14_detail_route.odb) at 8 threads.
  The databases after rounds 1 and 2 were byte-equal; after round 3 they
  differ in bytes, while the extraction that round 4 read was equal but for
  its date line (eco_4.spef), and round 4's repair was the same (+38.0 ps,
  87 resized, 12 inserted). The router's first pass after round 4's repair
  then read 5,123 markers at 30% in r17 and 5,129 in r18, and the final
  wires differ: the eco_vt stage started at +15.85 ps of setup in r17 and
  +14.09 in r18, and its trim read the window at 28.6 / 35.0 ps in both
  runs. The cause was not traced. Trial b29 (r17's ECO database) and r18
  therefore differ by 1.8 ps of setup at sign-off and by 0.1 ps in the
  window at SS.
- The reroute after the last repair lost 23.9 ps of setup (+38.0 to
  +14.1), against 22.1 in r17.

Compared with r17: window 22.0 / 21.5 / 25.1 against 28.6 / 29.7 / 35.0 ps;
setup +14.0 against +15.9 ps; hold at FF +5.2 against +5.1 ps; block skew
65.8 against 66.1 ps at SS.
