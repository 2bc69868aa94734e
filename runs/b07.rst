Clock feeds of the macros at global route
=========================================

Run b06 read -751.3 ps of setup and -584.8 ps of hold at global route, against
-2.1 and +8.7 ps on placement parasitics. We routed its repaired database
again and read the worst paths with the global-route parasitics. Both the
setup and the hold path pass through the root net of the gated register
tree::

    20  144.6   54.9   44.8  442.9 ^ clkbuf_0_gclk_regs/Y (BUFx12_ASAP7_75t_L)
              1473.0  491.5  934.5 ^ clkbuf_1_0_0_gclk_regs/A (BUFx12_ASAP7_75t_L)

That net drove the two branch buffers of the tree and 18 of the 23 macro clock
buffers, spread over the whole die. The clock tree stage had moved each macro
feed up the branch until the macro was clocked about 20 ps ahead of its
nearest flop, and for most macros that was the root net. Global routing gave
the net 121.4 fF of wire, where the placement estimate had 69.0 fF, and the
far branch buffer saw 1.5 ns of slew.

Fix
---

A macro feed now moves up the branch only to drivers within 25 um of the macro
buffer. In run b07 every macro but two then hangs on the net above its flop's
leaf buffer (reports/macro_clocks.txt), and the clock tree and repair stages
came out as before::

    scan hold delay cells 6431
    Design area 16624 um^2 60% utilization.
    worst slack max -2.1
    worst slack min 8.2

At global route::

    worst slack max -286.3
    tns max -17659.3
    worst slack min -86.5
    tns min -19287.4

What is left
------------

- Eleven macro buffers now load one branch net of the register tree
  (clknet_1_0_0_gclk_regs). Its buffer takes 130 ps at SS on global routes,
  against 70 ps on the sibling branch, and the worst setup path launches from
  a window flop on that branch and is captured on the other (117 ps of skew).
- A decision-logic gate (OAI22x1) drives a net whose global route is much
  longer than its placement estimate, 360 ps at SS.
- The worst hold path ends at a window macro's write address: the macro is
  clocked 160 ps after the sweep counter that drives it, at FF.

Nothing is repaired after global routing in this run, so all of these reach
detailed routing as they are.

Detailed routing and sign-off
-----------------------------

We routed the database anyway, to get a figure from every check. Detailed
routing ended clean after 8 iterations in 24 minutes at 8 threads::

    [INFO DRT-0199]   Number of violations = 0.

Fill needs the fillers of all three threshold-voltage flavours, since each has
its own implant layer (DPL-0050 with the LVT fillers alone). With that the
final stage and the GDS ran, and ``make signoff`` ran the whole sign-off
command and our own checks. Lvs, drc (0 violations), routing (0 router
markers), grid, ir (2.13 % drop), power (101.7 mW, an estimate), gatesim,
equiv, rtl, crossings, macros and the rest failed only on the item that says
their pending row had nothing left under it, for example::

    FAIL  drc          3 of 4 items passed, 1032 s
            fail pending/*: nothing fails under the pending row ridgway_mag:drc: remove the row

The checks that stay open::

    OPEN  slack        28 of 36 items passed, 195 s
            fail setup/func/SS: -0.3788 ns (at least 0), u_window.e4_write_way[5]$_DFF_P_/QN to
                 u_window.g_ram[14].u_ram.u_macro/wdata_in[55]; 931 of 22616 endpoints miss
            fail hold/func/FF: -0.096308 ns (at least 0), u_regs.sweep_address[5]$_SDFFE_PP0P_/QN to
                 u_window.g_ram[3].u_ram.u_macro/waddr_in[5]; 970 of 22568 endpoints miss
    OPEN  clocks       13 of 16 items passed, 1179 s
            fail port_skew/func/SS/clk: 0.062095 ns (at most 0.05)
            fail slew/func/TT: 207.69 ps (at most 60), u_window.e4_read_ways[7]$_DFF_P_/CLK; 39 of 10300 pins over
    OPEN  electrical   1 of 13 items passed, 192 s
            fail slew/func/SS: 374 pins over; worst hold9573/Y 0.6924 ns (at most 0.32)
    OPEN  constrained  18 of 19 items passed, 1179 s
            fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...

The worst setup path runs through a hold buffer (HB4xp67) that the repair
after the tree put on a write-data net, 402 ps at SS with 25 fF behind it, and
the capture clock of its macro comes from the other branch of the register
tree. The scan inputs had no input delay in the functional SDC, so they now
get the budgets of their neighbouring ports there.

Our own scripts on this database: SLVT 15.37 % passed; idle power 15.51 %
failed; the clock skew script read 170.2 ps at SS but on placement
parasitics, because it looked for the extracted SPEF under the wrong name, so
it now takes the sign-off run's file and fails on a routed database without
it; the scan shift script failed, since its chain tracer stopped at the delay
cells on the chain links, and it now passes through them (all 16 chains,
10,300 flops, traced on this netlist).

==============================  ==========  ==========
figure                          b06         b07
==============================  ==========  ==========
setup WNS, repaired (ps)        -2.1        -2.1
hold WNS, repaired (ps)         8.7         8.2
setup WNS, global route (ps)    -751.3      -286.3
setup TNS, global route (ps)    -493,102.7  -17,659.3
hold WNS, global route (ps)     -584.8      -86.5
hold TNS, global route (ps)     -436,709.7  -19,287.4
overflow                        0           0
==============================  ==========  ==========
