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

The design is **not signed off**. Run r01, `make signoff` from a clean
checkout (runs/r01.rst), routed the block with no router or deck marker and
ran the whole `signoff run` in both modes at SS, TT and FF. It ends SIGNOFF
OPEN (24 checks passed, slack, clocks and electrical open): setup misses by
8.0 ps at SS at 72 endpoints, the worst on the counters' read path, 64 clock pins exceed
the 60 ps clock slew at TT, 4 to 19 pins are a little over the slew limit, and
two of our own checks fail (clock skew 98.0 ps at SS, idle power 15.07%). The
window's decision loop, which missed by 88 ps in run b09, meets setup. Every
miss stands in `signoff/pending` with its cause.

Every stage of r01 was built from inputs equal to those of commit 74bfb93.
Make ran at four commits in one build folder and redid a stage only where the
content of its inputs had changed (runs/r01.rst), so the figures here come
from that commit's flow. The RTL is frozen at commit 2f71d08, and the
floorplan script fixes the outline that 53% starting utilization gave: die
207.252 x 139.860 um, core 202.932 x 135.540 um. The block holds 47,906
instances against the planned 50,000: 35,364 from synthesis with scan (37,228
cells synthesized), 2,386 clock tree cells, 743 delay cells on scan links, 807
hold delay cells, 3,443 repair buffers, 5,140 taps and end caps and 23 macros,
with 370,004 fillers apart.

Work since r01 (runs/b11.rst, b12.rst, r02.rst) is not yet in a release
figure:

- The tree is balanced by pads against the median arrival, on placement
  estimates in the tree stage and again on extracted wires in each ECO round
  (commits 8f568f0 and 032ba72). Trial b12 ran the ECO stage of 032ba72 on
  r01's routed database, and `signoff run` on the result by hand. That said
  SIGNOFF FAIL only because the slack row of `signoff/pending` had nothing
  left under it: setup and hold met at every corner (+2.6 ps at SS), clock skew 53.1 / 42.1 / 41.2 ps, window
  subtree 27.6 / 27.7 / 32.6 ps (FF over 30), slew over the limit at 0 / 2 /
  13 pins (counter clock gates' SE pins, up to 0.333 ns at FF), idle ratio
  14.86%, clock-pin slew unchanged (111.6 ps at 66 pins). Its tree and its
  stages up to routing are r01's, so it is a trial, not a release.
- The tree stage also splits wide leaves and gives each window macro its own
  buffer, the fixes for clock-pin slew. Run r02 is `make signoff` with every
  stage's inputs equal to commit 032ba72's (runs/r02.rst), built in a copy of
  r01's build folder: SIGNOFF OPEN (24 passed; slack, clocks, electrical
  open). Setup misses by 4.0 ps at one port budget (`in_valid` into the E0
  clock gate), clock-pin slew reads 126.3 ps at 69 pins (the split skipped
  every leaf with a dummy load), 34 to 46 counter clock-gate SE pins are up
  to 0.390 ns, skew is 63.3 / 49.7 / 46.7 ps (met), the window 39.0 / 33.3 /
  31.8 ps (missed) and the idle ratio 14.88% (met, with idle power up to
  0.738 mW and the workload figure up more). Its repair after the tree took
  160 minutes (r01: 9). HEAD's tree stage mends the skipped leaves and the
  macros' late feed, and has not been routed.
- The tree and ECO stages of HEAD differ from those of commit 74bfb93, so
  `make signoff` at HEAD rebuilds from the tree stage on and gives figures
  that no run has recorded yet.

