# Ridgway-MAG

Ridgway-MAG is the mirror-session classifier and duplicate filter of a packet
broker's forwarding slice. It accepts one 192-bit parsed descriptor in every
cycle of a 1.0 GHz core clock, looks up the mirror sessions that want the packet
(tap, VLAN class and flow tables), drops a copy that another tap has already
delivered within a programmed interval, balances the sessions over tool-port
groups and emits an 80-bit forwarding record with a 32-port tool bitmap. It is
one flat block on ASAP7 with 23 SRAM macros, built for the SRAM release that
withdraws the two-port 128x64: the duplicate window uses sixteen two-port 64x64
macros.

![Routed layout, run r24](runs/routed.png)

The picture is the GDS of run r24 (commit 5004034), the database of release
1.2, signal metals M2 to M7 only: the window row on the north edge, the
table row on the south, and M8 and M9, which carry only the power grid, left
out. runs/placed.png shows its placement by unit, with the macros hatched.

## Status

Release 1.2 is the signed-off release. Run r24 (runs/r23.rst), `make
signoff` in a clean checkout of commit 5004034 with an empty build folder,
reads **SIGNOFF PASS**, every one of our own checks passes, and `signoff run
--release` on its database reads SIGNOFF PASS. Run r23, a second clean
checkout of the same commit, whose build folder held run r21's stages up
to detailed routing (built from the same inputs), built the same
databases, GDS and SPEF.

Release 1.2 adds to release 1.1 (run r18) the 432 spare cells, timing
models that are never optimistic against the block (a late and an early
library per corner), a build that repeats, and the flow's leftovers
cleared. Its last ECO round routes resistance-aware, which took the
window's long clock nets to M6 and M7 and brought the window subtree's skew
back under 30 ps (runs/b36.rst).

The RTL is frozen at commit 2f71d08, and the floorplan script fixes the
outline that 53% starting utilization gave: die 207.252 x 139.860 um, core
202.932 x 135.540 um. Run r24's block holds 49,671 instances against the
planned 50,000: 35,599 from synthesis with scan, 2,690 clock tree cells,
965 delay cells on scan links, 1,066 hold delay cells, 3,756 repair
buffers, 432 spare cells, 5,140 taps and end caps and 23 macros, with
363,044 fillers apart.

## Targets

The table gives run r24 (commit 5004034), the database of release 1.2.

