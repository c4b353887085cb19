R5: release run of commit 4273861
=================================

R5 is release 1.4's run: one ``make signoff`` in a fresh clone of commit ``4273861`` with an empty ``build/``
(``git clone``, ``git checkout 4273861``, then ``make signoff``), so that every result was rebuilt from
committed files. ``make views``, ``make views-check`` and ``make views-min-period`` followed in the same clone.

Release 1.4 differs from release 1.3 (commit ``7609cb8``, run R4) in the hand-off views and reports, not in the
layouts: the timing views, the views' minimum-period report and the flow's per-mode timing report time a
gate's inputs on one signal one by one, as sign-off does (run P16), the Liberty read-back allows 5 ps below
the layout's slack instead of 25 ps, and ``make views-min-period`` sets each view's minimum period beside its
layout's (run V1). RTL, flow settings, sign-off constraints and locked limits are unchanged.

It started at 14:04:20 UTC and ended at 16:06:10 UTC (the time of the log's last line), after 7,310 s
(2 h 2 min), with every one of its 15 steps passing and exit code 0 (``15 passed, 0 failed``). Two sign-off
timing runs of run P17 (``--only slack``, 4 threads each) ran beside its layout steps, which took 150 s longer
than R4's.

Steps
-----

Steps on one line ran side by side; the figures are each step's own wall time.

=============================================== =========== =====================================================
Step                                            Time        Result
=============================================== =========== =====================================================
synthesis, both levels                          6 s         passed
tile to GDS, floorplan check                    151 s       passed, ``CHECK PASS``
top to GDS                                      814 s       passed
sign-off, tile: func / shift / shift cycle      1,496 s,    SIGNOFF PASS (27 passed) / SIGNOFF OPEN (25
                                                1,576 s,    passed; open: power, ir, the two 'tool:' rows) /
                                                842 s       SIGNOFF PARTIAL (``--only power,ir``, 3.5008 mW)
shift-window bound of the tile                  0 s         passed, 0.3606% against 0.6%
sign-off, top: func / shift                     3,300 s,    SIGNOFF PASS (29 passed) / SIGNOFF PASS (29 passed)
                                                3,286 s
scan shift simulation                           13 s        passed, ``SCAN PASS``, every chain of both levels
skew                                            737 s       passed
flat timing                                     1,463 s     passed, every mode and corner
utilization                                     2 s         passed, 49.3%
SLVT share                                      2 s         passed, 2.17%
IR maps                                         6 s         passed, 8 maps
=============================================== =========== =====================================================

In the clean clone the ``lock`` check has nothing to compare and reads N/A; ``signoff lock`` in the working
checkout passes.

Layout and figures
------------------

Both levels' ``6_final.def`` and the top's ``6_final.v`` equal R4's byte for byte. The merged GDS of the top
differs from R4's only in the dates of its library and cell headers: with those left out, its 10,680,319
records are equal. Every figure of the four sign-off reports (power, slack, areas, endpoints) equals R4's, and
so do the lines of every project check (skew, flat timing, utilization, SLVT share, shift-window bound), the
eight IR maps and the picture of the routed top. ``runs/signoff.csv``, recorded from P15's layout, needed no
change (the ``record`` check passes)::

    SIGNOFF PASS xbr_tile-func: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN xbr_tile-shift (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen,
      macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hornby_xbr-func: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS hornby_xbr-shift: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's shift run was the 'tool:' rows' retry with the command's version 1.6d, and stopped as before::

    power  error the workload's window, 1910.01 to 1911.26 ns, holds no whole cycle
    ir     error the workload's window, 1910.01 to 1911.26 ns, holds no whole cycle

Views
-----

``make views`` wrote 30 files in 66 s, the manifest naming commit ``4273861`` and a clean tree. Its six
timing views equal those of P16's trial on R4's layouts byte for byte. ``make views-check`` then read every view back in
294 s, each check passing (``views: every read-back check passed``)::

    LEF PASS   xbr_tile and hornby_xbr
    LIB PASS   xbr_tile at SS, TT and FF: 3090 port checks each, at most 0.31 ps above and 0.71 ps below the
               layout's slack
    LIB PASS   hornby_xbr at SS, TT and FF: 5160 port checks each, at most 0.82 ps above and 1.11 ps below
               the layout's slack (egr_data[76] setup at SS), within the band of 5 ps on either side; 20
               checks found no path in the layout's timing nor in the view
    EQUIV PASS both netlists equivalent to the RTL by the equivalence checker
               (scan_en held at 0; at the top scan_mode too)
    SCAN PASS  both levels, every chain loaded and unloaded from the chain definitions alone

R4's top views had read up to 10.24 ps below the layout (``req_valid[26]`` hold at SS).

``make views-min-period`` (36 s)::

    min_period: xbr_tile slow view 813.60 ps, layout's register paths 813.60 ps (TT 567.91 and 567.89 ps,
      FF 439.36 and 439.36 ps); insertion in the view 175.1 to 214.7 ps (TT 124.1 to 152.2, FF 94.2 to 117.9)
    min_period: hornby_xbr slow view 852.17 ps, layout's register paths 828.53 ps, with port paths at their
      budgets 851.61 ps; a view written with the paths through its 88 lockup latches cut 828.76 ps;
      insertion in the view 560.3 to 662.8 ps
    min_period: hornby_xbr typical view 619.54 ps, layout's register paths 612.70 ps, latches cut 612.86 ps,
      insertion 403.4 to 479.6 ps
    min_period: hornby_xbr fast view 510.60 ps, layout's register paths 510.48 ps, latches cut 510.60 ps,
      insertion 301.4 to 385.1 ps

The tile's slow view states 813.6 ps where R4's stated 814.8 ps, since its register paths are now timed one
input at a time; the top's figures are those of run V1.

CI
--

CI (``.ci/run`` with an empty ``HOME``, its steps in four lanes side by side) in clean clones:

============ =============================================== ============ ==================================
Commit       Beside                                          Time         Result
============ =============================================== ============ ==================================
``4273861``  R5's views and their checks                     473 s        11 passed, 0 failed
``8d7a115``  the top flow of run P18                         420 s        11 passed, 0 failed
============ =============================================== ============ ==================================
