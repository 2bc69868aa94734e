Trial b29: the window flavour trim on run r17's ECO database, SIGNOFF PASS
==========================================================================

Trial b29 is ``make signoff`` in a clean clone of commit e63c73b whose build
folder was a copy of run r17's (runs/r17.rst). The stages are redone when
the content of their inputs changes, so the stages up to the ECO stage,
whose inputs e63c73b leaves as 5027841 had them, were taken from r17, and
the eco_vt stage, the finish, the GDS, the sign-off run, our own checks, the
withdrawn-shape check, the counter proof and the instance report ran again.
It ran at 8 threads on cores 8 to 14, from 19:34 to 20:10, with run r18 on
cores 0 to 7 beside it. It is not a clean checkout; run r18 is.

The change
----------

Commit e63c73b adds the window flavour trim (flow/scripts/vt_trim.tcl) to the
eco_vt stage, ahead of its setup passes. On the routed wires of the final
ECO round and their extraction, it swaps window tree cells between the kit's
threshold-voltage flavours, whose layouts differ in the implant layers
alone, so no wire changes, and it judges the window's clock pins at SS and
at FF, each at its own late arrival (report_arrival -scene). The pin
property that the ECO stage's trim reads gives the latest arrival over both
loaded scenes, which is the SS one.

Two probes came first, with the trim's procedures sourced into a session on
each run's eco_vt database and its extraction (the sign-off extraction
reads the same: 28.6 ps at SS and 35.0 ps at FF on r17's):

=====  ======================  ======================  =====  ==============
run    window before, SS / FF  window after, SS / FF   swaps  setup at SS
=====  ======================  ======================  =====  ==============
r17    28.6 / 35.0 ps          21.9 / 25.1 ps          11     +15.9 to +12.2
r16    32.5 / 30.3 ps          20.1 / 24.2 ps          17     +6.7 to +6.7
=====  ======================  ======================  =====  ==============

A first version, which took a swap only where it lowered the worse
corner's spread, stopped after four swaps on r17's block at 25.6 / 27.1 ps;
our skew check on that database read 25.6 / 21.2 / 27.1 ps at SS / TT / FF
on the sign-off extraction. The trim in the commit also takes a swap that
lowers the sum of the two spreads by 0.1 ps without raising the larger.

The trim also read the late arrival at FF as the early arrival times the
ratio of the late and early derates (1.05 / 0.95) at first: that gave
32.7 ps at FF where a session with FF alone reads 35.0 ps, so the early
arrival does not scale so, and the trim reads each scene's own late
arrival.

What the stage did
------------------

The stage's log (build/ridgway_mag/logs/eco_vt.log) repeats the r17 probe:
11 swaps: seven BUFx4 leaves from LVT to RVT (six split leaves,
clock_split_5, 8, 153, 156, 167 and 173, and clkbuf_leaf_13_window_clock),
and from LVT to SLVT the east leaf clkbuf_leaf_11_window_clock (BUFx12f),
the first buffers of seen-bit groups 4 and 8 and window_clock_root (BUFx8,
which cost 3.6 ps of setup). The window went from 28.6 /
35.0 ps to 21.9 / 25.1 ps at SS / FF, setup from +15.9 to +12.2 ps, hold
stayed +5.1 ps. The setup passes then had nothing to do.

Verdict
-------

::

    SIGNOFF PASS ridgway_mag: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

- slack: setup +12.2 ps at SS in func mode, +177.8 ps at TT, +255.9 ps at
  FF; hold +8.9 / +12.4 / +5.1 ps at SS / TT / FF; shift mode met.
- clocks: clock-pin slew 42.8 ps against 60, port skew 27.8 ps against 50.
- electrical, routing, drc, lvs, equiv, ir (2.12%), power (101.5 mW) and
  the rest passed, as in r17.

Our own checks (``make signoff`` exit status 0):

- clock skew: the block 66.1 / 58.3 / 55.6 ps at SS / TT / FF against 80;
  the window subtree **21.9 / 21.5 / 25.1 ps** against 30, both modes.
- idle ratio 12.69%, SLVT share 17.32% of 43,894 cells, scan shift (16
  chains, 10,300 flops), four-state reset, the withdrawn shape on the final
  views and the counter proof with both of its bad inputs rejected: pass.

Release check and views
-----------------------

To try the release path before r18 ended, ``signoff run --release`` ran on
b29's database in its own clone (20:11 to 20:29): SIGNOFF PASS, 28 passed,
with the record check comparing the run's figures against that clone's
runs/signoff.csv, and lock not applicable, since the clone stands outside
the project's folder. ``make views views-compare`` then ran there without
an error (rc 0). Neither is a release figure: release 1.1 is cut from run
r18 (runs/r18.rst, v03.rst).

The same commit from a clean checkout is run r18. Its ECO stage did not
repeat r17's exactly (runs/r18.rst), so r18 and b29 differ by 1.8 ps of
setup at sign-off (+14.0 against +12.2 ps) and by 0.1 ps in the window at
SS (22.0 against 21.9 ps); the flavour trim made the same 11 swaps in
both.
