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

The picture is the GDS of run r18 (commit e63c73b), the database of release
1.1, signal metals M2 to M7 only: the window row on the north edge, the
table row on the south, and M8 and M9, which carry only the power grid, left
out.

## Status

Release 1.1 is the signed-off release: run r18 (runs/r18.rst), `make
signoff` in a clean checkout of commit e63c73b, reads **SIGNOFF PASS**, every
one of our own checks passes, and `signoff run --release` on its database
reads SIGNOFF PASS (Releases, below). Release 1.2 is not cut yet.

The flow of this commit differs from r18's in four ways. The block carries
432 spare cells for metal-only changes. Each ECO round is a make stage and
an OpenROAD session of its own. The hand-off timing models are never
optimistic against the block (run v04). The flow scripts were refactored
and their comments cleared of the run history. Runs r19 and r20
(runs/r19.rst), two clean checkouts of commit c0a101c side by side, built
equal databases, DEF, netlists, SPEF and GDS, so a build of one commit
repeats; runs r21 and r22 (commit 22e16df) were equal as far as r22 ran.

The latest full run is r21 (runs/r21.rst, commit 22e16df), whose ECO
rounds give each net that they do not touch its last guides back. It cured
r19's slew misses, its routing marker and its block skew. Sign-off found
nothing to fail but the two pending rows that r19 had left, so it read
**SIGNOFF FAIL** on those rows alone, and they are now removed. One own
check still fails: the window subtree's skew, 36.9 / 45.9 / 53.0 ps at SS /
TT / FF against 30.

Probes b33 traced part of the rounds' losses of about 40 ps of setup each
to the repair's placement estimate, which sees nets of 20 fF and more about
30% lighter than the extraction. Two trials on copies of r21's build
folder scaled that estimate to each round's extraction: with r21's fresh
global route (trial b34) round 2 started at -105.8 ps, and with r18's
incremental global route (trial b35) the rounds still lost 31 to 52 ps
each and left eco_vt no flavour swap to make, ending 14.7 ps short of
setup. Both were worse than r21, so the ECO rounds of this commit are
r21's again (commit 22e16df's eco.tcl), and this commit builds what r21
built.

The RTL is frozen at commit 2f71d08, and the floorplan script fixes the
outline that 53% starting utilization gave: die 207.252 x 139.860 um, core
202.932 x 135.540 um. Run r21's block holds 49,671 instances
against the planned 50,000: 35,599 from synthesis with scan, 2,690 clock
tree cells, 965 delay cells on scan links, 1,066 hold delay cells, 3,756
repair buffers, 432 spare cells, 5,140 taps and end caps and 23 macros,
with 363,044 fillers apart.

## Targets

The table gives run r21 (commit 22e16df), the latest clean checkout run
to the end, beside release 1.1's run r18 (commit e63c73b).

