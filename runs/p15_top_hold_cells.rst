P15: the flow's routed timing against sign-off's, and the hold cells that no mode needs
=======================================================================================

P15 closes the remainder of class 6 of the closure work (the flow's timing against sign-off's): after P13 the
flow's per-mode report agreed with sign-off on the worst figures, but counted port budgets from the plain mean
clock arrival, and the routed repair was known to add hold cells that sign-off does not need, in a number that
had not been measured.

The flow's per-mode report on the release 1.2 layout
-----------------------------------------------------

``make -f flow/top.mk flow-top-mode-timing`` was run again on the layout of run R3 (commit ``253f4e2``). Counted
from the plain mean, it read the worst hold at FF in ``func`` as +6.6 ps on ``u_grant_merge.gnt_valid[10]``,
where sign-off reads +4.8 ps on ``beat_data[43]`` into ``u_ingress.g_port[1]``; on that path the flow read
+29.6 ps. Sign-off launches an input budget at its reference register's early arrival for hold (320.7 ps at FF,
against a mean of 345.3 ps), so the plain mean was 24.6 ps kinder.

Commit ``43b6c3e`` sets each budget, in a session of one corner, as a number from the reference register's early
or late arrival, the one that sign-off takes (input: early for hold, late for setup; output: early for hold, late
for setup). A first try read 684 ends short of hold in ``shift`` at FF, -10.3 ps on the same input: sign-off
removes the spread of a generated phase's own source path (``scan_clk`` through the phase divider to the phase
driver) as pessimism that both ends of an input's path share (``clock reconvergence pessimism -0.0194`` on
``crd_return[31]`` at FF in its report), so an input of a phase now gets that spread back. The reference
registers that the flow picks are the ones that sign-off names (``nearest`` in its timing tables) in every mode
and corner.

``make -f flow/top.mk flow-top-compare`` sets the flow's path ends beside the slack table of R3's
functional sign-off run (both modes are timed in each run), end by end:

====== ====== ======= ================== ================== ===================================================
Mode   Corner Check   Flow               Sign-off           Worst end (the same in both timers)
====== ====== ======= ================== ================== ===================================================
func   SS     setup   +0.0 ps            +0.0 ps            lockup latch of ``g_chain[0].g_tile[2]``
func   SS     hold    +29.8 ps           +29.7 ps           ``u_ingress.g_port[30]`` scan input
func   TT     setup   +40.7 ps           +44.7 ps           lockup latch of ``g_chain[6].g_tile[5]``
func   TT     hold    +16.2 ps           +16.5 ps           ``u_regs.scratch[23]`` from ``reg_wdata[23]``
func   FF     setup   +110.2 ps          +112.8 ps          lockup latch of ``g_chain[6].g_tile[4]``
func   FF     hold    +5.2 ps            +4.8 ps            ``beat_data[43]`` into ``u_ingress.g_port[1]``
shift  SS     setup   +311.5 ps          +311.8 ps          ``u_tile6/scan_en``
shift  SS     hold    +29.8 ps           +29.7 ps           ``u_ingress.g_port[30]`` scan input
shift  TT     setup   +592.9 ps          +592.2 ps          ``u_tile6/scan_en``
shift  TT     hold    +16.5 ps           +16.5 ps           ``u_grant_merge.gnt_valid[10]`` scan input
shift  FF     setup   +726.3 ps          +726.2 ps          ``u_grant_merge.gnt_valid[28]``
shift  FF     hold    +6.2 ps            +5.9 ps            ``u_errors.output_error[16]``
====== ====== ======= ================== ================== ===================================================

All of sign-off's ends (16,410 setup and 16,292 hold ends in ``func``, 18,563 in ``shift``) are in the flow's
list. Over the ends within 100 ps of either timer's worst, the median difference is 0.0 to 0.6 ps, except setup at
TT (4.0 ps, the flow lower) and at FF (2.4 ps); 0 to 42 ends a case differ by more than 5 ps. The largest
differences:

