T12: the tile's placement aims below the router's capacity, and detailed routing starts from zero overflow
==========================================================================================================

T12 takes on the tile's share of class 7 (Global-route overflow). In T11 and in release run R2 the tile's
global route ended with 11 tracks of overflow on 11 gcell edges, and the route after its repair with 8
(``Incremental routing of 0 nets left an overflow of 8``), which detailed routing then cleared.

Cause
-----

Every overflow edge was vertical (M3 and M5) in the spine band, at x 36 to 44 um and y 54 to 76 um, on the
nets of the registers and selection logic that the band holds, and the router's summary put the tightest area
there at 109% of what detailed routing can fill, with 2.5% of the die above 100%. The placer's own routing
estimate of the same place at the end of global placement already read over its aim: the top 1% of the
tile at 1.074 of the target, the top 5% at 0.778 horizontally and 1.019 vertically.

The routability-driven placement swells cells until the routing demand in a place meets the router's capacity
(the aim of 1.0 by default), and stops once the density overflow is met, here with the top 1% of the tile
still 7% over. The clock tree and the repair then add their buffers and wires on top.

Fix
---

Both placements of the tile (the stock one and the banded second one of ``flow/scripts/tile_place.tcl``, which
now takes the same arguments) aim at 90% of the capacity: ``GLOBAL_PLACEMENT_ARGS =
-routability_target_rc_metric 0.9`` in ``flow/xbr_tile/config.mk``. Outline, bands, pins and budgets are
unchanged.

Results
-------

Variant ``g1`` (``make -f flow/flow.mk TILE_VARIANT=g1 FLOW_CORES=8 flow-tile-final flow-tile-abstract``),
rebuilt the same in the layout of run P14 at commit ``ed5fa0c``:

=================================== ====================== ======================
Figure                              T11, R2                T12
=================================== ====================== ======================
Placer's estimate, top 1% / 5% V    107% / 102%            99% / 84% of capacity
GR overflow, after the tree         11 tracks, 11 edges    1 track, 1 edge
GR overflow, after its repair       8 tracks, 8 edges      none
Tightest area                       109%, 2.5% above 100%  102%, 0.1% above 100%
Detailed routing violations         0                      0
Flow setup / hold, final (ps)       +23.4 / +3.0           +38.3 / +5.7
Floorplan check, utilization        49.6%, 18,394 cells    49.3%, 18,232 cells
=================================== ====================== ======================

The route after the repair stores no congestion marker (the router's log says so), so detailed routing starts
from zero overflow. The flow's power estimate rose from 21.4 to 22.9 mW;
sign-off's figures of the tile are those of release run R3.

The whole sign-off runs of the tile on that layout, with ``--record`` (see the record of P14)::

    SIGNOFF PASS xbr_tile-func: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels,
      faults, record
    figures: cell_area_um2=3255.5 wire_length_um=1.4914e+05 power_mw=10.505 setup_slack_ns=0.049107
      hold_slack_ns=0.001929
    ir    drop/VDD 0.29635 % (at most 0.6); drop/VSS 0.25683 %

Against T11: setup at SS +49.1 ps (+33.3), hold at FF +1.9 ps (+4.1, on ``crd_return[2]``, a port path),
shift-mode setup at SS +134.2 ps (+112.8), static drop 0.296% (0.343%), the shift window's bound 0.361%
(0.401%), power 10.51 mW (10.53).
