Trial b32: the tree and repair stages after the refactor
========================================================

Trial b32 reran the tree and repair stages of a copy of run r18's build
folder, at one core, after the tree and scan scripts were refactored
(commits 70a33ba and c2a08cb: one driver lookup in clock_balance.tcl, the
reports closed after they are printed). The figures before are those of
the copied build.

========================================  ==============================  =========
figure                                    before                          after
========================================  ==============================  =========
11_cts instances, nets, shared names      46,732, 42,500, 0               the same
11_cts setup WNS and TNS at SS            -104.9 ps, -4,353.9 ps          the same
11_cts hold WNS and TNS at FF             -76.8 ps, -25,296.7 ps          the same
clk and pclk setup skew                   446.8 ps, 143.4 ps              the same
12_repair instances                       47,972                          the same
12_repair setup and hold WNS              -0.0 ps, +9.0 ps                the same
========================================  ==============================  =========

The stage reports (backend figures, clock balance, macro rows, macro
clocks, scan order and scan chains) were byte-identical, and the logs
differed in their time lines alone. The comment-only commits after it
(5b9c467, 122eee3) were not run through these stages here. The name check
in finish.tcl was run on 11_cts.odb (passed) and on a copy with one net
renamed to an instance's name (failed, naming it).
