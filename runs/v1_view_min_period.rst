V1: the minimum period of the timing views against the layouts
===============================================================

Release 1.3's README listed the top's slow Liberty view, which states a minimum period of 852.2 ps at ``clk``,
as not checked path by path. Earlier views had stated more than the 853.3 ps period (874.4 ps on R2), which had
suggested that the view counts the constraints' 26 ps of setup uncertainty into the figure.

``make views-min-period`` (commit of this record) reads each view's minimum period and clock insertion, then
loads the layout that the view was written from, as the view was written, and reports the router's least
period of ``clk`` over register paths (``report_clock_min_period``), the same with the port paths at their
budgets, the worst register paths into edge-triggered ends, and the minimum period of a view written again
with every path into and out of the chains' lockup latches cut. It was run on R4's layouts and views
(commit ``7609cb8``)::

    min_period: xbr_tile slow view 814.76 ps, layout's register paths 814.76 ps, with port paths at their
      budgets 814.76 ps; a view written with the paths through its 0 lockup latches cut 814.76 ps
    min_period: hornby_xbr slow view 852.17 ps, layout's register paths 828.53 ps, with port paths at their
      budgets 851.61 ps; a view written with the paths through its 88 lockup latches cut 828.76 ps
    min_period: hornby_xbr typical view 619.54 ps, layout's register paths 612.70 ps, with port paths at their
      budgets 724.97 ps; a view written with the paths through its 88 lockup latches cut 612.86 ps
    min_period: hornby_xbr fast view 510.60 ps, layout's register paths 510.48 ps, with port paths at their
      budgets 654.32 ps; a view written with the paths through its 88 lockup latches cut 510.60 ps

Cause
-----

The tile's views state its register paths' least period exactly. The top's views state more than its
register paths need, 23.6 ps at SS, 6.8 ps at TT and 0.1 ps at FF, and the excess goes once the paths through
the lockup latches are cut. The latches between tiles already borrow up to 142.6 ps at SS in ``func``
(``g_chain[6].g_tile[5].u_lockup.u_latch`` in sign-off's report of R4) and none at TT or FF at the 853.3 ps
period, so the excess seems to follow how far a latch borrows once the period shrinks. The router's timer warns
that a least period through latches is only an estimate, and the model writer's method for them was not traced.
A probe outside the target, with the setup uncertainty set to 0 in the same session, had view and register paths
agree within 0.2 ps at SS (802.8 and 802.5 ps), so the uncertainty enters the figure through the latch paths;
that is how earlier views came to read as the period plus the uncertainty.

With the latches cut, the top's limit at SS is a register path from a tile's error output into the top's
error register (``u_tile3/crd_error[0]`` into ``u_errors.crd_error_q[12]``, 24.8 ps of slack in the view's
session, 24.5 ps in sign-off). The latches carry only scan data, which functional mode does not capture.

The same setting explains sign-off's worst setup slack of +0.0 ps at SS in ``func``: the end is a lockup
latch that borrows, whose slack is zero by definition. The worst edge-triggered end in sign-off's slack table
of R4 is ``crd_return[29]`` into ``u_tile7`` at +1.7 ps, a credit input at its 425 ps budget, and the worst
path out of a latch is ``g_chain[6].u_top_lockup.u_latch`` into ``u_tile0/scan_in[6]`` at +16.1 ps.

Result
------

================================ ============ ============ ============
Top, ``clk``                     SS           TT           FF
================================ ============ ============ ============
View's minimum period            852.2 ps     619.5 ps     510.6 ps
Register paths (router)          828.5 ps     612.7 ps     510.5 ps
View, latch paths cut            828.8 ps     612.9 ps     510.6 ps
With port paths at budgets       851.6 ps     725.0 ps     654.3 ps
Insertion in the view            560 to 663   403 to 480   301 to 385
================================ ============ ============ ============

The views are left as they are: their figure is above the register paths' need at every corner, so a
minimum-period check against it errs on the safe side. The port budgets are fixed times, so the period with
port paths does not scale and is given only to show that the budgets, not the registers, hold the top at
853.3 ps. Nothing was changed in the layouts or views; the insertion figures, which the R4 record read with
a script outside the project, come from this target and agree.

Run again on release 1.4's views (R5), which time a gate's tied inputs one at a time (P16), the top's figures
are the same and the tile's views state 813.6, 567.9 and 439.4 ps, again exactly their register paths' period.

Not done: the figure was not traced inside the timer's model writer, whose method is not documented, and
the shift-mode constraints were not loaded, because the views are written from the functional ones.
