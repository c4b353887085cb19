========================
Hornby-XBR specification
========================

Hornby-XBR is one of four slices of a 3.2 Tb/s cell switch. It connects 32
ingress ports to 32 egress ports and switches 64-byte cells of eight 32-bit
beats under the credits of the output queues. The core clock ``clk`` runs at
1.171875 GHz (853.333 ps), which is 1.5 times the beat rate of a 25 Gb/s port,
and every output can take one beat in every cycle.

The block is built in ASAP7 as two levels. The tile ``xbr_tile`` serves four
outputs and is hardened once and placed eight times (``u_tile0`` to
``u_tile7``). The top ``hornby_xbr`` registers the ports, broadcasts them along
a central spine to the tiles, merges the grants, holds the control registers
and generates the scan clocks. The block contains no macros.

Tile ``t`` serves outputs ``4t`` to ``4t+3``, and its output ``o`` is global
output ``4t+o``. Tiles 0 to 3 form the west column and tiles 4 to 7 the east
column, each numbered from south to north.

What you see at the pins and registers is specified in the interface
specification. This document derives the sizes, budgets and margins behind it.

Sizes
=====

The package ``xbr_pkg`` holds the sizes. The tile is instantiated with no
parameter override, so every copy uses the package values.

================ ======= ============================================
Name             Value   Meaning
================ ======= ============================================
``NUM_PORTS``    32      ingress ports
``NUM_TILES``    8       tiles
``TILE_OUTPUTS`` 4       outputs per tile
``NUM_OUTPUTS``  32      egress ports
``DATA_W``       32      bits per beat
``DEST_W``       5       destination field
``CLASS_W``      2       class field (class 3 is the highest)
``CELL_BEATS``   8       beats per cell
``FIFO_DEPTH``   16      beats per output FIFO, 4 to 16 (see Sizing)
``CREDIT_POOL``  32      credits each output holds at reset
================ ======= ============================================

Pipeline
========

A request and its grant pass seven registers. Both top registers sit in the
strip along the south edge, and the tile is registered on both sides. The
cycle column gives the cycle in which each register holds a request that was
on the pins in cycle 0.

===== ===== ============== ===== ====================================================
Stage Level Register       Cycle Logic ahead of it
===== ===== ============== ===== ====================================================
1     top   ingress        1     port pins, 340 ps outside the block
2     tile  tile input     2     spine, up to 650 um and eight tiles of load
3     tile  pending        3     address filter, set and clear
4     tile  rank A         4     highest class present, rotation, first prefix levels
5     tile  rank B         5     remaining prefix levels
6     tile  decision       6     rank-zero select, room check, OR of four outputs
7     top   grant output   7     spine back to the south, OR of eight tiles
===== ===== ============== ===== ====================================================

A request that wins at once is granted on ``gnt_valid`` in cycle 7. The port
sends the eight beats of its cell in cycles 8 to 15 and may present its next
request from cycle 8. A port that always wins therefore sends one cell every
eight cycles, and under permutation traffic every output takes a beat in every
cycle.

A beat passes six registers from its port to the egress pins.

========================== ==============================
Register                   Holds a beat presented in c in
========================== ==============================
ingress                    c+1
tile input                 c+2
column stage 1             c+3
column stage 2             c+4
FIFO entry                 c+5
egress register (pins)     c+6
========================== ==============================

A beat leaves in cycle c+6 when its FIFO is empty and its output holds a
credit. Otherwise it waits in the FIFO.

Tile
====

Each output has an address filter, a pending vector, a ranker, a slot timer, a
crossbar column, a FIFO and an egress stage. The four outputs share the tile
input register and the grant OR.

Filter and pending
------------------

A request whose destination is ``{tile_id, o}`` sets pending bit ``p`` of
output ``o`` and stores its class. The bit is cleared by the decision that
grants it, no later than the cycle after that decision.

Ranker
------

The contenders of an output are the pending ports whose class equals the
highest class present among its pending ports. Each output keeps one rotating
pointer per class (four pointers of 5 bits, reset to 0). The ranker rotates the
contender vector to the pointer of the highest class present and forms a
parallel prefix sum over it. The rank of a contender is the number of
contenders ahead of it in the order ``ptr``, ``ptr+1``, ..., ``ptr+31``
(modulo 32), and rank zero wins. That class's pointer then moves to one past
the winner, and the other pointers keep their values.

One pointer per class is needed because a single pointer can starve a port. If
port 15 at class 3 alternates between output X and an idle output while ports
10 and 20 at class 0 always request X, every class-3 grant to port 15 moves a
single pointer to 16, so port 20 wins every class-0 round and port 10 never
does.

The ranker takes three cycles (stages 4 to 6). A decision at cycle ``d`` uses
the pending vector of cycle ``d-3``. The results that reach the decision stage
in the next three cycles were ranked before the winner's pending bit was
cleared and still contain the winner. The slot timer keeps decisions of one
output at least eight cycles apart, so no stale result is ever used.

