# Ridgway-MAG

Ridgway-MAG is the mirror-session classifier and duplicate filter of a packet
broker's forwarding slice. It accepts one 192-bit parsed descriptor in every
cycle of a 1.0 GHz core clock, looks up the mirror sessions that want the packet
(tap, VLAN class and exact-match flow tables), drops a copy that another tap has
already delivered within a programmed interval, balances the sessions over
tool-port groups and emits an 80-bit forwarding record with a 32-port tool
bitmap. It is one flat block on ASAP7 with 23 SRAM macros, built for the SRAM
release that withdraws the two-port 128x64: the duplicate window now uses
sixteen two-port 64x64 macros.

![Routed layout, run b09](runs/routed.png)

The picture is the GDS of run b09 (flow of commit 239afe3), signal metals M2
to M7 only: the window row on the north edge, the table row on the south, and
M8 and M9, which carry only the power grid, left out.

## Status

The design is **not signed off**. It is routed, with GDS, and the whole
`signoff run` has run on it in both modes at SS, TT and FF (run b09). Setup
misses by 88 ps at SS on the window's decision loop (12 endpoints), one chain
link misses hold by 8 ps at FF, 85 pins are over the slew limit, two M3
spacing markers stand beside a window macro, and clock-pin slew, port skew
and clock skew miss their limits. Every miss is listed in `signoff/pending`.

