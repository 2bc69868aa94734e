Trial b22: dummy loads follow their leaf buffers in the tree stage
=================================================================

Trial b22 ran the tree stage (flow/scripts/cts.tcl) of the working tree
after commit f980b03, with ``follow_dummy_loads`` added to the leaf split and
leaf move (flow/scripts/clock_balance.tcl), on a copy of run r11's
scan-stitched database (10_scan_chains.odb), at 8 threads on cores 8 to 14.
It was to show that the change runs and what it moves, ahead of a full run.

- The stage ended without error: 145 leaves split, 137 moved to their pins,
  88 of the tree builder's delay buffers made BUFx4, 73 pads (r11: 81).
- Of the 809 dummy loads (clkload*), 155 stood more than 10 um from their
  buffers in r11's tree-stage database, up to 68.0 um (clkload3 on
  clkbuf_3_5__f_clk_regs); in b22's none did.
- The balance's last pass read the clock pins from 481.3 to 545.8 ps at SS
  on placement estimates, median 502.2 (r11: 480.7 to 550.9, median 502.1).

Not done: no routing, no clock-pin slew reading and no power reading were
made on b22's tree; the first full run with the change gives them.