Slot timer and column
---------------------

An output decides at most once in eight cycles, and only while it is enabled,
has room and has a contender. The decision drives the tile's grant to the
winning port and opens the column window. The column selects port ``p`` in the
tile-input cycles ``d+4`` to ``d+11``, which carry the port's beats 0 to 7.
The column is a 32-to-1 selection of ``{valid, last, data}`` in two register
stages.

Every slot position writes the FIFO. A missing beat is written as a beat of
zeros, and ``last`` comes from the slot position, so every granted cell leaves
as exactly eight beats with ``egr_last`` on the eighth.

FIFO and egress
---------------

The FIFO holds ``FIFO_DEPTH`` entries of 33 bits (``last`` and data). Each
entry is written through its own clock gate and has no reset. The egress
register loads the FIFO head when the FIFO is not empty and the output holds a
credit.

Credits and room
----------------

Each output keeps two counts. B counts beats committed and not yet departed,
and C counts credits held (``CREDIT_POOL`` at reset). A decision adds 8 to B.
A departure takes one from B and one from C. A ``crd_return`` pulse is
registered at the tile's outer edge and then adds one to C. A credit that
would lift C above ``CREDIT_POOL``, counted after the same cycle's departure,
is dropped, and ``crd_error`` pulses for one cycle. A decision needs room::

    B + 8 <= FIFO_DEPTH + C

Because B counts every slot position and C changes only on departures and
returned credits, neither count drifts from the output queue, and the FIFO can
never overflow.

The bound on the pool follows from a saturated output. Let L be the output
queue's credit latency, counted from the cycle in which a beat is on
``egr_valid`` to the cycle in which the queue pulses ``crd_return`` for it.
When the next decision is computed, the previous cell's eight beats are all
committed and none has left, so B is 8. The credits missing from C are those
of the last L + 2 departures (the egress cycle, L - 1 cycles in the output
queue, the pulse and the credit register). The bound counts L + 3 to keep one
cycle of margin. Full rate then needs::

    8 + 8 <= FIFO_DEPTH + CREDIT_POOL - (L + 3)
    CREDIT_POOL >= 19 + L - FIFO_DEPTH

With ``CREDIT_POOL`` = 32, L may be up to 13 + ``FIFO_DEPTH`` cycles, which is
17 cycles at depth 4, 21 at depth 8 and 29 at depth 16. The specification
allows L up to 17 cycles at every depth.

Top
===

The top holds the ingress registers with the outstanding-request flags, beat
windows and protocol checks, the spine repeaters, the grant merge, the
register block, the reset synchronizers and distribution, and the test
clocking.

Each port has one outstanding flag. It is set when a request is accepted and
cleared in the cycle in which the port's grant is on ``gnt_valid``. The
broadcast to the tiles carries 42 bits a port (1,344 in all) from the ingress
registers.

================= ================================================================
Broadcast field   Value driven to the tiles
================= ================================================================
``req_valid``     request accepted (valid, ``req_ready`` high, none outstanding)
``req_dest``      the port's destination, as presented
``req_class``     the port's class, as presented
``beat_valid``    the port's ``beat_valid`` inside its granted window
``beat_data``     the port's ``beat_data``, unmasked
``beat_last``     high inside the window at slot position 7
================= ================================================================

The raw ``beat_last`` pin is only checked, never forwarded. The grant merge
ORs the eight tiles' ``gnt_valid`` into the grant output register. Egress and
credit pins connect to the tiles through buffers only, with no register in the
top.

Floorplan
=========

Tile outline
------------

The tile is sized from its synthesized cell area. Scan flops add about 10% and
the clock tree and timing repair about 15%, and the result must stand at 50%
of the area outside the 12 x 12 um keep-out. The aspect is 1:2.5 (width to
height). With the first estimate of 3,600 um2 of synthesized cells::

    cells      = 3,600 x 1.10 x 1.15       = 4,554 um2
    core area  = 4,554 / 0.50 + 12 x 12    = 9,252 um2
    width      = sqrt(9,252 / 2.5)         = 60.8 um
    height     = 2.5 x 60.8                = 152.1 um

The outline is rounded up to whole sites (0.054 um) and rows (0.27 um), which
gives 61.02 x 152.01 um (1,130 sites by 563 rows) and 49.9% utilization. The
flow applies the same arithmetic to the measured synthesized area, with the
growth measured on the routed tile: 1.1 for scan and 1.17 for the tree and
repair. Growth was 1.29 while the broadcast inputs had a minimum input delay
of 0 and hold repair added about 3,300 buffers on them. With the minimums of
the tile port budgets below, the routed tile holds 3,150 um2 of cells before
the tree and about 3,290 um2 routed. From the 2,554 um2 of synthesis at
depth 16 the arithmetic gives a core of 51.84 x 129.60 um and a die of
54.00 x 131.76 um (7,115 um2, an aspect of 1:2.44), against the
specification's goal of at most 7,700 um2. Utilization is judged on the routed tile as
the area of all cells except fill and decap over the core area outside the
keep-out.

