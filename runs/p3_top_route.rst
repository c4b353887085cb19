P3: the top's clock structure, routing and first sign-off checks
================================================================

The top was taken from its placement of P2 through a clock structure of its own, global and detailed routing, fill,
GDS and a scripted ECO round on the routed layout. The first routed layout (``base``) was built from a synthesized
netlist older than the register acknowledge fix, so the top was synthesized again and rebuilt as ``v2``; its final
products replace those of ``base``.

========== ================================================ =============================== ============================
Run        Cause                                            Fix                             Before and after
========== ================================================ =============================== ============================
cts1       the tree builder ran on all clocks at once       trees only below the            skew 298 ps and a 24-level
                                                            multiplexers, spine clocks      ``scan_clk`` tree, then a
                                                            built by a script               hand-built structure
cts3, 4    the pad loop kept adding pads, and the phase     pads against a fixed            tile pins 820 to 839 ps,
           drivers away from the counter gave 1,065 ps      reference, the counter moved    then 344 to 358 ps at SS
           of slew                                          with its drivers
cts5, 6    hold on every input (about 50 ps at FF) and      delay cells freed for hold,     5,334 to 2,775 hold cells,
           slow lockup-to-tile links                        lockups beside the tile pins    hold -40 to +5 ps, setup
                                                                                            -149 to -40 ps
grt        the routed tree came about 50 ps later than      pads taken out on the routed    -111 to -6.6 ps
           estimated                                        wires, failing cells to SLVT
ECO        a round per mode undid the other mode (the       one round with the flow's own   -209 ps setup and -35 ps
           functional round removed 4,105 hold cells)       constraints                     hold, then -4.9 ps and met
========== ================================================ =============================== ============================

Results on ``v2`` at commit time:

================================== ====================================================
Figure                             Result
================================== ====================================================
Router, antenna                    0 violations, 0 antenna faults
GDS                                the eight ``xbr_tile`` copies merged
Skew, core clock over the top and  72.4 ps at SS, 74.0 ps at FF (project check, limit
eight tiles                        100 ps)
Skew, each phase over its tiles    24.5 to 60.7 ps at SS
Functional setup, SS               -4.9 ps on 48 endpoints (grants and egress)
Functional hold                    met at SS, TT and FF
Shift setup                        met
Shift hold, SS                     -349 ps on 27 endpoints, -87 ps at the reset synchronizers
SLVT share                         1.64% of the top's own cells in ``v2``
Global route overflow              6 to 7 tracks at the spine's mouth (y 43 to 46 um),
                                   cleared by detailed routing
================================== ====================================================

The shift hold misses are constraint faults, not layout ones. In shift, ``at_mean_arrival`` finds no top register on
``scan_ph1`` to ``scan_ph3``, so the budgets of the tiles' credit and egress pins count from an ideal edge; padding
those paths in the layout broke functional setup by 1 ns, so they were left. The reset pins are false paths for hold
in functional mode but are timed for hold in shift. Both are open in the pending list.

A first set of timing checks on the older layout also found ``scan_in`` 321 ps short of a register-domain scan flop
under the one-period bound between ``clk`` and ``reg_clk``. It did not appear on the rebuilt layout. Timing
``scan_in`` against ``reg_clk`` instead was tried and withdrawn, because before stitching ``scan_in`` reaches the first
lockup latch on the core clock, and the early check of the synthesized top then failed on its cut hold. Equivalence of the top's netlist and flat timing over the hierarchy were not run.
