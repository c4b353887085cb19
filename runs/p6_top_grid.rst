P6: the top's power grid
========================

P4 read a static drop of 8.56% on VDD (54 mV) and 13.3% on VSS (84 mV) against 1.8%. Variants ``g1`` to ``g6``
rebuilt the top's grid, its bumps and the placement of the spine repeaters, and each was judged with
``signoff run signoff/hornby_xbr.toml --only power,ir -D layout=...``. Ideas were first judged at placement with
``make -f flow/top.mk flow-top-ir``, which solves the placed layout with the instance power of a sign-off power
run and on the old layout gave sign-off's 53.95 mV exactly.

Causes
------

- The drop map had a floor of 8 to 20 mV on VDD and 25 to 55 mV on VSS over the whole die. Each bump was one feed
  point on one 1.6 um M9 strap, and the M8 pair under each bump row put VSS 2 um south of the row. Every VSS
  point therefore sat 2 um north of its own strap, the solver joined it to M9 on its north side only, and each
  VSS bump's 7 to 8 mA ran about 12 um along M9 to the next VSS via array, about 20 mV on every VSS node. On VDD,
  one strap of each supply every 45 um on M9, fed every 90 um, dropped about 20 mV along the strap.
- Hot spots of 30 to 45 mV stood on the four repeater bands of the spine, where each band's trunk repeaters drew
  about 11 mA a supply from 75 x 6.5 um through M5 straps every 10.8 um.

Fixes
-----

- Bumps on the 45 um array (5 columns, 14 rows set half a pitch off the die's centre), each on a 16 um pad, fed
  at every crossing of its own supply's M8 and M9 straps under the pad (315 points for VDD, 352 for VSS).
- M8 and M9 as a mesh of 1.6 um straps 1.0 um apart, the two supplies in turn, 5.2 um a supply.
- M5 and M6 every 5.4 um in the top's own area, and M5 every 2.7 um over the spine.
- Each column of 24 trunk repeaters just below the lowest tile pin of its bits, three rows apart, the next column a
  row off; each stub level with its pins, between its column and the spine's middle.

============ ======================================================= ========== ========== ==========
Variant      Change                                                  Power      VDD        VSS
============ ======================================================= ========== ========== ==========
P4           first grid, one feed point a bump                       146.6 mW   8.56%      13.3%
g1           M8/M9 mesh, pads, M5 and M6 every 5.4 um, bands raised  152.2 mW   1.85%      1.88%
g4           M5 pairs set from the spine's edges, bands spread       149.8 mW   1.47%      1.57%
g5           stubs spread towards the spine's middle                 153.4 mW   1.56%      1.78%
g6           M5 every 2.7 um over the spine                          153.8 mW   1.16%      0.95%
============ ======================================================= ========== ========== ==========

In g5 the worst node moved to the foot of the clock tree, a row of clock buffers across the spine's mouth about
2.7 um of rail from the nearest M5 via stack, which g6 answers. In g6 the worst VDD node is still that row, the
worst VSS node a trunk repeater on the spine's west edge, and the tiles' supply pins see 3.9 to 4.4 mV.

Costs and open points
---------------------

Global routing at placement keeps zero overflow in the spine, the strip below it and elsewhere, with the spine's
tile rows at M5 54%, M7 54%, M6 29% and M4 35% of their raw tracks. After the clock tree, global routing of g6
ends with 46 tracks of overflow in its final congestion report (34 without the extra M5 straps, in P8), all at
the foot of the clock tree (y 40 to 47 um, x 75 to 125 um), against 6 to 7 tracks on the P4 layout. The clock
changes of P7 landed between these runs, so the two causes were not fully separated. Detailed routing ends with
no violation.

The shift power case was not measured at the top in these runs. Placement moved the ingress-to-tile stage from
+4.1 to +15.9 ps and the tile-to-grant stage from +51.3 to +75.4 ps at global route.
