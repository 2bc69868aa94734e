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

![Routed layout, run r18](runs/routed.png)

The picture is the GDS of run r18 (commit e63c73b), signal metals M2 to M7
only: the window row on the north edge, the table row on the south, and M8
and M9, which carry only the power grid, left out.

## Status

The design meets its exit criteria. Run r18 (runs/r18.rst), `make
signoff` in a clean checkout of commit e63c73b, reads **SIGNOFF PASS** (27
passed), and every one of our own checks passes: the window subtree's skew
is 22.0 / 21.5 / 25.1 ps at SS / TT / FF against 30, the block's 65.8 /
58.2 / 55.5 ps against 80. `signoff run --release` on r18's database reads
SIGNOFF PASS (29 passed), and release 1.1 with its hand-off views is cut
from it (Release 1.1, below). The flow of this commit is r18's.

What changed since r17 (runs/r17.rst), which read the window at 28.6 /
29.7 / 35.0 ps:

- The window flavour trim (flow/scripts/vt_trim.tcl) in the eco_vt stage:
  on the routed wires of the last ECO round, window tree cells are swapped
  between the kit's threshold-voltage flavours, whose layouts differ in
  the implant layers alone, so no wire changes. It judges the window's
  clock pins at SS and at FF, each at its own late arrival, on the stage's
  own extraction, which read the window as sign-off's did in r17 and r18. In r18 it made 11 swaps (seven BUFx4
  leaves to RVT, four buffers to SLVT) and took the window from 28.6 /
  35.0 ps to 22.0 / 25.1 ps at SS / FF; setup went from +14.1 to +14.0 ps.
  Probes on r16's and r17's routed blocks came first; trial b29
  (runs/b29.rst, the same commit on a copy of r17's build folder) ran
  beside r18.

The ECO stage's own window trim still judges SS alone and its routing
moves the window again; the flavour trim corrects what is left on the
final wires. The RTL is frozen at commit 2f71d08, and the floorplan script
fixes the outline that 53% starting utilization gave: die 207.252 x 139.860
um, core 202.932 x 135.540 um. r18's block holds 49,057 instances against
the planned 50,000: 35,595 from synthesis with scan (37,542 cells
synthesized, as sign-off counts them), 2,714 clock tree cells, 929 delay
cells on scan links, 934 hold delay cells, 3,722 repair buffers, 5,140 taps
and end caps and 23 macros, with 365,180 fillers apart.

| Target | Limit | Measured, run r18 (commit e63c73b) | Source |
|---|---|---|---|
| Throughput | 1,000 M descriptors/s | 1,000 | sign-off bench |
| Latency, accept to record | at most 12 cycles | 8 | sign-off bench |
| Setup at SS, func | WNS >= 0 | met: +14.0 ps (`u_regs.step[0]` to `u_window.e4_write_way[6]`; paths in runs/r18_paths.txt); r17: +15.9 ps | sign-off slack |
| Setup at TT and FF, shift at every corner | WNS >= 0 | met (+178.0 ps at TT) | sign-off slack |
| Hold at SS, TT and FF, func and shift | WNS >= 0 | met: +9.0 / +12.4 / +5.2 ps at SS / TT / FF | sign-off slack |
| Slew and capacitance | Liberty limits | met | sign-off electrical |
| Clock skew, SS / TT / FF, both modes | 80 ps, window subtree 30 ps | met: block 65.8 / 58.2 / 55.5 ps, window 22.0 / 21.5 / 25.1 ps; r17 (5027841): window 28.6 / 29.7 / 35.0 ps | `make check-clock_skew` |
| Clock-pin slew and port skew | sign-off limits | met: slew 42.8 ps against 60; port skew 27.3 ps at SS against 50 | sign-off clocks |
| Routing | no marker | none, no open, no short | sign-off routing |
| DRC and LVS | clean | clean (LVS traces metal to the cells' pins, no devices) | sign-off drc and lvs |
| Static IR drop | 3% per rail | 2.12% (14.9 mV) at worst (estimate, macro power as specified) | sign-off ir |
| Power, workload at TT | | 101.5 mW, of which 96.0 mW in the macros, 2.11 mW in the clock (estimate) | sign-off power |
| Idle power ratio at TT | at most 15% | 12.68% (0.609 of 4.798 mW, estimate) | `make check-idle_power` |
| SLVT share | at most 32% | 17.32% of 43,894 cells | `make check-slvt_share` |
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

Earlier clean checkouts: r16 (commit 91d47f4) and r17 (commit 5027841)
read SIGNOFF PASS but failed the window's skew (32.5 ps at SS in r16, 35.0
ps at FF in r17); r12 (commit 1486f10) failed sign-off on one M3 spacing
marker at window macro g_ram[14]; r14 (commit db470f5) missed setup by 8.7
ps at one endpoint.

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
| `signoff/` | sign-off configuration and the specification's locked limits; a pending list (`signoff/pending`) stands here while anything is open, and since run r18 there is none |
| `scripts/` | our own checks: floorplan, withdrawn shape, four-state reset, scan shift, clock skew, SLVT share, idle power (`make own-checks`); the clock-leaves report (`make clock-leaves`) |
| `runs/` | run table (`runs.csv`), sign-off record (`signoff.csv`, written by `signoff run --record`, last from run r18), run records and layout pictures |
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
rounds on extracted wires, the window flavour trim and threshold-voltage
swaps on the final wires, fill),
runs the whole `signoff run --record`, our
own checks (`make own-checks`), the withdrawn-shape check on the final netlist,
LEF list and GDS, the counter proof and its bad input (`make formal-counters
formal-counters-bad`) and the instance report. Run r18, from a clean
checkout at 8 threads on eight cores with another run beside it, took 46
minutes from synthesis to detailed routing, 114 minutes for the four ECO
rounds, 2 for the eco_vt stage, 17 for the sign-off run and about 18 for
our own checks and the counter proof, 3 hours 17 minutes in all. The repair
after the tree took 4 to 10 minutes in most runs, but 160 minutes in r02, and
r05 was stopped after 91 minutes in it.

