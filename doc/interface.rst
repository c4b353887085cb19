===================================
Hornby-XBR interface specification
===================================

``hornby_xbr`` takes a head-cell request and a beat stream from each of 32
ingress ports, grants each request when its output can take the cell, and
sends every granted cell to its egress port as eight beats. You control it
through a small register block on its own clock, and you test it through
eight scan chains with their own shift clock. Its tile ``xbr_tile`` serves
four outputs and is placed eight times.

This document gives everything that can be seen at the pins and registers of
both levels, cycle by cycle, so that you can verify the block from it.

Conventions
===========

A signal presented in cycle n is on the pins during cycle n and is captured at
the rising clock edge that ends it. Buses are packed, and in a bus of ``W``
bits a port the field of port or output ``p`` lies at bits ``[W*p +: W]``.
Classes run from 0 to 3, and class 3 is the highest. Resets are active low.

Input budgets give the latest time after the clock edge, counted from the
mean clock arrival at the block's registers, at which an input may still
change. The integration notes, section Clocks, give that arrival after the
clock pin for every clock and corner. Output budgets give the time before the next edge that the receiving
logic outside needs, so the output must be stable that long before it. All
minimum delays are 0. In the ``shift`` mode every port without a shift budget
of its own is held to 2.0 ns.

Top ports
=========

============================== ==== ======= =========== ================== =============
Port                           Dir  Width   Clock       Edge               Budget
============================== ==== ======= =========== ================== =============
``clk``                        in   1                   south              period 853.333 ps
``rst_n``                      in   1       (async)     south
``req_valid``                  in   32      ``clk``     south              340 ps in
``req_dest``                   in   160     ``clk``     south              340 ps in
``req_class``                  in   64      ``clk``     south              340 ps in
``beat_valid``                 in   32      ``clk``     south              340 ps in
``beat_data``                  in   1024    ``clk``     south              340 ps in
``beat_last``                  in   32      ``clk``     south              340 ps in
``req_ready``                  out  1       ``clk``     south              340 ps out
``gnt_valid``                  out  32      ``clk``     south              340 ps out
``egr_valid``                  out  32      ``clk``     west 0-15,         385 ps out
                                                        east 16-31
``egr_data``                   out  1024    ``clk``     with its output    385 ps out
``egr_last``                   out  32      ``clk``     with its output    385 ps out
``crd_return``                 in   32      ``clk``     with its output    425 ps in
``reg_clk``                    in   1                   south              period 10 ns
``reg_rst_n``                  in   1       (async)     south
``reg_req``                    in   1       ``reg_clk`` south              4.5 ns in
``reg_write``                  in   1       ``reg_clk`` south              4.5 ns in
``reg_addr``                   in   8       ``reg_clk`` south              4.5 ns in
``reg_wdata``                  in   32      ``reg_clk`` south              4.5 ns in
``reg_ack``                    out  1       ``reg_clk`` south              4.5 ns out
``reg_rdata``                  out  32      ``reg_clk`` south              4.5 ns out
``scan_clk``                   in   1                   south              period 1.25 ns
``scan_mode``                  in   1       (static)    south
``scan_en``                    in   1       ph3         south              2.0 ns in
``scan_in``                    in   8       ph0         south              2.0 ns in
``scan_out``                   out  8       ph3         south              2.0 ns out
============================== ==== ======= =========== ================== =============

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins and are synchronized
inside. ``scan_mode`` is static in each mode. The scan ports are timed in
``shift`` against the phase named (``scan_ph0`` or ``scan_ph3``), and the
other ports are timed in ``func``.

Tile ports
==========

The tile's budgets are derived from the top's in the specification, section
Tile port budgets. They count from the mean clock arrival at the tile's
registers. The tile's ``clk`` carries the core clock in ``func`` and the
tile's phase (5 ns) in ``shift``.

