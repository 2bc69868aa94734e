Counter mutants and the access-spacing proof
============================================

Two counter mutants survived the bench after run f01, and the counter proof
assumed that counter accesses never come on consecutive edges. Both are
closed here as far as a test can close them. The RTL did not change.

Mutant 21
---------

Mutant 21 inverts bit 3 of the service index in the carry check of counter
33, so that counter 33 takes its carry when the incrementer serves counter
41. It only shows when the two counters hold different high parts. Bench run
``counters`` now ends by clearing the duplicate counters of taps 0 to 7 and
wrapping tap 1's low part again while taps 8 to 15 keep the carry of their
first wrap, and it fails if neither counter has wrapped. Against the mutant
the run reads::

    COUNT_LO[33] read 8296, expected 4200..4200

The run takes 100 us of simulated time (92 before).

Mutant 24
---------

Mutant 24 holds bit 25 of the high-part mux at 0, which loses count bit 37
of counters 0 to 33. A count of 2^37 is beyond any bench run. A preload
through a hierarchical deposit was considered, but sign-off's bench may not
reach inside the design, and its mutants are simulated on a flattened
netlist whose counter registers have no stable names. The mutant stays a
listed survivor of the bench. The counter proof rejects it.

Proofs
------

``make formal-access`` proves on ``mag_regs``, for any sequence of requests
and core resets with ``scan_en`` low, that a read and a clear never fall on
one edge and that no counter access follows another at the next edge. Both
covers are reached (a clear and then a read two edges later, and two reads
three edges apart). ``make formal-counters`` runs it first, so the counter
proof's environment rests on it.

``make formal-counters-bad`` must see each proof fail on a broken copy:

==========================  ==========================  ========  ========
copy                        failed assertion            result    time
==========================  ==========================  ========  ========
register unit takes a       access_spacing              FAIL      under 1 s
request while the last
one still runs
holding register never      read_coherent               FAIL      14 s
loaded
holding register loaded     read_coherent               FAIL      14 s
without the carry
mutant 21                   carry_in_time               FAIL      27 s
mutant 24                   read_coherent               FAIL      about 30 s
==========================  ==========================  ========  ========

The counter proof itself passed in 8 min 39 s on two shared cores, the
access proof in under a second.

The target's rule that a mutant copy must fail was seen to reject a bad
input once: ``make formal-counters-bad HIGH_MUX_EDIT='1s/^/\/\/ unchanged
copy\n/'`` gave a copy that differs from the RTL by one comment line. The
proof passed it in 2 min 48 s, and the target stopped with "the proof
passed mutant 24" and status 2.

Mutant figures
--------------

Sign-off's mutant group at two jobs:

=========  ==============  ===============  ==========
           all modules     control logic    survivors
=========  ==============  ===============  ==========
before     28 of 30        20 of 20         21, 24
after      29 of 30        20 of 20         24
=========  ==============  ===============  ==========

Not checked here: the new part of run ``counters`` on the netlists (sign-off
gatesim runs it in ``make signoff``).
