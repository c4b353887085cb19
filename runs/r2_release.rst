R2: release run of commit fe2e797
=================================

R2 is release 1.1's run: one ``make signoff`` in a fresh clone of commit ``fe2e797`` with an empty ``build/``
(``git clone``, ``git checkout fe2e797``, then ``make signoff``), so that every result was rebuilt from
committed files: synthesis of both levels, the tile and the top to GDS, the sign-off command on each level and
power case, and the project's own checks. ``make views`` and ``make views-check`` followed in the same clone.

Release 1.1 differs from release 1.0 (commit ``fc9b4d7``, run R1) in one input of the build: the routed
repair of the top reads ``constraints/hornby_xbr_repair.sdc`` after the flow's constraints, which asks 1 ps
more setup uncertainty at the tiles' clock pins (run P12). Placement, the clock tree, the tile and every
sign-off constraint are unchanged.

It started at 00:41 UTC and ended at 02:44 UTC, after 7,363 s (2 h 3 min), with every one of its 15 steps
passing; ``make signoff`` exited 0.

Steps
-----

Steps on one line ran side by side; the figures are each step's own wall time.

=============================================== =========== =====================================================
Step                                            Time        Result
=============================================== =========== =====================================================
synthesis, both levels                          5 s         passed
tile to GDS, floorplan check                    160 s       passed, ``CHECK PASS``
top to GDS                                      1,433 s     passed
sign-off, tile: func / shift / shift cycle      1,374 s,    SIGNOFF PASS (27 passed) / SIGNOFF OPEN (25
                                                1,346 s,    passed; open: power, ir, the two 'tool:' rows) /
                                                681 s       SIGNOFF PARTIAL (``--only power,ir``, 3.4987 mW)
shift-window bound of the tile                  0 s         passed, 0.4013% against 0.6%
sign-off, top: func / shift                     3,080 s,    SIGNOFF PASS (29 passed) / SIGNOFF PASS (29 passed)
                                                3,059 s
scan shift simulation                           12 s        passed, ``SCAN PASS``, every chain of both levels
skew                                            671 s       passed
flat timing                                     1,311 s     passed, every mode and corner
utilization                                     2 s         passed, 49.6%
SLVT share                                      2 s         passed, 1.68%
IR maps                                         6 s         passed, 8 maps
=============================================== =========== =====================================================

In the clean clone the ``lock`` check has nothing to compare (the command reports that it found no locked limits beside the clone) and reads N/A; ``signoff lock`` in the working checkout passes (``LOCK PASS``, 0 of 2 locked files
missing or changed).

A CI run (``.ci/run`` with an empty ``HOME``) of the same commit in another clean clone ran beside R2's
synthesis and layout steps and passed in 416 s (11 passed, 0 failed).

Layout
------

The top's routed layout equals run P12's byte for byte (``6_final.def`` and ``6_final.v``), and everything
before the routed repair equals R1's; the tile equals R1's and T11's (its picture and IR maps are unchanged
byte for byte). P12's repair was run by hand from R1's routed database with the same margin in a constraint
file of its own; R2 rebuilt it from the committed flow.

Verdicts
--------

Excerpts of each report's last lines (``build/signoff_logs/`` in the clone)::

    SIGNOFF PASS xbr_tile-func: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN xbr_tile-shift (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen,
      macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hornby_xbr-func: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS hornby_xbr-shift: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

    hornby_xbr-func figures: synth_cells=5289 die_area_um2=1.1357e+05 cell_area_um2=4980.8 power_mw=141.29
      period_ns=0.85333 setup_slack_ns=0 hold_slack_ns=0.006323 timed_endpoints=34973
    hornby_xbr-shift figures: ... power_mw=113.75 ... setup_slack_ns=0 hold_slack_ns=0.006323
    xbr_tile-func figures: synth_cells=14562 die_area_um2=7115 cell_area_um2=3275.2 power_mw=10.535
      setup_slack_ns=0.033256 hold_slack_ns=0.004092 timed_endpoints=27356

    ir    drop/VDD 0.9981 % (at most 1.8), 6.29 mV at spine_trunk274_row0      (hornby_xbr-func)
    ir    drop/VSS 1.1449 % (at most 1.8), 7.21 mV at spine_trunk20_row0       (hornby_xbr-func)
    ir    drop/VDD 0.84048 % (at most 1.8), 5.3 mV at u_tile7                  (hornby_xbr-shift)
    ir    drop/VSS 0.90238 % (at most 1.8), 5.68 mV at u_tile3                 (hornby_xbr-shift)
    ir    drop/VSS 0.34333 % (at most 0.6), 2.16 mV at clkbuf_leaf_112_clk     (xbr_tile-func)
    levels xbr_tile: build/signoff/xbr_tile-func/report.json says PASS        (both top runs)
    mutants all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)   (hornby_xbr)

The top's slack in each mode and corner (``report.json``, both top runs alike):

====== ======================== ========================
Mode   Setup SS / TT / FF       Hold SS / TT / FF
====== ======================== ========================
func   +0.0 / +18.5 / +81.1 ps  +20.0 / +13.7 / +6.3 ps
shift  +170.9 / +512.1 / +698.4 +20.0 / +13.7 / +6.6 ps
====== ======================== ========================

