R6: release run of commit 160f346
=================================

R6 is release 1.5's run: one ``make signoff`` in a fresh clone of commit ``160f346`` with an empty ``build/``
(``git clone``, ``git checkout 160f346``, then ``make signoff``), so that every result was rebuilt from
committed files. ``make views``, ``make views-check`` and ``make views-min-period`` followed in the same clone.

Release 1.5 differs from release 1.4 (commit ``4273861``, run R5) in the top's layout alone: the repairs after
the clock tree and on the global route pad only the ends that miss the hold margin (``TOP_TREE_REPAIR_ARGS``
in ``tools/tools.mk``, run P18), and ``runs/signoff.csv`` holds P18's figures. RTL, the tile's flow, sign-off
constraints and locked limits are unchanged.

It started at 18:33:23 UTC and ended at 20:42:25 UTC (the time of the log's last line), after 7,742 s
(2 h 9 min), with every one of its 15 steps passing and exit code 0 (``15 passed, 0 failed``). CI in another
clean clone ran beside its top layout step. The top's sign-off steps took 565 s longer than R5's (3,865 s
against 3,300 s in the functional case) with no other run beside them; the cause was not looked into.

Steps
-----

Steps on one line ran side by side; the figures are each step's own wall time.

=============================================== =========== =====================================================
Step                                            Time        Result
=============================================== =========== =====================================================
synthesis, both levels                          6 s         passed
tile to GDS, floorplan check                    145 s       passed, ``CHECK PASS``
top to GDS                                      647 s       passed
sign-off, tile: func / shift / shift cycle      1,380 s,    SIGNOFF PASS (27 passed) / SIGNOFF OPEN (25
                                                1,329 s,    passed; open: power, ir, the two 'tool:' rows) /
                                                700 s       SIGNOFF PARTIAL (``--only power,ir``, 3.501 mW)
shift-window bound of the tile                  0 s         passed, 0.3606% against 0.6%
sign-off, top: func / shift                     3,865 s,    SIGNOFF PASS (29 passed) / SIGNOFF PASS (29 passed)
                                                3,859 s
scan shift simulation                           13 s        passed, ``SCAN PASS``, every chain of both levels
skew                                            703 s       passed
flat timing                                     1,698 s     passed, every mode and corner
utilization                                     2 s         passed, 49.3%
SLVT share                                      1 s         passed, 2.17%
IR maps                                         5 s         passed, 8 maps
=============================================== =========== =====================================================

In the clean clone the ``lock`` check has nothing to compare and reads N/A; ``signoff lock`` in the working
checkout passes.

Layout and figures
------------------

The top's ``6_final.def`` and ``6_final.v`` equal those of P18's trial byte for byte, and its merged GDS equals
P18's in all 10,681,020 records once the dates of its library and cell headers are left out. The tile's DEF
equals R5's byte for byte, and its GDS R5's but for those dates. Every item of both top sign-off reports (checks,
texts and figures, timing of the run aside) equals P18's recorded runs, and the ``record`` check passes on the
figures that P18 recorded::

    SIGNOFF PASS xbr_tile-func: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN xbr_tile-shift (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen,
      macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hornby_xbr-func: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS hornby_xbr-shift: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's shift run was the 'tool:' rows' retry with the command's version 1.6d, and stopped as before::

    power  error the workload's window, 1910.01 to 1911.26 ns, holds no whole cycle
    ir     error the workload's window, 1910.01 to 1911.26 ns, holds no whole cycle

============================== ===================== =====================
Top figure                     R5 (release 1.4)      R6 (release 1.5)
============================== ===================== =====================
Hold cells                     3,362                 3,138
Cells of the top's own         26,086                25,820
Cell area                      4,700.1 um2           4,672.2 um2
Power, functional              132.78 mW             132.64 mW
Power, shift window            113.86 mW             113.85 mW
Leakage, functional            0.875 mW              0.867 mW
Static IR, functional          0.821% VDD, 0.832%    0.815% VDD, 0.839%
                               VSS                   VSS
Static IR, shift window        0.841% VDD, 0.903%    the same
                               VSS
Wire length                    1,308,170 um          1,307,890 um
Setup, SS / TT / FF (func)     +0.0 / +27.0 /        +0.0 / +45.1 /
                               +113.2 ps             +111.1 ps
Worst edge-triggered setup, SS +1.7 ps,              +2.2 ps,
(func)                         ``crd_return[29]``    ``crd_return[26]``
                               into ``u_tile7``      into ``u_tile6``
Hold, SS / TT / FF (func)      +26.3 / +14.1 /       +27.9 / +14.4 /
                               +4.8 ps               +4.4 ps
Setup, SS (shift)              +287.6 ps             +287.5 ps
Hold, FF (shift)               +5.2 ps               +5.1 ps
============================== ===================== =====================

(Cells of the top's own are the DEF's components less fill, tap and decap cells and the eight tiles; hold
cells those that the repairs name ``hold``. The setup figures at SS and TT in ``func`` are lockup latches that
borrow, run V1; the worst edge-triggered end is read from the slack table of sign-off's SS session.)

The project's checks::

    PASS skew_clk: 65.1 ps (SS), 57.5 ps (FF) over 44723 registers, at most 100 ps
    PASS skew_scan_ph0 to ph3: 25.1 to 36.6 ps (SS), 39.5 to 47.9 ps (FF)
    PASS flat_setup: func SS WNS 0.0 ps; func FF 111.7 ps; shift SS 286.8 ps; shift FF 738.2 ps
    PASS flat_hold: func SS WNS 24.5 ps; func FF 5.1 ps; shift SS 24.5 ps; shift FF 5.1 ps
    SCAN PASS (both levels)
    PASS utilization: 49.3% of the core outside the keep-out, target 50% within 2 points
    PASS slvt_share: 2.17% (3722 of 171676 cells of hornby_xbr), at most 25%
    PASS shift_window_ir: 0.3606%, limit 0.6%

The top's four IR maps and the picture of the routed top were drawn again from R6 and replace R5's in
``doc/images/``; the tile's four maps and picture equal R5's byte for byte.

Views
-----

``make views`` wrote 30 files in about 50 s, the manifest naming commit ``160f346`` and a clean tree. The
tile's netlist, SPEF, LEF, chain definitions and three timing views equal R5's byte for byte; the top's LEF
and SDC equal R5's, and its netlist, SPEF, GDS, chain definitions (their header's netlist hash alone) and
timing views are new. ``make views-check`` then read every view back in 315 s, each check passing
(``views: every read-back check passed``)::

    LEF PASS   xbr_tile and hornby_xbr
    LIB PASS   xbr_tile at SS, TT and FF: 3090 port checks each, at most 0.31 ps above and 0.71 ps below the
               layout's slack
    LIB PASS   hornby_xbr at SS, TT and FF: 5160 port checks each, at most 1.07 ps above (beat_valid[7] hold
               at SS) and 0.90 ps below (egr_data[629] setup at SS) the layout's slack, within the band of
               5 ps on either side; 20 checks found no path in the layout's timing nor in the view
    EQUIV PASS both netlists equivalent to the RTL by the equivalence checker
               (scan_en held at 0; at the top scan_mode too)
    SCAN PASS  both levels, every chain loaded and unloaded from the chain definitions alone

``make views-min-period`` (37 s)::

    min_period: xbr_tile slow view 813.60 ps, layout's register paths 813.60 ps (TT 567.91 and 567.89 ps,
      FF 439.36 and 439.36 ps); insertion in the view 175.1 to 214.7 ps (TT 124.1 to 152.2, FF 94.2 to 117.9)
    min_period: hornby_xbr slow view 852.25 ps, layout's register paths 829.52 ps, with port paths at their
      budgets 849.85 ps; a view written with the paths through its 88 lockup latches cut 829.74 ps;
      insertion in the view 553.6 to 657.8 ps
    min_period: hornby_xbr typical view 620.20 ps, layout's register paths 594.65 ps, latches cut 594.80 ps,
      insertion 398.3 to 472.7 ps
    min_period: hornby_xbr fast view 500.35 ps, layout's register paths 500.23 ps, latches cut 500.35 ps,
      insertion 298.7 to 379.0 ps

The top's views still state the lockup-latch paths' figure at SS and TT (run V1). The top's register paths
need 1.0 ps more at SS than on R5's layout and 18.1 ps less at TT, and its insertion delay is 5 to 7 ps
shorter. The routed repair, which balances the top's own trees against the tiles' clock pins, put 109 delay
pads where R5 has 111, one of them fewer on the ``reg_clk`` tree; which paths set the register figures at
TT was not traced.

CI
--

CI (``.ci/run`` with an empty ``HOME``, its steps in four lanes side by side) in a clean clone:

============ =============================================== ============ ==================================
Commit       Beside                                          Time         Result
============ =============================================== ============ ==================================
``160f346``  R6's top layout step                            418 s        11 passed, 0 failed
============ =============================================== ============ ==================================
