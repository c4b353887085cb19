R4: release run of commit 7609cb8
=================================

R4 is release 1.3's run: one ``make signoff`` in a fresh clone of commit ``7609cb8`` with an empty ``build/``
(``git clone``, ``git checkout 7609cb8``, then ``make signoff``), so that every result was rebuilt from
committed files: synthesis of both levels, the tile and the top to GDS, the sign-off command on each level and
power case, and the project's own checks. ``make views`` and ``make views-check`` followed in the same clone.

Release 1.3 differs from release 1.2 (commit ``253f4e2``, run R3) in the routed repair of the top, which pads
only ends that miss the hold margin and runs four rounds (run P15), and in the flow's per-mode timing report,
which counts port budgets as sign-off does (P15). ``runs/signoff.csv`` holds the figures of P15's recorded
whole runs of the top on the same layout; the tile's rows are those of release 1.2. RTL, sign-off
constraints, the tile's flow and locked limits are unchanged.

It started at 11:14:52 UTC and ended at 13:06:30 UTC (the time of the log's last line), after 6,698 s (1 h 52 min), with every one of its 15
steps passing: the run's summary reads ``15 passed, 0 failed``. Its exit code was not captured.

Steps
-----

Steps on one line ran side by side; the figures are each step's own wall time.

=============================================== =========== =====================================================
Step                                            Time        Result
=============================================== =========== =====================================================
synthesis, both levels                          7 s         passed
tile to GDS, floorplan check                    149 s       passed, ``CHECK PASS``
top to GDS                                      664 s       passed
sign-off, tile: func / shift / shift cycle      1,316 s,    SIGNOFF PASS (27 passed) / SIGNOFF OPEN (25
                                                1,040 s,    passed; open: power, ir, the two 'tool:' rows) /
                                                664 s       SIGNOFF PARTIAL (``--only power,ir``, 3.5008 mW)
shift-window bound of the tile                  0 s         passed, 0.3606% against 0.6%
sign-off, top: func / shift                     3,046 s,    SIGNOFF PASS (29 passed) / SIGNOFF PASS (29 passed)
                                                3,092 s
scan shift simulation                           14 s        passed, ``SCAN PASS``, every chain of both levels
skew                                            803 s       passed
flat timing                                     1,469 s     passed, every mode and corner
utilization                                     2 s         passed, 49.3%
SLVT share                                      1 s         passed, 2.17%
IR maps                                         6 s         passed, 8 maps
=============================================== =========== =====================================================

In the clean clone the ``lock`` check has nothing to compare (the command reports that it found no locked limits beside the clone) and reads N/A; ``signoff lock`` in the working checkout passes (``LOCK PASS``).

A CI run (``.ci/run`` with an empty ``HOME``) of the same commit in another clean clone ran beside R4's
synthesis and layout steps and passed in 449 s (11 passed, 0 failed).

Layout
------

The tile's ``6_final.def`` equals R3's byte for byte, and the top's ``6_final.def`` and ``6_final.v`` equal
those of run P15 (built from R3's routed top before its repair, with the release commit's repair settings).
Every detailed route and ECO route ended with 0 violations.

Verdicts
--------

Excerpts of each report's last lines (``build/signoff_logs/`` in the clone) and of its items in ``report.json``::

    SIGNOFF PASS xbr_tile-func: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN xbr_tile-shift (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen,
      macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hornby_xbr-func: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS hornby_xbr-shift: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

    hornby_xbr-func figures: synth_cells=5289 die_area_um2=1.1357e+05 cell_area_um2=4700.1 power_mw=132.78
      period_ns=0.85333 setup_slack_ns=0 hold_slack_ns=0.004802 timed_endpoints=34973
    hornby_xbr-shift figures: ... power_mw=113.86 ... setup_slack_ns=0 hold_slack_ns=0.004802
    xbr_tile-func figures: synth_cells=14562 die_area_um2=7115 cell_area_um2=3255.5 power_mw=10.505
      setup_slack_ns=0.049107 hold_slack_ns=0.001929 timed_endpoints=27356

    ir    drop/VDD 0.82095 % (at most 1.8), 5.17 mV at input321                  (hornby_xbr-func)
    ir    drop/VSS 0.83222 % (at most 1.8), 5.24 mV at late_clock_pad3731        (hornby_xbr-func)
    ir    drop/VDD 0.84079 % (at most 1.8), 5.3 mV at u_tile7                    (hornby_xbr-shift)
    ir    drop/VSS 0.90286 % (at most 1.8), 5.69 mV at u_tile3                   (hornby_xbr-shift)
    levels  xbr_tile build/signoff/xbr_tile-func/report.json says PASS          (hornby_xbr-func)
    record  0 figures not in runs/signoff.csv; 0 recorded figures not measured (hornby_xbr-func)
    mutants 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)  (hornby_xbr)

The top's slack in each mode and corner (sign-off's timing tables, both top runs alike):

