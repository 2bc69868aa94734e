Run r03: the tree stage of 7beb021 and the ECO trims, to sign-off
================================================================

Run r03 is ``make`` in a copy of run r02's build folder, at 8 threads on
cores 0 to 7, in four steps in one checkout:

1. ``make`` of the detailed-route database at commit be7b0bd: scan stitching
   (its inputs had changed since r02), the tree stage, the repair after the
   tree, global and detailed routing.
2. ``make signoff`` at commit ce8a225: the ECO stage with the window trim and
   the scan enable split, the final stage and the GDS. It was stopped as
   ``signoff run`` began, to add the last ECO stage.
3. ``make signoff`` at commits c34e5e4, ec2a2ad and 0db9151 stopped in that
   last ECO stage each time (below), and the stage was taken out of the flow.
4. ``make signoff`` at commit 0306385: the final stage, the GDS, the whole
   ``signoff run --record``, our own checks, the withdrawn-shape check, the
   counter proof and its bad inputs, and the instance report.

Make redid a stage only where the content of its inputs had changed, and the
inputs of every stage that built r03's final database are those of commit
0306385.

Stage times: tree 5 minutes, repair after the tree 10 (r02: 160, with the
same 1,954 failing endpoints at its start; why r02's took so long is still not
known), global route 21, detailed route 24, ECO 60, sign-off 20.

Tree stage and routing
----------------------

As trial b11c: 96 leaves of ``clk`` and one of ``pclk`` split at 40 um, 47
pads, on placement estimates the block at 503.4 to 555.7 ps and the window at
502.1 to 555.7 ps. The repair after the tree ended at +0.3 ps of setup and
+8.8 ps of hold; global route at +1.0 / +10.0 ps after its repair; detailed
route with no marker.

ECO stage
---------

============  ===================  ================  ==============================
round         balance (pads)       buffers resized   extracted setup / hold before
============  ===================  ================  ==============================
1             21 in and out        65                -13.3 / +4.1 ps
2             6                    44                -16.6 / +3.3 ps
============  ===================  ================  ==============================

The first round made 197 splits in the scan enable's tree, the second none.
On the second round's extraction the window spread over 493.1 to 522.6 ps
(29.5 ps) and the block over 477.4 to 531.5 ps (54.1 ps). Both reroutes ended
with no router marker.

Last ECO stage, not kept
------------------------

A stage after the ECO stage (flow/scripts/eco_fix.tcl, in commits d734330 to
0db9151) was to repair once more on the routed block's extraction without
touching the tree. On r03's ECO database its repair stopped three times:

- with incremental global routing open, repair_timing stopped on a six-pin
  net whose pins lie within 3 um (``net6002``) because its global route
  reached one of them (RSZ-0074);
- the same after a new global route of the whole block;
- without incremental global routing, a pin swap crashed in the global
  router's dirty-net callback (segmentation fault).

The same script at c34e5e4 ran on trial b13's ECO database (trial b14); see
runs/b14.rst. The stage was taken out of the flow (commit 0306385).

Sign-off
--------

``signoff run --record`` said::

    SIGNOFF FAIL ridgway_mag (not signed off): 24 passed; failed: electrical;
    open: slack, clocks

Electrical failed only because nothing is left under its pending row: slew
and capacitance are met at every corner in both modes (r02: 34 to 46 SE pins
over, up to 0.390 ns). The row was removed afterwards (commit c4d46af).

=================================  ==========================  ==========================
reading                            r02                         r03
=================================  ==========================  ==========================
setup, SS func                     -4.0 ps, 1 endpoint         -6.3 ps, 48 endpoints
                                   (in_valid, E0 gate ENA)     (u_regs.counter_read into
                                                               the counters' high parts)
hold, SS / TT / FF                 +18.5 / +7.8 / +2.2 ps      +11.3 / +4.5 / -2.3 ps
                                                               (four chain links at FF)
clock-pin slew, TT                 126.3 ps at 69 pins         88.8 ps at 43 pins
slew and capacitance               34 / 41 / 46 pins over      met
skew, SS / TT / FF                 63.3 / 49.7 / 46.7 ps       51.6 / 44.6 / 42.7 ps
window subtree, SS / TT / FF       39.0 / 33.3 / 31.8 ps       19.1 / 23.7 / 28.3 ps
idle ratio, TT (idle / workload)   14.88% (0.738 / 4.962 mW)   14.62% (0.730 / 4.988 mW)
SLVT share                         18.57%                      18.15%
power, workload at TT              101.6 mW                    101.7 mW
static IR drop, VDD / VSS          2.12 / 1.64%                2.12 / 1.64%
instances (fillers apart)          48,433                      48,361
=================================  ==========================  ==========================

Every own check passed: clock skew in both modes at every corner (the window
too), scan shift through all 16 chains, four-state reset, SLVT share and the
idle ratio; so did the withdrawn-shape check on the final netlist, LEF list
and GDS, and the counter proof with both bad inputs rejected. Everything else
in ``signoff run`` passed (routing and DRC with no marker, LVS, bench,
gatesim 24 of 24, mutants, coverage, equivalence, crossings, IR drop, goals,
port skew). Instances by kind (reports/instances_6_final.txt): logic 35,364,
clock 2,579, scan delay 822, hold delay 774, repair 3,659, taps 5,140, macros
23; 367,495 fillers apart. ``signoff run --record`` wrote runs/signoff.csv.

What this shows, and what it does not
-------------------------------------

- The window trim and the enable split close what they were made for, on a
  run of one commit's flow: the window's 30 ps at every corner (FF closest,
  28.3 ps, since the trim judges SS) and every slew pin.
- The setup and hold misses both came after the ECO's last round, which had
  judged them at +10 ps with its margin and then changed the tree (6 pads, 44
  resized buffers) whose new nets had no extracted wires when it judged them,
  before the whole block was routed again. Commit eeb4d1d gives the ECO stage
  a third round that repairs only.
- Every clock pin over 60 ps at TT is on four leaves whose buffers stand 40
  um or more from their pins (read on the ECO's second extraction with
  OpenSTA at TT: 43 pins, the same count as sign-off). Commit 66f8968 moves
  such leaf buffers to their pins in the ECO's first round.
- The idle ratio fell with idle power itself (0.730 against 0.738 mW in r02).
  The tree, the trim and the split all changed since r02, and which of them
  gave the drop was not separated.
