P14: the top's global route without overflow
=============================================

P14 takes class 7 (Global-route overflow) at the top. In P10 and in release runs R1 and R2 the top's global
route after the clock tree overflowed 22 gcell edges by one track each, and the route after its repair 14,
each one track over the router's reduced capacity with free raw tracks (as the router's log reported: 14 edges
over their adjusted capacity by 14 tracks, all with free tracks); detailed routing started from there. The earlier
attempts are in the records of P9 (clock pads spread) and P10 (loose logic into the strip, 100 rounds of the
global router, the clock cluster's pads at their runs), which took the count from 46 to 22 and the clock nets
off the edges of the first route. The route after the repair in R2, however, still held two clock leaf nets
(``clknet_leaf_10__02576_`` and ``clknet_leaf_44__02575_``, at y 33 um in the strip), which the README had
missed.

Every variant below was rebuilt from the top's netlist to the global route after the tree and its repair on
T11's tile views (``make -f flow/top.mk TOP_VARIANT=NAME TOP_CORES=4 flow-top-place flow-top-cts
flow-top-grt``, about 2.5 minutes each), and judged there before any was routed. ``h0`` and ``h1`` started
from R2's placement at the tree stage; ``h0``, with no change, repeated R2 to the edge.

Causes
------

The overflow reports, the router's guides and the placed cells gave four causes.

1. **The strip's logic on the port slices.** The south strip's region covered the whole strip, slices
   included, while the slices are regions closed to the strip's cells. Global placement put 2,218 of the
   strip's 3,485 cells on the slices, and legalization then moved them to the nearest legal place, the
   slices' top edge: the band at y 31 to 36 um stood at 64 to 70% cell area over the spine's width and at 95
   to 101% over x 69 to 99 um, while y 37 to 43 um stood nearly empty (3 to 7%). The tightest area of every
   earlier run (93.5, 33.1 um, 103%), the two clock leaves and the register block's edges lay in that band.
2. **Heaps of delay cells.** The delay cells that pad each ingress pin for hold (50 ps at FF, from the
   specification's minimum input delay of 0) stood side by side at their pins: 133 of them in 7 x 9 um at
   x 130 um, where three horizontal edges overflowed.
3. **Spine nets held to M4 to M7.** The single-edge overflows in the spine were trunks on M5 and M7 and stubs
   on M4 and M6 (the guides count 6 to 8 wires a layer on each such edge), while M3 held 3 to 17% of its
   tracks in the tile rows and M2 about 2%. The architecture sized the spine with M3 counted.
4. **The spine's west edge at the mouth.** The gcells on the spine's edges lie half over the gap to the tiles
   and have 14 tracks against 27. The first repeater column stood on that edge, and the inverters behind the
   broadcast registers of the western ports, which lost their port's name in synthesis and so joined the
   strip, stood west of the slices; their bits rose to the spine along that edge.

Fixes, in the order tried
-------------------------

- ``h1``: one site of padding on each side of every delay cell (``TOP_HOLD_CELL_PAD``), set in the repair
  after the tree and kept by later legalization.
- ``s1``: the strip's region is three boxes that leave the slices out (west, east and above them).
- ``s2``: ``s1`` and ``h1``.
- ``s4``: ``s2`` with the spine nets on M3 to M7; ``s3``: on M2 to M7.
- ``s5``: ``s3`` with the repeater columns 1.08 um inside the spine's edges (``TOP_REPEATER_EDGE_INSET``).
- ``s6``: ``s5`` with every cell that only one slice's cells drive guided into that slice (1,696 cells,
  chiefly the broadcast inverters).

========= ============== ============== ============== ============= ================================
Variant   GR placed      GR after tree  after repair   Tightest      Where the last overflow stood
========= ============== ============== ============== ============= ================================
R2, h0    2              22             14             103%          strip band y 31-36, delay cells
                                                                     at x 130, spine stubs and trunks
