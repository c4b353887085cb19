P11: the routed repair aimed at 3 ps of setup margin (not adopted)
===================================================================

P11 is the second attempt at the flat-timing miss of P10 and R1 (setup -0.1 ps at SS in ``func`` on
``u_tile3/beat_data_q[932]``, the broadcast of port 29, where the sign-off command's hierarchical timing of the
same layout reads 0.0 ps). The first was P10's own fix 4, which stopped the routed repair from padding the
core tree past its aim.

Idea
----

The routed repair times the top with the tile's Liberty view and aims at 0 ps of setup margin, so every path
that it mends ends at about 0 ps in its view. The flat path through the tile's own clock tree reads 0.1 ps
worse than that view. Aiming the repair at a margin of a few ps should leave the flat path positive without
touching the constraints.

Run
---

The routed database of R1 before its repair (``5_3_route_before_eco.odb``, the same layout as P10) was copied
to the variant ``p11`` and repaired again in the same three rounds with the flow's setup margin at 3 ps::

    SETUP_SLACK_MARGIN=3 make flow-top-eco TOP_VARIANT=p11 TOP_CORES=4
    make check-flat-timing TOP_VARIANT=p11 FLAT_CORNERS="SS FF"
    signoff run signoff/hornby_xbr.toml -j 6 --only slack,clocks,electrical -D variant=p11 \
      -D layout=build/flow/hornby_xbr/results/asap7/hornby_xbr/p11 --out build/signoff/hornby_xbr-p11

The repair's log shows its setup margin of 3 ps and hold margin of 5 ps, with setup repair on all failing ends
and the team tool's option that changes only the cells of failing paths (``tools/README.rst``).

Results
-------

============================================== ================== ==================
Figure                                         R1 (as P10)        P11
============================================== ================== ==================
flat timing, func SS, setup                    -0.1 ps, 1 end     0.0 ps, 0 ends
flat timing, func SS, hold                     +21.5 ps           +21.4 ps
flat timing, shift SS, setup                   +209.7 ps          +168.7 ps
flat timing, func FF, setup / hold             +81.1 / +6.3 ps    +81.9 / +6.3 ps
flat timing, shift FF, setup / hold            +702.2 / +6.3 ps   +697.7 / +6.3 ps
sign-off slack, setup (worst of all)           0.0 ps             -0.2 ps
sign-off slack, hold (worst of all)            +7.1 ps            +6.4 ps
============================================== ================== ==================

Sign-off's slack check::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.000198 ns (at least 0), crd_return[15] to u_tile3/crd_return[3]; 1 of 15256
          endpoints miss
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed

The flat path closed, to 0.0 ps, but the far tile's credit input from output 15 lost 0.2 ps of setup. That
path carries three hold cells (``HB1xp67``, ``HB4xp67``, ``HB2xp67``, 180 ps at SS) for the 20 ps of hold that
the flow asks of credits at FF, and its budget counts from the core tree's mean arrival, which the repair's
clock rounds move. The two repairs parted in their third round: R1's took out 109 hold cells and then read
-11.8 ps in the flow's view, P11's took out 103 and read -12.9 ps. How far each change moved this one path was
not traced. The credit inputs of the far tiles have the narrowest window of the design (see the README's
known weaknesses), and a margin that the repair spends elsewhere can move it.

Decision
--------

Not adopted: P11 trades a miss of the project's own check for a miss of sign-off. The release keeps P10's
layout, and the flat-timing miss stays listed. A third attempt would have to let the repair see the tile's own
clock tree on the broadcast ends (flat timing inside the repair) rather than change its margin for every path.
