V2: functional timing views without the scan data paths
=======================================================

On release 1.7's layouts (R8) the top's slow Liberty view stated a minimum period of 868.6 ps at ``clk``,
above the 853.3 ps core period, and the typical view 627.4 ps, where the layout's register paths needed
841.5 and 617.3 ps (R8's record). A chip timed at the core period would have flagged a block that its own
sign-off passes. V2 mends the views and checks them; the layouts are R8's, unchanged.

Cause
-----

The timer counts the paths out of the chains' 88 lockup latches into the view's minimum period. A lockup
latch opens on the falling edge of its tile's clock and drives the next tile's ``scan_in``, which the next
rising edge captures, so each such path counts as a half-cycle path: on R8's top,
the clock of ``g_chain[0].g_tile[0].u_lockup.u_latch`` falls at the latch 687 ps after the source's falling
edge at SS, through tile 0's lockup clock branch and its delay pads, and its data reaches ``u_tile6/scan_in[0]``
741 ps after that edge. These latches, like every scan input,
carry only scan data, which functional use, with ``scan_en`` held low, does not capture. On R7's layouts the
register paths happened to stay above the latch paths; on R8's they do not, so the figure followed where the
latches landed.

Check first
-----------

Commit ``3b1bc14`` made ``views-check-lib`` also read the minimum period that each view states at every
clock port and fail the view where it lies above that clock's period. On R8's views (written at
``7c7728c``) it failed the top's slow view and passed the other five::

    FAIL period clk 868.63 of 853.33 ps, reg_clk 632.49 of 10000.00 ps, scan_clk 197.62 of 1250.00 ps
      clk: the view's minimum period 868.63 ps lies above the clock's period 853.33 ps
    PASS period clk 627.42 of 853.33 ps, ...       (top, typical)
    PASS period clk 511.60 of 853.33 ps, ...       (top, fast)
    PASS period clk 813.60 / 567.91 / 439.36 of 853.33 ps   (tile, slow / typical / fast)

Its bad case, a tile view whose ``clk`` minimum period is set to 1000 ps, fails with ``FAIL period``.

Mend
----

Commit ``3b0f3fd`` adds ``constraints/views_functional.sdc``, read after the level's own constraints in
every session that writes a functional view or reads one back (``views-check-lib`` on both sides,
``views-min-period``), at both levels. It disables the timing checks of the scan flops' ``SI`` pins and of
the lockup latches' ``D`` pins, with its reason written beside them, after tracing each latch's fanout
through every arc and stopping if it reaches anything but a scan input, a tile's ``scan_in`` or a
``scan_out`` port. The first try, a false path to the same pins, left the tile's slow view byte for byte as
before: the timer's model writer leaves out path exceptions given with ``-to`` or ``-through``, and
disabled checks are the means that it takes. The project's ``func`` and ``shift`` constraints, and so the
sign-off command's timing of the scan paths, are unchanged. ``views-check-scan-data`` runs the file on a
small block whose latch feeds a scan input and ``scan_out`` (no timed path may end at a scan input or at the
latch afterwards; with an empty file in its place two paths end at ``SI`` and the check fails), and its bad
case on one whose latch also feeds a flop's ``D``, which must stop the session. Commit ``45cffcf`` corrects
the file's wording of what the equivalence proof shows; the views are the same.

Run
---

In R8's clone at commit ``45cffcf``, on R8's layouts, one after another: ``make views`` (417 s; manifest:
that commit, tree clean), ``make views-min-period`` (11 s), ``make views-check`` (442 s) and
``make views-check-bad`` (98 s), all exit 0. The same targets at ``3b0f3fd`` gave the same figures and the
same Liberty views byte for byte.

``make views-min-period``::

    min_period: xbr_tile slow view 813.60 ps, layout's functional register paths 813.60 ps
    min_period: xbr_tile typical view 567.91 ps, layout's functional register paths 567.89 ps
    min_period: xbr_tile fast view 439.36 ps, layout's functional register paths 439.36 ps
    min_period: hornby_xbr slow view 835.76 ps, layout's functional register paths 835.54 ps, with port
      paths at their budgets 851.01 ps, clk period 853.33 ps; insertion in the view 579.6 to 668.0 ps
    min_period: hornby_xbr typical view 617.45 ps, layout's functional register paths 617.30 ps;
      insertion 416.8 to 484.9 ps
    min_period: hornby_xbr fast view 511.60 ps, layout's functional register paths 511.47 ps;
      insertion 310.2 to 388.3 ps

================================ ============ ============ ============
``clk``                          SS           TT           FF
================================ ============ ============ ============
Top view, R8's views             868.6 ps     627.4 ps     511.6 ps
Top view, V2                     835.8 ps     617.5 ps     511.6 ps
Top functional register paths    835.5 ps     617.3 ps     511.5 ps
Tile view, V2                    813.6 ps     567.9 ps     439.4 ps
Tile functional register paths   813.6 ps     567.9 ps     439.4 ps
Top insertion, V2                580 to 668   417 to 485   310 to 388
Tile insertion, V2               175 to 215   124 to 152   94 to 118
================================ ============ ============ ============

Every view states its functional register paths' least period within 0.22 ps, on the safe side, and lies
below the core period. The top's functional limit at SS is the tiles' credit error outputs into the top's
error register (``u_errors.crd_error_q[14]``, 17.8 ps of slack in the view's session). The insertion delays
are those of R8's views: the clock tree paths did not change.

``make views-check``, every check passing::

    LEF PASS   xbr_tile and hornby_xbr
    LIB PASS   xbr_tile at SS, TT and FF: PASS period (813.60, 567.91, 439.36 of 853.33 ps); 3074 port
               checks each, at most 0.31 ps above and 0.71 ps below the layout's slack, 16 unconstrained
    LIB PASS   hornby_xbr at SS, TT and FF: PASS period (clk 835.76, 617.45, 511.60 of 853.33 ps; reg_clk
               and scan_clk far below theirs); 5144 port checks each, at most 1.09 ps above and 0.99 ps
               below the layout's slack, 36 unconstrained
    PASS scan data (the small block)
    SDC PASS   both levels, func and shift, at SS, TT and FF (12 files)
    EQUIV      both netlists EQUIVALENT to the RTL (scan_en held at 0; at the top scan_mode too)
    SCAN PASS  both levels

The 16 more unconstrained port checks at each level than in R8 are the eight ``scan_in`` ports' setup and
hold, which neither the views nor the layout side now time.

``make views-check-bad``: every check failed its broken input, among them ``FAIL period clk 1000.00 of
853.33 ps`` and ``FAIL scan data: ... lockup latch u_lockup reaches u_second/D, which takes more than scan
data``.

The tile's shift power case
---------------------------

The two 'tool:' rows were tried again with the sign-off command's version 1.6d on R8's tile
(``--only power,ir`` of the shift variant, 498 s) and stopped as before::

    error run: the workload's window, 1910.01 to 1911.26 ns, holds no whole cycle

CI
--

CI (``.ci/run`` with an empty ``HOME``) in a clean clone of commit ``93d46ae``, which holds this record's
figures, passed in 426 s: 11 passed, 0 failed.

Not done
--------

No layout, flow setting or sign-off constraint changed, so neither level was signed off again; R8's verdicts
stand. The views' figure was not traced inside the model writer, whose method is not documented; that the
view agrees with the layout's functional register paths within 0.22 ps at every corner is what was read.