The keep-out sits at the spine-side north corner and holds the process and
voltage monitor. It contains no cells and no tile metal on M1 to M6. The
tile routes on M1 to M6, and its supply pins are on M6.

Data flow sets three bands from east to west. The input registers, filters,
rankers and decision registers lie along the spine edge. The crossbar columns
run through the middle over the full height. The FIFOs, egress registers and
credit counters lie along the outer edge.

Tile pins
---------

In the tile's own orientation the spine edge is east and the outer edge is
west. The spine edge carries 1,406 pins.

========================================== =======
Spine-edge group                           Pins
========================================== =======
requests and beats (broadcast)             1,344
``gnt_valid``                              32
``crd_error``                              4
``out_enable``                             4
``tile_id``                                3
``clk``, ``rst_n``                         2
``scan_en``, ``scan_in``, ``scan_out``     17
total                                      1,406
========================================== =======

The pins lie on M4 and M6, at least two tracks apart, on the part of the edge
south of the keep-out. The 256 request bits, the grants and ``crd_error`` are
grouped beside the rankers, and ``clk`` sits at mid-height.

======= ======= ======================================= ===========
Edge    Pins    Slots two tracks apart                  Slots used
======= ======= ======================================= ===========
spine   1,406   M4 1,291 and M6 968 over 124 um         62%
outer   140     M4 1,583 over 152 um                    9%
======= ======= ======================================= ===========

The M4 pitch is 0.048 um and the M6 pitch 0.064 um, so two tracks are
0.096 um and 0.128 um, or 18.2 slots per um on both layers together. The
1,406 pins therefore need at least 77 um of edge, and any outline taller than
89 um holds them south of the keep-out. At the planned height that edge is
140 um, and the table counts the slots over 124 um to leave margin between the
pin groups.

The outer edge carries ``egr_valid``, ``egr_data`` and ``egr_last`` (136 pins)
and ``crd_return`` (4 pins), grouped by output in the order of the outputs
from south to north. An output's 35 pins sit beside its FIFO and egress
register.

Top outline
-----------

The top has two columns of four tiles. West tiles are placed as drawn (R0)
and east tiles mirrored about the y axis (MY), so both spine edges face the
spine and both outer edges face the die edge. Tiles in a column are at most
10 um apart. The spine between the columns is the top's own region and no
channel between tiles.

About 1,700 wires run north from the spine's south end.

============================================ =======
Spine wire at the south end                  Wires
============================================ =======
broadcast                                    1,344
``gnt_valid`` from eight tiles               256
``out_enable``                               32
``crd_error``                                32
tile clocks, resets and scan enables         24
scan chain into tile 0 and out of tile 5     16
total                                        1,704
============================================ =======

M3, M5 and M7 give 27.8, 20.8 and 15.6 tracks per um (pitches 0.036, 0.048
and 0.064 um), or 64.2 in all. After the M7 supply straps and the router's
layer reduction about 35 tracks per um are usable. The spine therefore needs
at least 1,704 / 35 = 48.7 um, and it is planned at 50 to 75 um. At 50 um the
south end uses 97% of the usable tracks, and at 75 um it uses 65%, which
leaves room for the pins of some 10,000 repeaters. The first global route of
the top sets the width within that range. It came to 74.9 um, because the
broadcast runs as 1,344 trunks on M5 and M7 with one repeater a tile row, and
the spine then uses 57% of M5's tracks and 47% of M7's in each tile row.
The spine's nets may use every signal layer from M2 to M7: the router keeps
their long runs on M5 and M7, which have about half the resistance of M3, and
M3 and M2 take the few gcell edges where those overflow. Held to M4 to M7
they had overflowed single edges all over the spine while M3 and M2 stood
nearly unused (run P14).

The ingress and grant registers, the register block and the test clocking sit
in a strip along the south edge, planned at 25 um. The die outline is::

    width  = 2 x 61 + spine + 2 x 4 = 190 um at a 60 um spine
    height = 25 + 4 x 152 + 3 x 10  = 663 um, planned at 670 um

The 4 um on each side leaves room between a tile's outer edge and the die edge
for the egress pin buffers. The farthest tile input lies about
25 + 3 x 162 + 140 = 651 um from the ingress registers.

With the routed tile of 54.00 x 131.76 um and the 74.9 um spine, the die is
191.54 x 592.92 um, and the tiles of a column stand 4.37 um apart. The
integration notes give each tile's place.

Top pins
--------

======= ====== ===============================================================
Edge    Pins   Groups
======= ====== ===============================================================
south   1,475  broadcast inputs 1,344, ``gnt_valid`` 32, ``req_ready`` 1,
               ``clk`` and ``rst_n`` 2, register port 77, scan 19
west    560    egress and credits of outputs 0 to 15
east    560    egress and credits of outputs 16 to 31
======= ====== ===============================================================

