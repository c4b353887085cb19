R1: release run of commit fc9b4d7
=================================

R1 is release 1.0's run: one ``make signoff`` in a fresh clone of commit ``fc9b4d7`` with an empty ``build/``
(``git clone``, then ``make signoff``), on a machine whose build cache was empty, so that every result was
rebuilt from committed files: synthesis of both levels, the tile and the top to GDS, the sign-off command on
each level and power case, and the project's own checks. ``make views`` and ``make views-check`` followed in
the same clone.

It started at 18:46 UTC and ended at 21:09 UTC, after 8,552 s (2 h 22 min), with one failed step of 15:
flat timing, the listed miss of run P10. The make target therefore exits with an error.

Steps
-----

Steps on one line ran side by side; the figures are each step's own wall time.

=============================================== =========== =====================================================
Step                                            Time        Result
=============================================== =========== =====================================================
synthesis, both levels                          7 s         passed
tile to GDS, floorplan check                    137 s       passed, ``CHECK PASS``
top to GDS                                      1,635 s     passed
sign-off, tile: func / shift / shift cycle      1,415 s,    SIGNOFF PASS (27 passed) / SIGNOFF OPEN (25
                                                1,335 s,    passed; open: power, ir, the two 'tool:' rows) /
                                                666 s       SIGNOFF PARTIAL (``--only power,ir``, 3.4987 mW)
shift-window bound of the tile                  0 s         passed, 0.4013% against 0.6%
sign-off, top: func / shift                     3,826 s,    SIGNOFF PASS (29 passed) / SIGNOFF PASS (29 passed)
                                                3,777 s
scan shift simulation                           15 s        passed, ``SCAN PASS``, every chain of both levels
skew                                            760 s       passed
flat timing                                     1,531 s     FAILED: setup -0.1 ps, func SS, 1 end
utilization                                     2 s         passed, 49.6%
SLVT share                                      1 s         passed, 1.68%
IR maps                                         6 s         passed, 8 maps
=============================================== =========== =====================================================

In the clean clone the ``lock`` check has nothing to compare (the command reports that it found no locked limits beside the clone) and reads N/A;
``signoff lock`` in the working checkout passes (``LOCK PASS``, 0 of 2 locked files missing or changed).

Verdicts
--------

Excerpts of each report's last lines (``build/signoff_logs/`` in the clone)::

    SIGNOFF PASS xbr_tile-func: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN xbr_tile-shift (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen,
      macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hornby_xbr-func: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS hornby_xbr-shift: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

    hornby_xbr-func figures: synth_cells=5289 die_area_um2=1.1357e+05 cell_area_um2=4983.7 power_mw=141.32
      period_ns=0.85333 setup_slack_ns=0 hold_slack_ns=0.007108 timed_endpoints=34973
    hornby_xbr-shift figures: ... power_mw=113.75 ... setup_slack_ns=0 hold_slack_ns=0.007108
    xbr_tile-func figures: synth_cells=14562 die_area_um2=7115 cell_area_um2=3275.2 power_mw=10.535
      setup_slack_ns=0.033256 hold_slack_ns=0.004092 timed_endpoints=27356

    ir    drop/VDD 0.99841 % (at most 1.8), 6.29 mV at spine_trunk274_row0     (hornby_xbr-func)
    ir    drop/VSS 1.1454 % (at most 1.8), 7.22 mV at spine_trunk20_row0       (hornby_xbr-func)
    ir    drop/VDD 0.84048 % (at most 1.8), 5.3 mV at u_tile7                  (hornby_xbr-shift)
    ir    drop/VSS 0.90238 % (at most 1.8), 5.68 mV at u_tile3                 (hornby_xbr-shift)
    ir    drop/VSS 0.34333 % (at most 0.6), 2.16 mV at clkbuf_leaf_112_clk     (xbr_tile-func)
    levels xbr_tile: build/signoff/xbr_tile-func/report.json says PASS        (both top runs)
    mutants all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)   (hornby_xbr)