| Target | Limit | Run r24, release 1.2 | Source |
|---|---|---|---|
| Throughput | 1,000 M descriptors/s | 1,000 | sign-off bench |
| Latency, accept to record | at most 12 cycles | 8 | sign-off bench |
| Setup at SS, func | WNS >= 0 | met: +7.9 ps | sign-off slack |
| Setup at TT and FF, shift at every corner | WNS >= 0 | met: +214.8 ps at TT, +284.7 ps at FF | sign-off slack |
| Hold at SS, TT and FF, func and shift | WNS >= 0 | met: +3.1 / +2.6 / +0.6 ps | sign-off slack |
| Slew and capacitance | Liberty limits | met: worst 0.2599 ns against 0.32 at SS | sign-off electrical |
| Clock skew, SS / TT / FF, both modes | 80 ps, window subtree 30 ps | met: block 62.2 / 57.6 / 55.6 ps, window 24.0 / 16.9 / 21.8 ps | `make check-clock_skew` |
| Clock-pin slew and port skew | sign-off limits | met: 43.8 ps against 60, 26.5 ps against 50 (func) | sign-off clocks |
| Routing | no marker | none | sign-off routing |
| DRC and LVS | clean | clean (LVS traces metal to the cells' pins, no devices) | sign-off drc and lvs |
| Static IR drop | 3% per rail | 2.12% (14.9 mV) | sign-off ir |
| Power, workload at TT | | 101.5 mW, of which 96.0 mW in the macros (estimate) | sign-off power |
| Idle power ratio at TT | at most 15% | 12.81% (0.616 of 4.813 mW, estimate) | `make check-idle_power` |
| SLVT share | at most 32% | 17.65% of 44,508 cells | `make check-slvt_share` |
| Outline | 3:2, die at most 28,987 um2 | 207.252 x 139.860 um, 28,986 um2 | sign-off goals |
| Withdrawn 128x64 in netlist, LEF list and GDS | none | none in the synthesized and final netlists, the LEF list and the GDS | `make check-withdrawn-final` |
| Scan shift through 16 chains, final netlist | every chain | 16 chains, 10,300 flops, no wrong bit | `make check-scan_shift` |
| Four-state reset simulation | no unknown control output | none | `make check-four_state_reset` |
| Counter read across the bit-31 carry | one sample | proved; the access spacing it assumes is proved too; every broken copy rejected | `make formal-counters` |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| Gate-level runs on the synthesized and final netlists | every run | 24 of 24 | sign-off gatesim |
| Equivalence, structure, crossings | pass | pass, spare cells included | sign-off |
| Timing models against the block | never optimistic, at most 20 ps pessimistic | 1.0 to 11.4 ps more demanding on every figure | `make views-compare` |

The window matches the reference model in results and latency: the
testbench compares `out_valid` and `out_data` with the cycle-accurate model
at every edge, and bench runs `workload` (the sustained workload) and
`window` (same-set descriptors back to back, full sets, the time base
wrapping) pass on the RTL and on the synthesized and final netlists from
four start states each. The idle ratio replays bench runs `workload` and
`idle` on the final netlist with the extracted TT wires and leaves macro
power out, so it is an estimate.

## Open items

Release 1.2 passes sign-off and every check of our own, but it misses one
requirement:

- The flow table is not the exact-match table that the requirements ask for
  (Function). Four 256x64 macros leave 61 bits of tag a way against the
  104-bit 5-tuple, so the table keys on protocol, both ports and flow hash
  bits 28:8 in the set of hash bits 7:0. Two flows with the same protocol
  and ports whose addresses agree in hash bits 28:0 share an entry
  (*Ridgway-MAG interface*, section Session bitmaps).

What remains weak:

- Hold at FF is met by 0.6 ps and at SS by 3.1 ps, on the scan link from
  `u_window.e5_ways[224]` to `u_egress.fifo[1011]`, against the 10 ps that
  the hold repair aims at. The last round's route left hold at -11.6 ps at
  FF on eco_vt's extraction, and eco_vt repairs no hold: its window
  flavour trim moved the window's clock and so brought hold to +0.6 ps. A
  later flow change that misses hold after the last route has no stage to
  mend it. Timing at the chip, with its own parasitics round the block, may
  read the margin tighter.
- Setup at SS is met by 7.9 ps (release 1.1: 14.0 ps). It and the window
  rest on the SRAMs' typical views (doc/integration.rst, Estimates).
- The ECO rounds lose about 40 ps of setup each (rounds started at -34.2,
  -42.0, -43.6 and -13.9 ps after repairs to +10 and +40 ps). Probes b33
  found the repair's placement estimate about 30% lighter than the
  extraction on long nets, but trials b34 and b35, which scaled it, did no
  better, so the cause is not fully known.
- Only the last round routes resistance-aware. In trial b36 T3 that route
  halved the far wire delay of one window clock net and lengthened that of
  another, so the window's margin comes partly from the flavour trim.
  Resistance-aware routing in every round has not been tried.
- The worst setup paths at the rounds' starts run from `u_regs.counter_index`
  to the counters' high parts, whose gated clocks arrive about 100 ps before
  the launching one (runs/b33.rst).
- The spare clusters hold no flop. A flop with a tied clock is an unclocked
  register, which sign-off's constrained check rejects, and a clock created
  on its pin would time no path, which its exceptions check rejects. A
  register change still needs new base layers.
- Mutant 24 (bit 25 of the counters' high-part mux stuck at 0, count bit
  37 lost) survives the bench, since no bench run counts to 2^37. The
  counter proof rejects it (runs/f02.rst).
- The timing models carry a measured 5 ps margin for the clock driver's
  load, not a bound. The reset inputs' arcs and the clock-tree arcs are not
  compared, and the models have no shift mode (doc/integration.rst).
- ECO rounds read their own SPEF with up to 1,001 warnings (STA-1651) of a
  pin not connected to the net that the SPEF names. They come where a
  round reads its SPEF again after its own edits, so an edited net keeps
  the extracted network of its old pins until the next round's extraction.
  How far that moves the repair's figures is not measured. Sign-off
  extracts and reads its own SPEF.
- In a fresh session the incremental global route stopped the ECO rounds'
  setup repair with GRT-0703 (trial b30). Our reading of the router's
  source is that a removed buffer's net merge causes it, and in trial b35 a
  repair that removed no buffer ran without it, but no run isolates it.
- The ECO rounds' window trim judges SS alone, and only eco_vt's flavour
  trim judges SS and FF.

The history of the earlier attempts, run by run, is in runs/history.rst,
and each run and trial has its record in runs/.

## Building and testing

The test command, run by CI on every landing, is

    make test

It runs `signoff` on the lock, design, bench, coverage and mutants, the flow
through global placement with its timing report, the floorplan check and the
case that it must reject, the early sign-off run on the placed database and
the withdrawn-shape check. It takes 12 minutes on a clean checkout with the
machine to itself. Each stage is redone when the content of its inputs
changes, whatever the files' dates.

`make signoff` builds from a clean checkout to the GDS: synthesis,
floorplan, macros, pins, power grid, taps, scan, placement with the spare
cells, scan stitching, clock tree, chain reorder and repair, global route
with repair, detailed route, four ECO rounds on extracted wires (one make
stage and one OpenROAD session each), the window flavour trim and
threshold-voltage swaps on the final wires, and fill. It then runs the whole
`signoff run --record`, our own checks (`make own-checks`), the
withdrawn-shape check on the final netlist, LEF list and GDS, the access and
counter proofs with their bad inputs (`make formal-counters
formal-counters-bad`) and the instance report. Run r24, from a clean
checkout with an empty build folder at 8 threads, with a second build
beside it, took 40 minutes from synthesis to detailed routing, 1 hour 37
minutes for the four ECO rounds, 3 for the eco_vt stage, less than one for
finish and GDS and 29 for sign-off, our own checks and the proofs, 2 hours
49 minutes in all.

`make views` writes the hand-off views from the final database, and `make
views-compare` reads them back and compares each timing model with the
block. It fails when a model is optimistic or more than 20 ps pessimistic,
and `make views-compare-bad` shows it rejecting a raw model. `make
views-shift` times the shift mode through the hand-off netlist and SPEF,
and `make pin-access` routes a wire to every signal pin of the abstract in a
parent made up for the test. `make picture picture-routed` draws the placement
and routed pictures (runs/placed.png and runs/routed.png).

`scripts/compare_builds.py BUILD_A BUILD_B` compares two build folders of
one commit: every stage database from placement on, the final DEF and
netlist byte for byte, every SPEF without its date line, and the GDS by its
shapes.

Tools: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
SymbiYosys with Z3, KLayout with its Python module, the ASAP7 platform of
OpenROAD-flow-scripts as installed, Tcl with tcllib, and the `signoff`
command, which is the project's sign-off. Only its SIGNOFF PASS counts as
signed off.

## Releases

Release 1.2 is cut from the database of run r24, built by commit 5004034
from a clean checkout with an empty build folder. It reads SIGNOFF PASS
and passes every one of our own checks, and `signoff run --release` on it,
from the project checkout at commit 8590e51 with r24's runs/signoff.csv,
reads **SIGNOFF PASS** (29 passed, the lock and record checks among them;
runs/r23.rst). Run r23, a second clean checkout of the same commit whose
build folder held run r21's stages up to detailed routing, built the same
databases, DEF, netlist, SPEF and GDS, and r24's stages up to detailed
routing equal r21's. The hand-off views come from `make
views` on r24's database (run v05, runs/v05.rst): `ridgway_mag.gds`, the
abstract `ridgway_mag.lef`, the netlist `ridgway_mag.v`, a late and an
early timing model per corner, a SPEF per corner, and the resolved func
and shift SDCs. `make views-compare` found every model figure 1.0 to 11.4
ps more demanding than the block, and `make pin-access` routed a wire to
each of the 398 signal pins with no marker. The integration notes
(doc/integration.rst) describe how to use the views.

Release 1.1 was cut from run r18 (commit e63c73b) and signed off, with the
views of run v03 (runs/r18.rst, v03.rst). It has no spare cells, and its
models are optimistic by up to 40 ps at the inputs, so release 1.2
replaces it.

Release 1.0 was cut from run r01 (commit 74bfb93) and was not signed off:
`signoff run --release` on it read SIGNOFF FAIL (runs/r01.rst, v02.rst).

## Layout of the repository

| Path | Content |
|---|---|
| `doc/plan.rst` | the specification: units, pipeline, memories, clocks, floorplan, budgets |
| `doc/interface.rst` | ports, registers, tables and the cycle of every event |
| `doc/integration.rst` | integration notes: views, timing models, pins, clocks, resets, modes, budgets, scan, spare cells, power |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | cycle-accurate reference model and our own macro models |
| `tb/` | self-checking testbench (runs listed in `design.json`) |
| `formal/` | formal proofs of the register unit's access spacing and the counters' coherent read |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings in `flow/config.tcl` and `flow/backend.tcl`, constraints by mode in `flow/constraints/` |
| `signoff/` | sign-off configuration and the specification's locked limits; a pending list (`signoff/pending`) stands here only while a target is open |
| `scripts/` | our own checks: floorplan, withdrawn shape, four-state reset, scan shift, clock skew, SLVT share, idle power (`make own-checks`); the clock-leaves report (`make clock-leaves`); the build comparison |
| `runs/` | run table (`runs.csv`), sign-off record (`signoff.csv`, written by `signoff run --record`, last from run r24), run records, the flow history and layout pictures |
| `tests/cases/` | test inputs written for this project |
