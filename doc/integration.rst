=============================
Hornby-XBR integration notes
=============================

Hornby-XBR is delivered as one hard block, ``hornby_xbr``, of
191.538 x 592.920 um in ASAP7 (the die of runs P10 and R2 to R8). It contains eight copies of the hardened tile
``xbr_tile`` and no other macros. The ingress buffer abuts its south edge,
and the output-queue memories abut its west edge (outputs 0 to 15) and east
edge (outputs 16 to 31). The block runs its core at 1.171875 GHz and its
register port at 100 MHz, and it is tested through eight scan chains on an
800 MHz shift clock of its own.

The cycle behaviour at every pin is given in the interface specification.
These notes cover what you need to place the block in the chip, clock it,
reset it and test it. Each figure names the run that it comes from; the
runs table keeps the record of each run.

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
an east tile. The tiles stand at these places on the 191.538 x 592.920 um die,
each 54.000 x 131.760 um, with the east column mirrored about its vertical
axis:

=========== ===================== ===================
Tile        Lower-left corner      Spine-side edge
=========== ===================== ===================
``u_tile0`` (4.320, 49.728)        east, x = 58.320
``u_tile1`` (4.320, 185.856)       east, x = 58.320
``u_tile2`` (4.320, 321.792)       east, x = 58.320
``u_tile3`` (4.320, 457.920)       east, x = 58.320
``u_tile4`` (133.218, 49.728)      west, x = 133.218
``u_tile5`` (133.218, 185.856)     west, x = 133.218
``u_tile6`` (133.218, 321.792)     west, x = 133.218
``u_tile7`` (133.218, 457.920)     west, x = 133.218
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
On the routed block of release run R8 the means stand after the clock pins as
follows (the sign-off command's figures, the phases after the ``scan_clk``
pin). The routed repair balances the top's own trees against the tiles' clock
pins with delay pads of about 28 ps, so these figures move by a few ps with
each rebuild of the top.

============= ========== ========== ==========
Clock         SS         TT         FF
============= ========== ========== ==========
``clk``       638.5 ps   455.1 ps   351.8 ps
``reg_clk``   639.5 ps   454.8 ps   350.8 ps
``scan_ph0``  828.5 ps   578.1 ps   437.1 ps
``scan_ph1``  887.2 ps   621.5 ps   469.8 ps
``scan_ph2``  832.4 ps   569.4 ps   421.8 ps
``scan_ph3``  913.2 ps   608.4 ps   440.3 ps
============= ========== ========== ==========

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
(``scan_en``, and ``scan_out`` on its falling edge), so your tester must
shift each port's window past the ``scan_clk`` edge by that phase's mean
arrival in the table above, as the interface specification, section Scan
mode, describes.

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
4 columns and 13 rows with 26 bumps for each supply. The columns are set half a
pitch off the die's centre (x = 28.269 + 45 n um) and the rows centred on it
(y = 26.46 + 45 n um, VDD where column and row add to an even number). Each
bump lands on a 16 um pad, and the chip's bumps must land on those pads.
``power_sources.toml`` beside the top's layout lists the feed points, and the
top's sign-off configuration reads them from there.

The static drop is held to 1.8% at the top and 0.6% in each tile at the
measured power, which gives 3% at 1.25 times that power. The functional case
(sustained permutation traffic) reads 0.83% on VDD and 0.81% on VSS at the
top and 0.296% on VDD and 0.257% on VSS in the tile (run R8). The tile's busiest shift
window cannot be measured by the sign-off command, which takes power over
whole cycles of the tile's 5 ns phase only. It is bounded from the whole shift
cycle: 0.361% in the tile, at 14.0 mW a tile (run R8, ``make
check-shift-ir``). The top's shift window holds whole ``scan_clk`` cycles, so
the sign-off command solves it, with each tile counted at that bound: 0.84% on
VDD and 0.90% on VSS (run R8). The maps in ``doc/images/ir/`` are drawn by
``make ir-maps`` from those runs; the tile's shift map is its whole shift
cycle's, and the window bound is four times that drop.

Hand-off views
==============

The block is handed over as two levels, the tile ``xbr_tile`` and the top
``hornby_xbr``, each with its own set of views. ``make views`` writes them from
the final databases of both levels into ``build/views/xbr_tile/`` and
``build/views/hornby_xbr/``. Nothing that it writes is committed.

================= =========================== ==========================================
View              ``xbr_tile``                ``hornby_xbr``
================= =========================== ==========================================
GDS               ``xbr_tile.gds``            ``hornby_xbr.gds``, with the eight tiles
                                              merged
LEF abstract      ``xbr_tile.lef``            ``hornby_xbr.lef``
Liberty           ``xbr_tile_slow.lib``,      ``hornby_xbr_slow.lib``,
                  ``xbr_tile_typical.lib``,   ``hornby_xbr_typical.lib``,
                  ``xbr_tile_fast.lib``       ``hornby_xbr_fast.lib``
