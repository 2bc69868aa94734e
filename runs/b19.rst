Trial b19: a repair-only ECO round on r07's ECO database, routing only the touched nets
=======================================================================================

Trial b19 ran the ECO stage of commit de3b980 with one round, which then
only repairs, on a copy of run r07's ECO database (15_eco.odb), at 8 threads
on cores 8 to 14, as trial b18 did, with two changes to the round:

- the incremental global route ends with ``-allow_congestion``;
- only the wires of the nets that the round touched are taken up before the
  detailed route, in place of every signal wire.

It was to show whether the last round can keep the wires that its repair
judged, so that the repair's slack and slew figures hold after routing. The
script was not committed.

- The round's extraction read -14.5 ps of setup and +9.3 ps of hold; its
  repair gave what b18's gave: 3 slew violations, 506 setup endpoints
  repaired, 1 hold buffer; 10 cells added and 36 routed nets touched.
- The incremental global route ended with warning GRT-0115 (congestion) in
  place of b18's error GRT-0116, and the round went on.
- The detailed router's track assignment took up 225,796 vertical and
  177,668 horizontal wires in its first step, which is the guides of every
  net, not of the 36 touched ones. Its first pass read 0 markers at 10% and
  20%, then 905,209 at 30% and at 40%. The markers' warnings name nets such
  as net4592 and net7215 on M3 near x = 200.4 um, y = 51.8 um.
- The trial was stopped at 40% of the first pass, about 2 minutes in. Run
  b09's touched-only route (1,531 nets) had read 904,688 markers at 30%.

Reading: with this router, taking up only the touched wires does not make
the route incremental; the first pass routes every guided net again over the
wires left in place. Whether it would have converged was not found out.
The ECO stage keeps taking up every signal wire, and the margins of its
repair-only rounds allow for the change that the full reroute brings
(flow/scripts/eco.tcl). From commit 3899634 the incremental global route
ends with ``-allow_congestion``.
