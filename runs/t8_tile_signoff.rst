T8: the tile signed off
=======================

The whole sign-off run of the routed tile of T7, with the pending list trimmed and the figures recorded in
``runs/signoff.csv`` (``signoff run signoff/xbr_tile.toml --record``, about 21 minutes on 8 cores), ended in
SIGNOFF PASS for the functional power case. The shift-window power case is a variant of the same configuration and is
listed in the pending list until its run passes.

============================ ==========================================
Figure                       Result
============================ ==========================================
Setup slack, func            +35.6 ps SS, +117.0 ps TT, +153.7 ps FF
Setup slack, shift           +102.7 ps SS
Hold slack, both modes       +7.1 ps FF, +16.1 ps TT, +28.4 ps SS
Clock latency, skew          217 ps, 19.2 ps
Skew at port registers       10.9 ps
Clock-pin slew at TT         24.5 ps (limit 60)
Static drop                  0.334%, 2.11 mV (limit 0.6%)
Power, workload              11.61 mW (clock 1.81, leakage 0.05)
Placed cells                 21,339 (14,562 synthesized)
Cell area, utilization       3,536 um2, 48.3% of the core
DRC                          0 (16,130 markers of stock-block rules)
Router violations            0
============================ ==========================================

The verdict lines of the run::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 23 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  lvs          7 of 7 items passed, 136 s
    PASS  parasitics   3 of 3 items passed, 139 s
    PASS  electrical   13 of 13 items passed, 140 s
    PASS  slack        30 of 30 items passed, 140 s
    PASS  corners      11 of 11 items passed, 140 s
    PASS  crossings    4 of 4 items passed, 171 s
    PASS  routing      6 of 6 items passed, 177 s
    PASS  equiv        5 of 5 items passed, 285 s
    PASS  rtl          5 of 5 items passed, 425 s
    PASS  bench        11 of 11 items passed, 454 s
    PASS  coverage     3 of 3 items passed, 538 s
    PASS  drc          3 of 3 items passed, 854 s
    PASS  gatesim      16 of 16 items passed, 970 s
    PASS  mutants      2 of 2 items passed, 996 s
    PASS  power        3 of 3 items passed, 1156 s
    PASS  ir           2 of 2 items passed, 1218 s
    PASS  exceptions   3 of 3 items passed, 1247 s
    PASS  clocks       10 of 10 items passed, 1248 s
    PASS  constrained  19 of 19 items passed, 1248 s
    PASS  sdc          22 of 22 items passed, 1250 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xbr_tile-func: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
