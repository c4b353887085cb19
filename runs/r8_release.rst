R8: release run of commit b1a0943
=================================

R8 is release 1.7's run: one ``make signoff`` in a fresh clone of commit ``b1a0943`` with an empty ``build/``
(``git clone``, then ``make signoff``), so that every result was rebuilt from committed files. ``make views``,
``make views-check`` and ``make views-min-period`` followed in the same clone at commit ``7c7728c``, which
changes documents, one comment of the bench and the scripts of the hand-off views only.

Release 1.7 differs from release 1.6 (commit ``944cf24``, run R7) in the register block, which now stops
error-register transfers at the ``rst_n`` pin (run P19), in the bench's new run ``error_reset``, in two new
steps of ``make signoff`` (the final top's floorplan and scan-chain check with its bad case, and the
four-state run after reset) and in the hand-off SDC views. ``runs/signoff.csv`` holds P19's figures for the
top; the tile and the locked limits are unchanged.

It started at 12:09:18 UTC and ended at 13:33:12 UTC, after 5,034 s (1 h 24 min), with every one of its 18
steps passing and exit code 0 (``18 passed, 0 failed``). CI in another clean clone ran beside its tile and
top layout steps.

Steps
-----

Steps on one line ran side by side; the figures are each step's own wall time.

=============================================== =========== =====================================================
Step                                            Time        Result
=============================================== =========== =====================================================
synthesis, both levels                          4 s         passed
tile to GDS, floorplan check                    141 s       passed, ``CHECK PASS``
top to GDS                                      501 s       passed
top floorplan and scan check, final DEF         5 s         passed, ``check: top floorplan PASS``
the same check on a broken floorplan            0 s         passed: the check failed it with all 15 faults
sign-off, tile: func / shift / shift cycle      942 s,      SIGNOFF PASS (27 passed) / SIGNOFF OPEN (25
                                                860 s,      passed; open: power, ir, the two 'tool:' rows) /
                                                657 s       SIGNOFF PARTIAL (``--only power,ir``, 3.501 mW)
shift-window bound of the tile                  0 s         passed, 0.3606% against 0.6%
sign-off, top: func / shift                     2,317 s,    SIGNOFF PASS (29 passed) / SIGNOFF PASS (29 passed)
                                                2,297 s
scan shift simulation                           13 s        passed, ``SCAN PASS``, every chain of both levels
four-state run after reset                      0 s         passed, ``XCHECK PASS``
skew                                            570 s       passed
flat timing                                     1,124 s     passed, every mode and corner
utilization                                     2 s         passed, 49.3%
SLVT share                                      2 s         passed, 2.43%
IR maps                                         5 s         passed, 8 maps
=============================================== =========== =====================================================

The step timer counts whole seconds, so the two checks that read only text files show 0 s. R8 took 42 min
less than R7: the top's two sign-off runs took 2,317 and 2,297 s against 3,441 and 3,418 s, the tile's
layout step 141 s against 278 s, and flat timing 1,124 s against 1,798 s, on a machine set up afresh for this
session. The causes were not traced.

In the clean clone the ``lock`` check has nothing to compare and reads N/A; ``signoff lock`` in the working
checkout passes.

Layout and figures
------------------

