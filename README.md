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

![Routed layout, run r07](runs/routed.png)

The picture is the GDS of run r07, signal metals M2 to M7 only: the window
row on the north edge, the table row on the south, and M8 and M9, which carry
only the power grid, left out.

## Status

The design is **not signed off at this commit**. Its flow was last built by
run r07 (runs/r07.rst), `make signoff` in a clean checkout of commit
de3b980, whose stage inputs are those of this commit. `signoff run --record`
read SIGNOFF FAIL: 24 checks passed, and slack, clocks and electrical failed.

- Setup misses by 14.5 ps at SS (129 endpoints, the table command registers
  of u_regs into u_regs.table_write_data); hold is met (+9.3 ps at FF).
- Slew is over its limit at 22 pins, all loads of one wide net in
  u_balancer (0.375 ns at SS against 0.32).
- Two clock pins read 72.7 ps of slew at TT against 60.
- Our clock skew check fails: 87.4 ps at SS against 80, window subtree 41.5
  ps against 30. Our idle ratio check fails: 15.87% against 15% (0.807 mW
  idle, against 0.725 in r04). Scan shift, four-state reset, the SLVT share
  and the withdrawn-shape check pass.

Each of these stands in signoff/pending with its figure.

The only SIGNOFF PASS so far is run r04 (runs/r04.rst), `make signoff` at
commit eeb4d1d in a copy of an earlier run's build folder, not a clean
checkout. Its flow differs from this commit's in synthesis and the tree
stage (below). Run r05, a clean checkout of c29a22b, whose stage inputs
are r04's, was stopped after 91 minutes in the repair after the tree, a
stage that r04 had taken from an earlier run.

Release 1.0 is still cut from run r01 (commit 74bfb93, below), which missed
setup by 8.0 ps and failed two of our own checks; no hand-off views were
built from a later run.

The RTL is frozen at commit 2f71d08, and the floorplan script fixes the
outline that 53% starting utilization gave: die 207.252 x 139.860 um, core
202.932 x 135.540 um. r07's block holds 49,048 instances against the planned
50,000: 35,593 from synthesis with scan (37,542 cells synthesized, as
sign-off counts them), 2,494 clock tree cells, 920 delay cells on scan
links, 1,191 hold delay cells, 3,687 repair buffers, 5,140 taps and end caps
and 23 macros, with 364,856 fillers apart.

What changed since r04 (runs/b16.rst to b18.rst, r05.rst to r08.rst):

- Synthesis sorts the design after each `splitnets`, so that one commit gives
  one netlist (b16). Two clean checkouts of the back end (r07 and r08) then
  gave byte-equal databases up to detailed routing; before, every run
  started from its own netlist.
- The tree stage moves leaf buffers to their pins, as the ECO stage did, and
  moves each clock gate's only buffer to the gate when the tree builder has
  left it more than 6 um away (r06: two u_tap gates drove 20 um wires, 186
  ps of slew, and their flops came up to 107 ps late).
- An attempt to keep the ECO rounds off stale global routes (r06 stopped on
  RSZ-0074 in its third round) stopped r08 with EST-0104 and was taken out.

