Probes b33: why the ECO rounds lose their repairs
================================================

Probes b33 read the databases of runs r18, r19 and r21 in OpenROAD
sessions of their own, one core each, to find why the split ECO rounds
start each round 40 ps and more below the slack that the last round's
repair reached. They changed no build. The scripts were throw-away and are
not kept; what they ran is written out below.

Guides kept across the fresh global route
-----------------------------------------

A guide's layer, via layer, box and its congested, jumper and
connected-to-terminal flags were read from every routed net of r19's
``15_eco_3.odb`` (45,022 nets, 524,208 guides, 6 s), one net's guides were
destroyed and made again with ``odb::dbGuide_create``, and read back. Made
in the order read, they came back reversed; made in reverse, equal. Run r19's
``14_detail_route.odb`` carries guides too (44,209 nets), so the first ECO
round has guides to keep. Commit 22e16df gives every net that a round does
not touch its last guides back after the fresh global route (runs r21 and
r22).

An incremental global route opened after the edits
---------------------------------------------------

On r19's ``15_eco_1.odb``, a copy of round 2 at two threads opened
``global_route -start_incremental`` after its repairs and detailed
placement (172 instances added, 418 routed nets touched), took one pin of
each touched net off and on again, and closed the route with
``-end_incremental``. The close took under a second and rerouted nothing:
every touched net kept its old guides, and the 172 new nets had none. The
router reroutes a marked net only if its pins now lie elsewhere than when
it was marked, and a route opened after the edits sees them where they
already are. This way was dropped.

Where round 2 of r21 lost its slack
-----------------------------------

``report_checks`` at SS on each run's round-1 database with its round-2
extraction:

=====  ===========  ==================================================
run    worst setup  worst endpoint
=====  ===========  ==================================================
r18    -15.4 ps     u_counters.count_low[27]
r19    -52.4 ps     u_counters.g_counter[23].high_value[15]
r21    -42.0 ps     u_counters.g_counter[23].high_value[15]
=====  ===========  ==================================================

The same endpoint at the start of r21's round 1 (``14_detail_route.odb``
with ``eco_1.spef``) read -2.0 ps. In between:

- round 1's balance put a pad (clock_pad_47) into the launching branch of
  u_regs.counter_index[1], whose clock came 24.6 ps later;
- the repair sized the launching flop up and the path now runs through
  u_counters.g8459 (AND2x4, 34 loads, 47.0 fF, 138.8 ps);
- the nets of that path were not rerouted: their wire lengths in
  ``14_detail_route.odb`` and ``15_eco_1.odb`` agree within 3 um (g8459's
  net 142.5 and 143.4 um).

Round 2's repair started at -42.0 ps and ended at +10.1 ps with 26 cells
resized and 3 buffers added; round 3 then read -43.6 ps. On this path the loss is not from wires that
the router moved. Our reading was that the repair judged the nets it
touched on other wires than those it left them with; trial b35
(runs/b35.rst) later showed that a scaled estimate does not remove the
loss, so that reading explains at most part of it.

The estimate under the extraction
---------------------------------

The resizer drops the extraction of each net that it changes and times it
on the placement estimate. On r21's ``15_eco_2.odb`` the wire capacitance
of every net at SS was read from ``eco_3.spef`` and then from
``estimate_parasitics -placement`` with the platform's figures:

=================  ======  ======================
extracted wire     nets    estimate / extraction
                           (median)
=================  ======  ======================
under 1 fF         29,730  1.01
1 to 2 fF          4,542   0.88
2 to 5 fF          5,088   0.90
5 to 10 fF         3,311   0.89
10 to 20 fF        1,791   0.81
20 fF and more     418     0.70
=================  ======  ======================

Summed over the nets of 5 fF and more, the extraction is 1.23 times the
estimate (1.32 from 10 fF, 1.40 from 20 fF). A repair that resizes the
driver of such a net therefore sees it about 30% lighter than it is,
and the fix it makes is not there once the round's wires are extracted.

The rounds also estimated clock nets with the platform's clock figures
(0.0514 kohm and 0.1445 fF per um), where every other stage uses the
flow's (0.0314 and 0.172, flow/config.tcl).

Commit 17fbb50 scales the estimate in each round to that round's
extraction, for clock and signal nets apart. The scale is the ratio of the
extracted wire capacitance to the estimated one, summed over the nets with
at least 5 fF of extracted wire. The clock nets start from the flow's
figures. The scale applies to the resistance as well, which no probe has
measured. On r21's round-3 wires it reads:

======  =====  ============  ============  =====
kind    nets   extracted     estimated     scale
======  =====  ============  ============  =====
signal  4,864  51,571.6 fF   42,030.3 fF   1.227
clock   656    6,025.8 fF    5,255.3 fF    1.147
======  =====  ============  ============  =====

It took 45 s. The worst setup after the extraction was read again was
-43.6 ps, as before the calibration. Trial b34 runs the rounds with it.
