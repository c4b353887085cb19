R3: release run of commit 253f4e2
=================================

R3 is release 1.2's run: one ``make signoff`` in a fresh clone of commit ``253f4e2`` with an empty ``build/``
(``git clone``, ``git checkout 253f4e2``, then ``make signoff``), so that every result was rebuilt from
committed files: synthesis of both levels, the tile and the top to GDS, the sign-off command on each level and
power case, and the project's own checks. ``make views`` and ``make views-check`` followed in the same clone.

Release 1.2 differs from release 1.1 (commit ``fe2e797``, run R2) in the fixes of class 7 (Global-route
overflow): the tile's placement aims at 90% of the router's capacity (run T12), and at the top the strip's
boxes leave the port slices out, cells driven only from one slice join it, delay cells are padded, the spine's
nets may use M2 to M7 and the repeater columns stand off the spine's edges (run P14). The flow's constraints
give ``scan_in`` its functional budget on ``clk`` as well (P14). ``runs/signoff.csv`` holds the figures of
recorded whole runs on the same layout (P14). RTL, sign-off constraints and locked limits are unchanged.

It started at 06:54 UTC and ended at 08:50 UTC, after 6,928 s (1 h 55 min), with every one of its 15 steps
passing; ``make signoff`` exited 0.

Steps
-----

Steps on one line ran side by side; the figures are each step's own wall time.

=============================================== =========== =====================================================
Step                                            Time        Result
=============================================== =========== =====================================================
synthesis, both levels                          5 s         passed
tile to GDS, floorplan check                    140 s       passed, ``CHECK PASS``
top to GDS                                      613 s       passed
sign-off, tile: func / shift / shift cycle      1,107 s,    SIGNOFF PASS (27 passed) / SIGNOFF OPEN (25
                                                1,185 s,    passed; open: power, ir, the two 'tool:' rows) /
                                                675 s       SIGNOFF PARTIAL (``--only power,ir``, 3.5008 mW)
shift-window bound of the tile                  0 s         passed, 0.3606% against 0.6%
sign-off, top: func / shift                     3,551 s,    SIGNOFF PASS (29 passed) / SIGNOFF PASS (29 passed)
                                                3,480 s
scan shift simulation                           16 s        passed, ``SCAN PASS``, every chain of both levels
skew                                            703 s       passed
flat timing                                     about       passed, every mode and corner
                                                1,300 s
utilization                                     -           passed, 49.3%
SLVT share                                      -           passed, 1.65%
IR maps                                         10 s        passed, 8 maps
=============================================== =========== =====================================================

The log of the flat timing, utilization and SLVT steps was not read for their own times.

In the clean clone the ``lock`` check has nothing to compare (the command reports that it found no locked limits beside the clone) and reads N/A; ``signoff lock`` in the working checkout passes (``LOCK PASS``).

A CI run (``.ci/run`` with an empty ``HOME``) of the same commit in another clean clone ran beside R3's
synthesis and layout steps and passed in 421 s (11 passed, 0 failed).

Layout
------