====== ======================== ========================
Mode   Setup SS / TT / FF       Hold SS / TT / FF
====== ======================== ========================
func   +0.0 / +27.0 / +113.2 ps +26.3 / +14.1 / +4.8 ps
shift  +287.6 / +575.7 / +726.9 +26.3 / +14.1 / +5.2 ps
====== ======================== ========================

The top's worst hold at FF is on ``beat_data[407]`` into ``u_ingress.g_port[12]``. The tile's worst setup at
SS is +49.1 ps and its worst hold at FF +1.9 ps (``crd_return[2]``); shift-mode setup at SS +134.2 ps. The
tile's shift case is open only on its two 'tool:' rows, as in R3.

Own checks::

    PASS skew_clk: 65.0 ps over 44723 registers ..., at most 100 ps                    (SS)
    PASS skew_clk: 57.7 ps over 44723 registers ..., at most 100 ps                    (FF)
    PASS skew_scan_ph0 to ph3: 26.4 to 40.9 ps (SS), 32.1 to 46.6 ps (FF)
    PASS flat_setup: func SS WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat_hold: func SS WNS 24.5 ps; func FF WNS 5.2 ps; shift SS 24.5 ps; shift FF 5.2 ps
    PASS flat_setup: shift SS WNS 286.9 ps; func FF 113.8 ps; shift FF 727.8 ps
    PASS utilization: 49.3% of the core outside the keep-out, target 50% within 2 points
    PASS slvt_share: 2.17% (3738 of 171942 cells of hornby_xbr), at most 25%
    PASS shift_window_ir: 0.3606%, limit 0.6%
    SCAN PASS (8 chains of each level loaded and unloaded from the chain definitions)

R4's picture of the routed top and its eight IR maps (``make ir-maps``) replace those committed from R3; the
routed tile's picture is unchanged.

Views
-----

``make views`` ran in the same clone after the run and wrote its views in 55 s (30 files listed in the
manifest, which names the commit and a clean tree)::

    Hornby-XBR hand-off views
    commit 7609cb83762d87e3e3096a3d315bd67f971dff32
    tree clean

``make views-check`` then read every view back in 245 s, each check passing (``views: every read-back check
passed``)::

    LEF PASS   xbr_tile and hornby_xbr (2597 pins and 13 obstructed layers at the top)
    LIB PASS   xbr_tile at SS, TT and FF: 3090 port checks each, at most 0.31 ps above and 0.71 ps below the
               layout's slack
    LIB PASS   hornby_xbr at SS, TT and FF: 5160 port checks each, at most 0.82 ps above and 10.24 ps below
               the layout's slack (req_valid[26] hold at SS); 20 checks found no path in the layout's timing
               nor in the view
    EQUIV PASS both netlists equivalent to the RTL by the equivalence checker
               (scan_en held at 0; at the top scan_mode too)
    SCAN PASS  both levels, every chain loaded and unloaded from the chain definitions alone

The top's slow Liberty view states a minimum period of 852.2 ps at ``clk`` (847.9 ps in R3), and its clock
insertion from ``clk`` runs 560 to 663 ps at SS, 403 to 480 ps at TT and 301 to 385 ps at FF; the tile's
175 to 215, 124 to 152 and 94 to 118 ps, as in R3 (each view's shortest and longest clock tree path at the
smallest input slew, read with a script outside the project).

CI
--

CI (``.ci/run`` with an empty ``HOME``, its steps in four lanes side by side) in clean clones:

============ =============================================== ============ ==================================
Commit       Beside                                          Time         Result
============ =============================================== ============ ==================================
``7609cb8``  R4's synthesis and layout steps                 449 s        11 passed, 0 failed
``46888ee``  nothing else                                    426 s        11 passed, 0 failed
============ =============================================== ============ ==================================