============================== ==== ======= ========= ============= =============
Port                           Dir  Width   Edge      ``func``      ``shift``
============================== ==== ======= ========= ============= =============
``clk``                        in   1       spine     853.333 ps    5 ns
``rst_n``                      in   1       spine     570 ps in     4,320 ps in
``tile_id``                    in   3       spine     570 ps in     4,320 ps in
``out_enable``                 in   4       spine     570 ps in     4,320 ps in
``req_valid``                  in   32      spine     570 ps in     4,320 ps in
``req_dest``                   in   160     spine     570 ps in     4,320 ps in
``req_class``                  in   64      spine     570 ps in     4,320 ps in
``beat_valid``                 in   32      spine     570 ps in     4,320 ps in
``beat_data``                  in   1024    spine     570 ps in     4,320 ps in
``beat_last``                  in   32      spine     570 ps in     4,320 ps in
``gnt_valid``                  out  32      spine     550 ps out    4,300 ps out
``crd_error``                  out  4       spine     550 ps out    4,300 ps out
``egr_valid``                  out  4       outer     425 ps out    2,040 ps out
``egr_data``                   out  128     outer     425 ps out    2,040 ps out
``egr_last``                   out  4       outer     425 ps out    2,040 ps out
``crd_return``                 in   4       outer     465 ps in     2,040 ps in
``scan_en``                    in   1       spine     held at 0     4,320 ps in
``scan_in``                    in   8       spine     570 ps in     3,000 ps in
``scan_out``                   out  8       spine     550 ps out    550 ps out
============================== ==== ======= ========= ============= =============

The tile's ``rst_n`` is synchronous to ``clk``. ``tile_id`` is tied to the
tile's number and is registered in the tile like the broadcast, and ``out_enable`` changes only after a register write. In the
RTL ``scan_out`` is tied low and ``scan_in`` is unused, since the flow stitches
the chains. Every tile input goes straight to a register, and every tile
output comes straight from one.

At the top, tile ``t`` gets ``tile_id`` = ``t``, bits ``4t+3:4t`` of the
egress, credit and ``OUT_ENABLE`` buses, and the full broadcast. Its
``gnt_valid`` is ORed with the other tiles' into the top's grant register, and
its ``crd_error[o]`` sets ``OUTPUT_ERROR[4t+o]``.

The tile's pins carry the same events as the top's pins, shifted by the top's
registers. For a request presented at the top in cycle n that wins at once,
and a credit pulse presented at the top in cycle x, the cycles are as follows.

=============================================== ================ ================
Event                                           Top pins         Tile pins
=============================================== ================ ================
request (``req_*``)                             n                n+1
beat k of the granted cell (``beat_*``)         n+8+k            n+9+k
decision (``gnt_valid``)                        n+7              n+6
egress beat k, FIFO empty (``egr_*``)           n+14+k           n+14+k
credit pulse (``crd_return``)                   x                x
credit overflow (``crd_error``)                                  x+2
=============================================== ================ ================

The tile's ``req_valid`` is high only for an accepted request, its
``beat_valid`` only inside a window, and its ``beat_last`` exactly at slot
position 7 of a window, as the top's ingress registers form them.

Port protocol
=============

Start
-----

The ports start in cycle r, the first cycle in which the whole core is out of
reset. ``req_ready`` is low in every cycle before r and high from r on.
Requests, beats and credits presented before cycle r are ignored and set no
error bit. Those presented in cycle r are taken. Each output starts with
``CREDIT_POOL`` (32) credits, and the output queue owes no credit pulse at
reset.

Requests and grants
-------------------

A port presents a request by raising ``req_valid[p]`` for one cycle with
``req_dest`` (the global output, 0 to 31) and ``req_class``. The request is
accepted when ``req_ready`` is high and the port has no request outstanding.
It is then outstanding until its grant.

The grant is a one-cycle pulse on ``gnt_valid[p]``. A request presented in
cycle n that wins at once is granted in cycle g = n+7. If it must wait, the
grant comes in a later cycle. Its output decides it in cycle g-1, from the
pending requests of cycle g-4.

The outstanding flag is cleared in cycle g. A request presented in cycle g is
still dropped, and one presented in cycle g+1 is accepted.

Beats
-----

