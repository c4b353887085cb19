R7: release run of commit 944cf24
=================================

R7 is release 1.6's run: one ``make signoff`` in a fresh clone of commit ``944cf24`` with an empty ``build/``
(``git clone``, ``git checkout 944cf24``, then ``make signoff``), so that every result was rebuilt from
committed files. ``make views``, ``make views-check`` and ``make views-min-period`` followed in the same clone.

Release 1.6 differs from release 1.5 (commit ``160f346``, run R6) in the tile's flow: after the detailed
route the tile is extracted as sign-off extracts it, the register that its port budgets count from is chosen
again on those wires, and the ends that then miss the 5 ps hold margin are repaired (run T14). The top is
rebuilt on that tile by the same flow as in release 1.5, and ``runs/signoff.csv`` holds T14's figures. RTL,
sign-off constraints and locked limits are unchanged.

It started at 23:57:09 UTC and ended at 02:03:29 UTC (the time of the log's last line), after 7,580 s
(2 h 6 min), with every one of its 15 steps passing and exit code 0 (``15 passed, 0 failed``). CI in another
clean clone ran beside its tile and top layout steps.

Steps
-----

Steps on one line ran side by side; the figures are each step's own wall time.

=============================================== =========== =====================================================
Step                                            Time        Result
=============================================== =========== =====================================================
synthesis, both levels                          12 s        passed
tile to GDS, floorplan check                    278 s       passed, ``CHECK PASS``
top to GDS                                      659 s       passed
sign-off, tile: func / shift / shift cycle      1,392 s,    SIGNOFF PASS (27 passed) / SIGNOFF OPEN (25
                                                1,326 s,    passed; open: power, ir, the two 'tool:' rows) /
                                                813 s       SIGNOFF PARTIAL (``--only power,ir``, 3.501 mW)
shift-window bound of the tile                  0 s         passed, 0.3606% against 0.6%
sign-off, top: func / shift                     3,441 s,    SIGNOFF PASS (29 passed) / SIGNOFF PASS (29 passed)
                                                3,418 s
scan shift simulation                           14 s        passed, ``SCAN PASS``, every chain of both levels
skew                                            862 s       passed
flat timing                                     1,798 s     passed, every mode and corner
utilization                                     2 s         passed, 49.3%
SLVT share                                      2 s         passed, 2.58%
IR maps                                         6 s         passed, 8 maps
=============================================== =========== =====================================================

The tile's layout step took 278 s against R6's 145 s: it holds the new routed repair (about 20 s) and ran
beside CI's first lanes.

In the clean clone the ``lock`` check has nothing to compare and reads N/A; ``signoff lock`` in the working
checkout passes.

Layout and figures
------------------

The tile's and the top's ``6_final.def`` and ``6_final.v`` equal those of T14's trial byte for byte, and the
``record`` check passes on the figures that T14 recorded::

    SIGNOFF PASS xbr_tile-func: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN xbr_tile-shift (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen,
      macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hornby_xbr-func: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS hornby_xbr-shift: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's shift run was the 'tool:' rows' retry with the command's version 1.6d, and stopped as before::

    power  error the workload's window, 1910.01 to 1911.26 ns, holds no whole cycle
    ir     error the workload's window, 1910.01 to 1911.26 ns, holds no whole cycle

============================== ===================== =====================
Figure                         R6 (release 1.5)      R7 (release 1.6)
============================== ===================== =====================
Tile, worst hold FF            +1.9 ps               +4.2 ps
                               (``crd_return[2]``)   (``crd_return[2]``)
Tile, setup SS / shift SS      +49.1 / +134.2 ps     the same
Tile, cell area                3,255.52 um2          3,255.55 um2
Hold cells of the top          3,138                 3,087
Cells of the top's own         25,820                25,626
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
Mean ``clk`` arrival, SS / TT  617.5 / 442.1 /       613.5 / 438.0 /
/ FF                           343.3 ps              339.1 ps
============================== ===================== =====================

(Cells of the top's own are the DEF's components less fill, tap and decap cells and the eight tiles; hold
cells those that the repairs name ``hold``. The setup figures at SS and TT in ``func`` are lockup latches that
borrow, run V1; the worst edge-triggered end is read from the slack table of sign-off's SS session.)

``make tile-hold-reference`` on R7's tile (8 s) gives T14's one-round figures: +5.23 ps in the flow's final
timing, +4.22 ps in sign-off's, +4.72 ps in sign-off's with the flow's register.

The project's checks::

    PASS skew_clk: 62.1 ps (SS), 55.1 ps (FF) over 44723 registers, at most 100 ps
    PASS skew_scan_ph0 to ph3: 23.8 to 38.4 ps (SS), 30.2 to 41.9 ps (FF)
    PASS flat_setup: func SS WNS 0.0 ps; func FF 107.4 ps; shift SS 300.5 ps; shift FF 735.1 ps
    PASS flat_hold: func SS WNS 13.4 ps; func FF 5.2 ps; shift SS 13.4 ps; shift FF 5.2 ps
    SCAN PASS (both levels)
    PASS utilization: 49.3% of the core outside the keep-out, target 50% within 2 points
    PASS slvt_share: 2.58% (4424 of 171482 cells of hornby_xbr), at most 25%
    PASS shift_window_ir: 0.3606%, limit 0.6%

The SLVT share rose from 2.17% (3,722 cells) to 2.58% (4,424 cells). The global-route stage's swap of failing
paths' cells to SLVT took 386 cells where R6's took 326, so most of the rise comes from other stages of the
rebuilt top; they were not traced.

The eight IR maps and both routed pictures were drawn again from R7 and replace R6's in ``doc/images/``.

Views
-----

``make views`` wrote the hand-off views in 57 s, the manifest naming commit ``944cf24`` and a clean tree.
``make views-check`` then read every view back in 403 s, each check passing (``views: every read-back check
passed``)::

    LEF PASS   xbr_tile and hornby_xbr
    LIB PASS   xbr_tile at SS, TT and FF: 3090 port checks each, at most 0.31 ps above and 0.71 ps below the
               layout's slack
    LIB PASS   hornby_xbr at SS, TT and FF: 5160 port checks each, at most 0.85 ps above (beat_valid[8] hold
               at SS) and 0.84 ps below (egr_data[115] setup at SS) the layout's slack, within the band of
               5 ps on either side; 20 checks found no path in the layout's timing nor in the view
    EQUIV PASS both netlists equivalent to the RTL by the equivalence checker
               (scan_en held at 0; at the top scan_mode too)
    SCAN PASS  both levels, every chain loaded and unloaded from the chain definitions alone

``make views-min-period`` (41 s)::

    min_period: xbr_tile slow view 813.60 ps, layout's register paths 813.60 ps (TT 567.91 and 567.89 ps,
      FF 439.36 and 439.36 ps); insertion in the view 175.1 to 214.7 ps (TT 124.1 to 152.2, FF 94.2 to 117.9)
    min_period: hornby_xbr slow view 842.21 ps, layout's register paths 841.99 ps, with port paths at their
      budgets 852.76 ps; a view written with the paths through its 88 lockup latches cut 842.21 ps;
      insertion in the view 554.0 to 644.4 ps
    min_period: hornby_xbr typical view 605.49 ps, layout's register paths 605.34 ps, latches cut 605.49 ps,
      insertion 391.8 to 470.4 ps
    min_period: hornby_xbr fast view 504.93 ps, layout's register paths 504.80 ps, latches cut 504.93 ps,
      insertion 290.7 to 378.0 ps

On R7's layout the top's views state its register paths' period within 0.22 ps: the lockup-latch paths,
which set the figure at SS and TT on R4 to R6 (run V1), no longer do, and the register paths need 12.5 ps
more at SS than on R6's layout (842.0 against 829.5 ps). Which paths set the register figure was not traced.
The tile's views equal its layout's register paths, as before.

Flow timing against sign-off
----------------------------

After the release run, ``make -f flow/top.mk flow-top-mode-timing`` (57 s) and ``flow-top-compare`` (3 s) ran in
the same clone on R7's top and its functional sign-off run. The two timers name the same worst end in 11 of the
12 cases of mode, corner and check, and in the twelfth (``func`` hold at FF) the flow's worst reads +5.2 ps in
both and sign-off's +5.1 ps in sign-off against +5.5 ps in the flow:

====== ====== ======= =========== =========== ===================================================
Mode   Corner Check   Flow        Sign-off    Ends within 100 ps of either worst: over 5 ps apart
====== ====== ======= =========== =========== ===================================================
func   SS     setup   +0.0 ps     +0.0 ps     41 of 258, largest 8.7 ps (lockup latch)
func   SS     hold    +13.4 ps    +13.4 ps    0 of 4,054
func   TT     setup   +34.9 ps    +38.8 ps    3 of 46, largest 5.2 ps (lockup latch)
func   TT     hold    +9.0 ps     +9.0 ps     0 of 5,389
func   FF     setup   +104.2 ps   +106.8 ps   0 of 60
func   FF     hold    +5.2 ps     +5.1 ps     0 of 6,832
shift  SS     setup   +300.9 ps   +301.2 ps   0 of 2
shift  SS     hold    +13.4 ps    +13.4 ps    1 of 4,143, ``reg_ack`` 78.5 ps
shift  TT     setup   +585.1 ps   +584.6 ps   0 of 21
shift  TT     hold    +9.0 ps     +9.0 ps     1 of 5,372, ``reg_ack`` 50.3 ps
shift  FF     setup   +734.1 ps   +734.0 ps   0 of 381
shift  FF     hold    +5.2 ps     +5.2 ps     1 of 6,111, ``reg_ack`` 35.8 ps
====== ====== ======= =========== =========== ===================================================

``reg_ack`` in ``shift`` is the input-to-output path of a generated phase that P15 explained. The estimate of
``flow/scripts/top_hold_cells.py`` on R7's layout: of the 3,087 hold cells, 176 could come out at a 5 ps
margin and 88 at 10 ps (391 at 5 ps on R4's layout, run P16); none lies on no path timed for hold.

CI
--

CI (``.ci/run`` with an empty ``HOME``, its steps in four lanes side by side) in a clean clone:

============ =============================================== ============ ==================================
Commit       Beside                                          Time         Result
============ =============================================== ============ ==================================
``944cf24``  R7's tile and top layout steps                  498 s        11 passed, 0 failed
``9055f5f``  R7's flow timing report                         472 s        11 passed, 0 failed
============ =============================================== ============ ==================================