South pins lie on M3 and M5, at least two tracks apart, which gives 13.9 and
10.4 slots per um, or 24.3 in all. The 1,475 pins need at least 61 um. They
are spread over the spine's own width, 74.9 um, 0.051 um apart on M3 and M5 in
turn, with the register port just west of them and the scan pins just east,
about 80 um in all. This keeps each port's ingress registers below the
spine's south end, where every broadcast bit turns north. West and east pins lie on M4 beside their
tile's outer-edge pins, 140 pins per tile over its 152 um, at an average pitch
of about 1.1 um. The top routes signals on M2 to M7. M7 also carries supply
straps, and M8 and M9 carry only supply.

Timing
======

Stage budget
------------

Every stage is budgeted at the slow corner (SS, 0.63 V, 100 C) with the RVT
scan flop's clock-to-Q of 97 to 118 ps and setup of 33 to 44 ps, 26 ps of
setup uncertainty and a 5% late derate on the launch and data path. The skew
allowance covers the skew and the derate on the uncommon part of the clock
paths. A stage that crosses between the top and a tile gets the full 100 ps. A
stage inside one level gets 30 ps, the spread allowed within a tile or among
the top's registers (see Skew). With the worst flop figures::

    between levels  (853.3 - 26 - 44 - 100) / 1.05 - 118 = 533 ps
    inside a level  (853.3 - 26 - 44 -  30) / 1.05 - 118 = 599 ps

These are the times left for logic and wire. With the best flop figures they
are 564 ps and 631 ps.

===== ================================== ======== ================================================
Stage Path                               Budget   Estimate or content
===== ================================== ======== ================================================
1     port pin to ingress register       408 ps   pin buffer and route in the south strip
2     ingress to tile input register     533 ps   spine 350 to 450 ps for 650 um on M5 and M7
3     tile input to pending              599 ps   5-bit compare, set and clear
4     pending to rank A                  599 ps   class OR, rotation, first prefix levels
5     rank A to rank B                   599 ps   remaining prefix levels
6     rank B to decision                 599 ps   rank-zero select, room check, OR of four
7     decision to grant register         533 ps   tile route 20, spine 350 to 450, OR of eight 56
out   grant register to ``gnt_valid``    332 ps   route to the south pins
===== ================================== ======== ================================================

The column stages, the FIFO write and the egress register are stages inside
the tile with 599 ps each. Stage 1 counts from the 340 ps input budget with
15 ps for the ingress registers' offset from their mean clock arrival, and the
output row counts from the 340 ps output budget::

    stage 1  (853.3 - 340 - 26 - 44 - 15) / 1.05       = 408 ps
    out      (853.3 - 340 - 26 - 15) / 1.05 - 118      = 332 ps

Stage 7 is the tightest. At the upper spine estimate it keeps only 7 ps, so
the OR of the eight tiles sits beside the grant register at the south end of
the spine, and this stage is the first to check after placement. Paths that miss at the first placement are cut in the RTL within these
seven stages.

The egress and credit paths run between a tile register and a die pin, and the
tile registers may sit up to 50 ps from the mean arrival of the top's
registers (see Skew)::

    egress   (853.3 - 385 - 26 - 50) / 1.05 - 118      = 256 ps
    credits  (853.3 - 425 - 26 - 44 - 50) / 1.05       = 294 ps

Tile port budgets
-----------------

The tile's port budgets are derived from the top's. Each counts from the mean
clock arrival at the tile's registers and is given at its slow-corner
estimate, since the timer applies the derate to the tile's own part. The skew
between the levels, up to 100 ps, comes out of the tile's share and is checked
by flat timing across the hierarchy, because the tile alone cannot see it.

In ``func`` the spine inputs are launched by the top's ingress register, and
the spine takes the rest of the top's share. The same holds for
``out_enable`` and ``rst_n``, which also leave registers in the south strip::

    input delay  = 118 + 450 = 568 ps, budgeted at 570 ps
    tile share   = 853.3 - 570 - 26 - 44 = 213 ps

``gnt_valid`` and ``crd_error`` are captured by registers in the south strip
after the spine and, for the grants, the OR of eight tiles (56 ps)::

    output delay = 450 + 56 + 44 = 550 ps
    tile share   = 853.3 - 550 - 26 = 277 ps
    tile needs   = (118 + 20) x 1.05 = 145 ps

The egress and credit ports pass from the tile's outer edge to the die pins
through a port buffer and a short route, for which the top keeps 40 ps::

    egr_valid, egr_data, egr_last   385 + 40 = 425 ps output
    crd_return                      425 + 40 = 465 ps input

In ``shift`` the tile's clock is its phase (5 ns), and a path between the top
and a tile on another phase has at least 1,250 ps. The budgets follow from the
worst pairing, with the launch 1,250 ps ahead of the tile's edge::

    spine inputs, scan_en    5,000 - 1,250 + 568 = 4,320 ps input
    gnt_valid, crd_error     5,000 - 1,250 + 550 = 4,300 ps output
    scan_in                  2,500 + 500         = 3,000 ps input
    scan_out                 550 ps output
    egress and credits       2,000 + 40          = 2,040 ps