A port granted in cycle g presents its cell's eight beats in cycles g+1 to
g+8, with ``beat_valid[p]`` high in each and ``beat_last[p]`` high in cycle g+8
alone. These eight cycles are the port's window. ``beat_last`` is checked only
inside a window and is never forwarded. The egress ``last`` bit comes from the
slot position.

Egress
------

Output ``o`` sends one beat in each cycle in which ``egr_valid[o]`` is high,
with the data on ``egr_data`` and ``egr_last[o]`` high on the eighth beat of
each cell. ``egr_data`` and ``egr_last`` keep the last beat sent until the
next one. After a core reset ``egr_last`` is low and ``egr_data`` is undefined
until the first beat.

A beat presented in cycle c leaves in cycle c+6 when its output's FIFO holds
no earlier beat and the output holds a credit. Otherwise it leaves in the
first later cycle in which both hold, and the beats of an output always leave
in the order of their slots. Cells leave in the order of their decisions.
A beat leaves in cycle e only if C is at least 1 in cycle e-1, so a credit
pulse in cycle x releases a waiting beat in cycle x+3 at the earliest.

Every cell that is granted leaves as exactly eight beats. A slot whose beat
was missing (``beat_valid`` low in the window) leaves as a beat of zeros, with
``egr_last`` from its position.

Credits
-------

A beat's departure takes one credit. The output queue returns it with a
one-cycle pulse on ``crd_return[o]``. The credit latency L counts from the
cycle in which the beat is on ``egr_valid`` to the cycle of its pulse, and it
may be up to 17 cycles for full rate at every ``FIFO_DEPTH``. A longer latency
is allowed and only lowers the output's rate. L may be as short as 0, a pulse
in the cycle in which the beat is on ``egr_valid``.

A pulse presented in cycle x is counted from cycle x+2. It is dropped if it
would lift the output's credit count C above ``CREDIT_POOL``, taking into
account a beat that leaves in cycle x+2. The tile's ``crd_error[o]`` then
pulses in cycle x+2, and ``OUTPUT_ERROR[o]`` is set from cycle x+4.

Decisions and room
------------------

An output decides in cycle d only if all of these hold in cycle d-1:

* the output is enabled,
* at least eight cycles have passed since its last decision (d is at least
  that decision plus 8),
* it has a contender among the requests pending in cycle d-3,
* it has room (B + 8 <= ``FIFO_DEPTH`` + C).

B counts the beats decided and not yet departed, and C the credits held. A
decision adds 8 to B. A departure takes one from each, and a counted credit
adds one to C.

Protocol errors
---------------

``PORT_ERROR[p]`` is set, from the cycle after the event, by any of these:

* a request while one is outstanding (dropped),
* ``beat_valid`` outside the port's window (the beat is dropped),
* ``beat_valid`` low in a cycle of the window,
* ``beat_last`` high at a window position other than 7, or low at position 7.

One port's error never changes another port's cell.

When requests meet
==================

Every case in which two requests or events can meet on one output, counter,
bit or register is listed here with its outcome, or with the statement that
the order is free.

========================================== ===================================================
Case                                       Outcome
========================================== ===================================================
Two or more requests for one output        All are accepted and pend. The output grants one
in one cycle                               per decision, at most one every eight cycles.
Contenders of equal class                  The winner is the first contender in the order
                                           ptr, ptr+1, ..., ptr+31 (modulo 32), with ptr the
                                           pointer of that class.
Contenders of unequal class                Only ports of the highest class present contend.
                                           A lower class waits while a higher class keeps
                                           arriving.
Pointers                                   Each output keeps one pointer per class, reset to
                                           0. A grant moves the winner's class pointer to
                                           winner+1 (modulo 32) and leaves the other three.
Request pending after cycle d-3            It is not seen by the decision of cycle d and
                                           contends at the output's next decision.
Request and ``OUT_ENABLE`` write that      The request is accepted and pends. A write takes
disables its output                        effect within five ``clk`` cycles after the
                                           ``reg_clk`` edge that raises ``reg_ack``, and a
                                           decision in that window may use the old or the
                                           new value (the order is free). A decision made
                                           stands, and its cell is sent in full.
