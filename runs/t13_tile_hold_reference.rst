T13: the tile's input hold, counted from another reference pin in the flow than in sign-off
===========================================================================================

Since T12 the tile's worst hold at FF in sign-off is +1.9 ps, on the credit input ``crd_return[2]`` into
``g_output[2].u_output.u_egress.crd_return_q``, while the flow, whose routed repair keeps 5 ps of hold margin,
reads its worst hold at +5.7 ps on a register path. Part of the gap (0.6 to 1.1 ps) had been put down to the
flow's extraction against sign-off's parasitics; the rest was not found. T13 finds it. It is part of class 6
(flow timing against sign-off).

Run
---

``make tile-hold-reference`` (``scripts/views.mk``, script ``flow/scripts/tile_hold_reference.tcl``) times that
end at FF on the routed tile in three sessions of the router's timer, with the gates' tied inputs timed one by
one as sign-off does:

1. ``flow``: the tile's final constraints and parasitics as the flow wrote them, with the slow, typical and
   fast corners loaded;
2. ``signoff``: sign-off's constraints and parasitics of its fast session (``build/signoff/xbr_tile-func``),
   the fast corner alone;
3. ``signoff_flow_reference``: the same, with the flow's reference pin put in place of sign-off's.

It ran on release run R6's tile (commit ``160f346``), which equals the tile of T12 and R3 to R5 byte for byte,
in 8 s. The target fails when the sign-off run or a reference pin is missing (tried with a missing run folder
and an unknown port).

Results
-------

=========================== ============================================ ============= ===============
Session                     Reference pin of the port budgets            Its arrival   Hold slack
                                                                         at FF         at FF
=========================== ============================================ ============= ===============
flow                        ``g_output[2].u_output.u_fifo.g_entry[7]     107.19 ps     +6.16 ps
                            .value[8]``
signoff                     ``g_output[0].u_output.u_fifo.g_entry[11]    102.88 ps     +1.94 ps
                            .value[18]``
signoff_flow_reference      the flow's pin                               106.22 ps     +5.28 ps
=========================== ============================================ ============= ===============

(The arrival is the clock network delay that each path launches from, at the early derate; the capture
flop's clock arrives at 128.53 ps in the flow's session and 127.97 ps in sign-off's.) The second row matches
sign-off's own report of R6 (+1.9 ps, same reference pin and arrival).

Cause
-----

The tile's constraints count every port budget from one register, the one nearest the mean clock arrival,
chosen by the procedure that sign-off's SDC helpers provide. The flow reads its constraints again once the
clock tree is built (``flow/scripts/tile_cts_repair.tcl``), on the placer's wire estimate and with the slow and
fast corners loaded, and every later stage keeps that pin in the SDC that it writes. Sign-off times each
corner in a session of its own on the extracted, routed layout, and takes at FF the pin nearest FF's mean
there.

When the flow chose it, the flow's pin stood 0.26 ps after the mean at FF and 0.04 ps before it at SS (printed
by a scratch copy of the constraints on the same flow, below). On the routed tile, in sign-off's timing at FF,
its clock arrives 3.87 ps after the mean (117.26 against 113.39 ps, midway between early and late), and 3.34 ps
after sign-off's own pin at the early derate. The clock tree's routed wires thus moved the pin 3.6 ps off the
mean after it was chosen: every minimum input budget at FF starts 3.34 ps later in the flow, and every input
path reads 3.34 ps more hold slack there. The other 0.88 ps of the 4.22 ps gap on this end is the flow's
extraction with three corners loaded, which puts the same pin 0.97 ps later (107.19 against 106.22 ps). The
flow's repairs saw +6.16 ps on this end, above their 5 ps margin, and left it alone.

Not fixed
---------

The tile's flow could choose the pin again on the routed wires before its last repair, or count its budgets
from each corner's own mean, as the top's per-mode timing report counts them since P15. Either changes
the tile and hence the top, and needs the tile's and the top's sign-off records and a release run again, which
did not fit this release. The tile's hold passes at +1.9 ps, and the gap is listed among the known weaknesses.

One trial, on a scratch copy of the tile's flow constraints from commit ``3f15fd3``, counted every minimum
budget from a second reference pin, the register nearest the fast corner's mean, given with ``-add_delay``
beside the maximum budgets' pin nearest the slow corner's mean. The router's timer then read the worst hold
at -262 ps after the clock tree (-59 ps on release 1.5's tile), its repairs added 7,421 hold buffers (469 on
the release's tile), and the routed tile held 25,198 cells, 57.7% of its core, so the floorplan check
failed. The cause of that reading was not traced, and this form of the fix was dropped. The trial was not
kept.

A second scratch copy printed the chosen pin's distance from each corner's mean as the constraints were read
after the tree (the 0.26 and -0.04 ps above) and moved every minimum input budget earlier by the larger, 0.26
ps; its tile passed the floorplan check. A shift taken at that stage cannot cover the 3.3 ps that the routed
wires add later, so it was not kept either: the pin has to be chosen, or its offset measured, on the routed
tile.

Run T14 has the tile's flow choose the register again on the routed, extracted wires and repair hold there;
its record gives the figures after that change.
