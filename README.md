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

![Routed layout, run r01](runs/routed.png)

The picture is the GDS of run r01, signal metals M2 to M7 only: the window
row on the north edge, the table row on the south, and M8 and M9, which carry
only the power grid, left out.

## Status

The design is **not signed off**. The newest full run, r03 (runs/r03.rst),
built every stage of its final database from inputs equal to those of commit
0306385 and ran the whole `signoff run --record` in both modes at SS, TT and
FF. It reads SIGNOFF FAIL (24 checks passed): electrical failed only because
its pending row had nothing left under it, since slew and capacitance are met
everywhere (the row is gone since commit c4d46af), and slack and clocks are
open. Setup misses by 6.3 ps at SS at 48 endpoints (`u_regs.counter_read`
into the counters' high parts), hold by 2.3 ps at FF at four scan-chain links,
and 43 clock pins exceed the 60 ps clock slew at TT (88.8 ps). Every one of
our own checks passes: clock skew 51.6 / 44.6 / 42.7 ps at SS / TT / FF with
the window subtree at 19.1 / 23.7 / 28.3 ps, idle ratio 14.62%, SLVT share
18.15%, scan shift, four-state reset, the withdrawn-shape check and the counter
proof. Each miss stands in `signoff/pending` with its cause.

Release 1.0 is still cut from run r01 (commit 74bfb93, below), which missed
setup by 8.0 ps and failed two of our own checks. The table gives r03's
figures.

The RTL is frozen at commit 2f71d08, and the floorplan script fixes the
outline that 53% starting utilization gave: die 207.252 x 139.860 um, core
202.932 x 135.540 um. r03's block holds 48,361 instances against the planned
50,000: 35,364 from synthesis with scan (37,228 cells synthesized), 2,579
clock tree cells, 822 delay cells on scan links, 774 hold delay cells, 3,659
repair buffers, 5,140 taps and end caps and 23 macros, with 367,495 fillers
apart.

What changed since r01, each with its run (runs/b11.rst to b14.rst, r02.rst,
r03.rst):

- The tree is balanced by pads against the median arrival, on placement
  estimates in the tree stage and again on extracted wires in the ECO rounds;
  wide leaves are split and each window macro has its own buffer (runs r02,
  r03). Block skew went from 98.0 ps (r01) to 51.6 ps at SS.
- The ECO rounds size the window's clock buffers top-down to the window's
  median (r03: window 19.1 / 23.7 / 28.3 ps against 39.0 / 33.3 / 31.8 in r02)
  and split the scan enable's wide nets (r03: no slew pin over the limit,
  against 34 to 46 in r02).
