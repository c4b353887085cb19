T2: bands as fences
===================

The plan asks for three bands across the tile: input registers, filters and rankers along the spine edge, the columns
in the middle and the FIFOs and egress along the outer edge. Traced by their logic cones, the spine-side logic is
1,443 um2 of about 2,440 um2, so its band needs about half the tile's width.

================================== ============ ============= ================
Variant                            Placed WNS   Placed wire   Top 1% demand
================================== ============ ============= ================
soft guide of the band registers   +75 to +82   124,000 um    1.1 of capacity
hard fences from the cones         failed       186,000 um    2.1 of capacity
================================== ============ ============= ================

Hard fences admit no other cell, so every buffer and gate of a path that crosses a band edge had to leave its fence,
and detailed placement failed (DPL-0036). The flow keeps the soft guide: the band registers are found by name, pulled
into their bands and placed again. Input registers then lie along the east edge, the columns in the middle and the
FIFOs and egress registers along the west edge, while filters and rankers spread toward the middle.
