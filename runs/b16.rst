Run b16: one commit, one netlist
================================

Run b10 found that two runs of the same synthesis inputs gave different
netlists (runs/b10.rst, "Two runs of one commit"), so no run could be repeated
and no figure could be rebuilt exactly. Run b16 looked for the cause and
checked the fix.

What was run
------------

- The clean runs r05 (commit c29a22b) and the first start of r06 (commit
  0ead5fd) have the same synthesis inputs. Their netlists had the same cell
  count (37,238) and differed from line 38,627 on (77,522 lines of diff, from
  the APB unit on).
- flow/scripts/synth.tcl of c29a22b, with the design written out (write_rtlil)
  after reading, after the generic synthesis, after each step of the flop
  mapping and after ABC, ran twice side by side from one checkout. The dumps
  after reading and after the generic synthesis were equal. From the first
  ``splitnets`` on they differed, but each pair held the same lines in another
  order (``diff`` of the sorted files: no line). ABC's result follows the
  order of its input, so the netlists differed from there on.
- Commit b3c5fb5 puts ``sort`` (the design's objects in name order) after each
  ``splitnets``. Two runs of that script side by side, and the synthesis of
  the clean run r06 at that commit, wrote the same netlist byte for byte:
  37,552 cells and 14,455 um2 (the unsorted runs: 37,238 cells, 14,404 um2).
  A variant that sorted after the flop mapping, just before ABC, and after
  the second ``splitnets`` wrote one netlist in three runs (37,096 cells).
- ``make place`` in a second clean checkout of b3c5fb5 (at 8 threads, while
  two other runs loaded the machine) wrote the netlist and the databases of
  the floorplan, the power grid, scan insertion, global and detailed
  placement byte for byte equal to those of run r06.

- Runs r07 (commit de3b980) and r08 (commit fc2e4c4, which differs from
  de3b980 only in the ECO stage) were each built in a clean checkout, side by
  side at 8 threads. Their netlists and the databases of scan stitching, the
  tree, the repair after it, global routing and detailed routing are byte for
  byte equal, and the first ECO round read the same extracted slack in both
  (-25.0 ps setup, +0.1 ps hold).

What was not run
----------------

- The ECO stage was repeated on one database: trial b17 ran r06's ECO stage
  again on r06's routed database, and every round read r06's figures up to
  the same RSZ-0074 (runs/b17.rst). No stage after a complete ECO stage was
  repeated.
- Synthesis was not repeated on another machine.
