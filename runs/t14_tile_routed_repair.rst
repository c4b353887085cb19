T14: the tile's reference register chosen again on the routed wires, and a hold repair there
============================================================================================

T13 found why the tile's flow read 4.2 ps more hold on the credit input ``crd_return[2]`` at FF than sign-off
(+6.16 against +1.94 ps): the flow chose the register that its port budgets count from once, after the clock
tree, on the placer's wire estimate, and the routed clock wires moved that register 3.6 ps off the mean
clock arrival; the other 0.9 ps was the flow's extraction. T14 fixes the cause in the tile's flow. It is
part of class 6 (flow timing against sign-off).

Change
------

The tile's flow gains a stage after the detailed route (``$(TILE_RESULTS)/5_4_eco.done`` in
``flow/flow.mk``, script ``flow/scripts/tile_eco.tcl``), built as the routed top's repair is:

1. the routed and filled tile (``5_3_fillcell``) is written as DEF and extracted as sign-off extracts it,
   with OpenROAD and the platform's rules (``flow/scripts/top_extract.tcl``);
2. the repair session reads the tile's constraints before ``::clock_tree_built`` is set, reads those
   parasitics, and reads the constraints again with the tree built, so that the reference register is
   chosen on the extracted, routed clock wires, at the slow and the fast corner together;
3. ends that miss the flow's 5 ps hold margin are repaired (``TILE_ECO_REPAIR_ARGS`` of ``tools/tools.mk``:
   only ends that miss the margin get cells), the changed nets are routed again in detail, the rows are
   filled again, and the stage writes ``5_route.odb`` and ``5_route.sdc``, which the stock finish reads.

The stage takes about 20 s. The SDC that the flow writes from then on names the register chosen there, and
the flow's final timing reads its budgets from it. (Sign-off and the hand-off views read the tile's own
constraints and choose the register in each corner's session, as before.)

Global route first
------------------

Choosing the register on the global route, before the repair there, was judged first, on R6's tile. It
moved the register only 1.4 ps (the end's hold at global route went from 7.62 to 6.20 ps), and the register
chosen there, put into sign-off's constraints of R6 (``make tile-hold-reference`` with that pin), read
+3.47 ps, 1.53 ps after sign-off's own. The global route's estimate of the clock wires thus covers under
half of the move, and the choice was moved to the routed wires.

Runs
----

A clone of commit ``a6d66df`` with this change applied (the flow of commit ``c3c64f6``; the trial's two rounds
were set by ``TILE_ECO_ROUNDS``) and with R6's synthesis and tile ran the new stage from R6's routed tile
(``make -f flow/flow.mk TILE_FROM=5_4_eco TILE_GOAL=final flow-tile-restart``), then the tile's abstract, and
sign-off's ``timing`` groups of ``xbr_tile-func`` (``--only timing``, ``-j 6``), then
``make tile-hold-reference``. One round and, as a trial, two rounds were run; the second round extracts the
first one's output again and repairs it once more.

The repair's own view (OpenROAD's extraction, reference register chosen there)::

    Eco: reference g_output[0].u_output.u_egress.egr_data[0]$_DFF_P_/CLK, slow mean 213.24 ps, reference +0.01 ps from it
    Eco: reference g_output[0].u_output.u_egress.egr_data[0]$_DFF_P_/CLK, fast mean 113.37 ps, reference -0.12 ps from it
    worst slack min 2.55

One end missed the margin, ``crd_return[2]`` into ``g_output[2].u_output.u_egress.crd_return_q``; the first
round resized its input buffer ``input1103`` from BUFx2 to BUFx4. The second round read the same end at
+4.72 ps on the first round's routed wires and added one hold buffer.

=============================================== ============== ============== ==============
Figure (tile, FF, ``func``; ``shift`` the same) R6             one round      two rounds
=============================================== ============== ============== ==============
Sign-off, worst hold                            +1.9 ps        +4.2 ps        +5.7 ps
Its end                                         crd_return[2]  crd_return[2]  a FIFO entry's
                                                                              scan input