netlist           ``xbr_tile.v``, with scan   ``hornby_xbr.v``, with scan, the tiles as
                                              instances of ``xbr_tile``
SPEF              ``xbr_tile.spef``           ``hornby_xbr.spef`` and
                                              ``hornby_xbr_parasitics.tcl``
SDC               ``xbr_tile_func_slow.sdc``  ``hornby_xbr_func_slow.sdc`` and the
                  and the other five of       other five of ``func`` and ``shift`` at
                  ``func`` and ``shift`` at   ``slow``, ``typical`` and ``fast``
                  ``slow``, ``typical`` and
                  ``fast``
chain definitions ``xbr_tile_chains.txt``     ``hornby_xbr_chains.txt``
IR maps           ``ir/``, functional and     ``ir/``, functional and shift window,
                  shift cycle, VDD and VSS    VDD and VSS
================= =========================== ==========================================

``build/views/MANIFEST.txt`` names the commit that the views were built from,
says whether the working tree was clean, names the two layout folders and
lists every view with its SHA-256 checksum. Views built from a tree that is
not clean must not be handed over.

Building the views
------------------

The views are written from ``6_final`` of each level's flow, the top's GDS from
``6_1_merged.gds``. To build them from another copy of the layouts, give the
folders on the command line::

    make views TILE_BASE=path/to/tile/results TOP_BASE=path/to/top/results

The GDS, netlists and SPEF files are copies. The abstracts and timing
views are written by the router from the routed databases, one corner in each
session, because a session with several corners gives every view the slow
corner's clock-to-output. The SDC files are written by OpenROAD from each
level's routed DEF and SPEF, also one corner in each session. The tile's
timing views come first, since the top's view of each corner is written with
the tile's view of the same corner in place of the tiles. The IR maps are copied from ``make ir-maps``, which is run
first where the maps are missing.

Abstracts
---------

The tile's abstract has its signal pins on M4 and M6 along the spine and outer
edges and its supply pins on the M6 straps. M1 to M6 are obstructed over the
whole outline except the keep-out at the spine-side north corner, which is
left open on every layer for the process and voltage monitor.

The top's abstract has its signal pins on M3, M4 and M5, obstructions on M1
to M7 over the whole outline, and its VDD and VSS pins on the M8 and M9
straps. M8 and M9 carry no obstruction, so that the chip's grid and bumps can
connect anywhere on the straps. You must still route no signal over the block
on M8 or M9.

Timing views
------------

Each Liberty view is written with the clock port's source latency at zero and
the level's own insertion delay inside every arc. The constraints are read
without their ``set_driving_cell`` lines, which would otherwise add the input
driver's delay to every arc. The tile's views are written from the
constraints that the top was built with, and the top's views from the
functional constraints. Where a gate has two inputs on one signal, the arcs
count one input switching at a time, as the sign-off timer does (run P16).

The views describe functional use, in which ``scan_en`` is low and no scan
data is captured. Every session that writes or reads them also reads
``constraints/views_functional.sdc``, which disables the timing checks of the
scan flops' scan inputs and of the chains' lockup latches, at both levels,
and gives its reason. The paths that carry only scan data therefore set
neither a view's minimum period nor its arcs, and ``scan_in`` has no setup or
hold arc in any view. Time the scan paths in shift mode with the netlists,
the SPEF and the ``shift`` SDC views (section Constraints), as the block's
sign-off does.

The arcs hold no timing derate. Apply the 5% OCV derate of the specification
in your own constraints, as the block's constraints do.

================= ============== ============== ==============
Insertion delay   slow           typical        fast
================= ============== ============== ==============
tile              175 to 215 ps  124 to 152 ps  94 to 118 ps
top               580 to 668 ps  417 to 485 ps  310 to 388 ps
================= ============== ============== ==============

The figures are the views' shortest and longest clock tree paths at the
smallest input slew, from the views of release run R8's layouts, as
``make views-min-period`` reads them (run V2). The insertion delay
of the top runs from its ``clk`` pin to its registers and to the tiles'
registers. Your clock tree must deliver the ingress buffer's and
the output queues' clock at that delay, or you must budget the difference.

Each view states a minimum period at ``clk``, which the functional register
paths set; ``make views-check`` fails a view whose minimum period at any clock
port lies above that clock's period. On R8's layouts (run V2):

================= ============== ============== ==============
``clk``           slow           typical        fast
================= ============== ============== ==============
tile, view        813.6 ps       567.9 ps       439.4 ps
tile, registers   813.6 ps       567.9 ps       439.4 ps
top, view         835.8 ps       617.5 ps       511.6 ps
top, registers    835.5 ps       617.3 ps       511.5 ps
================= ============== ============== ==============

