# Ridgway-MAG

Ridgway-MAG is the mirror-session classifier and duplicate filter of a packet
broker's forwarding slice. It accepts one 192-bit parsed descriptor in every
cycle of a 1.0 GHz core clock, looks up the mirror sessions that want the packet
(tap, VLAN class and exact-match flow tables), drops a copy that another tap has
already delivered within a programmed interval, balances the sessions over
tool-port groups and emits an 80-bit forwarding record with a 32-port tool
bitmap. It is one flat block on ASAP7 with 23 SRAM macros, built for the SRAM
release that withdraws the two-port 128x64: the duplicate window uses sixteen
two-port 64x64 macros.

![Routed layout, run r04](runs/routed.png)

The picture is the GDS of run r04, signal metals M2 to M7 only: the window
row on the north edge, the table row on the south, and M8 and M9, which carry
only the power grid, left out.

## Status

The design is **signed off on run r04**: `signoff run --record` on its
routed database said SIGNOFF PASS (27 checks passed; lock, frozen, antenna,
rebuilt, levels, faults and record not applicable), and every one of our own
checks passes. It is not yet a release: r04 was not built from a clean
checkout, and no hand-off views were made from it.

Run r04 (runs/r04.rst) is `make signoff` in a copy of run r03's build folder:
make kept r03's stages up to detailed routing, whose inputs had not changed,
and ran the ECO stage and everything after it, so every stage of its final
database was built from inputs equal to those of commit eeb4d1d (and of every
later commit up to this one). Its first sign-off run failed only on two
pending rows that had nothing left under them; with the pending list empty
(commit bbe12d3), `signoff run --record` ran again on the same database.
Setup is met at every corner in both modes (+8.5 ps at SS), hold too (+8.9
ps at SS), the worst clock pin reads 56.8 ps of slew at TT against 60, and
slew, capacitance and port skew are met. Every one of our own checks passes:
clock skew 50.1 / 43.9 / 41.7 ps at SS / TT / FF with the window subtree at
18.1 / 22.5 / 27.7 ps, idle ratio 14.50%, SLVT share 18.13%, scan shift,
four-state reset, the withdrawn-shape check and the counter proof.

Release 1.0 is still cut from run r01 (commit 74bfb93, below), which missed
setup by 8.0 ps and failed two of our own checks; its hand-off views were not
rebuilt from r04. r04 is one run from a build folder that earlier runs had
filled, not a clean checkout; see the open items.

The RTL is frozen at commit 2f71d08, and the floorplan script fixes the
outline that 53% starting utilization gave: die 207.252 x 139.860 um, core
202.932 x 135.540 um. r04's block holds 48,424 instances against the planned
50,000: 35,364 from synthesis with scan (37,228 cells synthesized), 2,585
clock tree cells, 868 delay cells on scan links, 784 hold delay cells, 3,660
repair buffers, 5,140 taps and end caps and 23 macros, with 367,220 fillers
apart.

What changed since r01, each with its run (runs/b11.rst to b14.rst, r02.rst
to r04.rst):

- The tree is balanced by pads against the median arrival, on placement
  estimates in the tree stage and again on extracted wires in the ECO rounds;
  wide leaves are split and each window macro has its own buffer (runs r02,
  r03). Block skew went from 98.0 ps (r01) to 50.1 ps at SS (r04).
- The ECO rounds size the window's clock buffers top-down to the window's
  median (r03: window 19.1 / 23.7 / 28.3 ps against 39.0 / 33.3 / 31.8 in r02)
  and split the scan enable's wide nets (r03: no slew pin over the limit,
  against 34 to 46 in r02).
- The ECO stage's first round moves leaf buffers that stand far from their
  pins, the cause of every slow clock pin in r03 (r04: none over 60 ps,
  against 43), and its third and last round repairs without changing the
  tree (r04: setup +8.5 and hold +8.9 ps, against -6.3 and -2.3 in r03 after
  a last round that changed it).