The tile's shift case is open only on its two 'tool:' rows: the command stops with ``the workload's window,
1910.01 to 1911.26 ns, holds no whole cycle``. The top's levels check reads the tile's functional report,
which passed in this run on the same GDS and RTL.

The ``record`` check passed in all four runs against the rows of ``runs/signoff.csv``, which were written on
the layouts of P10 and T11: the top's figures moved by less than the 2% allowed (cell area 4,980.8 against
4,983.7 um2, functional power 141.29 against 141.32 mW, hold slack 6.3 against 7.1 ps, where a slack may
move 2% of the period).

Against R1, the top has 30,600 placed cells instead of 30,655, and 7,076 hold cells instead of 7,135; the
functional drop is 0.9981% and 1.1449% against 0.99841% and 1.1454%, and the shift window's is unchanged.

Own checks::

    PASS skew_clk: 64.7 ps over 44723 registers ..., at most 100 ps                    (SS)
    PASS skew_clk: 66.3 ps over 44723 registers ..., at most 100 ps                    (FF)
    PASS skew_scan_ph0 to ph3: 24.2 to 37.0 ps (SS), 38.9 to 45.2 ps (FF)
    PASS flat_setup: func SS WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat_hold: func SS WNS 20.0 ps; func FF WNS 6.3 ps; shift SS 20.0 ps; shift FF 6.3 ps
    PASS flat_setup: shift SS WNS 170.1 ps; func FF 82.1 ps; shift FF 697.9 ps
    PASS utilization: 49.6% of the core outside the keep-out, target 50% within 2 points
    PASS slvt_share: 1.68% (2989 of 177752 cells of hornby_xbr), at most 25%
    PASS shift_window_ir: 0.4013%, limit 0.6%
    SCAN PASS (8 chains of each level loaded and unloaded from the chain definitions)

The four maps of the top that R2 drew (``make ir-maps``) and its picture of the routed top replace those
committed from P10; the tile's four maps and its picture are equal byte for byte to those committed.

Views
-----

``make views`` ran in the same clone after the run and wrote 30 files in 44 s; its manifest names the
commit and a clean tree::

    Hornby-XBR hand-off views
    commit fe2e7970e1df57836708484d67b12d60199ccc39
    tree clean

``make views-check`` then read every view back in 313 s, each check passing::

    LEF PASS   xbr_tile: outline 54 x 131.76 um, layers M1 to M6, 1546 signal and 2 supply pins, 0 differences,
               keep-out open on every metal
    LEF PASS   hornby_xbr: outline 191.538 x 592.92 um, M8 and M9 hold only supply pins, 2595 signal and 2
               supply pins, 0 differences
    LIB PASS   xbr_tile at SS, TT and FF: 3090 port checks each, at most 0.24 ps above and 0.78 ps below the
               layout's slack
    LIB PASS   hornby_xbr at SS, TT and FF: 5160 port checks each, at most 0.94 ps above and 8.92 ps below
               the layout's slack (reg_addr[4] setup at SS); 20 checks found no path in the layout's timing
               nor in the view, and the reset pins are left out by design of the check
    EQUIV PASS both netlists equivalent to the RTL by the equivalence checker
               (scan_en held at 0; at the top scan_mode too, the tiles as black boxes compared at their pins)
    SCAN PASS  both levels, every chain loaded and unloaded from the chain definitions alone

The top's slow Liberty view states a minimum period of 874.4 ps at ``clk`` (878.1 ps in R1), and its clock
insertion from ``clk`` runs 586 to 683 ps at SS, 421 to 506 ps at TT and 312 to 406 ps at FF (the view's
shortest and longest clock tree paths at the smallest input slew).

CI
--

CI (``.ci/run`` with an empty ``HOME``, its steps in four lanes side by side) in clean clones:

============ =============================================== ============ ==================================
Commit       Beside                                          Time         Result
============ =============================================== ============ ==================================
``fe2e797``  R2's synthesis and layout steps, 4 threads      416 s        11 passed, 0 failed
``17f9cca``  nothing else                                    488 s        11 passed, 0 failed
``d9c3893``  nothing else                                    412 s        11 passed, 0 failed
============ =============================================== ============ ==================================

The spread between the runs was not looked into; both are well within the 20 minutes allowed.

Recorded figures
----------------

After the release, both top sign-off runs were repeated in the working checkout with ``--record``, on the
same layout (its DEF byte for byte R2's, its SPEF equal but for the date), with the settings of ``make
signoff``, side by side and with nothing else running (about 3,230 s each). Both ended ``SIGNOFF PASS hornby_xbr-func:
29 passed`` and ``SIGNOFF PASS hornby_xbr-shift: 29 passed``, the ``lock`` check passing against the locked
limits, and the ``record`` check N/A (``22 figures were written to runs/signoff.csv, not compared``). The
top's rows of ``runs/signoff.csv`` therefore hold R2's layout figures from the commit that records this on (cell area
4,980.81 um2, hold slack 6.323 ps, functional power 141.291 mW); the tile's rows are T11's, which R2 repeated.
