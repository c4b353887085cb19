P19: the top rebuilt on the mended register block
=================================================

The register block acknowledged ``PORT_ERROR`` and ``OUTPUT_ERROR`` transfers while the core was in reset. It
learned of a core reset only from ``req_ready`` through its two-flop synchronizer on ``reg_clk``, and
``req_ready`` falls four to five ``clk`` cycles after ``rst_n``, so for up to about 30 ns after the core had
entered reset the block still acknowledged error reads, still completed a clear whose core acknowledge it
had seen, and still started new clears. The bench's new run ``+test=error_reset`` shows it on the RTL before
the mend (logs of the simulator, kept outside the repository)::

    ERROR 1292.710 ns, cycle 1517: reg_ack for 08 in the reg_clk cycle from 1283.710 ns, 5.700 ns after req_ready fell in cycle 1500
    ERROR 1622.710 ns, cycle 1904: reg_ack for 08 in the reg_clk cycle from 1613.710 ns, 16.200 ns after req_ready fell in cycle 1875
    BENCH FAIL: 20 errors, stopping

Acknowledges came 0.2 to 18.4 ns after ``req_ready`` fell. With the run's monitor, the ``resets`` run of the
old RTL also fails, on two ``PORT_ERROR`` clears acknowledged in a core reset.

Mend
----

The error acknowledge and the start of a clear are qualified with ``rst_n`` itself, ANDed with the
synchronized ``req_ready``, which keeps the release as it was. ``rst_n`` falls asynchronously to
``reg_clk``, so the logic keeps it to one register a cycle: ``ack_q`` for a read or a finishing clear,
``clear_request`` for a starting clear, and either value is a legal outcome. The read data, the clear masks
and the release of a finished clear follow the synchronized ``req_ready`` alone, so a clear that the core
applied just before its reset is released without an acknowledge and runs again after it. The crossing is
declared to the sign-off command's crossing check (scheme ``other``, with that reason), and the
``rst_n`` maximum delay of one core period now also bounds the paths into those two registers.

A first version also held the qualifier low for two ``reg_clk`` edges after ``rst_n`` rose, through a
synchronizer of its own. For a reset of the minimum length the synchronized ``req_ready`` already holds it,
so that synchronizer served no function and was dropped before the layout run.

Layout and sign-off
-------------------

The tile is unchanged and was rebuilt to equal R7's (sign-off: setup +49.1 ps, hold at FF +4.2 ps). The top
was synthesized again and run through its whole flow (``make flow-top``, 16 min at four threads), then
signed off in both power cases with ``--record``::

    SIGNOFF PASS hornby_xbr-func: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS hornby_xbr-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  crossings    12 of 12 items passed
    func mutants all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    func slack hold/func/FF 0.004682 ns (at least 0), beat_data[49] to u_ingress.g_port[1].u_port.spine_beat_data[17]$_DFF_P_/D

``make flow-top-check`` on the final DEF (4 s)::

    check: west channel 0-1 is 4.368 um
    check: west channel 1-2 is 4.176 um
    check: spine is 74.898 um wide
    check: pins by edge east 560, south 1475, west 560
    check: 8 chains, top segments of 267 to 268 flops
    check: top floorplan PASS

================================ ============================== ==============================
Figure                           R7 (release 1.6)               P19
================================ ============================== ==============================
Synthesized cells, top           5,289                          5,268
Cells of the top's own           25,626                         25,570
Hold cells                       3,087                          2,980
Cell area, top                   4,700.7 um2                    4,684.0 um2
Setup, SS / TT / FF (func)       +0.0 / +38.8 / +106.8 ps       +0.0 / +41.7 / +116.7 ps
Worst edge-triggered setup, SS   +3.4 ps, ``crd_return[30]``    +4.4 ps, ``crd_return[26]``
                                 into ``u_tile7``               into ``u_tile6``
Hold, SS / TT / FF (func)        +13.4 / +9.0 / +5.1 ps         +13.6 / +9.5 / +4.7 ps
Setup SS, hold FF (shift)        +301.2, +5.2 ps                +298.6, +5.2 ps
Power, functional / shift        133.67 / 114.10 mW             133.21 / 114.02 mW
Static IR, functional            0.854% VDD, 0.780% VSS         0.833% VDD, 0.814% VSS
Static IR, shift window          0.841% VDD, 0.903% VSS         0.841% VDD, 0.903% VSS
Wire length                      1,308,560 um                   1,309,075 um
================================ ============================== ==============================

The worst hold at FF is on ``beat_data[49]`` into port 1's ingress register, 4.7 ps against R7's 5.1 ps on
another ingress pin; both are ingress inputs with the specification's minimum delay of 0.

The sign-off command's mean clock arrivals, which the integration notes now give for every clock, are
638.5, 455.1 and 351.8 ps for ``clk`` at SS, TT and FF. Read at its reference register in sign-off's SS
session the arrival is 591.1 ps early and 685.9 ps late, whose midpoint is the same 638.5 ps. Release 1.6's
notes gave 613.5 ps for R7. The flow prints its own mean, 614.5 ps, when it picks its reference register at
the start of the routed repair, and the repair then pads the top's own trees against the tiles' clock
pins::

    Eco: late tree of u_test_clock.u_core_mux.u_select at a mean of 612.3 ps against 643.5, +1 pads
    Eco: late tree of u_test_clock.u_register_mux.u_select at a mean of 615.2 ps against 643.5, +1 pads

One pad of about 28 ps at the root of the core and register trees accounts for the 24 to 25 ps, and the
top's timing views show the same rise of their insertion delay against R7's (run R8). R7's log is not kept,
so that it had no pad there is inferred.

Not run here: the project's own checks other than the floorplan check (skew, flat timing, utilization,
SLVT share, scan shift simulation and IR maps run in the release run R8).