- ``reg_ack`` from ``reg_req`` in ``shift``: the flow reads 36 to 78 ps more hold than sign-off (at FF 88.8 ps
  against 53.0 ps). With no register on the path, sign-off takes back no common-path spread of the phase's
  source path, and requires the output that spread later than the reference's early arrival; the flow's input
  budget gets the spread as a credit and its output none, so the flow reads twice the spread kinder (2 x 17.9 ps
  at FF on P15's layout, read from the flow's full path report). Paths from a register to an output and from an
  input to a register come out alike in both timers. The flow is kinder only here, on a path with 53 ps of hold
  in sign-off.
- ``u_ingress.g_port[19].u_port.outstanding`` from ``req_valid[19]`` in ``func``: the flow reads up to 14.9 ps less
  hold (67.0 ps against 81.9 ps at SS); the cause was not found. The flow is the stricter here.
- setup on lockup latches at SS: up to 6.7 ps apart, the worst end equal.

The hold cells that no mode needs
---------------------------------

The same report writes each hold cell with its smallest delay and the worst hold slack through its output, in
each mode and corner (counted as sign-off counts), and ``flow/scripts/top_hold_cells.py`` counts the cells that
could come out: hold cells that drive one another form a group, and cells leave a group, smallest first, while
their delays stay below the group's least slack less a margin in every mode and corner. It is an estimate from
one layout's timing; nothing was taken out to confirm it. On R3's layout::

    5530 hold cells in 2635 groups; 0 lie on no path timed for hold in any mode or corner; 2815 have more
    hold slack than their own delay in every mode and corner
    margin 0.0 ps: 2756 of 5530 hold cells could come out
    margin 5.0 ps: 2568 of 5530 hold cells could come out
    margin 10.0 ps: 2510 of 5530 hold cells could come out

2,397 of the 5,530 cells lie between a tile's egress output and the top's output buffer, and every one of them
could come out: their paths have 105 to 125 ps of hold at FF in both modes. 2,142 of them came from the routed
repair's rounds (not from the tree stage, whose netlist has 3,244 hold cells).

Cause
-----

Round 1 of the routed repair was run again on R3's routed layout with the egress outputs' hold reported before and
after each step of the repair. In the repair's own view (three corners, reference pins, the flow's constraints)
no egress output was within 10 ps of the hold margin before the repair (worst +16.9 ps on ``egr_data[567]``,
+32.3 ps on ``egr_data[100]``); the repair, which found 45 ends under its 5 ps margin (the worst on credit inputs of ``u_tile3`` and
``u_tile2``), then inserted 1,077 hold cells and left every egress output at +54 ps or more. Rounds 2 and 3
did the same with 757 and 461 cells. The router's repair keeps slack in hand at ends that meet the margin unless
told not to; ``tools/README.rst`` names the option.

Change
------

Commits ``955caca`` and ``f2fd3b9``: the routed repair pads only ends that miss the hold margin (the tree stage's
repair is unchanged), and runs four rounds instead of three, since with the change the third round left
``crd_return[13]`` into ``u_tile3`` 1.5 ps short of setup at SS in the flow's per-mode report, which the fourth
mends. The layout is that of R3 up to the routed repair.

========================= ============ ============ ============ ============ ============
Round                     Ends < 5 ps  Hold cells   Took out     Setup at     Hold at
                          found        added                     start        start
========================= ============ ============ ============ ============ ============
R3, round 1               45           1,077        0            0.0          -15.5
R3, round 2               19           757          8            0.0          -11.6
R3, round 3               50           461          6            -0.1         +4.8
P15, round 1              45           32           0            0.0          -15.5
P15, round 2              29           18           0            0.0          -11.5
P15, round 3              108          59           3            -0.1         +4.7
P15, round 4              8            9            4            -3.9         +4.7
========================= ============ ============ ============ ============ ============

(Setup and hold at the start of each round are the repair's own view, in ps, on the extracted wires of the round
before.)