`make views` writes the hand-off views from the final database, and `make
views-compare` reads them back and writes the comparison of run v01 (run
v03 for release 1.1). Since run v04 it fails when a timing model is
optimistic against the block or more than 20 ps pessimistic, and `make
views-compare-bad` shows it rejecting a raw model. `make views-shift` times
the shift mode through the hand-off netlist, and `make pin-access` routes a
wire to every signal pin of the abstract in a parent made up for the test.

Tools: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
SymbiYosys with Z3, KLayout, the ASAP7 platform of OpenROAD-flow-scripts as
installed, Tcl with tcllib, and the `signoff` command, which is the project's
sign-off. Only its SIGNOFF PASS counts as signed off.

## Exit criteria

1. The routed block meets every target above except those marked open. The
   withdrawn shape appears in no netlist, LEF list or GDS (`make
   check-withdrawn-final`, and every hand-off view in run v03).
2. The window matches the reference model in results and latency. The
   testbench compares `out_valid` and `out_data` with the cycle-accurate
   model at every edge. Bench run `workload` is the sustained workload (1,000
   M descriptors/s, latency 8 cycles), and bench run `window` sends same-set
   descriptors back to back at distances of one and two, fills sets and wraps
   the time base. Both pass on the RTL (sign-off bench) and on the synthesized
   and final netlists from four start states each (sign-off gatesim), in run
   r18.
3. The idle-power ratio is measured by `make check-idle_power`: the bench
   runs `workload` and `idle` are replayed on the final netlist, their
   activity is read into OpenSTA with the extracted TT wires, and the
   standard-cell power of the idle window is divided by that of the sustained
   window, with macro power left out. Run r18 reads 0.609 mW idle and 4.798
   mW at load, 12.68% against 15% (r09, with BUFx12 pads: 0.815 and 5.119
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
from a clean checkout. Runs r09 to r17 closed all of them but the window's
skew, and r18 closed that one. The window took seven attempts, each
recorded: the window trim on extracted wires (r02 to r04: 27.7 ps at worst
in r04, not a clean checkout); the trim again in the repair-only rounds
(r14: 37.2 ps); the window's parts of the tree left to its own balance
group (b26, r15: the second round read 45.8 ps); the measured pad delay,
the trim over every buffer master and the pads, and 25 um window leaves
(r16: 32.5 / 28.2 / 30.3 ps); the trim in the repair-only rounds only (r17:
28.6 / 29.7 / 35.0 ps); the clock gates sized in the trim (trial b28,
stopped at 36.4 ps in its third round); and the flavour trim on the final
wires, judged at SS and FF (r18: 22.0 / 21.5 / 25.1 ps). Every ECO trim
before r18 was judged at SS alone on one round's extraction and then moved
by the next routing; the flavour trim changes no wire.

What is still open or weak:

- The block's skew meets 80 ps: 65.8 ps at SS in r18, 66.1 in r17 (64.3
  in r16, 76.9 in r14). Its latest pins still sit behind u_regs.g_stage[2]'s clock gate, whose first
  buffer at x = 148.6 um drives leaves at x = 112 um (127 ps of slew at
  their inputs in r14). Not mended.
