Trial b25: the threshold-voltage stage on run r11's routed block
================================================================

Trial b25 ran the eco_vt stage over a copy of run r11's build folder (r11:
clean checkout of 1460d7b, sign-off setup -24.6 ps), in a side clone of
1460d7b with the stage's commits taken onto it, at 8 threads on cores 0 to
7, from 10:44 to 12:00. The stage was rewritten three times on what the
trial showed; the last form is the one in the flow (flow/scripts/eco_vt.tcl,
flow/scripts/extract_spef.tcl).

=====  ==========================================  ==================================================
try    stage as run                                result
=====  ==========================================  ==================================================
1      resizer swaps (repair_timing -sequence      segmentation fault in GlobalRouter::addDirtyNet
       vt_swap) with no global route session       at the first swap
2      the same in an incremental global route     22 swaps, setup -24.6 to +15.3 ps on the
       session                                     extraction; the stage's own check stopped it:
                                                   routed nets 44,754 before, 44,687 after (the
                                                   swapped cells' 67 nets had lost their wires)
3      odb swapMaster, one flavour a pass, in      pass 1: setup -100.9 ps; the stage took LVT to
       the order LVT, RVT, SLVT                    RVT, but the kit's RVT is its slowest flavour
                                                   (place5513, BUFx3: 56.3 to 70.6 ps); passes 2
                                                   and 3 reached +13.5 ps with 187 swaps
4      order RVT, LVT, SLVT                        1 pass, 104 swaps, setup +8.9 ps, hold -1.1 ps
                                                   (r11's own miss, on no swapped cell); sign-off
                                                   lvs then failed: 10 M2 wire pieces of the
                                                   database missing from the GDS
5      extraction in a session of its own          the same 104 swaps; sign-off lvs passed
=====  ==========================================  ==================================================

In try 4 the database had been written from the session that extracted it;
its DEF carried the routes as paths with 3 nm end pieces, which the GDS
streamer joined away ("Joining path ... because of short-edged begin or end
segments", 9 times in logs/gds.log; none in r11's). The 10 missing pieces
stood at flops that no swap had touched.

Sign-off (``signoff run --only lvs,drc,slack,electrical,routing`` on try 5,
its own --out): setup at SS +8.9 ps, the figure of the stage's own
extraction, against r11's -24.6; hold -1.1 ps at FF at r11's endpoint
(u_regs.table_write_data[58] into u_flow.u_key_ram1); slew at r11's 11 pins;
lvs, drc and routing passed. The hold and slew misses are r11's and no
swap touched them.