| Target | Limit | Run r21 | Run r18, release 1.1 | Source |
|---|---|---|---|---|
| Throughput | 1,000 M descriptors/s | 1,000 | 1,000 | sign-off bench |
| Latency, accept to record | at most 12 cycles | 8 | 8 | sign-off bench |
| Setup at SS, func | WNS >= 0 | met: +16.9 ps | met: +14.0 ps | sign-off slack |
| Setup at TT and FF, shift at every corner | WNS >= 0 | met (+212.8 ps at TT) | met (+178.0 ps at TT) | sign-off slack |
| Hold at SS, TT and FF, func and shift | WNS >= 0 | met: +16.6 / +12.7 / +7.7 ps | met: +9.0 / +12.4 / +5.2 ps | sign-off slack |
| Slew and capacitance | Liberty limits | met: worst 0.2717 ns against 0.32 at SS | met | sign-off electrical |
| Clock skew, SS / TT / FF, both modes | 80 ps, window subtree 30 ps | block met: 63.2 / 58.2 / 64.3 ps; window **missed**: 36.9 / 45.9 / 53.0 ps | met: block 65.8 / 58.2 / 55.5 ps, window 22.0 / 21.5 / 25.1 ps | `make check-clock_skew` |
| Clock-pin slew and port skew | sign-off limits | met: 43.5 ps against 60, 25.5 ps against 50 (func) | met: 42.8 ps, 27.3 ps | sign-off clocks |
| Routing | no marker | none | none | sign-off routing |
| DRC and LVS | clean | clean | clean (LVS traces metal to the cells' pins, no devices) | sign-off drc and lvs |
| Static IR drop | 3% per rail | 2.12% (14.9 mV) | 2.12% (14.9 mV) | sign-off ir |
| Power, workload at TT | | 101.5 mW | 101.5 mW, of which 96.0 mW in the macros (estimate) | sign-off power |
| Idle power ratio at TT | at most 15% | 12.76% (0.617 of 4.832 mW, estimate) | 12.68% (0.609 of 4.798 mW, estimate) | `make check-idle_power` |
| SLVT share | at most 32% | 17.68% of 44,508 cells | 17.32% of 43,894 cells | `make check-slvt_share` |
| Outline | 3:2, die at most 28,987 um2 | 207.252 x 139.860 um, 28,986 um2 | the same | sign-off goals |
| Withdrawn 128x64 in netlist, LEF list and GDS | none | none in the synthesized and final netlists, the LEF list and the GDS | none | `make check-withdrawn-final` |
| Scan shift through 16 chains, final netlist | every chain | 16 chains, 10,300 flops, no wrong bit | the same | `make check-scan_shift` |
| Four-state reset simulation | no unknown control output | none | none | `make check-four_state_reset` |
| Counter read across the bit-31 carry | one sample | proved; the access spacing it assumes is proved too; every broken copy rejected | proved | `make formal-counters` |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off mutants |
| Gate-level runs on the synthesized and final netlists | every run | 24 of 24 | 24 of 24 | sign-off gatesim |
| Equivalence, structure, crossings | pass | pass, spare cells included | pass | sign-off |

The window matches the reference model in results and latency: the
testbench compares `out_valid` and `out_data` with the cycle-accurate model
at every edge, and bench runs `workload` (the sustained workload) and
`window` (same-set descriptors back to back, full sets, the time base
wrapping) pass on the RTL and on the synthesized and final netlists from
four start states each. The idle ratio replays bench runs `workload` and
`idle` on the final netlist with the extracted TT wires and leaves macro
power out, so it is an estimate.

## Open items

- The window subtree's skew in r21 (36.9 / 45.9 / 53.0 ps against 30).
  The ECO rounds' tree trims judge the window on each round's extraction,
  and by our reading the round's reroute then moves it: the eco_vt stage found it at 46.3
  ps at SS and 57.2 at FF, and its flavour trim can move a subtree only by
  its cells' flavour difference.
- The ECO rounds lose about 40 ps of setup each (r21: rounds started at
  -34.2, -42.0, -43.6 and -13.9 ps after repairs to +10 and +40 ps). Probes
  b33 found the repair's placement estimate about 30% lighter than the
  extraction on long nets, but trials b34 and b35, which scaled it, did no
  better (runs/b34.rst, runs/b35.rst), so the cause is not fully known. The
  next step is to compare, endpoint by endpoint, what a round's repair saw
  with what the next extraction reads. Release 1.2 waits for two clean runs
  that pass.
- The worst setup paths at the rounds' starts run from u_regs.counter_index
  to the counters' high parts, whose gated clocks arrive about 100 ps before
  the launching one; the first round's balance added a pad ahead of the
  launching branch (runs/b33.rst).
- In a fresh session the incremental global route stopped the ECO rounds'
  setup repair with GRT-0703 (trial b30); our reading of the router's source
  is that a removed buffer's net merge causes it, and in trial b35 a repair
  that removed no buffer ran without it (runs/b34.rst, runs/b35.rst).
- Hold at FF is met by 7.7 ps in r21 and 5.2 ps in r18, against the 10 ps
  that the hold repair aims at.
- The ECO rounds took 2 hours 17 minutes for the four in r21, at 8 threads
  with a second build or a trial beside them.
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
  pin not connected to the net that the SPEF names (r19: 1,001, 56, 1,001
  and none in rounds 1 to 4). Traced in r19's round logs: the first comes
  where the round reads its SPEF again after its own edits, the leaf moves
  and pads of the tree rounds and the split of slow and scan-enable nets,
  and the pins named are those that the edits moved to another net, such
  as a clock gate behind a new pad. A net so edited keeps the extracted
  network of its old pins until the next round's extraction, so the repair
  between times it partly on stale wires; how far that moves its figures is
  not measured. Sign-off extracts and reads its own SPEF.
- The ECO stage's window trim judges SS alone.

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
formal-counters-bad`) and the instance report. Run r21, from a clean
checkout at 8 threads with a second build and then a trial beside it, took
59 minutes from synthesis to detailed routing, 2 hours 17 minutes for the
four ECO rounds, 2 for the eco_vt stage and 29 for sign-off, our own checks
and the proofs, 3 hours 48 minutes in all.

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

Release 1.1 is cut from the database of run r18, built by commit e63c73b
from a clean checkout. `signoff run --release` on it reads **SIGNOFF PASS**
(29 passed, the lock and record checks among them; runs/r18.rst), and every
one of our own checks passes. Its hand-off views come from `make views` on
that database (run v03, runs/v03.rst): `ridgway_mag.gds`, the abstract
`ridgway_mag.lef`, the netlist `ridgway_mag.v`, a timing model per corner,
a SPEF per corner, and the resolved func and shift SDCs. Run v04 rebuilt the
views of the same database with the never-optimistic models of this commit
(a late and an early library per corner) and compared them with the block
(runs/v04.rst). The integration notes (doc/integration.rst) describe how to
use the views.

Release 1.2 waits for a clean run of this flow that passes sign-off and
our own checks. It will add the spare cells, the repeatable build and the
late and early models.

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
| `runs/` | run table (`runs.csv`), sign-off record (`signoff.csv`, written by `signoff run --record`, last from run r21), run records, the flow history and layout pictures |
| `tests/cases/` | test inputs written for this project |