| Target | Limit | Measured, run r01 (commit 74bfb93) | Source |
|---|---|---|---|
| Throughput | 1,000 M descriptors/s | 1,000 | sign-off bench |
| Latency, accept to record | at most 12 cycles | 8 | sign-off bench |
| Setup at SS, func | WNS >= 0 | -8.0 ps, 72 of 22,632 endpoints; the worst run from `u_regs.counter_read` into the counters' high parts | sign-off slack, open |
| Setup at TT and FF, shift at every corner | WNS >= 0 | met (+185.3 ps at TT) | sign-off slack |
| Hold at SS, TT and FF, func and shift | WNS >= 0 | met (+0.3 ps at SS on a chain link) | sign-off slack |
| Slew and capacitance | Liberty limits | slew: 4 pins over at SS, 11 at TT, 19 at FF (worst 0.350 ns); capacitance met | sign-off electrical, open |
| Clock skew, SS / TT / FF, both modes | 80 ps, window subtree 30 ps | 98.0 / 76.4 / 68.0 ps, window subtree 47.9 / 37.7 / 33.2 ps | `make check-clock_skew`, open |
| Clock-pin slew and port skew | sign-off limits | slew 114.8 ps at TT against 60 at 64 of 10,300 pins; port skew met | sign-off clocks, open |
| Routing | no marker | none, no open, no short | sign-off routing |
| DRC and LVS | clean | clean (LVS traces metal to the cells' pins, no devices) | sign-off drc and lvs |
| Static IR drop | 3% per rail | 2.12% (14.9 mV) on VDD, 1.64% on VSS (estimate, macro power as specified) | sign-off ir |
| Power, workload at TT | | 101.4 mW, of which 96.0 mW in the macros (estimate) | sign-off power |
| Idle power ratio at TT | at most 15% | 15.07% (0.719 of 4.771 mW, estimate) | `make check-idle_power`, open |
| SLVT share | at most 32% | 18.23% of 42,743 cells | `make check-slvt_share` |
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
hours on 8 threads; with the balanced tree the repair after the tree alone
took 160 minutes (run r02).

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
   window, with macro power left out. Run r01 reads 0.719 mW idle and 4.771
   mW at load, 15.07% against 15%. It is an estimate, since the macros'
   Liberty is an abstract, and it misses the limit.

## Open items

Each miss of r01, with the attempts made on it so far:

- Setup misses by 8.0 ps at SS at 72 endpoints (-198.7 ps in all), all from
  `u_regs.counter_read`, on the free-running branch behind 14 pads, into the
  counters' high parts clocked 104 ps earlier (runs/r01_paths.txt). Attempts:
  ECO repair rounds on extracted wires (r01: -37.6 to -8.0 ps); the ECO
  balance with a 10 ps setup margin (trial b12: met, +2.6 ps); the balanced
  tree from the tree stage on (r02: -4.0 ps at one port budget, `in_valid`
  into the E0 clock gate's enable; the counter paths met).
- 64 clock pins exceed 60 ps of slew at TT (114.8 ps at worst): the sixteen
  window macros (four 25 fF clock pins on one buffer) and seven flop leaves
  spread over up to 43 x 48 um (runs/b11.rst). Attempts: the macro rows'
  own buffers (r01); a buffer per window macro and leaves split over 35 um
  (r02: the macros passed, but 69 pins still read up to 126.3 ps at TT at
  sign-off, since the split skipped every leaf that held one of the tree
  builder's dummy loads). The
  split now leaves those loads with the original buffer, at 40 um; that
  version has not been routed. b12 kept r01's tree and read 111.6 ps.
- 4 to 19 pins are up to 30 ps over the 0.32 ns slew limit. Attempts: repair
  on extracted wires (r01); with a 10% margin (b12: 0 / 2 / 13 pins, all on
  the counter clock gates' SE pins of the `scan_en` net, up to 0.333 ns at
  FF; r02: 34 / 41 / 46 such pins, up to 0.390 ns). Buffering that net ahead
  of the gates is not done.
- Clock skew is 98.0 ps at SS (TT and FF pass) and the window subtree 47.9 ps
  against 30. Attempts: the window subtree and macro rows (r01); the balance
  on extracted wires (b12: 53.1 / 42.1 / 41.2 ps, window 27.6 / 27.7 / 32.6
  ps, FF over); the balance from the tree stage on (r02: 63.3 / 49.7 / 46.7
  ps, window 39.0 / 33.3 / 31.8 ps; on its estimates the window's macros were
  the latest pins, since their feed was chosen against the decision flops
  alone). The skew script times the shift
  mode with `scan_en` left free, because OpenSTA passes no rising edge
  through a clock gate whose SE is held high. The tree is the same in both
  modes and only the gates' enables differ, so these arrivals are the shift
  mode's.
- The idle power ratio reads 15.07% against 15% (estimate). b12 read 14.86%
  and r02 14.88%, but only because their pads on gated branches raised the
  workload figure; idle power itself did not fall (0.7186 and 0.7383 mW). The pad chains ahead of the
  free-running registers are the lever, and no attempt has been made on them.
- With the balanced tree, the repair after the tree took 160 minutes (r02)
  against 9 (r01), with 1,649 of its failing paths through one high-fanout
  start (`u_regs.counter_index`). The cause is a reading, not measured.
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