Both levels' ``6_final.def`` and the top's ``6_final.v`` equal, byte for byte, those built in the clean clone
of runs T12 and P14 (commit ``5b06f36``, whose flow inputs are the release commit's). Global routing of the top
kept zero overflow at the placed stage, after the tree and after its repair (tightest area 85%); the tile's
first global route overflowed one edge by one track, and the route after its repair none. Every detailed
route and ECO route ended with 0 violations.

Verdicts
--------

Excerpts of each report's last lines (``build/signoff_logs/`` in the clone) and of its items in ``report.json``::

    SIGNOFF PASS xbr_tile-func: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN xbr_tile-shift (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen,
      macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hornby_xbr-func: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS hornby_xbr-shift: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

    hornby_xbr-func figures: synth_cells=5289 die_area_um2=1.1357e+05 cell_area_um2=4758.4 power_mw=132.27
      period_ns=0.85333 setup_slack_ns=0 hold_slack_ns=0.004822 timed_endpoints=34973
    hornby_xbr-shift figures: ... power_mw=113.66 ... setup_slack_ns=0 hold_slack_ns=0.004822
    xbr_tile-func figures: synth_cells=14562 die_area_um2=7115 cell_area_um2=3255.5 power_mw=10.505
      setup_slack_ns=0.049107 hold_slack_ns=0.001929 timed_endpoints=27356

    ir    drop/VDD 0.76714 % (at most 1.8), 4.83 mV at clkbuf_leaf_45__02575_     (hornby_xbr-func)
    ir    drop/VSS 0.82635 % (at most 1.8), 5.21 mV at late_clock_pad3731        (hornby_xbr-func)
    ir    drop/VDD 0.84079 % (at most 1.8), 5.3 mV at u_tile7                    (hornby_xbr-shift)
    ir    drop/VSS 0.90286 % (at most 1.8), 5.69 mV at u_tile3                   (hornby_xbr-shift)
    ir    drop/VDD 0.29635 % (at most 0.6), 1.87 mV at clkbuf_4_18__f_clk        (xbr_tile-func)
    levels  1 of 1 items passed; record  24 of 24 items passed                 (hornby_xbr-func)
    mutants 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)  (hornby_xbr)

Every figure of the four reports equals that of the recorded runs of P14 on the same layout, but for the
simulation's run time.

The top's slack in each mode and corner (``report.json``, both top runs alike):

====== ======================== ========================
Mode   Setup SS / TT / FF       Hold SS / TT / FF
====== ======================== ========================
func   +0.0 / +44.7 / +112.8 ps +29.7 / +16.5 / +4.8 ps
shift  +311.8 / +592.2 / +726.3 +29.7 / +16.5 / +5.9 ps
====== ======================== ========================

The tile's worst setup at SS is +49.1 ps and its worst hold at FF +1.9 ps (``crd_return[2]``); shift-mode
setup at SS +134.2 ps. The tile's shift case is open only on its two 'tool:' rows, as in R2.

Own checks::

    PASS skew_clk: 63.1 ps over 44723 registers ..., at most 100 ps                    (SS)
    PASS skew_clk: 59.6 ps over 44723 registers ..., at most 100 ps                    (FF)
    PASS skew_scan_ph0 to ph3: 26.2 to 33.9 ps (SS), 31.4 to 46.3 ps (FF)
    PASS flat_setup: func SS WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat_hold: func SS WNS 24.5 ps; func FF WNS 5.7 ps; shift SS 24.5 ps; shift FF 5.7 ps
    PASS flat_setup: shift SS WNS 311.1 ps; func FF 113.5 ps; shift FF 727.1 ps
    PASS utilization: 49.3% of the core outside the keep-out, target 50% within 2 points
    PASS slvt_share: 1.65% (2869 of 173995 cells of hornby_xbr), at most 25%
    PASS shift_window_ir: 0.3606%, limit 0.6%
    SCAN PASS (8 chains of each level loaded and unloaded from the chain definitions)

R3's picture of the routed top and of the routed tile and its eight IR maps (``make ir-maps``) replace those
committed from R2.

Views
-----

``make views`` ran in the same clone after the run and wrote 29 files in 53 s; its manifest names the
commit and a clean tree::

    Hornby-XBR hand-off views
    commit 253f4e27f7247272a7ea877f40b3e59adf8a601a
    tree clean

``make views-check`` then read every view back in 284 s, each check passing (``views: every read-back check
passed``)::

    LEF PASS   xbr_tile: outline 54 x 131.76 um, layers M1 to M6, 1546 signal and 2 supply pins, 0 differences,
               keep-out open on every metal
    LEF PASS   hornby_xbr: outline 191.538 x 592.92 um, M8 and M9 hold only supply pins, 2595 signal and 2
               supply pins, 0 differences
    LIB PASS   xbr_tile at SS, TT and FF: 3090 port checks each, at most 0.31 ps above and 0.71 ps below the
               layout's slack
    LIB PASS   hornby_xbr at SS, TT and FF: 5160 port checks each, at most 0.88 ps above and 10.23 ps below
               the layout's slack (req_valid[26] hold at SS); 20 checks found no path in the layout's timing
               nor in the view
    EQUIV PASS both netlists equivalent to the RTL by the equivalence checker
               (scan_en held at 0; at the top scan_mode too)
    SCAN PASS  both levels, every chain loaded and unloaded from the chain definitions alone

The top's slow Liberty view states a minimum period of 847.9 ps at ``clk`` (874.4 ps in R2), and its clock
insertion from ``clk`` runs 558 to 651 ps at SS, 402 to 479 ps at TT and 301 to 385 ps at FF; the tile's
175 to 215, 124 to 152 and 94 to 118 ps (each view's shortest and longest clock tree path at the smallest
input slew, read with a script outside the project).

CI
--

CI (``.ci/run`` with an empty ``HOME``, its steps in four lanes side by side) in clean clones:

============ =============================================== ============ ==================================
Commit       Beside                                          Time         Result
============ =============================================== ============ ==================================
``253f4e2``  R3's synthesis and layout steps                 421 s        11 passed, 0 failed
``2fbcad2``  nothing else                                    443 s        11 passed, 0 failed
============ =============================================== ============ ==================================
