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

![Routed layout, run r11](runs/routed.png)

The picture is the GDS of run r11, signal metals M2 to M7 only: the window
row on the north edge, the table row on the south, and M8 and M9, which carry
only the power grid, left out.

## Status

The design is **not signed off at this commit**. Two runs of `make signoff`
from clean checkouts finished in this round of work:

- run r09 (runs/r09.rst), commit 3899634: SIGNOFF FAIL. Setup misses by 15.0
  ps at SS (60 endpoints); hold is met (+0.3 ps at FF); slew is met at every
  pin (the check fails only because its pending row from r07 covered
  nothing); one clock pin reads 60.6 ps of slew at TT against 60. Our skew
  check meets the block's 80 ps (59.8 ps at SS) and misses the window's 30
  (36.6 ps); the idle ratio fails (15.93%).
- run r11 (runs/r11.rst), commit 1460d7b, r09's flow with BUFx4 delay pads:
  SIGNOFF OPEN, every miss in signoff/pending. Setup misses by 24.6 ps (85
  endpoints), hold by 1.1 ps at one FF endpoint, slew by 11 ps at 11 pins of
  one net, clock-pin slew at 2 pins (61.2 ps). Our skew check misses (83.9
  ps, window 33.6 ps); the idle ratio passes (13.01%).

The table gives r11's figures, since its flow is the nearest to this
commit's. This commit's flow is r11's with three changes that no run from a
clean checkout has used yet: the ECO stage reads the placement estimate
under each round's extraction (trials b20 and b21), its repair-only rounds
repair to 40 ps (25 before), and the tree stage moves dummy loads with their
leaf buffers (trial b22). Two repair-only rounds with the estimate took
r09's routed block from -15.0 ps to +4.1 ps of setup and +9.2 ps of hold on
their own extraction (trials b20, b21); sign-off on that block (trial b23,
not a clean checkout) read the same setup and hold, met slew, and left one
clock pin at 60.8 ps (the leaf that the dummy-load change addresses) and
the window skew (36.4 ps).

The only SIGNOFF PASS so far is run r04 (runs/r04.rst), `make signoff` at
commit eeb4d1d in a copy of an earlier run's build folder, not a clean
checkout, with an earlier flow (below).

Release 1.0 is still cut from run r01 (commit 74bfb93, below), which missed
setup by 8.0 ps and failed two of our own checks; no hand-off views were
built from a later run.

The RTL is frozen at commit 2f71d08, and the floorplan script fixes the
outline that 53% starting utilization gave: die 207.252 x 139.860 um, core
202.932 x 135.540 um. r11's block holds 49,028 instances against the planned
50,000: 35,593 from synthesis with scan (37,542 cells synthesized, as
sign-off counts them), 2,652 clock tree cells, 924 delay cells on scan
links, 979 hold delay cells, 3,717 repair buffers, 5,140 taps and end caps
and 23 macros, with 365,274 fillers apart.

What changed since r07 (runs/r09.rst to r11.rst, b19.rst to b23.rst):

- The tree stage legalizes the tree builder's cells before the leaf and
  gate-buffer moves, splits leaves over 35 um (40 before; r07's two slow
  clock pins sat on a leaf over 38.8 um), and, from 1cf6b2b, moves dummy
  loads with their buffers (trial b22: 155 of 809 stood over 10 um away, up
  to 68 um).
- The clock tree's delay pads are BUFx4 (1460d7b). In r07's idle window the
  154 BUFx12 pads drew 280 of 550 uW of clock power; r11's idle ratio is
  13.01% against r09's 15.93%.
