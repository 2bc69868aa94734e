Macro clock groups and repair on the global routes
==================================================

Run b08 took the scan-stitched placement of run b07 through the clock tree
again, with two changes that follow from b07's paths at global route.

- Macro buffers that share a feed net get one buffer of their own on the net
  above it, at their centre, so that they no longer load a branch of the
  register tree. Three groups formed (reports/macro_clocks.txt)::

      group 0: 10 macro buffers from clknet_1_1_0_gclk_regs
      group 1: 11 macro buffers from clknet_1_0_0_gclk_regs
      group 2: 2 macro buffers from clknet_0_gclk_regs

- The global-route stage repairs slew and load, setup at SS and hold at FF on
  the global routes, gives the chain links that miss hold their delay cells,
  and routes the changed nets again incrementally.

The first try of the second change crashed in detailed_placement::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin

The chain-link delay cells and their nets were made by odb calls before
incremental routing was opened, so the router did not know their nets. They
are now made after ``global_route -start_incremental``.

Global route
------------

Before repair the global routes read -159.2 ps of setup and -122.4 ps of hold,
against -286.3 and -86.5 ps in b07. The repair went as follows::

    [INFO RSZ-0038] Inserted 109 buffers in 76 nets.
           0* | ... | -122.655 |   -53931.2 |    -8228.7 |    667 | u_window.e4_write_way\[6\]$_DFF_P_/D
        final | ... |    0.015 |   -52985.2 |        0.0 |      0 | u_window.e4_write_way\[6\]$_DFF_P_/D
            0 |       0 |       0 |            0 |    +0.0% | -123.709 | -29509.453 | u_ingress.e1_valid$_SDFF_PP0_/D
        final |      37 |     115 |            0 |    +0.6% |  10.025 |   0.000 | u_vlan.u_class_ram.u_macro/addr_in[6]
    scan hold delay cells (route_hold) 1058

After legalization and incremental routing the stage reported::

    worst slack max -273.7
    tns max -6952.1
    worst slack min -34.7
    tns min -114.5

The worst path now runs from the table staging register through five hold
buffers (HB4xp67 and BUFx2) to a flop of the balancer's member table. The
hold buffers sit on the staging register's net, which also feeds the table
macros, and these weak cells drive long wires.

Detailed route and timing
-------------------------

Detailed routing ended with no violation. ``signoff run --only
slack,clocks,electrical`` on the routed database gave::

    fail setup/func/SS: -0.23698 ns (at least 0), u_regs.table_write_data[30]$_SDFF_PP0_/QN to
         u_balancer.g_table[8].member_value[30]$_DFF_P_/D; 90 of 22616 endpoints miss
    fail hold/func/FF: -0.013471 ns (at least 0), u_regs.table_write_data[23]$_SDFF_PP0_/QN to
         u_vlan.u_vlan_ram0.u_macro/wd_in[23]; 21 of 22568 endpoints miss
    fail hold/shift/SS: -0.074126 ns (at least 0), scan_in[0] to
         u_balancer.g_table[15].group_value[45]$_DFF_P_/SI; 9 of 22538 endpoints miss
    fail slew/func/SS: 244 pins over; worst u_flow.u_e4_gate.u_cell/ENA 0.5287 ns (at most 0.32)

This run used the functional SDC without input delays on the scan inputs, so
the links from ``scan_in`` to the first flops were repaired in no mode.

==============================  ==========  ==========
figure                          b07         b08
==============================  ==========  ==========
setup WNS, global route (ps)    -286.3      -273.7
hold WNS, global route (ps)     -86.5       -34.7
setup WNS, routed, SS (ps)      -378.8      -237.0
failing setup endpoints, SS     931         90
hold WNS, routed, FF (ps)       -96.3       -13.5
failing hold endpoints, FF      970         21
slew violations, SS (pins)      374         244
==============================  ==========  ==========

The routed figures are the sign-off command's, on extracted parasitics.