Sign-off, hold of crd_return[2]                 +1.94 ps       +4.22 ps       +15.88 ps
The flow's final view of that end               +6.16 ps       +5.23 ps       +16.98 ps
Sign-off with the flow's register               +5.28 ps       +4.72 ps       +16.39 ps
Gap from the reference register                 3.34 ps        0.50 ps        0.51 ps
Gap from extraction (flow's final SPEF)         0.88 ps        0.51 ps        0.59 ps
Cells changed                                   -              1 resized      1 resized,
                                                                              1 hold buffer
Sign-off, setup SS / TT / FF                    +49.1 / +128.5 the same       the same
                                                / +160.6 ps
=============================================== ============== ============== ==============

The last three rows of figures come from ``make tile-hold-reference``: its ``flow`` session times the flow's
final constraints and SPEF, ``signoff`` sign-off's own, and ``signoff_flow_reference`` sign-off's with the
flow's register in place of its own. The second round's worst end, the FIFO entry's scan input
(``g_output[0].u_output.u_fifo.g_entry[2].value[12]``), reads +5.66 ps in the repair's view and +5.7 ps in
sign-off's.

The reference register that the flow now chooses stands 0.50 ps after sign-off's at FF: it is the register
nearest the mean at the slow and the fast corner together, where sign-off takes the one nearest FF's mean
alone. After its repair the first round's view put every end at +5.66 ps or more, with the resized buffer's
new wires estimated; on those wires routed, the repaired end reads +4.72 ps with the flow's register both in
the second round's extraction and in sign-off's timing, so the repair's extraction matches sign-off's and
the rest of the gap is the estimate of the one round's new wires.

Result
------

One round is adopted (``TILE_ECO_ROUNDS`` of ``flow/flow.mk``). The gap between the flow and sign-off on the
tile's worst input end falls from 4.2 to 1.0 ps, of which 0.5 ps is the choice of the register and 0.5 ps
extraction, and sign-off's worst hold of the tile from +1.9 to +4.2 ps. The second round met the margin in
sign-off too, but its hold buffer put 11 ps more on ``crd_return[2]`` than the margin asks, and every tile's
``crd_return[2]`` setup at the top would pay those ps on the path that holds the top's worst edge-triggered
setup (+2.2 ps on ``crd_return[26]`` into ``u_tile6`` in R6), so it was not kept. That cost is reasoned from
the tile's timing, not measured: the top was not built on the two-round tile.

The top on the new tile
-----------------------

The same clone then built the top on the one-round tile (``make flow-top flow-top-routed-image``, 10 min 32 s)
and signed it off with ``--record`` in both power cases (``-j 7`` each, side by side); the tile's three
sign-off runs followed with ``--record`` (the functional one started twice, since its first start refused a
folder in which a stopped run had left files), then ``make check-shift-ir``, and the top's ``power``, ``ir`` and
``levels`` checks ran again with ``--record`` on the tile's reports (the first top runs had been started
before them and failed those three checks for want of the tile's report).

Sign-off's verdicts: ``xbr_tile-func`` SIGNOFF PASS (26 passed), ``xbr_tile-shift`` SIGNOFF OPEN (24 passed; open:
power and ir, the two 'tool:' rows), the shift cycle 3.501 mW; the top's first runs 25 passed each, failed power,
ir and levels for want of the tile's report; their second runs (``--only power,ir,levels``) passed all three
in both cases. (``record`` reads N/A in a run that writes the figures; ``lock`` has nothing to compare in the
clone.)

============================== ===================== =====================
Figure                         R6 (release 1.5)      T14
============================== ===================== =====================
Tile, worst hold FF            +1.9 ps               +4.2 ps
Tile, cell area                3,255.52 um2          3,255.55 um2
Tile, power                    10.505 mW             10.505 mW
Tile, shift cycle power        3.501 mW              3.501 mW
Cells of the top's own         25,820                25,626
Hold cells of the top          3,138                 3,087
Cell area, top                 4,672.2 um2           4,700.7 um2
Power, functional              132.64 mW             133.67 mW
Power, shift window            113.85 mW             114.10 mW
Static IR, functional          0.815% VDD, 0.839%    0.854% VDD, 0.780%
                               VSS                   VSS
Static IR, shift window        0.841% VDD, 0.903%    the same
                               VSS
Wire length                    1,307,890 um          1,308,560 um
Setup, SS / TT / FF (func)     +0.0 / +45.1 /        +0.0 / +38.8 /
                               +111.1 ps             +106.8 ps
Worst edge-triggered setup, SS +2.2 ps,              +3.4 ps,
(func)                         ``crd_return[26]``    ``crd_return[30]``
                               into ``u_tile6``      into ``u_tile7``
Hold, SS / TT / FF (func)      +27.9 / +14.4 /       +13.4 / +9.0 /
                               +4.4 ps               +5.1 ps
Setup, SS (shift)              +287.5 ps             +301.2 ps
Hold, FF (shift)               +5.1 ps               +5.2 ps
============================== ===================== =====================

(The setup figures at SS and TT in ``func`` are lockup latches that borrow, run V1. The top's hold at SS and TT
is now set by a scan path inside ``u_ingress.g_port[18]``, at FF by the ingress pin ``beat_data[112]``.)

The top rebuilt from the tile's changed timing views moves in the way that any rebuild does; the credit
input that the tile's repair slowed, ``crd_return[2]`` of each tile, holds the worst edge-triggered setup
end at SS again, now on ``u_tile7`` with +3.4 ps (+6.3 ps on ``u_tile6``, which had +2.2 ps in R6).
