Trial b17: r06's ECO stage again, with a setup repair that retries after RSZ-0074
================================================================================

Run r06 stopped in its third ECO round when repair_timing built the buffer
tree of place4571/Y from a global route that reached one of the net's eight
pins (RSZ-0074, runs/r06.rst). Trial b17 ran the ECO stage of commit b3c5fb5
(r06's) on a copy of r06's routed database, at 8 threads on cores 8 to 14,
with one change in flow/scripts/eco.tcl, not committed: when the setup repair
stops with RSZ-0074, it runs again with ``-skip_buffering``.

What it showed
--------------

- The ECO stage repeats exactly on the same database: every round read the
  figures of r06 (-28.4 / -10.1, -42.9 / -3.1 and -32.8 / -10.6 ps of setup
  and hold at the starts of rounds 1 to 3; 34 and 25 pads; 80 and 39 buffers
  resized; 483 and 185 cells added), and the third round's repair stopped on
  the same pin at the same grid point, (21375, 27645).
- The first repair had taken setup from -32.8 to -8.8 ps (138 endpoints left)
  when it stopped. The repair again without buffering (moves: unbuffer, Vt
  swap, size up, pin swap, clone) stopped on the same net with the same
  error at its first endpoint, so a move other than rebuffering also builds
  this net's tree from its global route.

What was not run
----------------

- Which move reads the route in the second attempt was not traced, nor why
  net4571's global route reaches only one of its pins.
- Nothing was routed after the third round, and there is no sign-off run.
