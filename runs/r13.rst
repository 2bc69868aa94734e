Run r13: a clean checkout of 90af031, stopped
=============================================

Run r13 was ``make signoff`` in a clean clone of commit 90af031 (r12's flow
with the window trim in the repair-only rounds and a database written after
each ECO round), at 8 threads on cores 8 to 14, from 07:58. It was stopped
at 08:58 in the ECO stage's first round, to free its cores for run r14,
whose commit (db470f5) holds r13's changes and the split of slow nets. Its
stages up to detailed routing matched r12's, as their inputs did (the same
figures at placement, after the tree and at global route; rows in
runs.csv). No ECO result is taken from it.