The RTL is frozen at commit 2f71d08. The outline that 53% starting
utilization gave for its netlist is fixed in the floorplan script: die
207.252 x 139.860 um, core 202.932 x 135.540 um. The figures below come from
run b09 unless the source says otherwise. Its flow files are those of commit
239afe3, and its database up to detailed routing is run b08's
(runs/b09.rst). Later commits change our checks and the documents, and
b0e3b68 folds a repeated hold-repair sequence of the flow into one procedure
without changing what it runs.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 1,000 M descriptors/s | 1,000 | sign-off bench, run b09 |
| Latency, accept to record | at most 12 cycles | 8 | sign-off bench, run b09 |
| Setup at SS, func | WNS >= 0 | -88.1 ps, 12 of 22,632 endpoints | sign-off slack, run b09, open |
| Hold at FF and TT, func and shift | WNS >= 0 | -8.0 ps at FF, -3.5 ps at TT, 1 endpoint | sign-off slack, run b09, open |
| Setup at TT and FF, shift at every corner | WNS >= 0 | met | sign-off slack, run b09 |
| Slew and capacitance | Liberty limits | slew: 85 pins over at SS; capacitance met | sign-off electrical, run b09, open |
| Clock skew, SS / TT / FF | 80 ps, window subtree 30 ps | 191.0 / 158.8 / 144.3 ps, window subtree 191.0 / 158.8 / 143.5 ps (extracted wires; shift mode not timed) | `make check-clock_skew`, run b09, open |
| Clock-pin slew and port skew | sign-off limits | slew 142.4 ps at TT against 60 at 30 pins; port skew 67.3 ps at SS against 50 at 2 of 272 registers | sign-off clocks, run b09, open |
| Routing | no marker | 2 M3 spacing markers | sign-off routing, run b09, open |
| DRC and LVS | clean | clean (LVS traces metal to the cells' pins, no devices) | sign-off drc and lvs, run b09 |
| Static IR drop | 3% per rail | 2.13%, 14.9 mV (estimate, macro power as specified) | sign-off ir, run b09 |
| Power, workload | | 101.7 mW, of which 96.0 mW in the macros (estimate) | sign-off power, run b09 |
| Idle power ratio at TT | at most 15% | 14.80% (estimate: 0.742 of 5.016 mW, extracted TT wires) | `make check-idle_power`, run b09 |
| SLVT share | at most 32% | 14.92% of 51,088 cells | `make check-slvt_share`, run b09 |
| Utilization at the floorplan | 53% | 53.0% | floorplan report, frozen outline |
| Outline | 3:2 | die 207.252 x 139.860 um | floorplan script |
| Withdrawn 128x64 in netlist, LEF list and GDS | none | none | `check_withdrawn`, run b09 |
| Scan shift through 16 chains, final netlist | every chain | 16 chains, 10,300 flops, no wrong bit | `make check-scan_shift`, run b09 |
| Four-state reset simulation | no unknown control output | none | `make check-four_state_reset`, run b09 |
| Signals on M1 to M7, power on M8 and M9 | | met | sign-off routing, run b09 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage, run b09 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off mutants, run b09 |
| Gate-level runs on the final netlist | every run | 24 of 24 | sign-off gatesim, run b09 |
| Equivalence, structure, crossings | pass | pass | sign-off, run b09 |

## Layout of the repository

| Path | Content |
|---|---|
| `doc/plan.rst` | the specification: units, pipeline, memories, clocks, floorplan, budgets |
| `doc/interface.rst` | ports, registers, tables and the cycle of every event |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | cycle-accurate reference model and our own macro models |
| `tb/` | self-checking testbench (runs listed in `design.json`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings in `flow/config.tcl`, constraints by mode in `flow/constraints/` |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `scripts/` | our own checks: floorplan, withdrawn shape, four-state reset, scan shift, clock skew, SLVT share, idle power (`make own-checks`) |
| `runs/` | run table (`runs.csv`), run records and layout pictures |
| `tests/cases/` | test inputs written for this project |

## Building and testing

The test command, run by CI on every landing, is

    make test

It runs `signoff` on the lock, design, bench, coverage and mutants, the flow
through global placement with its timing report, the floorplan check and the
case that it must reject, the early sign-off run on the placed database and
the withdrawn-shape check. It took 13 minutes on a clean checkout. Each stage
is redone when the content of its inputs changes.

`make signoff` builds from a clean checkout to the GDS (synthesis, floorplan,
macros, pins, power grid, taps, scan, placement, scan stitching, clock tree,
repair, global route with repair, detailed route, the ECO stage on the
extracted wires, fill), runs the whole `signoff run`, our own checks
(`make own-checks`) and the withdrawn-shape check on the final netlist, LEF
list and GDS. It takes about three hours on 8 threads. `make views` writes the
hand-off views from the final database: GDS, abstract LEF, netlist, a SPEF and
a Liberty timing model for each corner, and the resolved SDC of each mode.

Tools: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts as installed, Tcl with
tcllib, and the `signoff` command, which is the project's sign-off. Only its
SIGNOFF PASS counts as signed off.

## Open items

- Setup misses by 88.1 ps at SS on the window's decision loop, at 12
  endpoints (run b09). The loop's figures rest on the typical-only macro view.
- One scan-chain link misses hold by 8.0 ps at FF.
- 85 pins are over the slew limit at SS, most of them in the window's
  decision logic.
- Two M3 spacing markers stand between window macro g_ram[7] and two repair
  nets after the ECO route. Rerouting those two nets left them in place.
- Clock-pin slew reaches 142 ps at TT against 60 at 30 pins, and two egress
  port registers are 67 ps off the mean clock arrival against 50.
- Clock skew reads 191.0 ps at SS, 158.8 at TT and 144.3 at FF, between the earliest and latest window macro clock pins, so neither the block's 80 ps nor the window
  subtree's 30 ps is met. The macro clock buffers and groups are placed by
  script after the tree and balanced on placement estimates, and the routed
  wires differ from them.
- The idle power ratio passes at 14.80% against 15%, an estimate with a
  small margin: clock power is the largest share of the idle figure, and
  placement estimates had read 15.4 to 15.5%.
- Our skew script cannot time shift mode, because OpenSTA propagates no rising
  edge through a clock gate whose test enable is held high.
- Hold on the scan links is repaired by delay cells, because the chains join
  flops on different clock leaves. Stitching in clock-leaf order would remove
  most of them.
- A carry of a counter's low word across bit 31 is not reached by any bench
  run (`signoff/pending`).
- Two mutants in the counters' shared high-part incrementer survive: a high
  bit that no short run reaches, and a carry service compare whose only effect
  is the cycle at which a pending carry is folded in.
- The locked limits plan 100,000 cells where the requirements plan about
  50,000 instances (`signoff/pending`, limits_cells).