| Target | Limit | Measured, run r07 (commit de3b980) | Source |
|---|---|---|---|
| Throughput | 1,000 M descriptors/s | 1,000 | sign-off bench |
| Latency, accept to record | at most 12 cycles | 8 | sign-off bench |
| Setup at SS, func | WNS >= 0 | **open**: -14.5 ps at 129 endpoints (`u_regs.table_code` into `u_regs.table_write_data`) | sign-off slack |
| Setup at TT and FF, shift at every corner | WNS >= 0 | met (+181.0 ps at TT) | sign-off slack |
| Hold at SS, TT and FF, func and shift | WNS >= 0 | met: +12.2 / +10.2 / +9.3 ps | sign-off slack |
| Slew and capacitance | Liberty limits | **open**: slew 0.375 ns at SS against 0.32 at 22 pins of one net; capacitance met | sign-off electrical |
| Clock skew, SS / TT / FF, both modes | 80 ps, window subtree 30 ps | **open**: 87.4 / 75.9 / 67.9 ps, window subtree 41.5 / 35.9 / 32.9 ps | `make check-clock_skew` |
| Clock-pin slew and port skew | sign-off limits | **open**: slew 72.7 ps at TT against 60 at 2 pins; port skew met, 34.4 ps at SS against 50 | sign-off clocks |
| Routing | no marker | none, no open, no short | sign-off routing |
| DRC and LVS | clean | clean (LVS traces metal to the cells' pins, no devices) | sign-off drc and lvs |
| Static IR drop | 3% per rail | 2.13% (14.9 mV) on VDD, 1.64% on VSS (estimate, macro power as specified) | sign-off ir |
| Power, workload at TT | | 101.8 mW, of which 96.0 mW in the macros (estimate) | sign-off power |
| Idle power ratio at TT | at most 15% | **open**: 15.87% (0.807 of 5.085 mW, estimate) | `make check-idle_power` |
| SLVT share | at most 32% | 17.42% of 43,885 cells | `make check-slvt_share` |
| Utilization at the floorplan | 53% | 53.0% | floorplan report, frozen outline |
| Outline | 3:2, die at most 28,987 um2 | 207.252 x 139.860 um, 28,986 um2 | sign-off goals |
| Withdrawn 128x64 in netlist, LEF list and GDS | none | none in the synthesized and final netlists, the LEF list and the GDS | `make check-withdrawn-final` |
| Scan shift through 16 chains, final netlist | every chain | 16 chains, 10,300 flops, no wrong bit | `make check-scan_shift` |
| Four-state reset simulation | no unknown control output | none | `make check-four_state_reset` |
| Counter read across the bit-31 carry | one sample | proved from any state that meets the invariants; both broken holding registers rejected | `make formal-counters` |
| Signals on M1 to M7, power on M8 and M9 | | met | sign-off routing |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off mutants |
| Gate-level runs on the synthesized and final netlists | every run | 24 of 24 | sign-off gatesim |
| Equivalence, structure, crossings | pass | pass | sign-off |

Run r04's figures, the one SIGNOFF PASS, are in runs/r04.rst: setup +8.5
ps, hold +8.9 ps, clock-pin slew 56.8 ps, skew 50.1 / 43.9 / 41.7 ps with
the window at 18.1 / 22.5 / 27.7 ps, idle ratio 14.50%.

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
formal-counters-bad`) and the instance report. Run r07, from a clean
checkout at 8 threads with another run beside it, took 37 minutes from
synthesis to detailed routing, 78 minutes for the three ECO rounds, about 20
for the sign-off run and about half an hour for our own checks. The repair
after the tree took 4 to 10 minutes in most runs, but 160 minutes in r02, and
r05 was stopped after 91 minutes in it.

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
   window, with macro power left out. Run r07 reads 0.807 mW idle and 5.085
   mW at load, 15.87% against 15% (r04: 0.725 and 5.002 mW, 14.50%). It is
   an estimate, since the macros' Liberty is an abstract.

## Open items

Run r04 closed the misses that r01 to r03 left; each took several attempts:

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

Run r07, the first clean-checkout run that reached sign-off, opened
setup, slew, clock-pin slew and skew again (above); r04's figures were not
repeated from a clean checkout.

What is still open or weak:

- The misses of r07, each in signoff/pending: setup -14.5 ps and slew at 22
  pins, both on wide nets (56 and 43 loads over about 35 x 35 um behind one
  buffer) that the last ECO round's repair left or that the routing after it
  undid; clock-pin slew at 2 pins; skew 87.4 ps and window 41.5 ps after two
  routings that no balance followed. Setup before repair was worse at the
  second ECO round than at the first (-37.3 against -25.0 ps in r07, -42.9
  against -28.4 in r06); the cause is not known.
- The tree builder places some cells on macros. In r06 and r07 a gate's
  buffer, moved to its gate before the gate had been legalized, ended on the
  other side of a macro from it, 19 um away; only the first ECO round's
  move, on the legal placement, mended it. Legalizing before the moves is not
  yet done.
- RSZ-0074 stopped r06's third ECO round (r07's three rounds did not meet
  it), as it stopped the separate last ECO stage on r03's database (commits
  d734330 to 0db9151). The Steiner estimate that was to avoid it stopped r08
  with EST-0104. Trial b17 repeated r06's ECO stage exactly, up to the same
  error on the same pin, and a setup repair run again without buffering
  after it stopped on the same net (runs/b17.rst).
- A fourth, repair-only round on r07's ECO database (trial b18) repaired
  setup to +10.2 ps on its extraction and then stopped at the end of the
  incremental global route with GRT-0116 (congestion), so whether more
  rounds close r07's misses is not known.
- The repair after the tree took 160 minutes in r02 and ran 91 minutes
  without a first progress row in r05, against 4 to 10 minutes in r03, r06
  and r07. r05's stack samples were all in repair_timing's required-time
  updates after moves and undos; which netlists do this is not known.
- Release 1.0 and its hand-off views are r01's; no views were built from a
  later run.
- The window trim judges the window at SS only.
- Routing only the touched nets after a repair left 813,542 router markers
  at 30% of the first pass (trial b14a), as in run b10, so every ECO round
  routes every signal net again, clock nets included.
- After the router has run in an OpenROAD session, deleting an instance made
  the next global route stop with a segmentation fault (trial b11b). The ECO
  stage therefore takes pads out only in its first round; the fault itself
  was not traced.
- The timing models' early clock to output follows the latest path, up to
  116 ps late, so hold at the chip's capturing flops is judged on the netlist
  and SPEF (doc/integration.rst).
- No stage after a complete ECO stage was repeated, so the repeatability of
  the final stage and the GDS is not shown (runs/b16.rst, b17.rst).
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
