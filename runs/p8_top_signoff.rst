P8: the top's second whole sign-off run
=======================================

The grid of P6 (as in variant ``g5``) and the timing fixes of P7 were combined in one run from the floorplan
(``make flow-top TOP_VARIANT=m1 TOP_CORES=8``, about 20 minutes), whose products became ``base``, and given a whole
sign-off run with ``--record`` (``signoff run signoff/hornby_xbr.toml -j 8 --record``, about 60 minutes, most of it in the DRC check). The tile is
the signed-off tile of T8. Every check passed but slack::

    OPEN  slack        33 of 36 items passed, 485 s
        fail setup/func/SS: -0.006788 ns (at least 0), crd_return[29] to u_tile7/crd_return[1]; 8 of 15256 endpoints miss
        fail hold/func/FF: -0.019546 ns (at least 0), crd_return[14] to u_tile3/crd_return[2]; 8 of 15138 endpoints miss
        fail hold/shift/FF: -0.016283 ns (at least 0), crd_return[14] to u_tile3/crd_return[2]; 5 of 17401 endpoints miss
    PASS  ir           2 of 2 items passed, 1574 s
    PASS  clocks       16 of 16 items passed, 1201 s
    PASS  mutants      2 of 2 items passed, 2083 s
    PASS  drc          3 of 3 items passed, 3478 s
    SIGNOFF OPEN hornby_xbr-func (not signed off): 28 passed; open: slack

======================================== ============================================
Figure                                   Result
======================================== ============================================
Setup slack, func                        -6.8 ps SS, +24.1 ps TT, +88.7 ps FF
Hold slack, func                         +24.0 ps SS, +15.2 ps TT, -19.5 ps FF
Setup slack, shift                       +2.5 ps SS, +410 ps TT, +619 ps FF
Hold slack, shift                        +20.4 ps SS, +15.3 ps TT, -16.3 ps FF
Clock slew, port skew                    54.7 ps, 199 ps (bars 60 and 250)
Static drop, functional                  1.56% VDD, 1.78% VSS at 153.4 mW
Skew over the hierarchy (own check)      60.2 ps SS, 82.0 ps FF
Flat timing (own check)                  setup +0.0 / +89.8 ps func SS / FF, +1.5 / +620 ps shift;
                                         hold +24.1 / +7.0 ps func, +20.4 / +7.0 ps shift
Scan shift simulation (own check)        SCAN PASS, 8 chains of 5,627 and 5,628 flops
SLVT share (own check)                   3.55% of all cells, 22.35% of the top's own
======================================== ============================================

The DRC deck ran on 248 of the die's 1,240 windows and found no marker outside the 15 rules that stock
blocks break too (274,272 markers there, not judged). Every miss lies on the credit inputs of the far tiles, ``u_tile3`` and ``u_tile7``. Per pin, the setup slack at SS
and the hold slack at FF add up to between -5 and -15 ps on all eight pins of those tiles, so no delay on the input
path can close both: the window is set by the far tiles' clock runs, as P7 describes. The combined run came out
5 to 15 ps worse on these pins than P7's variant ``t1``, whose placement of the repeater bands was the old one.

Global routing at placement kept zero overflow in the spine, with M5 at 54%, M7 at 50%, M4 at 35%, M6 at 27% and
M3 at 8 to 18% of raw tracks in the spine's tile rows (``3_7_top_spine.log``). After the clock tree it ended with
34 tracks of overflow at the foot of the clock tree, which detailed routing cleared with no violation.

The shift power case
--------------------

``-D variant=shift -D power_mode=shift -D window=shift_window`` (``--only power,ir``) passed at the top, because the
top's busiest clock there is ``scan_clk`` with a 1.25 ns period. Its power, 3.29 mW, counts each tile only with
Liberty's power, as sign-off notes, since the tile's own window run cannot pass (T9). ``make check-shift-ir`` therefore
solves the routed top with each tile at four times its shift-cycle power (14.4 mW) and the top's cells at their
functional power (53.7 mW, far above their 3.29 mW in the window): 9.86 mV (1.57%) on VDD and 11.27 mV (1.79%) on VSS
against 1.8%. The margin is small, and the estimate is not a sign-off figure.

The extraction of the routed top ran in OpenROAD. The place-and-route tool's extraction of the same layout, with the
same rules and script, read 10% more capacitance on the median net, so it was not used.

Variant ``g6`` (P6), with M5 every 2.7 um over the spine, read 1.16% and 0.95% of drop, but its ``--only slack`` run
missed functional setup by 58 ps on ``scan_in`` paths into a core flop, so it was not taken.
