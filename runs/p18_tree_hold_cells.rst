P18: the tree stage's repair without hold slack in hand (trial, not adopted)
============================================================================

P15 had the routed repair pad only the ends that miss the hold margin, and left the repair after the clock
tree as it was. By the estimate of ``flow/scripts/top_hold_cells.py`` (391 cells at a 5 ps margin on R4's
layout, P16) that repair still keeps hold slack in hand. P18 tries the same option of the router's repair at
the tree stage (``TOP_SETUP_REPAIR_ARGS`` of ``tools/tools.mk`` given as ``-few_cells`` plus the option that
``TOP_ECO_REPAIR_ARGS`` already carries, on the make command line), from release 1.4's placed top.

Run
---

A clone of commit ``8d7a115`` (the flow of release 1.4) took R5's synthesis, tile and placed top and ran
``make flow-top-cts flow-top-grt flow-top-route flow-top-eco flow-top-final`` with that setting. The layout was
then signed off with ``--record`` in both power cases (``-j 7`` each, side by side), with R5's tile reports.

======================================== ================ ================
Step                                     R5               P18
======================================== ================ ================
Hold cells after the tree's repair       3,244            2,910
Hold cells added by the routed repair    118 (7 out)      234 (10 out)
Global route, final overflow             0 (tightest 85%) 0 (tightest 83%)
Detailed route violations                0                0
Hold cells in the layout                 3,362            3,138
Components in the top's DEF              222,880          222,372
======================================== ================ ================

Sign-off's verdicts::

    SIGNOFF PASS hornby_xbr-func: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS hornby_xbr-shift: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

(``record`` reads N/A in a run that writes the figures; ``lock`` has nothing to compare in the clone.)

============================== ===================== =====================
Figure                         R5 (release 1.4)      P18
============================== ===================== =====================
Cell area, top                 4,700.1 um2           4,672.2 um2
Power, functional              132.78 mW             132.64 mW
Power, shift window            113.86 mW             113.85 mW
Leakage, functional            0.875 mW              0.867 mW
Static IR, functional          0.821% VDD, 0.832%    0.815% VDD, 0.839%
                               VSS                   VSS
Static IR, shift window        0.841% VDD, 0.903%    the same
                               VSS
Wire length                    1,308,170 um          1,307,890 um
Setup, SS / TT / FF (func)     +0.0 / +27.0 /        +0.0 / +45.1 /
                               +113.2 ps             +111.1 ps
Hold, SS / TT / FF (func)      +26.3 / +14.1 /       +27.9 / +14.4 /
                               +4.8 ps               +4.4 ps
Setup, SS (shift)              +287.6 ps             +287.5 ps
Hold, FF (shift)               +5.2 ps               +5.1 ps
============================== ===================== =====================

(The setup figures at SS and TT in ``func`` are lockup latches; see run V1.)

Result
------

The tree stage's repair without slack in hand takes 334 hold cells out there; the routed repair puts 116 more
back than on R5, mostly in its fourth round, so the layout has 224 hold cells fewer (6.7%), 0.6% less cell
area and 0.1% less functional power, and passes sign-off in both power cases. The worst hold at FF narrows
from +4.8 to +4.4 ps (``beat_data[48]`` into ``u_ingress.g_port[1]``).

The project's own checks were then run on the same clone (``make check-skew check-flat-timing scan-sim
check-utilization check-slvt``), all passing::

    PASS skew_clk: 65.1 ps (SS), 57.5 ps (FF) over 44723 registers, at most 100 ps
    PASS skew_scan_ph0 to ph3: 25.1 to 36.6 ps (SS), 39.5 to 47.9 ps (FF)
    PASS flat_setup: func SS WNS 0.0 ps; func FF 111.7 ps; shift SS 286.8 ps; shift FF 738.2 ps
    PASS flat_hold: func SS WNS 24.5 ps; func FF 5.1 ps; shift SS 24.5 ps; shift FF 5.1 ps
    SCAN PASS (both levels)
    PASS utilization: 49.3% of the core outside the keep-out, target 50% within 2 points
    PASS slvt_share: 2.17% (3722 of 171676 cells of hornby_xbr), at most 25%

The change was not adopted in release 1.4: it changes the top's layout, so it needs its figures recorded in
``runs/signoff.csv`` with the change and a release run, which did not fit this release.

It was adopted after release 1.4: ``TOP_TREE_REPAIR_ARGS`` of ``tools/tools.mk`` (by default ``-few_cells
-hold_missed_only``) now drives the repairs after the clock tree and on the global route, the two that P18's
command line changed; the placement stage's setup repairs keep ``TOP_SETUP_REPAIR_ARGS``. The figures above
are recorded in ``runs/signoff.csv`` with the change. The release run that builds it from a clean checkout
is R6.

Not done: the IR maps and the hand-off views were not drawn or written from P18's layout.
