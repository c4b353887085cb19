P10: the top's logic kept in the strip, the clock pads spread, and the routed top on the T11 tile
=================================================================================================

P10 rebuilt the top on the T11 tile (die 191.54 x 592.92 um, 113,567 um2) with the fixes below, each
judged at placement and at global route after the clock tree, and then routed, repaired in three ECO rounds
and given sign-off's slack group (``signoff run signoff/hornby_xbr.toml -j 6 --only slack -D
layout=build/flow/hornby_xbr/results/asap7/hornby_xbr/p10 --out build/signoff/p10-slack``). All runs used
four threads (``TOP_CORES=4``).

Cause of the overflow at the spine's mouth
------------------------------------------

The port slices and the south strip are regions, and the placer treats a region as a fence: a cell in none
of them may stand only outside all of them. The synthesized logic between the slices' registers, the register
block and the south pins lost its hierarchy in synthesis, so it joined no slice. In P9's placement 4,532
cells stood in no region; global placement put 1,164 of them in the 5.4 um band at the spine's mouth and
2,928 in the spine's first rows above it, and only 146 in the strip. The band is kept free because every
broadcast bit turns north there, and at the clock-tree stage the overflow sat on those cells' nets and on the
clock pads beside them.

Fixes
-----

1. A loose cell joins the south strip when it is wired to a cell of a slice or of the strip, or to a south
   pin (2,991 cells). The buffers of the west and east egress and credit pins, the cells wired to them and
   the cells wired only to tiles and other loose cells, such as the lockup latches between tiles, stay free
   (1,352 cells). A first try that put every loose cell in the strip pulled the lockup latches and the side
   pins' buffers into it and failed placed timing by 1.3 ns on the scan paths between tiles; it was stopped
   at global placement.
2. The inner registers of the register block, the error flags, the reset synchronizers and the test
   clocking are guided into the strip as well. In the first P10 run they stood free beside the lowest west
   tile, where their logic crowded the trunks' turn into it (9 tracks).
3. The pads in front of each tile's clock run and its lockup branch start at the run's own x, and the late
   pads of each top tree at its root's x, instead of all at the multiplexers, where they had been legalized
   into a pile that reached the mouth.
4. The routed repair keeps the top's own core and register trees at their aim or up to one pad before it,
   never after (see Results).

One setting was tried and dropped: 100 rounds of the global router against congestion instead of 30 ended
at the same 51 tracks as 30, since the router stops its extra rounds by itself.

================================= ============= ============= ===========================================
Run                               GR overflow   GR overflow   Where, after the clock tree
                                  placement     clock tree
================================= ============= ============= ===========================================
P9                                8             46            the mouth: loose logic and clock pads
P10, every loose cell in strip    -             -             stopped: scan paths between tiles -1.3 ns
P10, fix 1                        13            51            spine edge by the lowest west tile (9),
                                                              the clock runs up the spine (1 each)
P10, fix 1 with 100 GR rounds     -             51            the same
P10, fixes 1 to 3                 3             22            1 track each on 22 edges: stubs at the spine
                                                              edges, strip logic at x 130 um
================================= ============= ============= ===========================================

