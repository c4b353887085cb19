Runs
====

One row a run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 26 ps of
setup uncertainty unless a row says otherwise. Placed figures use ideal clocks and the placer's wire estimate. A dash
means the run did not reach the stage that gives the figure. Each run has a record of its own,
whose title begins with the run's name. The top's WNS of +0.0 ps from P10 on is a lockup latch that borrows, whose
slack is zero by definition; the worst edge-triggered end of R4 has +1.7 ps (record V1), that of R6 +2.2 ps, that of R7 +3.4 ps,
that of P19 and R8 +4.4 ps.

====== ============= =========================== ========= ========== ========== ============== ========= ==========
Run    Level         Stage reached               WNS ps    TNS ps     Hold ps    GR overflow    DRC       Area um2
====== ============= =========================== ========= ========== ========== ============== ========= ==========
S1     xbr_tile      synthesis, depths 4, 8, 16  -8        n/a        n/a        -              -         2,561
T1     xbr_tile      detailed placement, depth 8 +82.3     0          -9.1       -              -         -
T2     xbr_tile      detailed placement, fences  +75       0          -          -              -         -
T3     xbr_tile      detailed placement          +82.9     0          -9.5       -              -         -
T4     xbr_tile      global route                +42.7     0          repaired   0              -         -
T5     xbr_tile      routed, timing checks       +45.7     0          +5.9       0              0         -
T6     xbr_tile      routed, whole sign-off      +42.9     0          +5.4       0              0         -
T7     xbr_tile      routed, whole sign-off      +35.6     0          +7.1       0              0         -
T8     xbr_tile      SIGNOFF PASS (func)         +35.6     0          +7.1       0              0         3,536
P1     hornby_xbr    global route                -657      -312,000   -10        26,357         -         -
P2     hornby_xbr    global route, run 9         +4.1      0          -          0              -         -
P3     hornby_xbr    routed, ECO (v2)            -4.9      -          -349 shift 7, cleared      0         -
P4     hornby_xbr    routed, whole sign-off      -98.7     -831       -51.5      -              0         -
T9     xbr_tile      shift power case            -         -          -          -              -         -
P5     hornby_xbr    P4 layout, checks           -364      -          -51.5      -              -         -
P6     hornby_xbr    grid variants g1 to g6      -         -          -          0 placed       -         -
P7     hornby_xbr    routed, t1 runs 1 to 8      -1.4      -          -4.3       -              -         -
P8     hornby_xbr    routed, whole sign-off      -6.8      -26.5      -19.5      0 placed, 34   0         4,987
B1     hornby_xbr    bench and mutants           -         -          -          -              -         -
T10    xbr_tile      routed, whole sign-off      +33.3     0          +4.1       11             0         3,275
P9     hornby_xbr    routed, ECO (flow timing)   -86       -          -14        8 placed, 46   -         -
T11    xbr_tile      routed, whole sign-off      +33.3     0          +4.1       8              0         3,275
P10    hornby_xbr    routed, whole sign-off      +0.0      0          +7.1       3 placed, 22   0         4,984
R1     both          release, top figures        +0.0      0          +7.1       3 placed, 22   0         4,984
P11    hornby_xbr    routed, ECO margin 3 ps     -0.2      -0.2       +6.4       -              -         -
P12    hornby_xbr    routed, ECO tile pins 1 ps  +0.0      0          +6.3       -              -         -
P13    hornby_xbr    flow timing, mean budgets   +0.0      0          +7.0       -              -         -
R2     both          release 1.1, top figures    +0.0      0          +6.3       3 placed, 22   0         4,981
T12    xbr_tile      routed, whole sign-off      +49.1     0          +1.9       1, 0 repaired  0         3,256
P14    hornby_xbr    routed, whole sign-off      +0.0      0          +4.8       0              0         4,758
R3     both          release 1.2, top figures    +0.0      0          +4.8       0              0         4,758
P15    hornby_xbr    routed, whole sign-off      +0.0      0          +4.8       0              0         4,700
R4     both          release 1.3, top figures    +0.0      0          +4.8       0              0         4,700
V1     both          timing views, least period  -         -          -          -              -         -
P16    hornby_xbr    R4 layout, flow timing      +0.0      0          +4.8       -              -         -
P17    hornby_xbr    P6 variant g6 rebuilt       -58.2     -246       -10.6      -              -         -
R5     both          release 1.4, top figures    +0.0      0          +4.8       0              0         4,700
P18    hornby_xbr    routed, whole sign-off      +0.0      0          +4.4       0              0         4,672
R6     both          release 1.5, top figures    +0.0      0          +4.4       0              0         4,672
T13    xbr_tile      R6 layout, hold reference   -         -          +1.9       -              -         -
T14    xbr_tile      routed repair, sign-off     +49.1     0          +4.2       0              0         3,256
R7     both          release 1.6, top figures    +0.0      0          +5.1       0              0         4,701
P19    hornby_xbr    routed, whole sign-off      +0.0      0          +4.7       0              0         4,684
R8     both          release 1.7, top figures    +0.0      0          +4.7       0              0         4,684
V2     both          timing views, scan data     -         -          -          -              -         -
====== ============= =========================== ========= ========== ========== ============== ========= ==========
