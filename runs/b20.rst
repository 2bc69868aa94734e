Trial b20: the placement estimate under the extraction in a repair-only ECO round
=================================================================================

Trial b20 ran one repair-only round of the ECO stage as changed after run
r09 (``load_parasitics`` in flow/scripts/eco.tcl: the placement estimate for
every net, then the round's SPEF read over it, ahead of the repairs) on a
copy of r09's ECO database (15_eco.odb), at 8 threads on cores 0 to 7, from
05:11 to 05:45. Its script was the stage's with the database read, one
round, no tree round, its own SPEF and delay-cell names, a slack report
after the setup repair and an extraction after the route; it was not
committed. Round margins were the repair-only ones: 25 ps of setup, 20% of
slew and load.

=============================  ==================  ==================
reading                        setup at SS (ps)    hold at FF (ps)
=============================  ==================  ==================
round's extraction             -15.0               +0.3
after the setup repair         +25.0               +0.3
extraction after the route     -8.3                +10.0
=============================  ==================  ==================

- The round's extraction equalled r09's sign-off (-15.0 ps setup).
- Warning EST-0027 did not appear (r09's ECO log shows it 12 times), and no
  EST-0104 stopped a repair.
- The repairs: 3 slew nets (1 buffer), setup with 6 resized cells, 6
  buffers and 13 pin swaps, 3 hold buffers and 4 scan delay cells; 14 cells
  added and 108 routed nets touched. The detailed route took 21 minutes and
  ended with no marker.
- After the route no pin was over its slew or load limit.

Reading: the round lost 33.3 ps of setup from its repair to the extraction
after the route, against 40.3 ps for r09's last round repaired without the
estimate (+25.3 to -15.0) and 40 to 57 ps for each of r09's rounds. Hold,
which r09's rounds left at +0.3 ps, came out at +10.0, its margin. The
estimate removes part of the loss; the rest comes with the full reroute,
which this trial did not separate (clock nets are routed again too, and the
worst path's launch and capture share only the port's first buffer).
The commit that records this trial carries the change into the ECO stage;
no run from a clean checkout has used it yet.