``scan_in`` comes through a lockup latch that opens 2,500 ps after its
launching edge, with 500 ps for the latch and route. The egress and credit
ports carry the top's 2.0 ns shift budget. ``tile_id`` is tied at the top, is
registered at the tile's pin and carries the spine inputs' budget.

The minimum input delays set the tile's hold repair. With a minimum of 0 on
the broadcast, hold repair padded almost every one of the 1,344 broadcast bits
and added about 3,300 buffers to each tile, on the edge that is already the
most crowded. The broadcast cannot arrive that early: it leaves a scan flop in
the south strip and passes at least one trunk and one stub repeater of the
spine. The minimum is therefore taken from the top's earliest arrival at FF,
measured on the routed top of run P8 by ``scripts/spine_min_delay.tcl``, at the
top's driver of each tile pin and from the mean clock arrival at the tile's
registers (the tile pin's clock arrival plus the tile's own mean insertion,
105.7 ps at FF)::

    func,  nearest tiles (u_tile4, u_tile0)    beat_data 68.5 ps, requests 83.4 ps
    shift, tiles on scan_ph0 (u_tile0, u_tile6) beat_data 63.8 ps
    minimum input delay of req_* and beat_*   35 ps in both modes

The 28.8 ps left over covers the top's clock and placement moving between
layouts. A tile on another phase than the ingress registers sees the broadcast
at least 1,250 ps from its edge in shift, so only tiles 0 and 6 count there.
``rst_n``, ``out_enable``, ``tile_id`` and ``scan_in`` keep a minimum of 0,
since they are few and ``out_enable`` and ``rst_n`` arrive 23 to 24 ps after
the tile's mean clock. Flat timing across the hierarchy at FF, in both modes,
checks that the top meets these minimums.

Skew
----

The core clock tree is balanced over the hierarchy so that any two core
registers, top and tiles, are clocked within 100 ps at every corner. The
budget is split as follows.

===================================================================== ========
Part                                                                  Budget
===================================================================== ========
tile registers about the tile's mean arrival                          15 ps
top registers about their mean arrival                                15 ps
each tile's mean (clock pin arrival and insertion) against the top    35 ps
===================================================================== ========

Two registers in tiles at opposite ends of the last budget then differ by at
most 15 + 35 + 35 + 15 = 100 ps. The same split holds in shift for each phase
over its tiles and, for ``scan_ph0``, the top's registers.

Hold is checked at the fast corner with 8 ps of uncertainty and a 5% early
derate. Paths between the levels must carry at least the skew in delay, and
the flow repairs them. In shift every crossing between phases has 1.25 ns of
setup and of hold, and every crossing between levels in a chain passes a
lockup latch.

Clocking and test
=================

================ ============ ============================================ ======
Clock            Period       Registers                                    Modes
================ ============ ============================================ ======
``clk``          853.333 ps   core, top and tiles                          func
``reg_clk``      10 ns        register block, asynchronous to ``clk``      func
``scan_clk``     1.25 ns      Johnson counter                              both
``scan_ph0``     5 ns         top (both domains), tiles 0 and 6            shift
``scan_ph1``     5 ns         tiles 1 and 7                                shift
``scan_ph2``     5 ns         tiles 2 and 4                                shift
``scan_ph3``     5 ns         tiles 3 and 5, the ``scan_en`` flop          shift
================ ============ ============================================ ======

A two-flop Johnson counter on ``scan_clk`` (``q0 <= ~q1``, ``q1 <= q0``) is
cleared to 00 while ``scan_mode`` is 0. The clear is asynchronous, so the
counter starts at 00 even if ``scan_clk`` never ran in functional mode, and
the counter flops have no scan twin and stay off the chains. The phases are
``scan_ph0`` = q0, ``scan_ph1`` = q1, ``scan_ph2`` = ~q0 and ``scan_ph3`` =
~q1, rising 0, 1.25, 2.5 and 3.75 ns after a ``scan_ph0`` edge. A clock
multiplexer behind a wrapper gives each tile ``scan_mode ? scan_ph : clk``,
and two more give the top's core registers and register block ``scan_ph0`` in
shift. The multiplexers sit in the south strip. Each tile's clock runs from
its multiplexer up the spine to the tile's ``clk`` pin at mid-height, and the
branches are balanced so that every tile's mean arrival stays within the skew
budget of the top registers' mean. Each phase drives one west and one east tile two rows apart, so the
current of a stagger window is spread over the die. The top's registers make
``scan_ph0`` the busiest phase, with about 29% of the flops against 24% for
each of the others.

