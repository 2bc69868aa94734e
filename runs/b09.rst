ECO on the routed block and the whole sign-off run
==================================================

Run b09 is the ECO stage on run b08's detailed route, then the final stage,
the GDS and a whole ``signoff run`` with ``--record``. The flow files are
those of commit 239afe3. The database up to detailed routing came from b08,
whose functional SDC had no port budget on the scan inputs yet, and whose
floorplan script still derived the outline from the netlist (the same
202.932 x 135.540 um core that the frozen script now sets). The ECO stage,
the final stage and the GDS were run by hand with the stage scripts and the
commands of flow/backend.mk, because make would have rebuilt every stage
after those two changes. A clean ``make signoff`` has not been run on this
commit.

ECO stage
---------

The stage extracts the routed block with the kit's rules, reads the SPEF at SS
and FF, and repairs slew and load, setup at SS and hold at FF on those wires.
Its first reading equalled the sign-off run's on b07 to 0.1 ps (-378.8 and
-96.3 ps), so the repair works on the same figures that sign-off judges. On
b08 it read::

    worst slack max -237.0
    worst slack min -65.0
    [INFO RSZ-0038] Inserted 57 buffers in 84 nets.
        final | ... |    0.152 |   -53234.3 |        0.0 |      0 | u_window.e4_write_way\[7\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1 hold buffers.
    scan hold delay cells (eco_hold) 322

Two things went wrong first.

- Hold repair with the SI checks live made no progress in 17 minutes, as after
  the tree in b05. The stage now repairs functional hold with those checks
  disabled and gives the failing chain links delay cells, as the other stages
  do.
- Rerouting only the nets whose pins changed or moved left about 900,000
  markers in the router's first pass, on both b07 and b08::

      Completing 30% with 904838 violations.

  We stopped those runs. The stage now takes up every signal wire and routes
  the block again on the global routes, which took about half an hour at 8 threads.

The route ended with two M3 spacing markers beside window macro g_ram[7],
between the macro and two repair-buffer nets that drive other window macros'
write data. A further stage that took up those two nets and routed again left
the same two markers after four iterations, and we dropped it.

Sign-off
--------

``signoff run signoff/ridgway_mag.toml --record`` on the final database and
GDS, both modes, SS, TT and FF::

    OPEN  slack        31 of 36 items passed, 431 s
            fail setup/func/SS: -0.088072 ns (at least 0), u_window.e4_present[2]$_DFF_P_/QN to
                 u_window.e4_write_way[6]$_DFF_P_/D; 12 of 22632 endpoints miss, by 0.4493 ns in all
            fail hold/func/FF: -0.008011 ns (at least 0), u_balancer.e6_port_valid[13]$_DFF_P_/QN to
                 u_balancer.g_table[6].member_value[32]$_DFF_P_/SI; 1 of 22584 endpoints miss
    OPEN  electrical   7 of 13 items passed, 420 s
            fail slew/func/SS: 85 pins over; worst u_window.g8094/A1 0.4919 ns (at most 0.32)
    OPEN  routing      5 of 6 items passed, 1134 s
            fail rules/Metal_Spacing/M3: 2 ...

The other checks that ran passed: lock, size, placement, structure, design,
bench, equiv, coverage, lvs, grid, rtl, crossings, parasitics, corners,
macros, power, ir, gatesim, drc and mutants. Antenna is not applicable, since
the kit has no antenna rules.

==============================  ==========  ==========  ==========
figure                          b07         b08         b09 (ECO)
==============================  ==========  ==========  ==========
setup WNS, SS (ps)              -378.8      -237.0      -88.1
failing setup endpoints, SS     931         90          12
hold WNS, FF (ps)               -96.3       -13.5       -8.0
failing hold endpoints, FF      970         21          1
slew violations, SS (pins)      374         244         85
router markers                  0           0           2
==============================  ==========  ==========  ==========

The b08 figures are from its run with the earlier SDC. With the scan inputs'
budgets, the whole run on b08 before the ECO read -74.1 ps of hold at SS from
``scan_in[0]`` to a first flop of a chain.

The worst setup path is the window's decision loop itself (e4_present to
e4_write_way), the path the plan names as the one that sets the clock. The
macro views are typical only, so every figure on paths through the macros is
an estimate.

Own checks
----------

``make own-checks`` and the withdrawn-shape check on the final database, with
the sign-off run's extracted wires:

==============================  ===================================  ======
check                           figure                               result
==============================  ===================================  ======
four-state reset                0 unknown control outputs            pass
scan shift                      16 chains, 10,300 flops, 0 wrong     pass
clock skew, SS / TT / FF        191.0 / 158.8 / 144.3 ps (80)        fail
window subtree, SS / TT / FF    191.0 / 158.8 / 143.5 ps (30)        fail
SLVT share                      14.92 % of 51,088 cells (32 %)       pass
idle power ratio, TT            14.80 %, 0.742 of 5.016 mW (15 %)    pass
withdrawn 128x64                none in netlist, LEF list, GDS       pass
==============================  ===================================  ======

The first scan shift run on this netlist failed in Icarus on the taps and
fillers of the final Verilog, which have no model. The script now writes its
netlist from the database without them, as it did before the final stage
existed, and then passed. The skew extremes are both window macro clock pins:
g_ram[10] and g_ram[11] hang on the small macro group fed from the root net of
the register tree and arrive first, and g_ram[5] arrives last. In shift mode
our skew script still times no register behind a clock gate, since OpenSTA
passes no rising edge through an ICG whose SE is held high. The idle ratio
rests on the abstract SRAM views and is an estimate, with 0.2 points of margin.