After fixes 1 to 3 no overflow edge holds a clock net. Global route after the tree and its repair ended
with 14 tracks on 14 edges, each one track over the router's reduced capacity with free raw tracks
(14 edges over their adjusted capacity by 14 tracks, all with free tracks, by the router's log), at a worst
setup slack of 0.0 ps and hold of +2.4 ps. Detailed routing was started from there and ended with no
violation; the rule that detailed routing starts from zero overflow was therefore not met, by 14 tracks.

Results
-------

The first routed P10 layout (fixes 1 to 3) read -31.9 ps of setup at SS in sign-off's slack group, on the
broadcast from the ingress registers of ports 29 to 31 into the far tiles, and passed hold in both modes
at every corner. The flow's own timing of the same layout read -31.2 ps on the same path::

    fail setup/func/SS: -0.031921 ns (at least 0), u_ingress.g_port[29].u_port.spine_beat_data[8]$_DFF_P_/QN
      to u_tile3/beat_data[936]; 185 of 15256 endpoints miss

The third ECO round had started from -2.9 ps: it found the core tree 14.9 ps short of its aim and rounded
that up to one 25 ps pad, which launched the broadcast 10 ps past the aim. With fix 4 the same three rounds
left the core tree without that pad, and the layout closed in the flow and in sign-off:

    Timing: func slow setup worst 0.0 ps ... 0 ends miss
    Timing: func fast hold worst 7.2 ps at u_tile7/crd_return[3] from crd_return[31], 0 ends miss
    figures: period_ns=0.85333 setup_slack_ns=0 hold_slack_ns=0.007108   (sign-off, slack group)

The credit inputs of the far tiles, open since P4, pass at every corner in both modes. At SS the credit
setup into ``u_tile7`` had read -22.5 ps in the first routed layout, with four hold cells (152 ps at SS) on
the path for the 20 ps of hold margin that the flow asks of credits at FF (its hold margin of 5 ps plus
``TOP_CREDIT_HOLD_MARGIN``); the earlier core tree of the final layout moved the credits' reference and
closed it.

Sign-off in both power cases, on the final P10 layout (``build/signoff/hornby_xbr-func`` and
``hornby_xbr-shift``, ``-j 5`` each, side by side, with ``--record``), is given in the table below; the
project's own checks were run on the same layout.

Flow against sign-off
---------------------

On the final layout the flow's timing and sign-off's agree on functional setup (0.0 ps against 0.0 ps at SS)
and within 0.7 ps on the first layout's worst path (-31.2 against -31.9 ps). In shift the flow still reads
4 to 51 port paths with up to 9.9 ps of hold missing (``reg_ack`` from ``reg_req`` at SS, ``reg_wdata`` at
TT, ``crd_return`` at FF), where sign-off passes every hold check of the mode; the cause of that pessimism
was not found, and it costs hold cells that the routed repair inserts for the flow's view. Worst slack of
each mode and corner on the final layout (``make -f flow/top.mk flow-top-mode-timing``, and the sign-off
runs' slack group):

======= ====== ================= =================
Mode    Corner Setup, flow / SO  Hold, flow / SO
======= ====== ================= =================
func    SS     0.0 / 0.0         21.5 / 21.5
func    TT     14.8 / 18.8       14.9 / 15.0
func    FF     77.4 / 80.1       7.2 / 7.1
shift   SS     210.9 / 210.5     -7.8 / 21.5
shift   TT     535.8 / 535.6     -6.3 / 15.0
shift   FF     701.1 / 701.1     -9.9 / 9.0
======= ====== ================= =================

The two timers agree within 0.4 ps on every worst path but functional setup at TT and FF (4.0 and 2.7 ps,
the flow lower, on scan paths between tiles through lockup latches) and shift hold, where the flow's worst
paths are port paths that sign-off does not list among its worst.

Whole sign-off
--------------

Both whole runs on the final P10 layout (about 85 minutes each, most of it in the DRC check, side by side
with ``-j 5``) passed 28 of their 29 checks. ``levels`` failed in both only because the tile's functional
report of T11 said FAIL, on its ``record`` check (see the record of T11); the shift run counted each tile at
14.0 mW through ``power.macro_mw`` (``build/checks/xbr_tile_window_power.toml``)::

    hornby_xbr-func:  power_mw=141.32 setup_slack_ns=0 hold_slack_ns=0.007108 die_area_um2=1.1357e+05
                      cell_area_um2=4983.7 wire_length_um=1.3625e+06
    SIGNOFF FAIL hornby_xbr-func (not signed off): 28 passed; failed: levels; not applicable: frozen,
      antenna, rebuilt, faults, record
    hornby_xbr-shift: power_mw=113.75 (the same layout figures)
    SIGNOFF FAIL hornby_xbr-shift (not signed off): 28 passed; failed: levels; ...

Static drop (sign-off): 1.00% on VDD and 1.15% on VSS functional, 0.84% and 0.90% in the shift window,
against 1.8%. The project's checks on the same layout: skew over the hierarchy 64.7 ps SS and 66.3 ps FF,
each shift phase 24.8 to 37.6 ps SS and 38.6 to 45.7 ps FF, SLVT 1.68% of all cells, and flat timing::

    FAIL flat_setup: func SS WNS -0.1 ps, TNS -0.1 ps, 1 failing endpoints
    PASS flat_hold: func SS WNS 21.5 ps ...   PASS flat_hold: func FF WNS 6.3 ps ...
    PASS flat_setup: shift SS WNS 209.7 ps ...  PASS flat_hold: shift FF WNS 6.3 ps ...

The flat miss is on ``u_tile3/beat_data_q[932]`` from port 29's ingress register, where the hierarchical
run reads exactly 0.0 ps; it is listed as open.

============================== ============== ============== ==============================
Figure                         P8             P10            Note
============================== ============== ============== ==============================
Setup, func SS                 -6.8 ps        0.0 ps         sign-off
Hold, func FF                  -19.5 ps       +7.1 ps        sign-off
Hold, shift FF                 -16.3 ps       +9.0 ps        sign-off
Static drop VDD / VSS          1.56 / 1.78%   1.00 / 1.15%   functional, sign-off
Shift-window drop VDD / VSS    1.57 / 1.79%   0.84 / 0.90%   P8 own estimate, P10 sign-off
Die                            121,739 um2    113,567 um2    goal at most 122,000
Power, functional              153.4 mW       141.3 mW
GR overflow after the tree     34             22 (14)        after its repair in brackets
============================== ============== ============== ==============================