After
-----

P15's layout was built in a clone of commit ``43b6c3e`` from R3's routed top before its repair (the tile and
everything up to ``5_3_route_before_eco.odb`` are R3's), with the routed repair's options and four rounds as
the two commits above set them, and signed off there with ``--record`` in both power cases (``-j 7`` each,
side by side, about 3,550 s): ``runs/signoff.csv`` holds those runs' figures.

Sign-off's verdicts::

    SIGNOFF PASS hornby_xbr-func: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS hornby_xbr-shift: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

(``record`` reads N/A in a run that writes the figures; ``lock`` has nothing to compare in the clone.)

============================== ===================== =====================
Figure                         R3                    P15
============================== ===================== =====================
Hold cells of the top          5,530                 3,362
Cells of the top's own         28,139                26,086
Cell area, top                 4,758.4 um2           4,700.1 um2
Power, functional              132.27 mW             132.78 mW
Power, shift window            113.66 mW             113.86 mW
Leakage, functional            0.773 mW              0.875 mW
Static IR, functional          0.767% VDD, 0.826%    0.821% VDD, 0.832%
                               VSS                   VSS
Wire length                    1,308,910 um          1,308,170 um
Setup, SS / TT / FF (func)     +0.0 / +44.7 /        +0.0 / +27.0 /
                               +112.8 ps             +113.2 ps
Hold, SS / TT / FF (func)      +29.7 / +16.5 /       +26.3 / +14.1 /
                               +4.8 ps               +4.8 ps
Setup, SS (shift)              +311.8 ps             +287.6 ps
Hold, FF (shift)               +5.9 ps               +5.2 ps
Hold cells no mode needs       2,568                 386
(estimate, 5 ps margin)
============================== ===================== =====================

Power did not fall with the cells. Switching power fell by 0.12 mW, but leakage rose by 0.10 mW and internal
power by 0.54 mW: the top now has 3,074 SLVT cells against 2,205 (807 more ``BUFx6f`` at SLVT, the buffers
that repair gave the egress and other nets into and out of the tiles for sharper edges). On R3 the hold
repair's padding of those paths had also taken many of them back to a slower threshold; without the padding
they stay fast. The SLVT share stays far under its limit. Setup at TT fell from +44.7 ps to +27.0 ps and in
shift at SS from +311.8 ps to +287.6 ps, on lockup latches and ``u_tile6/scan_en``, whose clock pads the
fourth round set again.

The flow's per-mode report on P15's layout, against P15's functional sign-off run
(``make -f flow/top.mk flow-top-compare``): in every mode, corner and check the two timers' worst
end is the same end, and the worst figures agree within 4.0 ps (setup at TT, the flow lower); the largest
differences are those of R3's layout above (``reg_ack`` in ``shift`` up to 78.3 ps, the flow kinder;
``outstanding`` from ``req_valid[19]`` 15.2 ps, the flow stricter; lockup latches at SS 6.7 ps). Of the 3,362
hold cells, 386 could still come out at a 5 ps margin by the estimate above, 376 of them before the top's
registers; they come from the tree stage, whose repair is unchanged.

Open
----

- The tree stage's repair still keeps hold slack in hand on estimated wires; its cells were left, since the
  routed repair's rounds start from them.
- The routed repair still times port budgets by reference pins in a session of three corners, where this
  router's timer requires an output budget at the reference register's late arrival for hold and its early one
  for setup, the reverse of sign-off. Read in a session of one corner at FF with the repair's reference pins,
  output hold came out 44.8 to 46.9 ps under sign-off's on egress, ``reg_rdata`` and ``scan_out`` outputs in
  ``shift``, 45.5 ps on egress in ``func``, and 8.2 to 12.2 ps on ``reg_rdata`` and ``gnt_valid`` in ``func``,
  where the reference shares most of the path's clock. The repair thus pads outputs only where they miss in
  that stricter view; on P15 no output is near it (sign-off's least output hold at FF is above 50 ps on R3).
