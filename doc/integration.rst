=============================
Hornby-XBR integration notes
=============================

Hornby-XBR is delivered as one hard block, ``hornby_xbr``, of
196.72 x 618.84 um in ASAP7 (the placed outline). It contains eight copies of the hardened tile
``xbr_tile`` and no other macros. The ingress buffer abuts its south edge,
and the output-queue memories abut its west edge (outputs 0 to 15) and east
edge (outputs 16 to 31). The block runs its core at 1.171875 GHz and its
register port at 100 MHz, and it is tested through eight scan chains on an
800 MHz shift clock of its own.

The cycle behaviour at every pin is given in the interface specification.
These notes cover what you need to place the block in the chip, clock it,
reset it and test it. Figures marked as pending are filled in by the runs
recorded in the runs table.

Placement and abutment
======================

=========== ============================================== ===========================
Edge        Pins                                           Neighbour
=========== ============================================== ===========================
south       requests, beats, ``req_ready``, grants,        ingress buffer, chip
            clocks, resets, register port, scan            control and test
west        ``egr_*`` and ``crd_return`` of outputs 0-15    output-queue memories
east        ``egr_*`` and ``crd_return`` of outputs 16-31   output-queue memories
north       none
=========== ============================================== ===========================

South pins lie on M3 and M5, and west and east pins on M4. Each output's
egress and credit pins sit beside the tile that serves it, tiles 0 to 3 from
south to north on the west edge and tiles 4 to 7 on the east edge. The exact
pin positions are in the block's LEF.

The block uses every layer up to M9. Signals route on M2 to M7, and M8 and M9
carry only supply, so you must not route over the block.

Each tile has a 12 x 12 um keep-out at its spine-side north corner for one
process and voltage monitor, eight in all. The keep-outs hold no cells and no
tile metal. The monitors are not part of the block's netlist. Each keep-out
lies at the north-east corner of a west tile and at the north-west corner of
an east tile. The tiles stand at these places on the 196.722 x 618.840 um die,
each 56.592 x 138.240 um, with the east column mirrored about its vertical
axis:

=========== ===================== ===================
Tile        Lower-left corner      Spine-side edge
=========== ===================== ===================
``u_tile0`` (4.320, 49.728)        east, x = 60.912
``u_tile1`` (4.320, 192.192)       east, x = 60.912
``u_tile2`` (4.320, 334.848)       east, x = 60.912
``u_tile3`` (4.320, 477.312)       east, x = 60.912
``u_tile4`` (135.810, 49.728)      west, x = 135.810
``u_tile5`` (135.810, 192.192)     west, x = 135.810
``u_tile6`` (135.810, 334.848)     west, x = 135.810
``u_tile7`` (135.810, 477.312)     west, x = 135.810
=========== ===================== ===================

Clocks
======

============= =========== ============================================================
Clock         Period      Use at the boundary
============= =========== ============================================================
``clk``       853.333 ps  every request, beat, grant, egress and credit pin
``reg_clk``   10 ns       register port, asynchronous to ``clk``
``scan_clk``  1.25 ns     shift only, from its own bump
============= =========== ============================================================

The port budgets count from the mean clock arrival at the block's registers.
You must therefore clock the ingress buffer and the output queues so that
their registers see ``clk`` at that mean arrival, or budget the difference.
The block's insertion delay from the ``clk`` pin to that mean is pending the
routed run at each corner.

The budgets give the neighbours the following shares of a cycle.

==================================== =================================================
Path                                 What the neighbour must meet
==================================== =================================================
ingress buffer to request and beat   its launch and route within 340 ps of the edge
pins
``req_ready`` and ``gnt_valid`` to   its route and setup within 340 ps before the next
the ingress buffer                   edge
egress pins to the output queue      its route and setup within 385 ps before the next
                                     edge
output queue to ``crd_return``       its launch and route within 425 ps of the edge
register port                        4.5 ns each way on ``reg_clk``
scan ports                           2.0 ns against the phase named in the interface
                                     specification
==================================== =================================================

In ``shift`` the block divides ``scan_clk`` into four 200 MHz phases. The scan
ports are timed against ``scan_ph0`` (``scan_in``) and ``scan_ph3``
(``scan_en``, and ``scan_out`` on its falling edge), so your tester times them
against ``scan_clk`` edges as the interface specification, section Scan mode,
describes.

Resets
======

``rst_n`` (core) and ``reg_rst_n`` (register block) are active low and
asynchronous at the pins. Each is synchronized inside, and both clocks must
run while either is low.

============== ============================================
Reset          Minimum low time
============== ============================================
``rst_n``      8 ``reg_clk`` cycles and 16 ``clk`` cycles
``reg_rst_n``  8 ``reg_clk`` cycles
============== ============================================