Several ``OUT_ENABLE`` bits changed by one Each bit takes effect within the same window, and
write                                      the bits may take effect in different cycles.
Output disabled or without room            No decision is made. Its requests wait, and their
                                           ports with them, until it is enabled and has room.
Credit pulse in cycle x while C equals     The credit is kept if the output sends a beat in
``CREDIT_POOL`` in cycle x+1               cycle x+2, and dropped with ``crd_error`` if not.
Credit and departure in one cycle,         Both apply and C is unchanged.
C below ``CREDIT_POOL``
Decision and departure in one cycle        Both apply and B grows by 7.
Request while outstanding, including in    Dropped, and ``PORT_ERROR[p]`` is set.
the grant cycle g
Request in cycle g+1                       Accepted.
Request in the cycle ``req_ready`` rises   Accepted. One presented in the cycle before is
                                           ignored and sets no error bit.
Beat in cycle g or g+9                     Outside the window, dropped, ``PORT_ERROR[p]`` set.
Two tiles granting one port                Cannot occur, since a port has one request
                                           outstanding and it names one output.
Core event and clear of one error bit in   The set wins and the bit stays set.
one core cycle
Core event and clear of one error bit in   The clear is applied in one core cycle between the
different cycles of one clear transfer     cycle after ``reg_req`` rises and ``reg_ack``.
                                           For a clear held through a core reset that cycle
                                           lies between r and ``reg_ack``. Events before it
                                           are cleared and events from it on are kept. For an
                                           event in that window the order is free.
Read of an error register and a core event A read that starts in ``reg_clk`` cycle n returns
                                           the core's bits as they stood at the ``reg_clk``
                                           edge that begins cycle n-1. Bits that change near
                                           that edge may or may not show, and bits set in one
                                           core cycle may show in different reads.
Read after a clear                         A read that starts after the clear's ``reg_ack``
                                           shows the cleared bits, unless the core has set
                                           them again.
A clear while a previous clear finishes    It waits for the previous clear's handshake to
                                           finish, within the time that the Transfers table
                                           gives, then proceeds.
Two register transfers                     Cannot meet, because the register port carries
                                           one transfer at a time.
========================================== ===================================================

Registers
=========

Transfers
---------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until ``reg_ack`` is high. The transfer completes
in the cycle in which ``reg_ack`` is high, and on a read ``reg_rdata`` is
valid in that cycle only. ``reg_req`` may stay high in the next cycle only for
a new transfer. ``reg_ack`` is never high while ``reg_req`` is low, and it is
high for one cycle per transfer. Addresses are byte addresses, and
``reg_addr[1:0]`` is ignored.

A transfer is acknowledged only while the logic behind its register is out of
reset. For ``PORT_ERROR`` and ``OUTPUT_ERROR`` that includes the core.

===================================================== ===================================
Transfer (n is the cycle in which it starts)          ``reg_ack``
===================================================== ===================================
ID, ``OUT_ENABLE``, ``SCRATCH``, unmapped, read or    cycle n+1
write
``PORT_ERROR`` or ``OUTPUT_ERROR`` read               cycle n+1 while the core is out of
                                                      reset
``PORT_ERROR`` or ``OUTPUT_ERROR`` write (clear)      once the core has applied it, cycle
                                                      n+4 or n+5 with both clocks at their
                                                      periods, also right after another
                                                      clear
===================================================== ===================================

A transfer to an error register that starts while the core is in reset waits
until the core is out of reset, and is then acknowledged like one that starts
in the first ``reg_clk`` cycle in which the register block sees ``req_ready``
high, within three cycles after ``req_ready`` rises. The register block
takes the core reset from ``rst_n`` itself. A ``reg_clk`` edge that comes
after ``rst_n`` has fallen acknowledges no error transfer, and the edge that
meets the fall may or may not, so no error register is acknowledged in a
cycle that begins after ``req_ready`` falls. The block sees ``req_ready``
rise through a two-flop synchronizer. A clear whose core acknowledge arrives
as the core enters reset is not acknowledged then. The core applies it again
after the reset, and it is acknowledged as above.

Register map
------------