| Target | Limit | Measured, run r04 (commit eeb4d1d) | Source |
|---|---|---|---|
| Throughput | 1,000 M descriptors/s | 1,000 | sign-off bench |
| Latency, accept to record | at most 12 cycles | 8 | sign-off bench |
| Setup at SS, func | WNS >= 0 | met, +8.5 ps (`u_regs.counter_index` into a counter's high part) | sign-off slack |
| Setup at TT and FF, shift at every corner | WNS >= 0 | met (+189.3 ps at TT) | sign-off slack |
| Hold at SS, TT and FF, func and shift | WNS >= 0 | met: +8.9 / +10.6 / +9.1 ps | sign-off slack |
| Slew and capacitance | Liberty limits | met at every corner in both modes | sign-off electrical |
| Clock skew, SS / TT / FF, both modes | 80 ps, window subtree 30 ps | 50.1 / 43.9 / 41.7 ps, window subtree 18.1 / 22.5 / 27.7 ps | `make check-clock_skew` |
| Clock-pin slew and port skew | sign-off limits | slew 56.8 ps at worst at TT against 60; port skew 21.2 ps at SS against 50 | sign-off clocks |
| Routing | no marker | none, no open, no short | sign-off routing |
| DRC and LVS | clean | clean (LVS traces metal to the cells' pins, no devices) | sign-off drc and lvs |
| Static IR drop | 3% per rail | 2.12% (14.9 mV) on VDD, 1.64% on VSS (estimate, macro power as specified) | sign-off ir |
| Power, workload at TT | | 101.7 mW, of which 96.0 mW in the macros (estimate) | sign-off power |
| Idle power ratio at TT | at most 15% | 14.50% (0.725 of 5.002 mW, estimate) | `make check-idle_power` |
| SLVT share | at most 32% | 18.13% of 43,261 cells | `make check-slvt_share` |
| Utilization at the floorplan | 53% | 53.0% | floorplan report, frozen outline |
| Outline | 3:2, die at most 28,987 um2 | 207.252 x 139.860 um, 28,986 um2 | sign-off goals |
| Withdrawn 128x64 in netlist, LEF list and GDS | none | none in the synthesized and final netlists, the LEF list and the GDS | `make check-withdrawn-final` |
| Scan shift through 16 chains, final netlist | every chain | 16 chains, 10,300 flops, no wrong bit | `make check-scan_shift` |
| Four-state reset simulation | no unknown control output | none | `make check-four_state_reset` |
| Counter read across the bit-31 carry | one sample | proved from any state that meets the invariants (run f01) | `make formal-counters` |
| Signals on M1 to M7, power on M8 and M9 | | met | sign-off routing |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off mutants |
| Gate-level runs on the synthesized and final netlists | every run | 24 of 24 | sign-off gatesim |
| Equivalence, structure, crossings | pass | pass | sign-off |

## Layout of the repository

| Path | Content |
|---|---|
| `doc/plan.rst` | the specification: units, pipeline, memories, clocks, floorplan, budgets |
| `doc/interface.rst` | ports, registers, tables and the cycle of every event |
| `doc/integration.rst` | integration notes: views, pins, clocks, resets, modes, budgets, scan, power |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | cycle-accurate reference model and our own macro models |
| `tb/` | self-checking testbench (runs listed in `design.json`) |
| `formal/` | formal proof of the counters' coherent read |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings in `flow/config.tcl` and `flow/backend.tcl`, constraints by mode in `flow/constraints/` |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `scripts/` | our own checks: floorplan, withdrawn shape, four-state reset, scan shift, clock skew, SLVT share, idle power (`make own-checks`) |
| `runs/` | run table (`runs.csv`), sign-off record (`signoff.csv`), run records and layout pictures |
| `tests/cases/` | test inputs written for this project |

## Building and testing

The test command, run by CI on every landing, is

    make test

It runs `signoff` on the lock, design, bench, coverage and mutants, the flow
through global placement with its timing report, the floorplan check and the
case that it must reject, the early sign-off run on the placed database and
the withdrawn-shape check. It took 12 minutes on a clean checkout. Each stage
is redone when the content of its inputs changes.

`make signoff` builds from a clean checkout to the GDS (synthesis, floorplan,
macros, pins, power grid, taps, scan, placement, scan stitching, clock tree,
chain reorder and repair, global route with repair, detailed route, the ECO
rounds on extracted wires, fill), runs the whole `signoff run --record`, our
own checks (`make own-checks`), the withdrawn-shape check on the final netlist,
LEF list and GDS, the counter proof and its bad input (`make formal-counters
formal-counters-bad`) and the instance report. Run r01 took about three
hours on 8 threads. In run r03 the stages from scan stitching on took 5
(tree), 10 (repair), 21 (global route) and 24 minutes (detailed route); r04's
ECO stage, three rounds, took 81 minutes on seven cores, and each sign-off run
about 20. Run r02's repair after the tree took 160 minutes.

`make views` writes the hand-off views from the final database, and `make
views-compare` reads them back and writes the comparison of run v01.

Tools: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
SymbiYosys with Z3, KLayout, the ASAP7 platform of OpenROAD-flow-scripts as
installed, Tcl with tcllib, and the `signoff` command, which is the project's
sign-off. Only its SIGNOFF PASS counts as signed off.

## Exit criteria

1. The routed block meets every target above except those marked open. The
   withdrawn shape appears in no netlist, LEF list or GDS (`make
   check-withdrawn-final`, and every hand-off view in run v02).
2. The window matches the reference model in results and latency. The
   testbench compares `out_valid` and `out_data` with the cycle-accurate
   model at every edge. Bench run `workload` is the sustained workload (1,000
   M descriptors/s, latency 8 cycles), and bench run `window` sends same-set
   descriptors back to back at distances of one and two, fills sets and wraps
   the time base. Both pass on the RTL (sign-off bench) and on the synthesized
   and final netlists from four start states each (sign-off gatesim), in run
   r01.
3. The idle-power ratio is measured by `make check-idle_power`: the bench
   runs `workload` and `idle` are replayed on the final netlist, their
   activity is read into OpenSTA with the extracted TT wires, and the
   standard-cell power of the idle window is divided by that of the sustained
   window, with macro power left out. Run r04 reads 0.725 mW idle and 5.002
   mW at load, 14.50% against 15%. It is an estimate, since the macros'
   Liberty is an abstract.

## Open items

Run r04 closes the misses that r01 to r03 left; each took several attempts:

- Setup: ECO repair rounds on extracted wires (r01: -8.0 ps at 72
  endpoints); the ECO balance with a 10 ps margin (trial b12: +2.6 ps); the
  balanced tree (r02: -4.0 ps at one port budget); r03 (-6.3 ps at 48
  endpoints, after a last ECO round that changed the tree); a last round that
  repairs only (r04: +8.5 ps).
- Hold: r03 missed by 2.3 ps at FF at four chain links, for the same reason;
  r04 +8.9 ps.
- Clock-pin slew: the macro rows' own buffers (r01: 114.8 ps at 64 pins); a
  buffer per window macro and split leaves (r02: 126.3 ps at 69 pins); the
  split with dummy loads kept (r03: 88.8 ps at 43 pins, all on four leaves
  whose buffers stood 40 um or more from their pins); the ECO's leaf moves
  (r04: 56.8 ps at worst).
- Slew: repair with a margin (r01, b12, r02: up to 46 SE pins of the counter
  clock gates over); the scan enable split (r03, r04: met).
- Clock skew and window: the balance on extracted wires (b12, r02); the
  window trim (b13, r03, r04: 18.1 / 22.5 / 27.7 ps).
- Idle ratio: 15.07% in r01; 14.50% in r04, with idle power itself down to
  0.725 mW (r02: 0.738). Which change gave the drop was not separated.

What is still open or weak:

- r04 was built in a copy of r03's build folder, with stages from runs made
  at earlier commits whose stage inputs were equal. No `make signoff` from a
  clean checkout of this commit has been run, and synthesis is not
  reproducible between runs (below), so a clean rebuild may land elsewhere.
  The margins it leaves are thin: setup 8.5 ps, hold 8.9 ps, clock-pin slew
  3.2 ps, window skew 2.3 ps at FF.
- Release 1.0 and its hand-off views are r01's; no views were built from r04.
- The tree stage still places the four slow leaves' buffers far from their
  pins; only the ECO stage moves them. The same move in the tree stage ran in
  trial b15 (52 leaves moved) and was taken out again so that r04 could keep
  r03's tree.
- The window trim judges the window at SS only; FF reads 27.7 ps against 30.
- A last ECO stage after the ECO stage (repair on the routed block's
  extraction, commits d734330 to 0db9151) stopped in OpenROAD three times on
  r03's ECO database (RSZ-0074 on a six-pin net whose global route reached
  one pin, with and without a fresh global route; a segmentation fault in the
  global router's dirty-net callback during a pin swap) and is not in the
  flow. Routing only the touched nets after a repair left 813,542 router
  markers at 30% of the first pass (trial b14a), as in run b10.
- Trial b14's repair-only stage, run without incremental global routing
  open, left 0.355 ns of slew at a balancer pin after routing, because its
  repair judged new nets without wires. The ECO stage's rounds repair with
  incremental global routing open and met slew in r03 and r04.
- The repair after the tree took 160 minutes in r02 and 10 in r03 with the
  same 1,954 failing endpoints at its start; why r02's was slow is not known.
- After the router has run in an OpenROAD session, deleting an instance made
  the next global route stop with a segmentation fault (trial b11b). The ECO
  stage therefore takes pads out only in its first round; the fault itself
  was not traced.
- The timing models' early clock to output follows the latest path, up to
  116 ps late, so hold at the chip's capturing flops is judged on the netlist
  and SPEF (doc/integration.rst).
- Two runs of the same synthesis inputs gave different netlists (runs/b10.rst),
  so a repeat of `make signoff` does not reproduce these figures exactly.
- Two mutants in the counters' shared high-part incrementer survive the bench.
  The counter proof fails on both of them (run f01), but the proof does not
  count for the mutant check.
- The counter proof assumes that counter accesses never come on consecutive
  edges, which the register unit's handshake gives but which is not proved.

## Release 1.0

Release 1.0 is cut from the database of run r01, whose last stages were built
by commit 74bfb93. It is
**not signed off**: `signoff run --release` on it reads SIGNOFF FAIL, with
slack, clocks and electrical open and two of our own checks failing, as
listed above. The hand-off views are built by `make views` from that
database (run v02): `ridgway_mag.gds`, the abstract `ridgway_mag.lef`, the
netlist `ridgway_mag.v`, `ridgway_mag_ss.lib`, `_tt.lib` and `_ff.lib`,
`ridgway_mag_ss.spef`, `_tt.spef` and `_ff.spef`, and the resolved
`ridgway_mag_func.sdc` and `ridgway_mag_shift.sdc`. The integration notes
(doc/integration.rst) describe how to use them.
