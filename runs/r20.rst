Run r20: the second clean checkout of c0a101c
=============================================

Run r20 is the second of two clean builds of commit c0a101c, made beside run
r19 to test that a build repeats. Every stage database, the final DEF,
netlist and GDS, and every SPEF (dates aside) equal r19's, so its figures
are r19's. Its sign-off run gave r19's verdict and figures, the RTL
simulation's run time apart, and its own checks, proofs and instance report
printed r19's figures. The comparison and the verdict are in
runs/r19.rst.