====== ================ ====== ============= ==============================================
Offset Name             Access Reset         Contents
====== ================ ====== ============= ==============================================
0x00   ``ID``           RO     0x4858_0001   identification
0x04   ``OUT_ENABLE``   RW     0xFFFF_FFFF   bit o enables output o
0x08   ``PORT_ERROR``   RW1C   0x0000_0000   bit p is port p's sticky protocol error
0x0C   ``OUTPUT_ERROR`` RW1C   0x0000_0000   bit o is output o's sticky credit overflow
0x10   ``SCRATCH``      RW     0x0000_0000   no function, read back as written
others                  RO     0x0000_0000   reads return 0, writes are ignored
====== ================ ====== ============= ==============================================

Every access to an unmapped address is acknowledged. Writes to ``ID`` are
acknowledged and ignored.

``OUT_ENABLE`` reaches the core through a two-flop synchronizer for each bit.
An output whose bit is clear pauses like one without credit. Its pending
requests wait, its cells already decided are sent, and its credits are still
counted.

``PORT_ERROR`` and ``OUTPUT_ERROR`` are kept in the core and read through
synchronizers. Writing 1 to a bit clears it, and writing 0 leaves it. A clear
crosses into the core by a request and acknowledge handshake, with the mask
held until it is acknowledged.

Resets
======

Both clocks must run while either reset is low, because every register reset
is synchronous.

Core reset alone
----------------

``rst_n`` clears every request, grant, cell and credit state in the top and
the tiles. Credits return to ``CREDIT_POOL``, B returns to 0, every class
pointer returns to 0, and the core's error bits are cleared. Cells in flight
are lost, so the ingress buffer and the output queues must be reset with the
core. The register block keeps its values, and ``OUT_ENABLE`` applies again
from the first decision after the reset.

The reset reaches every core register, top and tiles, through the same number
of stages. It takes effect within six ``clk`` cycles after ``rst_n`` falls,
and the core leaves reset in one cycle r within eight ``clk`` cycles after
``rst_n`` rises. Wait for ``req_ready`` rather than counting cycles.

Register reset alone
--------------------

``reg_rst_n`` returns every register to its reset value: ``OUT_ENABLE`` to all
ones, ``SCRATCH`` to 0, and the core's error bits to 0. ``reg_rst_n`` reaches
the register block two to three ``reg_clk`` cycles after it falls, at the
third edge. A transfer acknowledged before that edge completes, and the reset
then returns its register to the reset value. From that edge until the block
is out of reset, ``reg_ack`` is low and ``reg_rdata`` is 0. The error bits are
cleared within four ``clk`` cycles after ``reg_rst_n`` falls and are held
clear until two to three ``clk`` cycles after it rises, so events in that time
are lost. The core's enables become all ones within five ``clk`` cycles after the
register block has reset ``OUT_ENABLE``. Traffic continues, ``req_ready``
stays high, and paused outputs resume. A clear that was in flight is
abandoned.

Minimum lengths
---------------

============== =========================================== ===================================
Reset          Minimum low time                            Clears
============== =========================================== ===================================
``rst_n``      8 ``reg_clk`` cycles and 16 ``clk`` cycles  the core, and the register block's
                                                           view of it
``reg_rst_n``  8 ``reg_clk`` cycles                        the register block and the core's
                                                           error bits
============== =========================================== ===================================

The lengths are derived in the specification, section Resets. Both resets
together follow both rows, and the block then starts as from power-up.

Ports during and after a reset
------------------------------

================== ========================================= =========================================
Port               During ``rst_n`` and after it             During ``reg_rst_n`` and after it
================== ========================================= =========================================
``req_ready``      low within six cycles of the fall,        unchanged
                   high from cycle r
``gnt_valid``      low within six cycles of the fall, first  unchanged
                   grant no earlier than r+7
``egr_valid``      low within six cycles of the fall, first  unchanged
                   beat no earlier than r+14
``egr_last``       low within six cycles of the fall         unchanged
``egr_data``       undefined until the first beat            unchanged
``reg_ack``        error registers not acknowledged in a     low from the third ``reg_clk`` edge after
                   cycle that begins after ``req_ready``     the fall until the register block is out
                   falls, others as usual                    of reset, two to three ``reg_clk`` cycles
                                                             after the rise