One non-scan flop on ``scan_ph3`` at the south edge samples ``scan_en``, and
its output ANDed with ``scan_mode`` drives every scan enable, including the
clock gates' test enables. It is cleared with the counter, so the first round
after entry captures and the first shift comes in the second round. Because
``scan_ph3`` fires last, all four phases change mode in the same round, and
the enable tree has 1.25 ns to the next ``scan_ph0`` edge::

    enable tree  (1250 - 26 - 44 - 100) / 1.05 - 118 = 910 ps

Every other register is a scan flop. Each tile has eight chains stitched by
location and balanced within one flop, and the top has eight. Top-level chain
``k`` runs from ``scan_in[k]`` through the top's chain ``k`` and then tile
chain ``k`` of tiles 0, 6, 1, 7, 2, 4, 3 and 5 to ``scan_out[k]``, so the
phases are visited in the order in which they fire. A lockup latch (DLLx1,
transparent while its launching clock is low) follows the top's chain and
each tile's chain. Each top chain has three segments: half of its core flops,
the register block's flops, then the other half of its core flops, with a
lockup latch at each change, since the two domains hang on different clock
trees in shift too. ``scan_in`` therefore meets a core flop, whose path is
timed within ``clk``, and the chain leaves the top on the core clock of its
last lockup latch. ``scan_out`` is gated by ``scan_mode``.

With 5,360 scan flops a tile and 2,139 in the top, a tile chain holds 670
flops, a top chain 267 or 268, and a top-level chain 5,627 or 5,628. At one bit
per 5 ns round, a full load takes about 28 us. The flow writes the chain
definitions beside each level's layout (``xbr_tile_chains.txt`` and
``hornby_xbr_chains.txt``), and ``make views`` copies them to the hand-off.

In ``func`` case analysis holds ``scan_mode`` and ``scan_en`` at 0. In
``shift`` ``scan_mode`` is held at 1 and ``scan_en`` is a timed input, so the
functional paths are timed at the phase clocks too, and every other port is
held to 2.0 ns.

Resets
======

All register resets are synchronous, because the ASAP7 scan flops have no
asynchronous reset. Data-path registers (beat data, FIFO entries) have no
reset.

``rst_n`` is synchronized once at the top by two flops on ``clk``. It reaches
every core register, top and tiles, through the same number of stages. For a
tile these are one top distribution flop per tile and one tile-local reset
flop, so the whole core leaves reset in one cycle r and ``req_ready`` is high
from that cycle. ``reg_rst_n`` is synchronized by two flops on ``reg_clk``.
The register block takes a core reset from ``rst_n`` itself, so it stops
acknowledging error transfers before the core's registers take the reset, and
it starts them again once it sees ``req_ready`` through a synchronizer on
``reg_clk``. The core's error bits see the register reset through a
synchronizer of ``reg_rst_n`` on ``clk``.

Because every stage behind a synchronizer is a plain register, a reset pulse
reaches the registers with its length unchanged, give or take the one cycle
that a metastable first stage can lose. Every clock that captures a reset
therefore needs it for two of its own cycles, so that at least one reset edge
reaches every register. The synchronizers have no reset and need no clearing,
and the clear handshake recovers by itself from a reset on either side, so it
adds nothing to the lengths.

============= ========================================================= ========== ====================
Reset         Captured by                                               Need       Minimum low time
============= ========================================================= ========== ====================
``rst_n``     the core synchronizer on ``clk``                          2 cycles   16 ``clk`` cycles
``rst_n``     the register block, through ``req_ready`` on ``reg_clk``  2 cycles   8 ``reg_clk`` cycles
``reg_rst_n`` the register synchronizer on ``reg_clk``, and the error   2 cycles   8 ``reg_clk`` cycles
              bits' synchronizer on ``clk``
============= ========================================================= ========== ====================

The minimums hold four to eight times the need, so that a pulse that starts
just after an edge of either clock still leaves every register reset for
several cycles. The delay is separate from the length. A core reset takes
effect within six ``clk`` cycles (2 synchronizer, 2 distribution, 1 to reset,
and 1 for the capture), and the core leaves it within the same count after
``rst_n`` rises.

``rst_n`` must meet both of its rows, so it must stay low for at least 8
``reg_clk`` cycles and at least 16 ``clk`` cycles. Both clocks must run while
either reset is low. The core reset alone clears every request, grant, cell
and credit state (credits return to ``CREDIT_POOL``) and the error bits. The
register reset alone returns every register to its default and clears the
core's error bits, which follow within four core cycles. The
behaviour at the ports during and after each reset is given in the interface
specification, section Resets.

Power
=====

Static IR drop is limited to 3% of 0.63 V (18.9 mV) per rail at 1.25 times the
power of the testbench's sustained run. Because the drops of the two levels
add, the limit is split between them. The top takes 2.25% for the path from
the bumps through M9 to M7 down to the tiles' M6 pins, and the tile takes
0.75% for its own grid from its M6 pins. Static drop is linear in current, so at the power
the workload itself measures the limits are::

    top   2.25% / 1.25 = 1.8%  (11.3 mV)
    tile  0.75% / 1.25 = 0.6%  (3.8 mV)

