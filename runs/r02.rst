Run r02: the balanced tree, from the tree stage on
==================================================

Run r02 is ``make signoff`` at commit 8f568f0 in a copy of run r01's build
folder, at 8 threads. Make redid the scan stitching (flow/backend.tcl had
changed; its database came out byte for byte equal to r01's), the tree stage,
the repair, global and detailed routing. It was stopped as the ECO stage
began, the checkout moved to commit 032ba72 (whose tree, repair and routing
inputs equal 8f568f0's, so make kept those stages), and make went on with
the ECO stage, the final stage, the GDS, the whole ``signoff run --record``
and our own checks. Every stage's inputs therefore equal commit 032ba72's.
The verdict is SIGNOFF OPEN; the figures are below. HEAD's tree stage
(7beb021) has changed since and was not routed.

Tree stage
----------

Flow/scripts/cts.tcl with flow/scripts/clock_balance.tcl, on placement
estimates at SS (reports/clock_balance.txt, macro_rows.txt):

- 61 leaves split by span (35 um half perimeter), none of ``pclk``.
- Four balance passes, then one with the macros on their rows: 49 pads in,
  19 of the tree builder's pads out. The tree builder made 2,258 buffers, as
  in r01; the pads, the 61 leaf copies and the 16 macro buffers come on top.

=====================  ===============  ================
reading                whole block, ps  window, ps
=====================  ===============  ================
before the balance     471.6 to 617.3   504.1 to 543.9
after four passes      502.0 to 544.0   512.2 to 544.0
with the macro rows    502.0 to 560.6   512.3 to 560.6
=====================  ===============  ================

Macro pins count with their 20 ps lead. The window's macros came out the
latest of its pins: their row's feed is chosen against the median of the
decision flops alone (about 541 ps), while the seen-bit flops sit near 513,
and the only pad above the macros also clocks the decision flops. The window
therefore still spreads over 48 ps on the estimates, against its 30.

Repair after the tree
---------------------

The setup repair began at -178.1 ps (r01: -129.3) over 1,954 endpoints (r01:
1,848). 1,649 of the paths over 0.1 ps start at ``u_regs.counter_index``,
whose clock gate hangs on the free-running branch behind twelve pads (536 ps
at the flop), and end in the counters, whose gated branches the balance left
near the band's lower edge. The stage took 160 minutes (r01: under 9). A copy of the stage
with ``-verbose`` took about 4 seconds an iteration (40 iterations in 2.6
minutes), where r01's took about a quarter of a second, while a full timing
update took the same 28 to 30 seconds on both databases. Each move on the
shared start of the ``counter_index`` paths updates a cone of over 1,600
endpoints, which we take to be the cause; this was not measured.

The repair ended at -13.0 ps (r01: +0.5), on ``u_window.e4_write_way[1]``:
the window loop's read paths had lost the macros' lead (above).

Routing
-------

==================  ======================================================
stage               reading
==================  ======================================================
global route        setup -87.8 / hold -12.0 ps, after repair +5.5 / +9.3
detailed route      no router marker, 21 minutes
ECO round 1         setup -5.8 / hold -0.5 ps before repair on the stage's
                    own extraction; clock pins 484.2 to 554.4 ps (70.2),
                    window 489.5 to 547.5 ps (58.0); 23 pads in, 7 out
ECO round 2         setup -106.5 / hold +1.1 ps before repair; clock pins
                    472.7 to 545.2 ps, window 493.7 to 545.2 ps; 18 pads
                    in; the repair then reached +10.1 ps (20 endpoints)
ECO route           no router marker
==================  ======================================================

The -106.5 ps of round 2 was a clock-gate enable (``u_egress.g_entry[0]``'s
ENA, -114.0 ps in the repair's own reading) after round 1's balance had
moved that gate's clock; three resized cells mended it.

Sign-off
--------

``signoff run --record`` said::

    SIGNOFF OPEN ridgway_mag (not signed off): 24 passed; open: slack,
    clocks, electrical

=================================  ==========================  ==========================
reading                            r01                         r02
=================================  ==========================  ==========================
setup, SS func                     -8.0 ps, 72 endpoints       -4.0 ps, 1 endpoint
hold, SS / FF                      +0.3 ps / met               +18.5 / +2.2 ps
clock-pin slew, TT                 114.8 ps at 64 pins         126.3 ps at 69 pins
slew over 0.32 ns, SS / TT / FF    4 / 11 / 19 pins            34 / 41 / 46 pins
worst slew                         0.350 ns at FF (balancer)   0.390 ns at FF (counter gate SE)
skew, SS / TT / FF                 98.0 / 76.4 / 68.0 ps       63.3 / 49.7 / 46.7 ps
window subtree, SS / TT / FF       47.9 / 37.7 / 33.2 ps       39.0 / 33.3 / 31.8 ps
idle ratio, TT                     15.07% (0.719 / 4.771 mW)   14.88% (0.738 / 4.962 mW)
SLVT share                         18.23%                      18.57%
power, workload at TT              101.4 mW                    101.6 mW
static IR drop, VDD / VSS          2.12 / 1.64%                2.12 / 1.64%
=================================  ==========================  ==========================

Everything else passed (routing and DRC with no marker, LVS, bench, gatesim
24 of 24, mutants, coverage, port skew, goals), and so did the scan shift,
four-state, SLVT and withdrawn-shape checks and the counter proof.

- Setup: the one miss is a port budget, ``in_valid`` into the E0 clock gate's
  enable, by 4.0 ps; the counter paths of r01 are met.
- Clock-pin slew: the window macros pass, but the leaves that the split
  skipped (each with a dummy load) stay wide, and the worst reads 126.3 ps
  (r01: 114.8); why it rose was not read. HEAD's split takes those leaves.
- Electrical: the SE pins of the counter clock gates on ``scan_en`` are now
  34 to 46 pins up to 0.390 ns; the slew margin did not reach them. The
  ``scan_en`` net is repaired with its case value lifted, so its tree is
  the repair's, and why it ends slower than r01's was not read.
- Idle passes at 14.88%, but idle power rose (0.738 against 0.719 mW); the
  workload figure rose more, with the extra clock cells.
- The window misses at every corner; its macros and decision flops are the
  latest pins (see the tree stage above).


What changed in the flow after this run
---------------------------------------

The macro rows' feed is now the latest candidate that clocks the macros no
later than their target, with whole pads ahead of the row's root for the rest
(flow/scripts/cts.tcl). A tree stage of that version (trial b11d, before the
dummy-load change of the split) on r01's scan-chained
database chose the window row's feed 12 ps early of its target (r02: 9 ps
late). It has not been routed.

Clock-pin slew on the detailed-route database, read with OpenSTA at TT on
an extraction of our own (not sign-off): the window macros no longer appear
(each has its own buffer), but 63 pins in eight leaves still exceed 60 ps,
the worst ``u_vlan.e3_tap_class[10]`` at 132.9 ps (r01 at sign-off: 114.8
ps at 64 pins). None of the eight leaves had been split: each also drove one
of the tree builder's dummy loads (``clkload*``), which the split took for a
cell that is not a register, so it left the leaf whole. The split now leaves
dummy loads with the original buffer; on r01's tree it would then split 96
leaves at a span of 40 um (185 at 35 um), against 61 in r02. That version has
not been routed either.

The tree stage of commit 7beb021 (dummy loads kept, 40 um span, macro feeds
no later than their target) ran without error on r01's scan-chained
database: 96 leaves of ``clk`` and one of ``pclk`` split, 47 pads, the window
row fed 8 ps ahead of its target. On its placement estimates the block spread
over 503.4 to 555.7 ps and the window over 502.1 to 555.7 ps (macros counted
with their lead): the window's latest pins already stood at 549.3 ps before
the macro rows, and no pad above them could go without pulling other window
pins below the band. The window's 30 ps is therefore not met on estimates
by this version either.

The final database holds 48,433 instances (r01: 47,906): 35,364 logic, 2,559
clock tree cells with pads, leaf copies and macro buffers, 901 scan delay
cells, 992 hold delay cells, 3,454 repair buffers, 5,140 taps and 23 macros,
with 367,543 fillers apart. The sign-off run's figures went to runs/signoff.csv
of its own checkout; the project's runs/signoff.csv stays r01's, the release
record.
