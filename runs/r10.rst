Run r10: a clean checkout of cd67aca, stopped in the tree repair
================================================================

Run r10 was ``make signoff`` in a clean clone of commit cd67aca, at 8
threads on cores 8 to 14, started at 02:17 beside run r09. Commit cd67aca,
on a side branch, differs from r09's 3899634 only in the ECO stage's round
count: three rounds, the last one repair-only, in place of four. It was the
fallback in case r09's fourth round went wrong.

It was stopped at 02:29, in the repair after the tree, to free its cores for
run r11, which carries the idle-power change (BUFx4 delay pads) that neither
r09 nor r10 had. Its stages up to the tree are r09's. It has no figure.