``reg_rdata``      unchanged                                 0 from the third ``reg_clk`` edge after
                                                             the fall until out of reset
``scan_out``       0 in ``func``                             0 in ``func``
inputs             ignored until cycle r, taken from r       register port ignored until out of reset
================== ========================================= =========================================

Grants and beats already on their way may still appear in the cycles before
the core reset takes effect. A requester may drop ``reg_req`` during a
register reset, and ``reg_ack`` then stays low, because it is gated by
``reg_req`` itself. A requester that drops a transfer this way must not raise
``reg_req`` again until ``reg_rst_n`` is high. A transfer still held when the register block leaves reset is
taken as a new transfer, so an access presented in the first cycle after
``reg_rst_n`` rises completes once the block is out of reset. A request
presented in cycle r, the first cycle with ``req_ready`` high, is accepted.

Scan mode
=========

Entry
-----

You enter ``shift`` as follows:

#. Hold ``scan_clk``, ``clk`` and ``reg_clk`` low. A change of ``scan_mode`` while a clock runs can
   pulse the multiplexed clocks.
#. Raise ``scan_mode`` at least 5 ns after ``scan_clk`` falls, and keep
   ``scan_clk`` low for at least 5 ns after it.
#. Run ``scan_clk`` at 1.25 ns.

While ``scan_mode`` is 0 the Johnson counter and the ``scan_en`` flop are
cleared, whether or not ``scan_clk`` runs. The first ``scan_clk`` rising edge
after ``scan_mode`` rises therefore raises ``scan_ph0``. When ``scan_mode``
rises, tiles 2 to 5 can see one rising clock edge, because ``scan_ph2`` and
``scan_ph3`` are high while the counter is cleared. That edge captures
functional data before any shift and does no harm.

Shift rounds
------------

Four ``scan_clk`` rising edges form a round of 5 ns, in which every chain
moves by one bit.

==== ============================ ===================================================
Edge Phase that rises             Registers clocked
==== ============================ ===================================================
E1   ``scan_ph0``                 top (both domains), tiles 0 and 6
E2   ``scan_ph1``                 tiles 1 and 7
E3   ``scan_ph2``                 tiles 2 and 4
E4   ``scan_ph3``                 tiles 3 and 5, and the ``scan_en`` flop
==== ============================ ===================================================

The scan ports' budgets count from the mean arrival of their phase at its
registers, which lags the ``scan_clk`` edge at the pin: A0 for ``scan_ph0``
and A3 for ``scan_ph3`` (828.5 and 913.2 ps at SS, 437.1 and 440.3 ps at FF,
given for every corner in the integration notes, section Clocks). A tester
that drives the ports on the ``scan_clk`` edges themselves loads every chain
one bit off.

The ``scan_en`` flop samples ``scan_en`` at E4, and its value is the scan
enable of every register for the four edges of the next round. At the pin,
change ``scan_en`` only between A3 and A3 + 2.0 ns after an E4, and hold it
until A3 after the next E4. The flop is cleared on entry, so the first round
after entry always captures, and the first shift happens in round 2 if
``scan_en`` is high at the E4 of round 1.

``scan_in[k]`` is captured by the top's chain ``k`` at E1. At the pin, change
each bit only between A0 and A0 + 2.0 ns after an E1, and hold it until A0
after the next E1.

``scan_out[k]`` comes from a lockup latch on tile 5's clock, which opens while
``scan_ph3`` is low, so it is timed against the falling edge of ``scan_ph3``
(E2). At the pin it changes only after A3 past an E2, and it is valid for
the 2.0 ns up to A3 after the next E2. Sample it at the E2 of the next round,
which lies inside that window at every corner. The bit that E4 of
round k shifts into a chain's last flop can be sampled at E2 of round k+2.

Exit
----

Stop ``scan_clk`` low after an E4, lower ``scan_mode`` and then apply both
resets at their minimum lengths before any functional traffic. The registers
hold scan data after a shift, so a core used without a reset holds wrong
pending bits, counts and credits.
