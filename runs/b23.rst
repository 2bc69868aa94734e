Trial b23: sign-off on the block of trial b21
=============================================

Trial b23 ran ``make signoff`` in a clone of commit 3899634 (r09's) over a
copy of run r09's build folder, whose ECO database was replaced with trial
b21's result: r09's block after two more repair-only rounds with the
placement estimate (trials b20 and b21). The stage stamps of r09 stood, so
make ran only the final stage, the GDS, the whole ``signoff run --record``
and our own checks, at 8 threads on cores 0 to 7, from 06:25. It is not a
clean checkout, and its database was made by scripts that were not
committed as they ran; it shows what the rounds give, not a sign-off.

::

    SIGNOFF FAIL ridgway_mag (not signed off): 24 passed; failed: slack,
    electrical; open: clocks; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

- slack: met. Setup +4.1 ps at SS, +171.4 at TT, +253.6 at FF; hold +23.3 /
  +14.9 / +9.2 ps at SS / TT / FF; shift mode met. The check fails only
  because the pending row (r07's, in that commit) covered nothing.
- electrical: met at every pin; it fails for the same reason.
- clocks: clock-pin slew 60.8 ps at TT against 60 at 1 pin,
  u_tap.entry[354], r09's pin on the leaf whose dummy load stood 34 um
  away; port skew met (36.8 ps).

Our own checks: clock skew 60.3 / 56.4 / 57.3 ps at SS / TT / FF over the
block (met), window subtree 36.4 / 33.6 / 33.1 ps (failed); the idle ratio,
with r09's BUFx12 pads, 15.91% (0.815 of 5.119 mW, failed).

Sign-off's setup and hold equal the figures of b21's own extraction (+4.1
and +9.2 ps). Of r09's misses, setup closes with the rounds, and the clock-
pin slew and the window skew stay, since the rounds leave the tree as it
is.