- Setup after the last ECO route: the reroute of every signal net lost 28.1
  ps (r12), 48.9 ps (r14), 33.6 ps (r16, +40.3 to +6.7) and 22.1 ps (r17,
  +38.0 to +15.9) and 23.9 ps (r18, +38.0 to +14.1) of the last round's
  repair. The eco_vt stage repairs on the final wires without routing
  again; it closed r14's block in trial b27 and had nothing to do in r16,
  r17 and r18 (+14.0 ps after the flavour trim).
- r12 ended with one M3 spacing marker: a via stack 27 nm under the edge of
  window macro g_ram[14] (runs/r12.rst). Rows keep 0.5 um from every macro,
  but routing has no margin there; a routing margin on M3 round the macros
  was not made. r14, r16, r17 and r18 had no marker.
- Hold at FF is met by 5.2 ps in r18 (5.1 in r17, 5.4 in r16), from
  u_ingress.e0_handle[3] to u_ingress.e1_handle[3], against a repair margin
  of 10 ps; the launching register's clock arrives 48 ps before the
  capturing one's (r17's paths). A probe on trial b29's final block found
  eight endpoints under 10 ps at FF. Not mended.
- The ECO stage's first two rounds still lose 40 to 58 ps each to their
  reroutes, and the rounds take about two hours at 8 threads.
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
- The ECO stage's window trim still judges SS alone, and each round's
  routing moves the window again (r17's fourth round read it at 39.5 ps at
  SS). The flavour trim after it can move a subtree only by the difference
  between its cells' flavours; it took 11 swaps in r18 and 17 in a probe
  on r16's block. By that reasoning, an ECO stage that left the window far
  wider could exceed its reach; no run has shown where that limit lies.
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
  138 ps late, so hold at the chip's capturing flops is judged on the netlist
  and SPEF (doc/integration.rst).
- The ECO stage does not repeat exactly. r17 and r18 ran it at 8 threads
  on byte-equal detailed-route databases: rounds 1 and 2 gave byte-equal
  databases and round 3 an equal extraction, but the router's first pass
  after round 4's repair read 5,123 markers in r17 and 5,129 in r18, and
  the final wires differ (setup +15.9 and +14.1 ps at the start of eco_vt).
  The cause was not traced (runs/r18.rst).
- Two mutants in the counters' shared high-part incrementer survive the bench.
  The counter proof fails on both of them (run f01), but the proof does not
  count for the mutant check.
- The counter proof assumes that counter accesses never come on consecutive
  edges, which the register unit's handshake gives but which is not proved.

## Release 1.1

Release 1.1 is cut from the database of run r18, built by commit e63c73b
from a clean checkout. `signoff run --release` on it reads **SIGNOFF PASS**
(29 passed, the lock and record checks among them;
runs/r18.rst), and every one of our own checks passes. The
hand-off views are built by `make views` from that database (run v03,
runs/v03.rst): `ridgway_mag.gds`, the abstract `ridgway_mag.lef`, the
netlist `ridgway_mag.v`, `ridgway_mag_ss.lib`, `_tt.lib` and `_ff.lib`,
`ridgway_mag_ss.spef`, `_tt.spef` and `_ff.spef`, and the resolved
`ridgway_mag_func.sdc` and `ridgway_mag_shift.sdc`. The integration notes
(doc/integration.rst) describe how to use them, with r18's figures.

Release 1.0 was cut from run r01 (commit 74bfb93) and was not signed off:
`signoff run --release` on it read SIGNOFF FAIL (runs/r01.rst, v02.rst).
