Design review
=============

The plan was reviewed before design work began, by reviewers who had only the
requirements and the plan, one hunting ordinary operation (O), one limits,
errors and mode changes (L), and one the budgets (B). A second review read the
plan and the requirements again (S). The window row's arrangement was
changed after the routed run b09, and the changed plan was reviewed again
against the requirements (F). Each row gives the failing case, its
severity, the fix now in the specification and the test or run that covers it.
Bench runs are named by their plusargs in design.json.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A descriptor whose set holds no matching tag. With eight ``time + ~now``
       adders, then 28 compares, reduction and priority, the victim path is 13
       to 14 gates and the compare side adds 8 to 9 in series, so the loop
       misses 1 ns by 120 to 450 ps.
     - high
     - No adder in the loop. The oldest way comes from pairwise compares of
       stored times with a wrap flag per way, in parallel with the compare side.
       The budget is 570 of 638 ps with 68 ps reserve.
     - Placed and routed slow-corner timing of the loop path, placed against
       extracted item by item (run b10); the loop meets setup at sign-off
       (run r01). Bench runs ``window`` and ``random`` fill sets and wrap the
       time base against the model.
   * - B2
     - Three 256x64 and eight 64x64 macros with six 14 um channels need about
       223 um of the north edge, in a core about 210 um wide.
     - high
     - The seven 256x64 macros form one row on the south side, lifted off the
       edge by a band of rows for the south pins. The window row stands alone
       on the north edge, centred.
     - Floorplan script and the CI floorplan check; placed layout picture and
       congestion map in runs/.
   * - B3
     - The loop budget allowed 30 ps of skew where the clock plan allowed 80,
       left out the clock-path derate and took the macro's typical delay at a
       corner where gates are twice as slow.
     - medium
     - The window macros and decision flops hang on one clock subtree held to
       30 ps of local skew, derate included. We aim at 30 ps of placed slack on
       the loop, with useful skew on the macros as the next lever. Loop
       figures are estimates, since the macro has a typical view only.
     - Skew script at every corner (whole block 80 ps, window subtree 30 ps);
       loop slack in the run records.
   * - O1
     - Replacing flow G by flow F in one way took two 64-bit slots. About 20
       descriptors pass between them, and an F among them goes to G's ports.
     - medium
     - A 128-bit staging register. One slot writes key and bitmap of a way at
       one edge, so an entry changes at one descriptor boundary.
     - Bench run ``apb``: flow entries rewritten while their flows run
       at full rate, each record checked against the model.
   * - O2
     - The key (valid, mode, protocol, ports, ``hash[31:8]``) needed 67 bits.
       No 61-bit tag holds the 104-bit 5-tuple, so two flows can share an entry.
     - medium
     - The tag is protocol, both ports and ``hash[28:8]``. The specification
       states the aliasing as a deviation from an exact match.
     - Bench run ``tables``: two such flows built from the CRC's linearity, whose
       records follow the shared entry.
   * - O3
     - Prescale 0, interval 4: a way written at 10 and decided at 15 has age 5
       and is not young, but a threshold registered from ``now`` = 14 calls it
       young.
     - low
     - Thresholds come from the value that ``now`` takes at the decision edge.
     - Bench run ``window``: ages ``INTERVAL`` and ``INTERVAL + 1`` at
       prescale 0.
   * - L1
     - Idle block, root gate closed, ``rst_n`` held low. No busy term is set, so
       the gated logic never sees the reset, and after it the sweep cannot
       start or a stale ``out_valid`` transfers garbage.
     - high
     - The synchronized reset is a busy term. Busy is set by reset and held
       until the sweep ends. Local gates open in reset, and the minimum reset
       length counts the extra edge.
     - Bench runs ``reset_core`` and ``reset_both`` (reset of an idle block and from random states);
       gate-level runs of signoff from random starts and from all ones.
   * - L2
     - Interval 20, a way written at tick 0 survives in a quiet set, and a copy
       from another tap at tick 262 has apparent age 6 and is dropped.
     - high
     - Two seen bits per set for the current and the previous 64-tick period.
       A set with neither reads as empty, every update clears ways older than
       128 ticks, and the interval is limited to 64.
     - Bench run ``window``: quiet gaps of 63, 64, 65, 127, 128, 129 and over
       256 ticks before a copy, at prescale 0.
   * - L3
     - Full-rate traffic and ``rst_n`` falls. The reset takes hold at an edge at
       which ``in_ready`` is still high, so a transfer completes into a
       register that the same edge resets.
     - medium
     - ``in_ready``, ``out_valid`` and the core's APB acknowledge are gated by
       the reset synchronizer's output flop.
     - Bench runs ``reset_core``, ``reset_apb`` and ``reset_both``: no transfer in the reset
       window, and an access in the first cycle after it.
   * - L4
     - The core acknowledges a request and a core reset drops the acknowledge
       before the ``pclk`` side has seen it. The request is still high, so the
       core executes it again after the reset. A long core reset also stalls
       the APB bus.
     - medium
     - A core-ready level is synchronized into ``pclk``. While the core is not
       ready every transfer ends at once with ``pslverr``, and a pending one
       ends the same way. The core takes a request only after its sweep and
       after seeing the request low.
     - Bench run ``reset_core``: core reset in each cycle of an APB transfer,
       each transfer executed at most once, ``pslverr`` during reset and
       sweep, a transfer served in the first cycle the core is ready.
   * - S1
     - Descriptors k and k+2 of one set. k's write meets k+2's read of the
       same word, and forwarding supplied only the written way, so k+2 took
       the other way of that word from a read whose result the macro's views
       do not define.
     - high
     - Every update writes the whole set, four words, and the whole set is
       forwarded to the next two descriptors, so read data of a word being
       written is never used. Our macro model returns X for such a read.
     - Bench run ``window`` (k/k+1 and k/k+2 distances) on the macro model
       that returns X.
   * - S2
     - A 48-bit counter at 0x0000_FFFFFFFF is read in two APB transfers and
       advances in between, so software reads a value about 2^32 off.
     - medium
     - A read of the low word copies bits 47:32 of the same value into a
       holding register, which the high-word address returns.
     - Bench runs ``counters`` and ``apb`` (counter reads during increments).
       Run ``counters`` ends by wrapping the low part of one counter while
       others hold a different high part. A carry out of bit 31 takes 2^32
       events, beyond a bench run, so a formal proof of ``mag_counters``
       from any state that meets its invariants covers the read across that
       carry (``make formal-counters``, run f01). That proof assumes that no
       counter access follows another at the next edge. A second proof shows
       this of ``mag_regs`` for any sequence of requests and resets (``make
       formal-access``), and a copy that takes a request while the last one
       still runs fails it. Sign-off's mutant 24, which loses count bit 37 of
       counters 0 to 33, is beyond any bench run and survives it. The counter
       proof rejects it (``make formal-counters-bad``).
   * - S3
     - The core finishes a read and raises its acknowledge, then a core reset
       clears its read-data register. The ``pclk`` side already holds the
       acknowledge and a stale core-ready, and completes the read with zero
       data and no error.
     - medium
     - The core's read-data register is not reset and is loaded only when a
       read executes.
     - Bench run ``reset_core``: core reset in each cycle of an APB read, each
       read ending with the right data or ``pslverr``.
   * - F1
     - Useful skew clocks the window macros up to 40 ps ahead of the decision
       flops, which sit on the same subtree, so that subtree shows at least
       40 ps of spread against its 30 ps limit as soon as the lever is used.
     - medium
     - Skew is judged against the planned offsets. The skew script counts
       each macro clock pin at its arrival plus the planned lead
       (``macro_lead_ps``) and says so in its log.
     - ``make check-clock_skew`` at every corner and in both modes, on the
       routed block with extracted wires.
   * - F2
     - The plan gave 14 um channels and also 14 um of rows beside every macro
       with halos. With any halo the rows in a 14 um channel fall short of
       14 um.
     - low
     - The channel is 15.1 um from macro edge to macro edge (14 um of rows,
       0.5 um halos and a whole site cut at each side). The plan states it.
     - The CI floorplan check (channel widths, row pieces under 14 um).
   * - F3
     - The plan placed the decision logic both between the macros' read pins
       and below the middle of the row, and gave the b09 channels as 123 um
       apart, which is the row's width.
     - low
     - One statement (below the middle of the row), and the outer channels are
       given as 92 um apart.
     - Placed layout picture in runs/.
