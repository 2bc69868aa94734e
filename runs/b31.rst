Trial b31: spare cells on a copy of r18's build
===============================================

Trial b31 put the spare clusters of commit 4121d21 (24 clusters of 18 RVT
cells, two DFFHQNx1 flops among them, their clock and data on the cluster's
TIELO) into a copy of run r18's build folder.

- ``make place`` reran the detailed-placement stage: check_placement clean,
  setup +14.9 ps and TNS 0 as before, 432 spare cells, clusters 1.9 to 3.5
  um across.
- A probe database (r18's final block with its fillers taken out, the same
  spares legalized into the free space, fillers put back; tie nets not
  routed) was read by ``signoff run --only logic``: size, structure,
  equivalence, crossings and rtl passed.
- OpenSTA's check_setup on that probe reported 48 unclocked register pins,
  all of them spare flops' CLK. Sign-off's constrained check requires
  check_setup to be clean. A run of the constrained and clocks groups was
  stopped after 15 minutes on two cores without a verdict.
- With a clock created on the spare flops' clock pins, check_setup reported
  no unclocked pin, but that clock would time no path, which sign-off's
  exceptions check rejects (``signoff help timing``). This was read, not
  run.

Decision: the clusters hold no flop (commit bc104ff). Three NAND2 and three
NOR2 take the flops' places, so a cluster still has 18 cells. Not run here:
the whole back end with the spares, which runs r19 and r20 then built.
