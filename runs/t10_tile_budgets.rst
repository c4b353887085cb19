T10: the tile with broadcast hold budgets and its outline at 50%
================================================================

The tile's broadcast inputs (``req_*``, ``beat_*``) had a minimum input delay of 0 from the tile's mean clock,
so hold repair padded nearly every one of the 1,344 bits and added about 3,300 buffers to each tile, on the
spine edge, which is its most crowded. The broadcast cannot arrive that early. ``scripts/spine_min_delay.tcl``
read the routed top of run P8 at FF and found the earliest broadcast arrival, at the top's driver of each
tile pin, 68.5 ps after the nearest tile's mean clock in ``func`` and 63.8 ps in ``shift`` (tiles 0 and 6,
which share ``scan_ph0`` with the ingress registers)::

    spine: u_tile4 on clk, mean register clock 367.9 ps; req_valid 84.4 ... beat_data 68.5 ...
    spine: u_tile0 on scan_ph0, mean register clock 467.1 ps; ... beat_data 63.8 ...

The minimum is now 35 ps in both modes, in the tile's SDC and sign-off configuration, which leaves 28.8 ps for
the top to move. The other spine inputs keep 0. The plan gives the derivation (Tile port budgets).

With fewer hold buffers the growth factor for the tree and repair fell from 1.29 to 1.17, and the outline was
derived again from the synthesized area at 50% outside the keep-out. The routed check of utilization now
allows 2 points instead of 5, and fails a case at 53.5%.

The floorplan check first failed the rebuilt tile with one shape in the keep-out. The shape was the check's
own: its wire walk joined the last point of one path to the first point of the next, which drew a diagonal
box through the keep-out on ``scan_chain7_out``. The walk now starts each path afresh, and the bad case runs
a real wire through the keep-out and must fail on it. Before the cause was found, the routing obstructions
were widened by 0.144 um past the placement blockage, and T10 was built so (commit 56f8705). On the placed
tile that widening cut off the rails of the end cells of the rows beside the keep-out (PSM-0069 in the CI
floorplan check), so the next commit returns the obstructions to the keep-out itself. The tile built without
the widening (T10a, same outline, pins and budgets) passed every floorplan item on its routed layout once the
check's wire walk was mended; its sign-off run has not been made.

===================================== ==================== ====================
Figure                                T8                   T10
===================================== ==================== ====================
cells routed                          21,339               18,394
hold buffers                          3,350                617
cell area                             3,536 um2            3,275 um2
die                                   56.59 x 138.24 um    54.00 x 131.76 um
die area (goal at most 7,700 um2)     7,823 um2            7,115 um2
utilization outside keep-out          48.5%                49.6%
setup, func SS (sign-off)             +35.6 ps             +33.3 ps
hold, FF (sign-off)                   +7.1 ps              +4.1 ps
power, sustained workload (SS)        11.6 mW              10.5 mW
static drop                           0.334%               0.343%
clock skew                            19.2 ps              16.0 ps
===================================== ==================== ====================

Global routing of T10 ended with 11 tracks of overflow, which detailed routing cleared (the router's check
and sign-off's routing and drc checks pass); T8 had none, so the narrower outline is tighter to route.

The whole sign-off run of T10 (``build/signoff/xbr_tile-func``) passed 27 of 28 checks. ``record`` failed,
because the area and power figures differ from those that runs/signoff.csv holds for T8; they are written
with the next run under ``--record``. The top has not yet been signed off on this tile, so flat timing at FF
has not yet shown that the top meets the new minimums on the routed layout.
