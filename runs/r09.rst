Run r09: a clean checkout of 3899634, SIGNOFF FAIL at -15.0 ps
=============================================================

Run r09 is ``make signoff`` in a clean clone of commit 3899634 with an empty
build folder, at 8 threads on cores 0 to 7, from 02:17 to about 05:30. Its
flow is r07's (commit de3b980) with these changes:

- the tree stage legalizes the tree builder's cells before the leaf split,
  leaf move and gate-buffer move, and splits leaves whose register pins
  spread over more than 35 um (40 before);
- the leaf and gate-buffer moves share one procedure, ``move_if_far``;
- the ECO stage has four rounds: two that change the tree, then two that
  only repair, with 25 ps of setup margin and 20% of slew and load margin
  (10 ps and 10% before); an error in a round's setup repair ends that repair
  and not the stage; the incremental global route ends with
  ``-allow_congestion`` (trial b19).

Verdict
-------

::

    SIGNOFF FAIL ridgway_mag (not signed off): 24 passed; failed:
    electrical; open: slack, clocks; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

- slack: setup -15.0 ps at SS in func mode, u_regs.counter_index[1] to
  u_counters.g_counter[31].high_value[33], 60 of 22,632 endpoints, -241 ps
  in all; setup at TT +171.3 ps and FF +254.7 ps; shift mode met; hold
  +24.7 / +15.6 / +0.3 ps at SS / TT / FF.
- electrical: no pin over a limit. The check fails only because the pending
  row for r07's slew miss covered nothing; the row now holds run r11's miss.
- clocks: clock-pin slew 60.557 ps at TT against 60 at 1 pin
  (u_tap.entry[354]); port skew met (37.8 ps against 50).

Our own checks: clock skew 59.8 / 56.4 / 57.7 ps at SS / TT / FF over the
block (limit 80, met; r07: 87.4 / 75.9 / 67.9) and the window subtree 36.6 /
33.7 / 32.7 ps against 30 (failed), the same in shift mode. Idle ratio 15.93% against 15%
(0.815 of 5.119 mW, failed). Scan shift (16 chains, 10,300 flops, no wrong
bit), four-state reset, SLVT share (17.49% of 43,872 cells), the withdrawn
shape on the final netlist, LEF list and GDS passed.

Stages
------

The stages up to detailed routing took 40 minutes (02:18 to 02:58), the
ECO stage 109 minutes (to 04:47), sign-off 20 minutes.

The tree stage split 145 leaves (r07: 55), moved 137 leaves to their pins
and 2 gate buffers to their gates (r07: 22). The six leaves of r07's tree
over 35 to 40 um were counted after its split; before the split many more
leaves lie between 35 and 40 um, since the tree builder's clusters reach
40 um across.

=====  ==========================  =============================  ==================
round  extracted before repair     repair (on the round's          instances added,
       (setup / hold, ps)          parasitics)                     nets touched
=====  ==========================  =============================  ==================
1      -20.1 / -0.8                64 pads in and out, 78 window   518, 2,551
                                   buffers resized, 202 enable
                                   nets split; setup to +10.2
2      -46.4 / -14.8               16 pads, 41 buffers resized;    90, 568
                                   setup to +10.5
3      -32.3 / +4.6                repair only, 25 ps margin: 35   64, 449
                                   slew nets, 81 cells resized,
                                   40 pin swaps; setup to +25.1
4      -28.3 / +4.2                repair only: 6 slew nets, 17    12, 119
                                   cells resized, 34 pin swaps;
                                   setup to +25.3
=====  ==========================  =============================  ==================

Sign-off read -15.0 ps on the routing after round 4. Every round routed all
signal nets again.

Findings
--------

- Every round lost 40 to 57 ps of setup between its repair and the next
  extraction, the repair-only rounds as much as the others. Round 4 took
  setup from -28.3 to +25.3 ps with 17 resized cells, 34 pin swaps and 3
  slew buffers, and the log shows warning EST-0027 ("no estimated
  parasitics. Using wire load models") 12 times, at the repairs of each
  round. The resizer drops the
  extracted parasitics of each net that it changes, and with no estimate
  loaded it times that net by wire load models, of which the kit has none:
  the nets it changed had no wire in its view. This, not the router, is the
  loss that the rounds' margins were meant to cover; trial b20 tests the
  fix.
- The worst path at sign-off launches from u_regs.counter_index[1], on the
  clock gate u_regs.u_command_gate, which the tree builder fed from the
  clock port's branch through 12 of its delay buffers and one pad (clock at
  the flop 546.5 ps, late, at SS), and captures at u_counters flops behind
  the root gate (437.7 ps, early). The two clock paths share only the port
  and its first buffer, so the late and early derates apply to about 500 ps
  of each.
- The one slow clock pin, u_tap.entry[354], is one of two flops 20 um from
  their leaf buffer (clkbuf_3_7__f_u_tap.g_entry[10].entry_clock, 7 flops
  over 24.9 x 9.7 um, 34.6 um of half perimeter, just under the split
  limit), whose net also reaches the tree builder's dummy load clkload208,
  34 um from the buffer.
- Hold at FF is +0.3 ps: the rounds repair hold with a 10 ps margin on the
  same parasitics as setup.
- The idle ratio rose a little (15.87% in r07); r09 has r07's BUFx12 pads.

Not done
--------

- The skew of the window subtree was not traced.
- Hand-off views were not built from r09.