The tile's shift case is open only on its two 'tool:' rows: the command stops with ``the workload's window,
1910.01 to 1911.26 ns, holds no whole cycle``. The top's levels check reads the tile's functional report,
which passed in this run on the same GDS and RTL.

Every figure equals the one recorded for T11 and P10 to the digits shown, and the ``record`` check passed in
all four runs: the release rebuilt the same layouts from the committed scripts.

The eight IR maps that R1 drew (``make ir-maps``) and its pictures of the routed tile and top are equal byte for
byte to those committed in ``doc/images/`` from P10 and T11.

Own checks::

    PASS skew_clk: 64.7 ps over 44723 registers ..., at most 100 ps                    (SS)
    PASS skew_clk: 66.3 ps over 44723 registers ..., at most 100 ps                    (FF)
    PASS skew_scan_ph0 to ph3: 24.8 to 37.6 ps (SS), 38.6 to 45.7 ps (FF)
    FAIL flat_setup: func SS WNS -0.1 ps, TNS -0.1 ps, 1 failing endpoints
    PASS flat_hold: func SS WNS 21.5 ps; func FF WNS 6.3 ps; shift SS 21.5 ps; shift FF 6.3 ps
    PASS flat_setup: shift SS WNS 209.7 ps; func FF 81.1 ps; shift FF 702.2 ps
    PASS utilization: 49.6% of the core outside the keep-out, target 50% within 2 points
    PASS slvt_share: 1.68% (2995 of 177807 cells of hornby_xbr), at most 25%
    PASS shift_window_ir: 0.4013%, limit 0.6%
    SCAN PASS (8 chains of each level loaded and unloaded from the chain definitions)

Views
-----

``make views`` ran in the same clone after the run and wrote 30 files in 43 s; its manifest names the
commit and a clean tree::

    Hornby-XBR hand-off views
    commit fc9b4d7abfa7df0eeca7d576585fa86711633130
    tree clean

``make views-check`` then read every view back in 273 s, each check passing::

    LEF PASS   xbr_tile: outline 54 x 131.76 um, layers M1 to M6, 1546 signal and 2 supply pins, 0 differences,
               keep-out open on every metal
    LEF PASS   hornby_xbr: outline 191.538 x 592.92 um, M8 and M9 hold only supply pins, 2595 signal and 2
               supply pins, 0 differences
    LIB PASS   xbr_tile at SS, TT and FF: 3090 port checks each, at most 0.24 ps above and 0.78 ps below the
               layout's slack
    LIB PASS   hornby_xbr at SS, TT and FF: 5160 port checks each, at most 1.01 ps above and 8.92 ps below
               the layout's slack (reg_addr[4] setup at SS); 20 checks found no path in the layout's timing
               nor in the view, and the reset pins are left out by design of the check
    EQUIV PASS both netlists equivalent to the RTL by the equivalence checker
               (scan_en held at 0; at the top scan_mode too, the tiles as 8 boxes compared at their pins)
    SCAN PASS  both levels, every chain loaded and unloaded from the chain definitions alone

CI
--

CI (``.ci/run`` with an empty ``HOME``) ran in clean clones, each time beside one layout run:

============ =============================================== ============ ==================================
Commit       Beside                                          Time         Result
============ =============================================== ============ ==================================
``fc9b4d7``  R1's top layout, 8 threads                      985 s        11 passed, 0 failed
``b20366d``  run P12's routed repair, 4 threads              1,217 s      11 passed, 0 failed; over 20 min
``b2090c0``  run P12's routed repair, 4 threads              458 s        11 passed, 0 failed
============ =============================================== ============ ==================================

With the steps one after another CI took 16 to 20 minutes and once went past the 20 minutes allowed; every
step was 5 to 50% slower in the second run on a machine with a load average of about 3.5, and the cause of that
spread was not found. Commit ``b2090c0`` runs the steps in four lanes side by side (the two function runs,
the simulations, and synthesis with the tile's flow and the early checks), which brought CI to 458 s, set by
the top's function run (458 s).