The worst shift window is held to the same figures. That is stricter than the
case needs, since its limit applies at the window's own power without the
factor of 1.25. Power is taken at the slow corner. The functional power comes
from the sustained permutation run with random payload, and the shift power
from the busiest 1.25 ns window between phase edges of a random-pattern shift
simulation. The README gives both powers of the released layout.

Bumps
-----

VDD and VSS bumps alternate on a 45 um array. On the 191.54 x 592.92 um die the
array has 4 columns and 13 rows, 26 bumps for each supply. The columns are set
half a pitch off the die's centre and the rows are centred on it. Each bump
lands on a 16 um square pad, which leaves 29 um between pads. The integration
notes, section Power, give the bumps' places.

Sign-off feeds a supply at every crossing of its own M8 and M9 straps under its
pads. The grid script writes these points into ``power_sources.toml`` beside
the layout after it builds the grid, and the sign-off configuration reads them
from there. A single point a bump reads far too much drop, because M9 has 0.4 ohm a square
in sign-off. With one point a bump, each VSS point sat 2 um beside its own M8
strap, the solver joined it to M9 on one side only, and its current ran about
12 um along M9 to the next strap. That put about 20 mV on every VSS node.

Grid
----

The top's grid runs from the bumps to the tiles' M6 supply pins and to the
rails of its own cells. Sizes are in um.

===== ========== ====== ======= ================ ============================
Layer Direction  Width  Spacing Pitch per supply Extent
===== ========== ====== ======= ================ ============================
M9    vertical   1.6    1.0     5.2              die
M8    horizontal 1.6    1.0     5.2              die
M7    vertical   0.544  0.48    10.8             die, tiles included
M6    horizontal 0.288  0.096   5.4              top's own area
M5    vertical   0.12   0.072   5.4              top's own area, 2.7 over spine
M2    rails      0.018          0.54             rows
M1    rails      0.018          0.54             rows
===== ========== ====== ======= ================ ============================

M8 and M9 carry straps of the two supplies in turn. The 1.0 um between them is
the rule deck's spacing for metal wider than 1 um, and 1.6 um straps have
passed its checks, so each layer gives 31% of its area to each supply. Because
sign-off takes the same 0.4 ohm a square on M7, M8 and M9, the mesh needs that
much metal. A first grid with one 1.6 um strap of each supply every 45 um on
M9 dropped about 20 mV along each strap between its bumps, 90 um apart. Every
16 um pad covers three or four straps of its own supply in each direction.

The tiles take their supply from the M7 straps through their M6 pins. Vias
between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 one
of 0.114 um, which keeps the via arrays at the deck's spacing.

The spine repeaters draw most of the top's own power (40.6 mW of 53.7 mW in
the workload), so their placement is part of the grid's design. Each column of
24 trunk repeaters stands, in every tile row, just below the lowest tile pin
of its bits, with its repeaters three rows apart and a row off those of the
next column. A column's bits come from neighbouring ports, whose pins lie close
together on the tile edge, so the bands rise across the spine over the row's
height. Each bit's stub repeater lies level with its pins, between its column
and the middle of the spine. That lengthens only the path to the nearer of its
two pins, and never beyond the path to the farther one. Placed at the foot of
every row, the trunk repeaters drew about 11 mA a supply from 75 x 6.5 um and
dropped up to 45 mV there. The rails limit how many repeaters may stand side
by side in one row: 60 uA on 2 um of M1 and M2 rail between via stacks drops
3 mV.

M5 and M6 straps take the current of the repeaters, the clock tree and the
south strip up from the rails. M5 and M6 run every 5.4 um in the top's own
area, and the spine's M5 pairs are set so that the outermost lie 2.3 um from
the tile edges. The rails carry each cell's current to the nearest via stack,
at most 2.7 um away. The foot of the clock tree, a row of large clock buffers
across the spine's mouth, is the most loaded place of the top's own grid, so
M5 runs every 2.7 um over the spine (design review, row C4).

Drop budget
-----------

At the workload's 153.8 mW each supply carries 244 mA, 7.0 mA a bump. A bump
serves about 3,480 um2 of the die, a circle of radius 33 um. The mesh gives
0.40 / 0.31 = 1.3 ohm a square in each direction, and a 16 um pad acts as a
circle of radius 9 um. Spreading from the pad to the edge of its area drops::

    I R / (2 pi) x (ln(33 / 9) - (1 - 9^2 / 33^2) / 2)
      = 7.0 mA x 1.3 ohm / 6.28 x 0.84 = 1.2 mV

The 11.3 mV of the top are shared along two paths, one to the tiles' supply
pins and one to the rails of the top's own cells. Their drops do not add,
since each path ends at its own loads.

============================================== ========== ==========
Part                                           Tile pins  Top cells
============================================== ========== ==========
bumps, pads and the M8 and M9 mesh             2.0 mV     2.0 mV
M7 and its vias down to the tiles' M6 pins     3.0 mV
M7 down through M6, M5, via stacks and rails              6.0 mV
margin                                         6.3 mV     3.3 mV
limit at the workload's power                  11.3 mV    11.3 mV
============================================== ========== ==========

