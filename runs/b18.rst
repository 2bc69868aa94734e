Trial b18: one more repair-only ECO round on r07's ECO database
===============================================================

Trial b18 ran the ECO stage of commit de3b980 with one round, which then
only repairs, on a copy of run r07's ECO database (15_eco.odb), at 8 threads
on cores 8 to 14. It was to show whether a fourth round closes r07's setup
and slew misses. The script differed from flow/scripts/eco.tcl in the
database read, the round count, the SPEF names and the prefix of its scan
delay cells, and was not committed. A first start stopped at once, because
its scan delay cells took the names of r07's first round.

- The round's extraction read -14.5 ps of setup and +9.3 ps of hold, the
  figures of r07's sign-off run.
- repair_design found 3 slew violations (with its 10% margin) and repaired
  them; the setup repair took 506 endpoints to +10.2 ps (17 cells resized, 2
  cloned, 10 pin swaps); hold repair added one buffer. In all 10 cells were
  added and 36 routed nets touched.
- The round then stopped where the incremental global route ends::

      [ERROR GRT-0116] Global routing finished with congestion. Check the
      congestion regions in the DRC Viewer.

  r07's own rounds, which open the incremental global route on the detailed
  routing's database, did not meet it. The congestion was not looked at, and
  nothing was routed, so the trial has no figure after repair.
