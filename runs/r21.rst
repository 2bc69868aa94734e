Runs r21 and r22: ECO rounds that keep the untouched nets' guides
=================================================================

Runs r21 and r22 are ``make signoff`` in two clean clones of commit
22e16df with empty build folders, from 11:10, at the flow's 8 threads: r21
on cores 7 to 14, r22 on cores 0 to 7. Against r19's flow (commit c0a101c)
the commit changes one thing. Each ECO round still routes globally afresh
after its repairs, but every net that the round did not touch then gets
back the guides it was last routed on (runs/b33.rst), before the detailed
route.

r22 was stopped by hand at 13:48, in round 3, to free its cores for trial
b34. Up to there it equals r21: the synthesized netlist, the placement,
global-route, detailed-route, round-1 and round-2 databases are equal byte
for byte, and so are the extractions of rounds 1 to 3 (date lines apart).

Verdict
-------

r21::

    SIGNOFF FAIL ridgway_mag (not signed off): 25 passed; failed: routing,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

Both failures are the pending rows that r19 had left, and nothing else:

    fail pending/*: nothing fails under the pending row ridgway_mag:electrical: remove the row
    fail pending/*: nothing fails under the pending row ridgway_mag:routing: remove the row

- electrical: no pin over its slew or load limit at any corner or mode;
  the worst slew is u_window.g10921/A1 at 0.2717 ns at SS, against 0.32.
- routing: no open, short or rule marker on 45,053 signal nets.
- slack: setup +16.9 / +212.8 / +284.5 ps at SS / TT / FF, hold +16.6 /
  +12.7 / +7.7 ps; shift met.
- clocks: clock-pin slew 43.5 ps against 60; port skew at most 25.5 ps
  against 50 in func (37.9 ps in shift, against 500).
- IR drop 2.12% (14.9 mV). Power 101.5 mW at TT (96.0 mW in the macros).
- Mutants 29 of 30 (control logic 20 of 20; survivor 24, as before).
  Gate-level runs 24 of 24; equivalence, structure, crossings and DRC
  passed.

The two rows are taken out of signoff/pending.

Our own checks:

- clock skew failed on the window subtree: 36.9 / 45.9 / 53.0 ps at SS /
  TT / FF against 30 (r19: 51.8 / 58.4 / 66.1), both modes alike. The
  block passed: 63.2 / 58.2 / 64.3 ps against 80 (r19: 92.7 / 82.4 /
  78.3).
- SLVT share 17.68% of 44,508 cells, idle power ratio 12.76% (0.617 of
  4.832 mW, estimate), four-state reset and scan shift (16 chains, 10,300
  flops, no wrong bit), the withdrawn shape, and both proofs with every
  broken copy (mutants 21 and 24 among them): passed.
- instances: 49,671 (logic 35,599, clock 2,690, scan delay 965, hold delay
  1,066, repair 3,756, spare 432, taps 5,140, macros 23), with 363,044
  fillers apart.

``make signoff`` ended with status 2 at 14:58.

ECO rounds
----------

=====  ===============  ==================  ====================
round  setup at start   instances added,    window pins at start
       (extracted)      nets touched        (SS)
=====  ===============  ==================  ====================
1      -34.2 ps         519, 1,870          494.3 to 579.4 ps
2      -42.0 ps         152, 428            513.3 to 584.7 ps
3      -43.6 ps         95, 1,075           512.2 to 578.6 ps
4      -13.9 ps         38, 287             505.3 to 553.5 ps
=====  ===============  ==================  ====================

r19's rounds started at -34.2, -52.4, -71.9 and -35.9 ps, and r18's at
-31.5, -15.4, -7.6 and -26.9. The eco_vt stage found -23.1 ps and the
window at 46.3 ps at SS and 57.2 at FF. 48 flavour swaps on data paths
took setup to +16.9 ps with hold at +7.7 ps, and four window swaps took
the window to 36.9 / 53.0 ps.

Keeping the guides cured the slew misses and the routing marker of r19,
and the block skew. The rounds still lose about 40 ps of setup each.
Probes b33 traced that to the repair's estimate, which sees nets of 20 fF
and more about 30% lighter than extracted. Trial b34 scaled the estimate and found
that the fresh global route then costs more.

Stages
------

Up to detailed routing 59 minutes (to 12:09), the four ECO rounds 2 hours
17 minutes (to 14:26; r22 beside until 13:48, trial b34 from 13:53),
eco_vt 2 minutes, finish and GDS a minute, sign-off, our own checks and the
proofs 29 minutes. 3 hours 48 minutes in all.
