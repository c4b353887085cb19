S1: FIFO depth from the first synthesis
=======================================

The tile was synthesized at the slow corner at the real clock of 853.33 ps, at depths 4, 8 and 16, from generated
copies of the sizes package (``make synth-tile-depth FIFO_DEPTH=N``).

===== ========== ======= ========
Depth Instances  Flops   Area um2
===== ========== ======= ========
4     11,620     3,749   1,926
8     12,449     4,289   2,126
16    14,360     5,357   2,540
===== ========== ======= ========

Each beat of depth adds 207 to 239 instances, so the 24,000 of the estimate would need a depth near 60. The rule of the
specification (section Sizing) picks the depth in 4 to 16 nearest the estimate, which is 16, and the package was set to
it. Registering the tile number afterwards gave 14,639 instances and 2,561 um2 at depth 16, with the worst estimated
path in rank A at -8 ps (ideal clocks). Every depth keeps full rate, which the depth runs of the bench check.
