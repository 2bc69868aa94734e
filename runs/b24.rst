Trial b24: the first threshold-voltage stage on run r12's ECO database
======================================================================

Trial b24 ran the first version of the eco_vt stage (commit c87077f, taken
onto r12's commit 1486f10 in a side clone) over a copy of run r12's build
folder, from 10:30, at 8 threads on cores 0 to 7. On its own extraction,
r12's ECO database read::

    start: setup 12.2 ps, hold 3.7 ps
    final: 0 swaps, setup 12.2 ps, hold 3.7 ps on the routed wires

Setup already met the stage's 5 ps target, so no pass ran and the rest
would have repeated run r12; the trial was stopped there. The setup figure
equals sign-off's (+12.2 ps); the hold figure, read with the SS and FF
corners in one session, is 3.2 ps under sign-off's single-corner +6.9 ps.