The tile's and the top's ``6_final.def`` and ``6_final.v`` equal those of P19's trial byte for byte, and the
``record`` check passes on the figures that P19 recorded::

    SIGNOFF PASS xbr_tile-func: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN xbr_tile-shift (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen,
      macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hornby_xbr-func: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS hornby_xbr-shift: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's shift run was the 'tool:' rows' retry with the command's version 1.6d, and stopped as before::

    power  error run: the workload's window, 1910.01 to 1911.26 ns, holds no whole cycle
    ir     error run: the workload's window, 1910.01 to 1911.26 ns, holds no whole cycle

The top's floorplan and scan check on the final DEF::

    check: die 191.538 x 592.920 um, 2595 pins
    check: west channel 0-1 is 4.368 um
    check: west channel 1-2 is 4.176 um
    check: west channel 2-3 is 4.368 um
    check: spine is 74.898 um wide
    check: pins by edge east 560, south 1475, west 560
    check: MAX_ROUTING_LAYER is M7
    check: supply on M8, M9
    check: 8 chains, top segments of 267 to 268 flops
    check: top floorplan PASS

The figures of both levels equal P19's; the table in P19's record sets them beside R7's. The project's
checks::

    PASS skew_clk: 58.8 ps (SS), 51.6 ps (FF) over 44723 registers, at most 100 ps
    PASS skew_scan_ph0 to ph3: 26.3 to 36.7 ps (SS), 32.6 to 42.9 ps (FF)
    PASS flat_setup: func SS WNS 0.0 ps; func FF 117.3 ps; shift SS 297.9 ps; shift FF 726.1 ps
    PASS flat_hold: func SS WNS 13.6 ps; func FF 5.2 ps; shift SS 13.6 ps; shift FF 5.2 ps
    SCAN PASS (both levels)
    XCHECK PASS
    PASS utilization: 49.3% of the core outside the keep-out, target 50% within 2 points
    PASS slvt_share: 2.43% (4167 of 171426 cells of hornby_xbr), at most 25%
    PASS shift_window_ir: 0.3606%, limit 0.6%

The eight IR maps and both routed pictures were drawn again from R8 and replace R7's in ``doc/images/``.

Views
-----

``make views`` wrote the hand-off views in 367 s, the manifest naming commit ``7c7728c`` and a clean tree.
``make views-check`` then read every view back in 437 s, each check passing (``views: every read-back check
passed``)::

    LEF PASS   xbr_tile and hornby_xbr
    LIB PASS   xbr_tile at SS, TT and FF: 3090 port checks each, at most 0.31 ps above and 0.71 ps below the
               layout's slack
    LIB PASS   hornby_xbr at SS, TT and FF: 5160 port checks each, at most 1.09 ps above (beat_last[9] hold
               at SS) and 0.99 ps below (egr_data[347] setup at SS) the layout's slack, within the band of
               5 ps on either side; 20 checks found no path in the layout's timing nor in the view
    SDC PASS   both levels, func and shift, at SS, TT and FF (12 files): no source line, every port with its
               budget, every port delay equal to sign-off's; the top's reference pins are sign-off's, the
               tile's lie 0.43, 0.14 and 0.47 ps from sign-off's at SS, TT and FF
    EQUIV PASS both netlists equivalent to the RTL by the equivalence checker
               (scan_en held at 0; at the top scan_mode too)
    SCAN PASS  both levels, every chain loaded and unloaded from the chain definitions alone

``make views-check-sdc-bad`` then saw the constraint check fail the unresolved project file (a source line
and a call of ``at_mean_arrival``) and a resolved file with the reference moved to the clock root and the
credit budgets taken out.

``make views-min-period`` (24 s)::

    min_period: xbr_tile slow view 813.60 ps, layout's register paths 813.60 ps (TT 567.91 and 567.89 ps,
      FF 439.36 and 439.36 ps); insertion in the view 175.1 to 214.7 ps (TT 124.1 to 152.2, FF 94.2 to 117.9)
    min_period: hornby_xbr slow view 868.63 ps, layout's register paths 841.46 ps, with port paths at their
      budgets 851.01 ps; a view written with the paths through its 88 lockup latches cut 835.76 ps;
      insertion in the view 579.6 to 668.0 ps
    min_period: hornby_xbr typical view 627.42 ps, layout's register paths 617.30 ps, latches cut 617.45 ps,
      insertion 416.8 to 484.9 ps
    min_period: hornby_xbr fast view 511.60 ps, layout's register paths 511.47 ps, latches cut 511.60 ps,
      insertion 310.2 to 388.3 ps

On R8's top the paths out of the chains' lockup latches set the slow and typical views' figure again, as on
R4 to R6's layouts (run V1): the slow view states 868.6 ps, above the 853.3 ps core period, where the
layout's register paths need 841.5 ps and the view with those paths cut states 835.8 ps. Those latches
carry only scan data, which functional mode does not capture. The view's insertion delay rose by about
25 ps at SS against R7's (579.6 to 668.0 against 554.0 to 644.4 ps), as the sign-off command's mean ``clk``
arrival did (638.5 against 613.5 ps), which the delay pad at the root of the top's trees in P19's routed
repair accounts for (P19's record). Why the latch paths set the figure on R8 and not on R7 was not traced.

Flow timing against sign-off
----------------------------

After the views, ``make -f flow/top.mk flow-top-mode-timing`` (35 s) and ``flow-top-compare`` ran in the same
clone on R8's top and its functional sign-off run. The two timers name the same worst end in all 12 cases
of mode, corner and check, within 4.1 ps:

====== ====== ======= =========== ===========
Mode   Corner Check   Flow        Sign-off
====== ====== ======= =========== ===========
func   SS     setup   +0.0 ps     +0.0 ps
func   SS     hold    +13.6 ps    +13.6 ps
func   TT     setup   +37.6 ps    +41.7 ps
func   TT     hold    +9.5 ps     +9.5 ps
func   FF     setup   +113.9 ps   +116.7 ps
func   FF     hold    +5.0 ps     +4.7 ps
shift  SS     setup   +300.5 ps   +298.6 ps
shift  SS     hold    +13.6 ps    +13.6 ps
shift  TT     setup   +592.0 ps   +589.7 ps
shift  TT     hold    +9.5 ps     +9.5 ps
shift  FF     setup   +725.3 ps   +725.2 ps
shift  FF     hold    +5.2 ps     +5.2 ps
====== ====== ======= =========== ===========

As on R7, ``reg_ack`` in ``shift`` is the one end within 100 ps of the worst hold that parts by more than
5 ps (79.0, 51.2 and 36.2 ps at SS, TT and FF). The estimate of ``flow/scripts/top_hold_cells.py``: of the
2,980 hold cells, 81 could come out at a 5 ps margin and 51 at 10 ps (176 and 88 on R7's layout); none
lies on no path timed for hold.

CI
--

CI (``.ci/run`` with an empty ``HOME``, its steps in four lanes side by side) in a clean clone:

============ =============================================== ============ ==================================
Commit       Beside                                          Time         Result
============ =============================================== ============ ==================================
``b1a0943``  R8's tile and top layout steps                  409 s        11 passed, 0 failed
``cfccd8c``  the constraint check's bad cases                421 s        11 passed, 0 failed
============ =============================================== ============ ==================================