The register rows are the router's least period of the layout's functional
register paths, read as the view was written, and include the 26 ps of setup
uncertainty. Every view lies below the 853.3 ps core period. The port budgets,
not the registers, hold the top at 853.3 ps: they are fixed times and do not
scale with the period, so time the block's arcs at your period rather than
against the minimum period.

``hornby_xbr_parasitics.tcl`` reads the top's SPEF and then the tile's SPEF once
for each tile, by its instance path (``read_spef -path u_tile0``). Run it from
``build/views/hornby_xbr/`` after linking both netlists for flat timing.

Constraints
-----------

The SDC views hold the block's constraints for ``func`` and ``shift`` at the
slow, typical and fast corners, six files for each level. Read the file of the
mode and corner that you time after the block's netlist and SPEF, in place of
the project's own constraints. It sources no other file.

Each port budget counts from one register of its clock, given as a reference
pin (``-reference_pin``). The project's constraints choose that register each
time they are read, as the one whose clock arrives nearest the mean arrival
over the level's registers in the session that reads them. In your chip's
session that choice would be made on whatever registers and corners the
session holds, and on a machine without the sign-off command's installation
they stop before any budget is set. ``make views`` therefore makes the choice on the
routed level, in one session for each corner with that corner's cells and the
level's SPEF, and writes the chosen pin into the file. Each file is otherwise
the project's text line for line. It also sets every clock propagated, as the
block's own timing does on the routed layout, and its first line names the
corner, the layout and the commit.

The reference pins differ between corners. The flow's constraints
(``6_final.sdc``) hold a single reference pin for each clock, chosen once
with every corner loaded by the routed repair. The sign-off command chooses again in
each corner's session on its own extraction, so its pin can be another
register of nearly the same clock arrival, which the read-back check below
allows.

Read-back checks
----------------

Each view is read back against the layout that it was written from. Each
check is a make target, and each has a case with a broken input that it must
fail (``make views-check-bad``).

========================= ===========================================================
Target                    Check
========================= ===========================================================
``views-check-lef``       Each abstract against its GDS: outline, metal layers (none
                          above M6 in the tile, M8 and M9 for supply alone at the
                          top), every pin shape by name and layer against the
                          layout's pin shapes and labels, every layout shape under an
                          obstruction or pin of its layer, the tile's 12 um keep-out
                          open in both, and no empty cell.
``views-check-lib``       Each Liberty view against the timing of its netlist and
                          SPEF at the same corner, port by port, on the worst setup
                          and hold slack with every port delay counted from the
                          clock's edge and the scan data paths left out on both
                          sides. The view may show at most 5 ps more or less
                          slack than the layout. The top's reset
                          pins, timed by ``set_max_delay -ignore_clock_latency``, are
                          left out. The minimum period that the view states at each
                          clock port may not lie above that clock's period.
``views-check-scan-data`` The functional views' exception on a small block whose
                          lockup latch drives only a scan input and ``scan_out``:
                          afterwards no timed path may end at a scan input or at the
                          latch. Its bad case, a latch that also drives a flop's
                          functional input, must stop the session.
``views-check-sdc``       Each SDC file read with its corner's cells, the hand-off
                          netlist and SPEF in a session that sources nothing else:
                          no ``source`` line and no call of ``at_mean_arrival``,
                          every port with its budget, every port delay equal in
                          value, clock and edge to the sign-off command's own
                          constraints of that mode and corner, and each reference
                          pin that of the sign-off command or within 1 ps of its
                          clock arrival. It needs the sign-off command's run of
                          each level on the same layout.
``views-check-netlist``   Each netlist proved equal to the RTL by the equivalence
                          checker, with ``scan_en`` held at 0, at the top
                          ``scan_mode`` too, and the tiles as black boxes compared at
                          their pins. The top's copy feeds each chain's first lockup
                          latch from ``scan_in`` as the RTL does, and the chain check
                          covers the real link.
``views-check-chains``    The scan shift simulation loads and unloads every chain of
                          both netlists from the chain definitions alone.
========================= ===========================================================

Chain definitions
-----------------

The chain definitions are traced through the final netlists by
``scripts/chains_write.py`` and say so in their heading. Each starts with the
test protocol below, as comments, and then lists each chain: its ``scan_in``
and ``scan_out`` bits, its number of flops and lockup latches, its polarity at
``scan_out``, and then every cell in shift order, one a line::

    chain 0 scan_in[0] scan_out[0] flops 5628 lockups 11 polarity +
      1 flop clk scan_ph0 + u_errors.port_error[4]$_SDFF_PP0_
      ...
      - lockup clk scan_ph0 + g_chain[0].u_top_lockup.u_latch
      269 flop clk scan_ph0 + u_tile0/beat_data_q[5]$_DFF_P_
      ...
      - gate - - + _05568_
    end

