Trial b27: the threshold-voltage stage on run r14's block, then sign-off
========================================================================

Trial b27 ran, in a clone of commit a2d7562 over a copy of run r14's build
folder, the eco_vt and finish stages by hand on r14's ECO database (r14:
clean checkout of db470f5, sign-off setup -8.7 ps at one endpoint), and then
``make signoff`` with the final database held (``-o``), at 8 threads on
cores 8 to 14, from 12:06. The first sign-off run was stopped at 12:35, and
``make signoff`` ran again after the clone was brought to commit 8262b72,
whose pending list no longer holds the slack, electrical and clock rows that
r14 and this block leave with nothing under them. It is not a clean
checkout: r14's stages up to the ECO stage stand as r14 built them, and the
tree stage's balance of this commit (7977401) did not run on it.

The stage::

    start: setup -8.65 ps, hold 6.28 ps
    pass 1: 84 cells on 164 paths' cells made faster; setup 18.00 ps, hold 6.28 ps
    final: 84 swaps, setup 18.00 ps, hold 6.28 ps on the routed wires (SS and FF in one session)

45 cells went from RVT to LVT and 39 from LVT to SLVT; the routed nets and
instances were the same before and after, as the stage checks.

Verdict
-------

::

    SIGNOFF PASS ridgway_mag: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

- slack: setup +18.0 ps at SS in func mode (u_regs.command_write into
  u_window.e4_write_way[7]), +219.0 at TT, +294.7 at FF; hold +10.5 / +10.1
  / +8.1 ps at SS / TT / FF, r14's, since no swapped cell sits on a path
  that binds hold; shift mode met. The worst paths are in runs/b27_paths.txt.
- electrical, clocks, routing, drc, lvs and the rest passed, with the
  figures of r14 (clock-pin slew 43.8 ps, port skew 29.9 ps at SS). Lock read
  not applicable, as in runs r12 and r14, which also ran in clones.

Our own checks: the block's clock skew met, 76.9 / 72.9 / 72.1 ps at SS / TT
/ FF; the window subtree failed, 37.2 / 34.6 / 35.5 ps against 30, in both
modes (the tree is r14's and no swap touched it). The idle ratio passed,
12.73% (0.609 of 4.782 mW); SLVT share 17.55% of 43,787 cells (r14: 17.46%);
scan shift and four-state reset passed. The counter proof, the
withdrawn-shape check on the final views and the instance report did not
run on b27: ``make signoff`` runs them in a sub-make that does not hold the
final database, and that sub-make began to rebuild from the tree stage
(this clone's tree-stage inputs differ from r14's); it was stopped at 13:16,
after it had rewritten 11_cts.odb in b27's copy. r14 ran all three on the
same RTL and passed.

So the block of b27 meets every sign-off check but misses our window skew
check, and it was not built from a clean checkout: the README's exit
criteria are not reached by it.
