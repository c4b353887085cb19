T4 to T7: the tile's clock tree, routing and first sign-off runs
================================================================

The tile went from its placement of T3 through the clock tree, routing, fill and GDS in about three minutes a run
(``make -f flow/flow.mk flow-tile-final``). Slack is the sign-off command's where a whole run was made, else the flow's.

===== ======================== ========== ========== ========== ====== ============ =========
Run   Stage                    WNS SS     Hold FF    Overflow   DRC    Utilization  Cells
===== ======================== ========== ========== ========== ====== ============ =========
T4    global route             +42.7 ps   repaired   0          -      55.3%        ~21,500
T5    timing checks only       +45.7 ps   +5.9 ps    0          0      48.9%        21,806
T6    whole sign-off 1         +42.9 ps   +5.4 ps    0          0      48.7%        21,363
T7    whole sign-off 2         +35.6 ps   +7.1 ps    0          0      48.5%        21,339
===== ======================== ========== ========== ========== ====== ============ =========

T4 built the tree at 228 to 242 ps of latency and 14 ps of skew. Hold repair saw 1,974 endpoints and added 3,313
buffers, most of them on spine inputs, whose minimum input delay of 0 is counted from the mean clock arrival, so the
early and late derates leave 40 to 60 ps of hold to mend on every input. The tile then stood at 55.3% outside the
keep-out against the 50% of the specification. The flow now sizes the tile for the growth it measured, 1.1 for scan
and 1.29 for the tree and repair, where the plan had 1.15 for the second, and the hold margin went from 10 to 5 ps.

T5, on the larger outline of 56.592 x 138.240 um, routed with no violation. The timing checks passed slack and
clocks, and electrical failed ``port_buffers`` on ``scan_out[0..7]``: removing the tie cells during stitching had
removed the port buffers too. Each chain output now gets a buffer.

T6, the first whole run, passed every check but the static drop on VDD::

    drop/VDD  0.708% (4.46 mV at input646, 55.27 / 90.99), limit 0.6%

The last VDD strap on M5 fell outside the core, so the spine edge was fed over 5 um of M2 rail. The straps are now
centred on the core, and the same solver read 2.24 mV afterwards.

T7 passed every check of the tile; its verdict was FAIL only because 21 rows of the pending list covered nothing and
the record had no row. Its figures:

============================ ===================================
Figure                       Result
============================ ===================================
Setup, SS                    +35.6 ps functional, +102.7 ps shift
Hold, FF                     +7.1 ps in both modes
Clock latency, skew          217 ps, 19.2 ps
Skew at port registers       10.9 ps
Clock-pin slew at TT         24.5 ps (limit 60)
Static drop                  0.330% VDD, 0.334% VSS (limit 0.6%)
Power, workload              11.61 mW
DRC                          0 (16,130 markers of stock-block rules, not judged)
============================ ===================================

The shift-window IR variant was not run in T7.