- HEAD's ECO stage differs from r03's: a third round repairs without changing
  the tree, against the setup and hold lost after a round that did (r03:
  +10 ps on the stage's extraction, -6.3 and -2.3 ps at sign-off), and the
  first round moves leaf buffers that stand far from their pins, the cause of
  every slow clock pin in r03. `make signoff` at HEAD rebuilds from the ECO
  stage on and gives figures that no finished run has recorded yet.

| Target | Limit | Measured, run r03 (commit 0306385) | Source |
|---|---|---|---|
| Throughput | 1,000 M descriptors/s | 1,000 | sign-off bench |
| Latency, accept to record | at most 12 cycles | 8 | sign-off bench |
| Setup at SS, func | WNS >= 0 | -6.3 ps, 48 of 22,632 endpoints (-98.4 ps in all); all from `u_regs.counter_read` into the counters' high parts | sign-off slack, open |
| Setup at TT and FF, shift at every corner | WNS >= 0 | met (+193.4 ps at TT) | sign-off slack |
| Hold at SS, TT and FF, func and shift | WNS >= 0 | -2.3 ps at FF at 4 chain links (both modes); SS +11.3, TT +4.5 ps | sign-off slack, open |
| Slew and capacitance | Liberty limits | met at every corner in both modes | sign-off electrical (failed only on its stale pending row) |
| Clock skew, SS / TT / FF, both modes | 80 ps, window subtree 30 ps | 51.6 / 44.6 / 42.7 ps, window subtree 19.1 / 23.7 / 28.3 ps | `make check-clock_skew` |
| Clock-pin slew and port skew | sign-off limits | slew 88.8 ps at TT against 60 at 43 of 10,300 pins, all on four leaves; port skew met | sign-off clocks, open |
| Routing | no marker | none, no open, no short | sign-off routing |
| DRC and LVS | clean | clean (LVS traces metal to the cells' pins, no devices) | sign-off drc and lvs |
| Static IR drop | 3% per rail | 2.12% (14.9 mV) on VDD, 1.64% on VSS (estimate, macro power as specified) | sign-off ir |
| Power, workload at TT | | 101.7 mW, of which 96.0 mW in the macros (estimate) | sign-off power |
| Idle power ratio at TT | at most 15% | 14.62% (0.730 of 4.988 mW, estimate) | `make check-idle_power` |
| SLVT share | at most 32% | 18.15% of 43,198 cells | `make check-slvt_share` |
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
(tree), 10 (repair), 21 (global route), 24 (detailed route) and 60 minutes
(ECO, two rounds), and the sign-off run 20; HEAD's ECO stage has a third
round. Run r02's repair after the tree took 160 minutes.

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
   window, with macro power left out. Run r03 reads 0.730 mW idle and 4.988
   mW at load, 14.62% against 15%. It is an estimate, since the macros'
   Liberty is an abstract.

## Open items

Each miss of run r03, with the attempts made on it so far:

- Setup misses by 6.3 ps at SS at 48 endpoints, all from
  `u_regs.counter_read`, clocked late on the free-running branch, into the
  counters' high parts. Attempts: ECO repair rounds on extracted wires (r01:
  -8.0 ps at 72 endpoints); the ECO balance with a 10 ps setup margin (trial
  b12: met, +2.6 ps); the balanced tree from the tree stage on (r02: the
  counter paths met, -4.0 ps at one port budget, `in_valid` into the E0 clock
  gate's enable); r03 (-6.3 ps): its last ECO round judged these paths at +10
  ps, then changed the tree and routed every net again. HEAD's ECO stage ends
  with a round that repairs without changing the tree (trial b14 lost 3.1 ps
  to the routing after such a round); not yet run on a full run.
- Hold misses by 2.3 ps at FF at four scan-chain links (`u_tap.entry`), also
  after the last ECO round's tree changes (+10 ps there); the same fix as for
  setup applies. r01 and r02 met hold; b13 missed by 9.2 ps at one link.
- 43 clock pins exceed 60 ps of slew at TT (88.8 ps at worst), all on four
  leaves (`u_flow.e4_clock`, the register unit's leaf and two of
  `u_tap.e2_clock`'s) whose buffers stand 40 um or more from their pins.
  Attempts: the macro rows' own buffers (r01: 114.8 ps at 64 pins); a buffer
  per window macro and leaves split over 35 um (r02: 126.3 ps at 69 pins, the
  split skipped leaves with a dummy load); the split with dummy loads kept, at
  40 um (r03: 88.8 ps at 43 pins). HEAD's ECO stage moves leaf buffers more
  than 15 um from their pins' centre to it in its first round; the tree stage
  of a trial with the same move (b15) moved those four among 52, not routed.
- Trial b14's repair-only round left 0.355 ns of slew at a balancer pin after
  routing, because repair_design there judged its new nets without wires. r03
  met slew everywhere, so this is a weakness of a stage that is not in the
  flow, not of r03.
- A last ECO stage after the ECO stage (repair on the routed block's
  extraction, commits d734330 to 0db9151) stopped in OpenROAD three times on
  r03's ECO database (RSZ-0074 on a six-pin net whose global route reached
  one pin, with and without a fresh global route; a segmentation fault in the
  global router's dirty-net callback during a pin swap) and is not in the
  flow. Routing only the touched nets after a repair left 813,542 router
  markers at 30% of the first pass (trial b14a), as in run b10.
- The repair after the tree took 160 minutes in r02 and 10 in r03 with the
  same 1,954 failing endpoints at its start; why r02's was slow is not known.
- After the router has run in an OpenROAD session, deleting an instance made
  the next global route stop with a segmentation fault (trial b11b). The ECO
  stage therefore takes pads out only in its first round; the fault itself
  was not traced.
- The window trim judges the window at SS only; r03's window reads 28.3 ps at
  FF against 30, the least margin of the skew figures.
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