The columns of a cell line are its position (flops count from 1 at
``scan_in``), its kind, its clock in functional mode and in shift, its
polarity, and its instance path, in which ``/`` separates a tile from its own
cells.

The polarity is that of the bit at the cell's scan input against the bit
applied at ``scan_in``. ASAP7's scan flop has only the inverted output QN, so
every flop inverts the bit that it passes on, and the polarity alternates from
flop to flop. A flop of polarity ``-`` holds the complement of the bit that
entered at ``scan_in``. A lockup latch passes its bit unchanged.

Top-level chain ``k`` runs through the top's chain ``k``, in three segments on
the core, register and core clocks with a lockup latch between them, then
through tile chain ``k`` of tiles 0, 6, 1, 7, 2, 4, 3 and 5, with a lockup latch
after the top's chain and after each tile. Chains 0 to 2 hold 5,628 flops and
end with polarity ``+``. Chains 3 to 7 hold 5,627 flops and end with polarity
``-``. Each tile chain holds 670 flops.

Test protocol
-------------

You enter shift as follows:

#. Stop ``clk``, ``reg_clk`` and ``scan_clk`` low. The clock multiplexers are
   static gates and switch without a glitch only while both of their clocks
   are stopped.
#. Raise ``scan_mode``, with ``scan_clk`` low for at least 5 ns before and
   after the change.
#. Run ``scan_clk`` at 1.25 ns. The shift counter is held clear while
   ``scan_mode`` is 0, so the first rising edge of ``scan_clk`` raises
   ``scan_ph0``.

Four ``scan_clk`` rising edges form one 5 ns round, E1 to E4, which raise
``scan_ph0`` to ``scan_ph3`` in turn. Each chain moves by one flop in each
round. ``scan_en`` is sampled at E4 and holds for the four edges of the next
round, so you change it one round ahead. The ``scan_en`` flop is cleared on
entry, so the first round after entry always captures. The scan ports'
windows at the pins follow each E1 and E4 by the mean arrival of ``scan_ph0``
(A0) or ``scan_ph3`` (A3) in the table of section Clocks, as the interface
specification, section Scan mode, gives them.

To load a pattern, present on ``scan_in[k]`` the bit for the last flop of
chain ``k`` first and the bit for flop 1 last, one bit a round, each changed
between A0 and A0 + 2.0 ns after an E1 and held until A0 after the next E1. To place value ``v`` in a flop of polarity
``p``, present ``v`` where ``p`` is ``+`` and its complement where ``p`` is
``-``. Chains shorter than the longest are padded at their start with bits
that you don't care about.

To capture, lower ``scan_en`` between A3 and A3 + 2.0 ns after an E4, and
raise it again in the same window after the next E4.

To unload, keep shifting. ``scan_out[k]`` is sampled at E2. The bit that E4 of
round ``r`` moves into a chain's last flop is seen at E2 of round ``r + 2``, and
the following flops come out one a round. A flop of polarity ``p`` that holds
``b`` shows at ``scan_out`` the value ``b`` where ``p`` equals the chain's
polarity at ``scan_out``, and its complement where they differ. The unload of
one pattern overlaps the load of the next.

You leave shift by stopping ``scan_clk`` low after an E4, lowering
``scan_mode`` with ``scan_clk`` low for 5 ns on each side, and applying both
resets at their minimum lengths before any functional traffic.

Test time
---------

A load of the longest chain takes 5,628 rounds of 5 ns, 28.14 us. With one
capture round, a pattern takes 5,629 rounds, 28.145 us. A test of ``N``
patterns takes the entry round, ``N`` loads with their captures, and one last
unload of 5,628 rounds with the two rounds of output lag, about
``(N + 1) x 28.15`` us. 1,000 patterns take about 28.2 ms. The shortest chains
are one flop shorter, so their first bit is a pad bit.

What is not signed off
======================

Both levels are judged by the sign-off command, and only its SIGNOFF PASS is
signed off. The release run's verdicts and the open items with their figures
are in the README, section Release 1.7. These parts of the hand-off rest on the
project's own checks or stay open:

- The tile's busiest 1.25 ns shift window. The sign-off command takes power
  over whole cycles of the tile's 5 ns shift phase only, so it cannot judge
  the window. The project's bound from the whole shift cycle stands in
  (0.361% against 0.6%, run R8), and the top's shift run counts each tile at
  that bound. The tile's shift map is the whole cycle's drop, not the window's.
- The Liberty read-back leaves out the top's reset pins, which the block's
  constraints time with ``set_max_delay -ignore_clock_latency``.
- The netlist's equivalence to the RTL holds the data pin of each chain's
  first lockup latch at 0; the scan shift simulation covers that link.
