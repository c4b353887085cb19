P9: the top on the new tile, with a loop for its own trees
==========================================================

P9 rebuilt the top on the T10 tile (die 191.54 x 592.92 um, 113,567 um2 against the goal of 122,000) with
the fixes below, judged at the clock-tree stage and at global route, then routed as a trial with three ECO
rounds. It is not signed off.

Cause
-----

P7 and P8 left the far tiles' credit inputs with no window between setup at SS and hold at FF. The far
tiles' clock runs were mostly wire: in P8's sign-off paths each 109 um stage of the run to ``u_tile3`` took
39 to 52 ps at FF and 51 to 63 ps at SS, while a BUFx2 pad in the top's own trees took 12 ps at FF and 27 ps
at SS. The run to the far tile took 223 ps at FF and 266 ps at SS, a ratio of 1.19, against 2.2 for the pads
that held the top's trees behind it. Balanced at SS, the top's registers then led the far tiles' by about
74 ps at FF, against 20 ps at SS.

The wide routing rule on the runs did not help, because the router wrote every segment of those nets at the
default width (each segment ``TAPER`` in the DEF), while the global router still reserved the wide tracks.

Fixes
-----

- A clock repeater every 60 um instead of 120 um, which cuts the wire's share of each stage.
- The core and register trees start behind a loop of the same repeaters, up the spine and back, 55% as long
  as the longest tile run, with their pads after the loop. Their clock then carries wire as the far tiles'
  does.
- The wide rules of the clock runs and of the far row's grant returns are off.
- The flow counts port budgets from the registers that sign-off counts, latches included (this removed
  300 to 490 ps of false shift hold on credits and egress from the flow's view; on P8 the flow now matches
  sign-off within 0.4 ps on every setup figure and on functional hold).
- M5 every 2.7 um over the spine (P6's variant g6) for the static drop.

At the clock-tree stage the gap between the far tile's registers and the top's own at FF fell from 24 ps
(P8 at the same stage) to 2 ps, with the spread of the tile pins at FF from 39 ps to 25 ps.

================================= ============= ============= ==============================
Run                               GR overflow   GR overflow   Note
                                  placement     clock tree
================================= ============= ============= ==============================
P8                                0             34            wide rules on
P9, first                         -             72            wide rules on, M5 over spine
P9, no M5 over spine              -             28            wide rules on
P9, soft blockage at the mouth    -             1,150         dropped
P9, wide rules off                8             46            routed as a trial
P9, wide rules off, no M5         9             83
================================= ============= ============= ==============================

The overflow sits at the spine's mouth (x 85 to 110 um, y 43 to 47 um), on the ingress registers of ports 15
and 16, whose slices lie right under the mouth, and on the clock pads and runs that leave the foot there. A
soft placement blockage over the mouth only moved the congestion into the spine's first rows. The cause in
the clock cluster's placement is not yet fixed, so the trial was routed from 46 tracks of overflow, against
the rule that detailed routing starts from none.

Results
-------

After detailed routing and three ECO rounds the flow's own timing over all corners and both modes read
-86 ps of setup and -14 ps of hold (``5_4_eco_3_flow.log``)::

    Eco: round 1 took out 33 hold cells, worst setup slack now -21.3 ps
    worst slack max -86.06
    worst slack min -14.41

The final stage, extraction and sign-off were not run on P9, so no sign-off figure comes from it, and the
credit window is still open with P8's figures. Hold repair at the top still adds about 7,100 buffers (3,021 after the tree and 4,057 at global route), most of
them on the ingress inputs and the egress outputs, whose minimum delays of 0 are the specification's.

Correction, from run P10: the last slack figures of an ECO round are estimated on the global routes after
detailed routing, not extracted. The next extraction is the measure: in P10 the third round ended its own
report at -113.7 ps while the extracted final layout read 0.0 ps of setup. The -86 ps and -14 ps above are
therefore estimates and say little about P9's routed layout, which was not extracted after its last round.
