Run r04: the ECO stage with leaf moves and a repair-only last round
==================================================================

Run r04 is ``make signoff`` at commit eeb4d1d in a copy of run r03's build
folder, at 8 threads on cores 8 to 14. The stages up to detailed routing have
the same inputs as r03's, so make kept them; it ran the ECO stage, the final
stage, the GDS, the whole ``signoff run --record``, our own checks, the
withdrawn-shape check, the counter proof and its bad inputs, and the instance
report. Before the sign-off run began, the checkout was brought to commit
c4d46af, which changes only signoff/pending (the electrical row out). Every
stage's inputs are therefore those of commit eeb4d1d, which are also those of
every later commit up to the one that records this run.

That sign-off run read SIGNOFF FAIL with 25 checks passed, failing only on
two pending rows that had nothing left under them (slack and clocks). Every
row of signoff/pending was then removed (commit bbe12d3; the own checks had
passed too), and ``signoff run --record`` ran again on the same database at
that commit::

    SIGNOFF PASS ridgway_mag: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

It wrote 19 figures to runs/signoff.csv (record: not compared). The lock
check is not applicable because the checkout stood where no copy of the
specification's lock could be compared, as in every earlier run.

ECO stage
---------

The stage took 81 minutes, three rounds, each routing every signal net again
with no router marker at its end.

============  =====================================  ================================
round         extracted before repair (setup / hold)  tree changes
============  =====================================  ================================
1             -13.3 / +4.1 ps                         51 leaf buffers moved to their
                                                      pins; 21 pads in and out; 65
                                                      window buffers resized
2             -9.6 / -5.5 ps                          12 pads; 33 buffers resized
3             +7.0 / -0.9 ps                          none (repair only)
============  =====================================  ================================

The first round made 197 splits in the scan enable's tree, the others none.
On the second round's extraction the block spread over 471.4 to 530.3 ps and
the window over 492.6 to 522.1 ps. The third round repaired 2 setup and 4
hold endpoints and put 33 delay cells on chain links (38 cells in all). The
leaves moved include all four that held r03's 43 slow clock pins
(clkbuf_3_2__f_u_flow.e4_clock 47.3 um, clkbuf_3_3__f_clk_regs 54.0 um,
clkbuf_3_7_0_u_tap.e2_clock 61.8 um, clkbuf_3_6_0_u_tap.e2_clock 46.8 um).

Sign-off
--------

=================================  ==========================  ==========================
reading                            r03                         r04
=================================  ==========================  ==========================
setup, SS func                     -6.3 ps, 48 endpoints       +8.5 ps (u_regs.counter_index
                                                               into a counter's high part)
setup, TT / FF                     +193.4 / +266.9 ps          +189.3 / +264.7 ps
hold, SS / TT / FF                 +11.3 / +4.5 / -2.3 ps      +8.9 / +10.6 / +9.1 ps
clock-pin slew, TT                 88.8 ps at 43 pins          56.8 ps at worst, none over 60
slew and capacitance               met                         met
port skew                          met                         met (21.2 ps at SS, limit 50)
skew, SS / TT / FF                 51.6 / 44.6 / 42.7 ps       50.1 / 43.9 / 41.7 ps
window subtree, SS / TT / FF       19.1 / 23.7 / 28.3 ps      18.1 / 22.5 / 27.7 ps
idle ratio, TT (idle / workload)   14.62% (0.730 / 4.988 mW)   14.50% (0.725 / 5.002 mW)
SLVT share                         18.15%                      18.13%
power, workload at TT              101.7 mW                    101.7 mW
static IR drop, VDD / VSS          2.12 / 1.64%                2.12 / 1.64%
instances (fillers apart)          48,361                      48,424
=================================  ==========================  ==========================

Shift mode met setup and hold at every corner as well (hold +8.9 ps at SS).
Every own check passed: clock skew in both modes at every corner (the window
too), scan shift through all 16 chains, four-state reset, SLVT share and the
idle ratio; so did the withdrawn-shape check on the final netlist, LEF list
and GDS, and the counter proof with both bad inputs rejected. Instances by
kind (reports/instances_6_final.txt): logic 35,364, clock 2,585, scan delay
868, hold delay 784, repair 3,660, taps 5,140, macros 23; 367,220 fillers
apart. The worst setup and hold paths are in runs/r04_paths.txt.

What this shows, and what it does not
-------------------------------------

- Moving the far leaf buffers closed the clock-pin slew: the worst pin reads
  56.8 ps at TT, 3.2 ps under the limit, the least margin of the clock
  figures. The tree stage still places those buffers far away; the ECO stage
  moves them afterwards.
- With a last round that leaves the tree alone, the routing after it and
  sign-off's own extraction took 1 to 5 ps from the repaired paths (setup
  +13.2 ps at the end of the round's repair, +8.5 at sign-off; hold +10.1 and
  +8.9), against 12 to 19 ps in r03 and trial b13.
- The window reads 27.7 ps at FF against 30, since the trim judges SS only.
- r04 is one run. Synthesis is not reproducible between runs (runs/b10.rst),
  so a rebuild from a clean checkout may land elsewhere within these margins;
  no clean-checkout run of this commit has been made.
