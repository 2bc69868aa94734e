Trial b13: clock buffer trim and scan enable split in the ECO stage
==================================================================

Trial b13 ran the ECO stage of commit 1224d85 on a copy of run r02's
detailed-route database (r02's tree, repair and routing, commit 032ba72's
stages), at 8 threads on seven cores, then the final stage, the GDS,
``signoff run`` (no ``--record``) and ``make own-checks``, by the commands of
flow/backend.mk in a separate checkout. Its stages come from two commits, so
it is a trial of the ECO stage, not a release figure.

Commit 1224d85 adds two steps to each ECO round (flow/scripts/eco_trim.tcl):

- after the balance, the window's clock buffers are resized top-down, each to
  the buffer whose subtree's pins come nearest the window's median on
  average (within 3 ps, or left);
- after repair_design, the scan enable's last nets (those that drive no
  buffer) are split by span (40 um) and pin count (48). This first version
  copied the net's own buffer.

What was read before the trial
------------------------------

On r02's final database with sign-off's SS parasitics (``/tmp`` scripts, not
committed), the window's clock pins spread over 509.6 to 548.6 ps. The
decision flops' leaf buffers took their inputs at 484 to 497 ps, and a BUFx12
took 30 ps to its pins with five loads and 48 ps with twenty, so their heavy
leaves came last; the seen-bit and older-entry leaves came first. Resizing
leaves alone took the spread to 36.7 ps, because each larger leaf buffer
loaded the buffer above it, which lost about what the leaf gained. Resizing
top-down, the shared buffers first, took it to 21.3 ps (90 buffers, 10 s).

The worst SE pins of r02 (``u_counters.g_counter[46].u_high_gate`` and two
more high-part gates at x = 180 um) hang on one net of 67 pins over 34 x 30 um,
driven by a BUFx24 at x = 147 um, which also drives two of repair's buffers.

ECO rounds
----------

============  ========================  ====================  ==============================
round         balance (pads)            buffers resized       extracted setup / hold before
============  ========================  ====================  ==============================
1             30 in and out             82                    -5.8 / -0.5 ps
2             13                        23                    -93.2 / +3.4 ps
============  ========================  ====================  ==============================

The first round made 87 splits in the scan enable's tree, the second none. The
second round's extraction read the window at 508.7 to 537.5 ps (28.8 ps; r02
at the same point: 51.5 ps) and the block at 475.4 to 537.5 ps (62.1 ps; r02:
72.5 ps). Its setup of -93.2 ps was again a clock gate's enable after round
1's balance had moved that gate's clock; repair took it to +10.7 ps on the
stage's own extraction. Both routings ended with no router marker.

Sign-off
--------

``signoff run`` said::

    SIGNOFF OPEN ridgway_mag (not signed off): 25 passed; open: slack,
    clocks, electrical

=================================  ==========================  ==========================
reading                            r02                         b13
=================================  ==========================  ==========================
setup, SS func                     -4.0 ps, 1 endpoint         -1.7 ps, 1 endpoint
                                   (in_valid, E0 gate ENA)     (the same path)
hold, SS / TT / FF                 +18.5 / +7.8 / +2.2 ps      -4.6 / -7.4 / -9.2 ps, one
                                                               chain link
clock-pin slew, TT                 126.3 ps at 69 pins         116.2 ps at 64 pins
slew over 0.32 ns, SS / TT / FF    34 / 41 / 46 pins           36 / 39 / 56 pins
worst slew                         0.390 ns at FF (SE)         0.373 ns at FF (balancer)
skew, SS / TT / FF                 63.3 / 49.7 / 46.7 ps       52.6 / 46.9 / 45.5 ps
window subtree, SS / TT / FF       39.0 / 33.3 / 31.8 ps       21.0 / 21.4 / 24.9 ps
SLVT share                         18.57%                      18.56%
idle ratio, TT (idle / workload)   14.88% (0.738 / 4.962 mW)   14.89% (0.738 / 4.957 mW)
scan shift, four-state reset       pass                        pass
power, workload at TT              101.6 mW                    101.6 mW
=================================  ==========================  ==========================

The hold miss is one chain link, ``u_tap.e1_tap_bitmap[51]`` to
``u_merge.e5_session[29]``'s SI. Every own check passed (clock skew in both
modes at every corner, scan shift, four-state reset, SLVT, idle). Everything
else that passed in r02 passed again.

What this shows, and what it does not
-------------------------------------

- The trim closed the window's 30 ps at every corner on the routed block,
  with the block's skew lower as well. It is judged at SS only; FF reads 3.9
  ps more than SS.
- The split did not reach the worst SE pins: their net also drives two of
  repair's buffers, and this version split only nets that drive none. Commit
  1e88449 splits every net of the enable's tree by its pins other than
  buffers (198 splits at a 50 um span on r02's final database, on estimates).
- The remaining setup and hold misses came after the last reroute: the
  stage's own extraction before it read +10.7 ps of setup with its margin,
  and the hold repair judged a round whose new pads had no extracted wires.
  The last ECO stage (flow/scripts/eco_fix.tcl) repairs once more without
  touching the tree, on the routed block's extraction.
- Clock-pin slew stays r02's tree's, since this trial did not redo the tree.