- The ECO stage has four rounds, two that change the tree and two that only
  repair, with 20% slew and load margins and setup margins of 25 ps in r09
  and r11 (40 ps from 6e07368), and ends its incremental global routes
  with `-allow_congestion` (trials b18, b19). r09 and r11 showed that each
  round loses 40 to 57 ps of setup between its repair and the next
  extraction: the resizer timed every net it changed with no wire (warning
  EST-0027). From fa61130 each round reads the placement estimate under its
  extraction before repairing; trials b20 and b21 then lost 33 and 21 ps,
  on data-path wires routed again (the worst path's clock moved by 2 ps),
  and hold held at its margin (+10.0 and +9.2 ps against +0.3). The
  repair-only rounds now repair to 40 ps.

| Target | Limit | Measured, run r11 (commit 1460d7b) | Source |
|---|---|---|---|
| Throughput | 1,000 M descriptors/s | 1,000 | sign-off bench |
| Latency, accept to record | at most 12 cycles | 8 | sign-off bench |
| Setup at SS, func | WNS >= 0 | **open**: -24.6 ps at 85 endpoints (`u_regs.counter_index[1]` into `u_counters`); r09: -15.0 ps at 60 | sign-off slack |
| Setup at TT and FF, shift at every corner | WNS >= 0 | met (+175.1 ps at TT) | sign-off slack |
| Hold at SS, TT and FF, func and shift | WNS >= 0 | **open**: -1.1 ps at FF at one endpoint; +17.3 / +12.1 ps at SS / TT; r09: met, +0.3 ps at FF | sign-off slack |
| Slew and capacitance | Liberty limits | **open**: slew 0.331 ns at FF against 0.32 at 11 pins of one net; capacitance met; r09: met | sign-off electrical |
| Clock skew, SS / TT / FF, both modes | 80 ps, window subtree 30 ps | **open**: 83.9 / 78.2 / 77.2 ps, window 33.6 / 30.9 / 30.1 ps; r09: 59.8 / 56.4 / 57.7 ps, window 36.6 / 33.7 / 32.7 ps | `make check-clock_skew` |
| Clock-pin slew and port skew | sign-off limits | **open**: slew 61.2 ps at TT against 60 at 2 pins; port skew met, 40.9 ps at SS against 50; r09: 60.6 ps at 1 pin | sign-off clocks |
| Routing | no marker | none, no open, no short | sign-off routing |
| DRC and LVS | clean | clean (LVS traces metal to the cells' pins, no devices) | sign-off drc and lvs |
| Static IR drop | 3% per rail | 2.12% (14.9 mV) at worst (estimate, macro power as specified) | sign-off ir |
| Power, workload at TT | | 101.5 mW, of which 96.0 mW in the macros, 2.12 mW in the clock (r09: 2.45) (estimate) | sign-off power |
| Idle power ratio at TT | at most 15% | 13.01% (0.627 of 4.821 mW, estimate); r09: 15.93% | `make check-idle_power` |
| SLVT share | at most 32% | 17.53% of 43,865 cells | `make check-slvt_share` |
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
| `scripts/` | our own checks: floorplan, withdrawn shape, four-state reset, scan shift, clock skew, SLVT share, idle power (`make own-checks`); the clock-leaves report (`make clock-leaves`) |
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
formal-counters-bad`) and the instance report. Run r09, from a clean
checkout at 8 threads with another run beside it, took 40 minutes from
synthesis to detailed routing, 109 minutes for the four ECO rounds, 20 for
the sign-off run and about 20 for our own checks. The repair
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
   window, with macro power left out. Run r11 reads 0.627 mW idle and 4.821
   mW at load, 13.01% against 15% (r09, with BUFx12 pads: 0.815 and 5.119
   mW, 15.93%). It is an estimate, since the macros' Liberty is an abstract.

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
setup, slew, clock-pin slew and skew again; r04's figures were not repeated
from a clean checkout. Runs r09 and r11 closed some of them (above).

What is still open or weak:

- The misses of r11, each in signoff/pending: setup -24.6 ps and hold -1.1
  ps, slew at 11 pins of one 41-load net, clock-pin slew at 2 pins, skew
  83.9 ps and window 33.6 ps. r09, whose flow differs only in the pads, had
  setup -15.0 ps, met hold and slew, and met the block's skew: the spread
  between runs after any change to the tree is larger than the misses.
- Each ECO round loses 40 to 57 ps of setup between its repair and the next
  extraction (r09, r11). Part is the resizer timing changed nets with no wire
  (EST-0027), which commit fa61130 addresses (trials b20 and b21: 33 and 21
  ps lost, hold kept at its margin); the rest comes with routing every
  signal net again: on b21's worst path the clock moved by 2 ps and the data
  wires by 12 ps.
- The worst setup paths launch on the clock port's branch, behind 12 of the
  tree builder's delay buffers (about 280 ps at SS), and capture behind the
  root gate; the two clock paths share only the port's first buffer, so the
  early and late derates apply to about 500 ps of each.
- The window subtree misses 30 ps in both runs (33.6 and 36.6 ps at SS); it
  was not traced.
- This commit's ECO and tree changes (fa61130, 1cf6b2b, 6e07368) have not
  run from a clean checkout. The ECO stage's estimate comes after the
  round's tree and enable edits, since an edit after it stopped r08 with
  EST-0104; trials b20 and b21 ran it in repair-only rounds, and no round
  that changes the tree has run with it yet.
- RSZ-0074 stopped r06's third ECO round (r07's three rounds did not meet
  it), as it stopped the separate last ECO stage on r03's database (commits
  d734330 to 0db9151). The Steiner estimate that was to avoid it stopped r08
  with EST-0104. Trial b17 repeated r06's ECO stage exactly, up to the same
  error on the same pin, and a setup repair run again without buffering
  after it stopped on the same net (runs/b17.rst). Since 3899634 such an
  error ends that round's setup repair, not the stage; r09 and r11 did not
  meet it. The cause, stale global routes, is not traced.
- The incremental global route after a repair on a routed database ended
  with GRT-0116 (congestion) in trial b18; with `-allow_congestion` it warns
  (GRT-0115) and the router clears it (trial b19, runs r09 and r11).
- The repair after the tree took 160 minutes in r02 and ran 91 minutes
  without a first progress row in r05, against 4 to 10 minutes in r03, r06,
  r07, r09 and r11. r05's stack samples were all in repair_timing's required-time
  updates after moves and undos; which netlists do this is not known.
- Release 1.0 and its hand-off views are r01's; no views were built from a
  later run.
- The window trim judges the window at SS only.
- Routing only the touched nets after a repair left 813,542 router markers
  at 30% of the first pass (trial b14a), as in run b10, and 905,209 with 36
  touched nets (trial b19), whose track assignment took up every net's
  guides; so every ECO round routes every signal net again, clock nets
  included.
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