You can judge a grid at placement with ``make -f flow/top.mk flow-top-ir``.
It solves the placed layout with sign-off's resistances and feed points and
with the instance power of a sign-off power run, in which cells that the run
did not see take their master's mean power. Sign-off then measures the routed
top, whose clock tree and repair add about 13 mW and whose cells have moved.

Measured drop
-------------

The drops that sign-off measures on the released layout, in both power cases
and at both levels, are given in the integration notes, section Power. The
worst nodes of the top lie at the foot of the clock tree, in the row of clock
buffers across the spine's mouth. The tile's shift window is bounded by
``make check-shift-ir`` from a run over the whole shift cycle, since the
sign-off command cannot take a window shorter than a cycle.

Sizing
======

Cell counts
-----------

All counts are estimates until synthesis and placement report them.

============ =========== =========================================== ==============
Level        Estimate    Content                                     Synthesized
============ =========== =========================================== ==============
tile         24,000      about 5,400 flops at depth 16, rankers,     14,639
                         columns, FIFOs
eight tiles  192,000                                                 117,112
top          16,000      about 10,000 spine repeaters, 2,600 port    5,270
                         buffers, 2,000 in ingress and checks, 600
                         in the register block, 300 in grants,
                         resets and test clocking, the rest hold
                         repair
block        208,000                                                 122,382
============ =========== =========================================== ==============

The synthesized counts are those of the slow-corner synthesis at the real
clock (``make synth-tile synth-top``). The top's count leaves out the eight
tile instances, and its spine repeaters are added in placement, so it grows
there. The tile stands at about 60% of its estimate, mainly because the
columns map to and-or trees far smaller than the estimate assumed.

FIFO depth
----------

``FIFO_DEPTH`` moves the tile's area most. Each beat of depth adds 132 flops
(4 outputs of 33 bits), their read multiplexer inputs and four clock gates,
about 275 instances a tile. Every depth from 4 to 16 keeps full rate (see
Credits and room), and a deeper FIFO lets a slower output queue keep line
rate.

The depth is chosen once after trial synthesis. You synthesize the tile at
depth 8 and at one other depth, take the growth per beat from the two counts,
and pick the depth in 4 to 16 that brings the tile nearest 24,000 instances::

    N(D)       = N(8) + (D - 8) x growth per beat
    FIFO_DEPTH = the D in 4 .. 16 that minimizes |N(D) - 24,000|

The first synthesis gave these counts for the same RTL:

===== ========== ======= ========
Depth Instances  Flops   Area um2
===== ========== ======= ========
4     11,620     3,749   1,926
8     12,449     4,289   2,126
16    14,360     5,357   2,540
===== ========== ======= ========

The growth is 207 to 239 instances a beat, so 24,000 would need a depth near
60, and the depth in range nearest the estimate is 16. ``FIFO_DEPTH`` is
therefore 16. Registering the tile number later added three flops, for 14,639
instances at depth 16. The sustained run must reach full rate with L = 17 at
depth 16 and at depth 4.

RTL freeze
==========

The RTL is frozen at commit ``533a2bd``, the last change to ``rtl/``, which
mends the register block's view of a core reset after a failing bench run
(the error-register reads across a core reset). With the bench of commit
``ee317c9`` every run passes on that RTL, the function checks of both levels
pass with coverage and mutants, and the tile's functional run and both of the
top's runs pass the sign-off command on the layouts built from it (run P19). A later change to ``rtl/`` needs a reason from a report, a review
or a failing test, and its commit names that reason.

Verification
============

The self-checking testbench compares every output in every cycle against a
cycle-level reference model. Its sustained run sends permutation traffic
with a new random permutation each cell and random payload at full rate, and
it prints the figures below.

================================ ====== =================================================
Figure                           Goal   Definition
================================ ====== =================================================
``permutation_throughput_pct``   100    egress beats per output per cycle in the window
``grant_latency_max_cycles``     <= 8   request cycle to ``gnt_valid`` cycle, worst
``beat_latency_max_cycles``      <= 6   beat cycle to egress cycle, worst, FIFO empty
================================ ====== =================================================

Further runs cover contention and classes, credit stalls and the pool's edge,
protocol errors, ``OUT_ENABLE``, the start after reset, each reset alone and
both at their minimum length from a random start, and a change into scan shift
and back. The depth runs repeat the sustained run at depths 4 and 16 with
L = 17. A four-state simulation checks that no control output is unknown after
reset, and a scan shift simulation flushes every chain of the final netlist.
The project's own scripts check skew, utilization, the SLVT share (at most 25%
of cells), the floorplan and scan targets, and flat timing across the
hierarchy, which judges the paths between registers and leaves the port
budgets to sign-off. Which of these have run, and their results, is recorded in the
runs table.
