Run r05: a clean checkout of c29a22b, stopped in the repair after the tree
=========================================================================

Run r05 is ``make signoff`` in a clean clone of commit c29a22b (the commit
that records run r04), with an empty build folder, at 8 threads on cores 0 to
7. It was meant to show whether a clean rebuild of r04's flow signs off,
since r04 itself was built in a copy of an earlier build folder.

Its synthesis took one minute and gave 37,238 cells (r04's netlist: 37,228),
and its netlist differed from that of run r06's first start, which had the
same synthesis inputs (runs/b16.rst). The stages up to the tree took 10
minutes (the tree stage split 143 leaves).

The repair after the tree started at 20:58 with 2,164 setup endpoints failing
(-166.4 ps) and had not printed its first progress row (every 1,200 moves)
when the run was stopped at 22:29, after 91 minutes, to free its cores for
run r07. Three stack samples of the OpenROAD process taken 5 s apart, 34
minutes in, were all in repair_timing's move loop
(``rsz::RepairSetup::repairSetup_Legacy``), updating required times over the
whole timing graph (``sta::Search::findRequireds``), twice after a move and
once after ``journalRestore``, the undo of a rejected move. The same stage took
10 minutes in r03 (1,954 endpoints) and 6 minutes in r06 (1,569 endpoints,
first progress row at 1,200 moves), and 160 minutes in r02. Which property of
a netlist makes the rejected moves so many was not found.

Nothing after the tree was built, so r05 has no timing or sign-off figure.
