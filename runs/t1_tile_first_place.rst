T1: first placement of the tile
===============================

The tile at depth 8 was floorplanned from its synthesized area (times 1.1 for scan and 1.15 for the tree and repair,
at 50% outside the keep-out), given scan flops after the floorplan and stitched into eight chains after global
placement.

============================== ==================
Figure                         Result
============================== ==================
Die                            49.68 x 120.96 um
Cells                          14,760
Utilization outside keep-out   47.3%
Setup WNS, TNS                 +82.3 ps, 0
Hold before the tree           -9.1 ps on 8 paths
SLVT share                     1.2%
Chains                         537 and 536 flops
============================== ==================

The worst setup paths run from the pending vectors into rank A (``u_filter.pending`` to ``u_ranker.rank_a_prefix``),
then from the decision registers to the ``gnt_valid`` outputs. The hold misses are the eight ``scan_in`` inputs, whose
minimum input delay is 0, and are left to hold repair after the tree. The placed, stitched netlist was proved equal to
the RTL with ``scan_en`` held at 0.
