Runs r19 and r20: two clean checkouts of c0a101c, equal, SIGNOFF FAIL
=====================================================================

Runs r19 and r20 are ``make signoff`` in two clean clones of commit c0a101c
with empty build folders, side by side from 04:59, at the flow's 8 threads:
r19 on cores 7 to 14 and r20 on cores 0 to 7. Trial b30 (two copies of one
ECO round) shared cores 0 to 7 until 06:05, and a CI run shared cores 0 and
14 from 06:05 to 06:32. r19 ended at 09:28.

The commit changes four things against r18's flow:

- spare cells: 24 clusters of 18 RVT cells (432 in all), placed in the
  detailed-placement stage on tie cells of their own and marked dont-touch;
- the ECO rounds: four make stages, each an OpenROAD session of its own on
  the last round's database, routed afresh globally and in detail (trial
  b30, runs/b30.rst);
- pure refactors of the tree, trim and scan scripts, and comments without
  the run history (runs/history.rst);
- the timing models and pin-access run of v04 (views only, not built here).

Repeatability
-------------

``scripts/compare_builds.py`` on the two build folders::

    EQUAL     ridgway_mag/9_place_detail.odb
    ...
    EQUAL     ridgway_mag/15_eco_1.odb ... 15_eco_4.odb, 16_eco_vt.odb
    EQUAL     ridgway_mag/6_final.odb, 6_final.def, 6_final.v
    EQUAL     ridgway_mag/eco_1.spef ... eco_4.spef, eco_vt.spef
    EQUAL     signoff/full/parasitics/SS.spef, TT.spef, FF.spef
    EQUAL     ridgway_mag/6_final.gds
    0 of 22 files differ

The synthesized netlist and the databases of the floorplan to scan stages
were compared by ``cmp`` as well and are equal. r20's sign-off run read the
same verdict with the same failing items, and its runs/signoff.csv and all
106 figures of its report equal r19's but one, the run time of the RTL
simulation (rtl_simulation_s). r20's own checks, proofs and instance report
printed r19's figures and verdicts line for line, and r20 ended at 09:50
with status 2, as r19 did.

The same script run on r17's and r18's build folders reads 13 of 22 files
different (the four round databases missing from their flow), so it rejects
two builds that differ.

Verdict
-------

r19::

    SIGNOFF FAIL ridgway_mag (not signed off): 25 passed; failed: routing,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

- electrical: 9 pins over the 0.32 ns slew limit at SS in both modes, the
  worst u_regs.g2922/A at 0.3646 ns and u_regs.g3024/A at 0.348 ns.
- routing: one M4 spacing and end-of-line marker between VDD and net4648 at
  (40.504, 11.595) um.
- slack passed: setup +18.0 / +216.9 / +292.5 ps at SS / TT / FF, hold +5.1
  / +5.2 / +1.7 ps; shift mode met.
- clocks passed: clock-pin slew 33.9 ps against 60, port skew 31.4 ps
  against 50. IR drop 2.12% (14.9 mV). Mutants 29 of 30 (control logic 20
  of 20), gate-level runs 24 of 24, equivalence, structure and crossings
  passed with the spare cells in the netlist.

Our own checks:

- clock skew failed: block 92.7 / 82.4 / 78.3 ps at SS / TT / FF against
  80, window subtree 51.8 / 58.4 / 66.1 ps against 30 (both modes alike).
- SLVT share 17.73% of 44,603 cells, idle power ratio 12.70% (0.613 of 4.824 mW, estimate) against 15%, four-state reset and scan
  shift (16 chains, 10,300 flops, no wrong bit) passed. The withdrawn shape is in no final netlist,
  LEF list or GDS. The access and counter proofs passed (the counter proof
  in 3 min 26 s), and every broken copy, mutants 21 and 24 among them, was
  rejected. ``make signoff`` ended with status 2.
- instances: 49,766 (logic 35,601, clock 2,664, scan delay 1,041, hold
  delay 1,084, repair 3,781, spare 432, taps 5,140, macros 23), with 362,749
  fillers apart.

Cause
-----

The ECO rounds lost far more to their reroutes than r18's did. The worst
setup slack at the start of each round, after the last round's repair to
+10 or +40 ps:

=====  ==========  ==========
round  r18         r19
=====  ==========  ==========
1      -31.5 ps    -34.2 ps
2      -15.4 ps    -52.4 ps
3      -7.6 ps     -71.9 ps
4      -26.9 ps    -35.9 ps
final  +14.1 ps    -29.1 ps
=====  ==========  ==========

The eco_vt stage took r19's final -29.1 ps to +18.0 ps with 92 swaps, but
the window it found at 61.1 / 69.0 ps at SS / FF (r18: 28.6 / 35.0), and six
flavour swaps brought it only to 51.8 / 66.1 ps. r18's rounds kept the
global routes of every net that a repair had not touched, so the detailed
router laid most wires, the clock nets among them, much as before. r19's
rounds route every net globally afresh, so the window's clock wires, which
the last round's trim had judged, are replaced after that trim, and the
slow nets that the last repair split are rerouted too. That reading fits
the round figures above and the three misses, but it is a reading: no run
has yet held the clock nets' routes while the data nets are routed again.

The spare cells are the other change under the placement. The detailed
placement with them read +14.9 ps, as r18's did, and the tree and repair
stages read figures like r18's (repair stage hold +9.0 ps), so we do not
take them for the cause.

Next step
---------

Keep each round a session of its own, but give the reroute the last
round's global routes for every net that the round did not touch: either a
global route that starts from the stored guides, or a detailed route that
keeps the clock nets' wires. Trial b30 showed that an incremental global
route started in a fresh session stops the resizer with GRT-0703, so that
route has to start after the repairs.

Not run
-------

``make views views-compare`` and ``signoff run --release`` were not run on
r19's database, because it fails sign-off. Release 1.1 (run r18) stays the
signed-off release. The pictures in the README are still r18's.