A core reset drops every request, grant and cell in flight and returns each
output to ``CREDIT_POOL`` credits. The ingress buffer and the output queues
must therefore be reset with the core. No request, beat or credit pulse is
taken before ``req_ready`` rises, so both neighbours must wait for it, and the
output queue must then owe no credit and hold no partial cell. Do not count
cycles from the release of ``rst_n``, because the synchronizer can take one
cycle more or less.

A register reset alone leaves traffic running. It returns ``OUT_ENABLE`` to
all ones and clears the error bits.

Credits
=======

The output queue must hold space for ``CREDIT_POOL`` (32) beats for each
output, since each output starts with 32 credits and sends while it holds one.
It returns each credit as a one-cycle pulse on ``crd_return``. The credit
latency L counts from the cycle in which a beat is on ``egr_valid`` to the
cycle of its pulse. Full rate needs::

    L <= 13 + FIFO_DEPTH

which is 29 cycles at the chosen ``FIFO_DEPTH`` of 16.
A slower output queue lowers only its own output's rate. A credit pulse that
would lift an output above 32 credits is dropped and sets that output's bit in
``OUTPUT_ERROR``.

Registers
=========

The register block sits behind a request and acknowledge port on
``reg_clk``. The register map, the access types and the transfer timing are
in the interface specification, section Registers. An access to
``PORT_ERROR`` completes only while the core is out of reset, so software can
use a read of it to wait for the end of a core reset. After a register reset,
program ``OUT_ENABLE`` again if any output must stay paused.

Test
====

The block has eight top-level scan chains, ``scan_in[k]`` to
``scan_out[k]``. Chain ``k`` passes the top's own chain ``k`` and then tile
chain ``k`` of tiles 0, 6, 1, 7, 2, 4, 3 and 5, with a lockup latch after each
segment. A round of four ``scan_clk`` edges moves every chain by one bit. Each
top-level chain holds 5,627 or 5,628 flops, so a full load takes about 28 us.
The exact lengths, the order of the segments and the inversions that the ASAP7
scan flops bring (they have only an inverted output) are in the chain
definitions, ``hornby_xbr_chains.txt`` and ``xbr_tile_chains.txt``.

Your test program must follow the entry and exit sequence in the interface
specification, section Scan mode. The first round after entry captures, and
both resets must be applied after leaving shift.

Power
=====

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner. Its
grid reaches M9, and VDD and VSS bumps alternate on a 45 um array over it, in
5 columns and 14 rows with 35 bumps for each supply. The columns are centred
on the die (x = 8.361 + 45 n um) and the rows set half a pitch off its centre
(y = 16.92 + 45 n um, VDD where column and row add to an even number). Each
bump lands on a 16 um pad, and the chip's bumps must land on those pads.
``power_sources.toml`` beside the top's layout lists the feed points.

The static drop is held to 1.8% at the top and 0.6% in each tile at the
measured power, which gives 3% at 1.25 times that power. The functional case
(sustained permutation traffic) reads 1.56% on VDD and 1.78% on VSS at the
top and 0.334% in the tile. The busiest shift window cannot be measured by the
sign-off command, which takes power over whole cycles only. It is bounded from
the whole 5 ns shift cycle, 0.309% in the tile. The maps in
``doc/images/ir/`` are drawn by ``make ir-maps`` from those runs.

Views
=====

``make views`` builds the hand-off views of both levels from a clean checkout
after the layouts are complete. Each level's views land in
``build/views/LEVEL/``.

=================== ================================= ==================================
View                Top ``hornby_xbr``                Tile ``xbr_tile``
=================== ================================= ==================================
GDS                 ``hornby_xbr.gds`` (tiles merged)  ``xbr_tile.gds``
LEF                 not built yet                      ``xbr_tile.lef``
Liberty             not built yet                      ``xbr_tile_slow.lib``,
                                                       ``xbr_tile_typical.lib``,
                                                       ``xbr_tile_fast.lib``
netlist             ``hornby_xbr.v``                   ``xbr_tile.v``
SPEF                ``hornby_xbr.spef``                ``xbr_tile.spef``
SDC                 ``hornby_xbr_func.sdc``,           ``xbr_tile_func.sdc``,
                    ``hornby_xbr_shift.sdc``           ``xbr_tile_shift.sdc``
chain definitions   ``hornby_xbr_chains.txt``          ``xbr_tile_chains.txt``
IR maps             ``doc/images/ir/``,                ``doc/images/ir/``,
                    ``make ir-maps``                   ``make ir-maps``
=================== ================================= ==================================

ASAP7 has one set of extraction rules, so one SPEF serves every corner. The
top's own abstract (LEF and Liberty of the whole block) is not built yet.
The SDC files are copies of the repository's ``constraints/`` files. Each
Liberty view is written with one corner loaded, so the fast view carries the
fast corner's clock-to-output. Each view's state at the time of hand-off is
given by the runs table, and the block is not signed off until the sign-off
run passes at both levels.