h1        2              16             14             103%          as h0
s1        7              34             19             93%           trunks of the far rows, stubs
s2        7              15             9              92%           trunks of the far rows
s4        6              3              3              98%           two stubs, mouth's west corner
s3        0              5              4 (5 tracks)   101%          mouth's west corner
s5        0              2              2              98%           mouth's west corner
s6        0              0              0              85%           none
========= ============== ============== ============== ============= ================================

Overflow counts are tracks; "GR placed" is the spine stage's route of the placed top (``Top: overflow in the
spine``). Flow timing on the global routes after the repair of ``s6``: setup met (``wns max 0.00``), hold
+6.1 ps at FF.

Routed
------

``s6`` was routed and repaired on the routed layout in three rounds (``flow-top-route flow-top-eco``, with
zero violations after each detailed route) and given sign-off's slack group (``signoff run
signoff/hornby_xbr.toml -j 4 --only slack -D layout=build/flow/hornby_xbr/results/asap7/hornby_xbr/s6``)::

    PASS  slack        36 of 36 items passed, 159 s
    figures: period_ns=0.85333 setup_slack_ns=0 hold_slack_ns=0.005498

The same scripts on T12's tile (commit ``def90ef``, a clean clone, ``make flow-top``) gave zero overflow at
every global route as well (tightest area 85%), with 29,167 own cells against R2's 30,600 (8,180 delay cells
against 8,326). Sign-off's slack group on that layout, however, failed functional setup at SS on three
``scan_in`` paths::

    fail setup/func/SS: -0.049119 ns (at least 0), scan_in[7] to
      u_ingress.g_port[27].u_port.spine_beat_data[27]$_DFF_P_/SI; 3 of 15256 endpoints miss

The path held five delay cells between the pin and the chain's first flop. The flow's constraints timed the
scan ports against the shift phases alone (2,000 ps), so the repair never saw their functional budget of
340 ps on ``clk``, which the functional constraints give them beside the ingress pins; R2 met it by chance.
The flow's constraints now give ``scan_in`` both budgets (commit ``5b06f36``).

A first version (commit ``9f39b02``) gave ``scan_out`` the core budget as well. The flow times both modes at
once with every clock free, and there it read the last lockup latch of a chain 252 ps short on ``scan_out[5]``,
a path that the functional constraints do not hold; the routed repair spent its three rounds on it
(``-252.171 ... scan_out[5]``) and sign-off's slack group read three credit-error ends 5.3 ps short
(``u_tile7/crd_error[1]`` to ``u_errors.crd_error_q[29]``). Synthesis, which reads the flow's constraints,
also gave another netlist of the top under it (5,290 cells against 5,297). Without the ``scan_out`` lines the
netlist is R2's again, to the byte.

Recorded sign-off
-----------------

On the layout of commit ``5b06f36`` (the clean clone above, rebuilt with ``make flow-top``), sign-off's slack
group passed (setup 0.0 ps at SS, hold +4.8 ps), and whole runs of both levels with ``--record``, in the order
of ``make signoff``, renewed the rows of ``runs/signoff.csv`` that the layout moved by more than the record
check's 2%::

    SIGNOFF PASS xbr_tile-func: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels,
      faults, record
    SIGNOFF OPEN xbr_tile-shift (not signed off): 24 passed; open: power, ir; ...
    PASS shift_window_ir: 0.3606%, limit 0.6%
    SIGNOFF PASS hornby_xbr-func: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS hornby_xbr-shift: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    hornby_xbr-func figures: cell_area_um2=4758.4 wire_length_um=1.3089e+06 power_mw=132.27
      setup_slack_ns=0 hold_slack_ns=0.004822
    hornby_xbr-shift figures: ... power_mw=113.66 ...

Against R2 the top's own cell area fell from 4,980.8 to 4,758.4 um2, its wire from 1.362 to 1.309 m, its
functional power (tiles included) from 141.3 to 132.3 mW, and its own cells from 30,600 to 28,139 (6,652
delay cells against 8,326). Release run R3 repeats these runs from a clean checkout.
