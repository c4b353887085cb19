P2: closing the spine at placement
==================================

P1 left the spine stage 657 ps short at global route, with chains of about 28 BUFx2 on each broadcast bit and an
overflow of 26,357 tracks at the spine's mouth. Eight runs followed, each with every fix the previous one's paths,
congestion map and picture justified. All figures are at SS with ideal clocks, on the routed tile's views from run 4
on, which carry the tile's clock insertion of 172 to 210 ps.

===== ====================================================== =================== ============ ========== ===============
Run   Change                                                 Ingress to tiles,   Tiles to     GR         Top cells,
                                                             placed / GR (ps)    grant, GR    overflow   buffers
===== ====================================================== =================== ============ ========== ===============
1     60 um spine, timing-driven placement                   -518 / -657         -49          26,357     39,198 / 35,899
2     75 um spine, no timing-driven placement, BUFx2 and     +41 / -241          -121         15,407     27,028 / 23,721
      BUFx3 barred, spine nets estimated on M4 to M7,
      setup repair after placement
3     port slices at the bottom of the strip, BUFx4 and      +82 / +29           +105         13         34,988 / 31,681
      BUFx5 barred, repair at global route
4     one BUFx12f a bit and tile row, by script              +0.6 / -198         -54          5,325      17,202 / 13,895
5     trunk and stub repeaters, grant return chains          +2.5 / -45          -258         27,644     22,968 / 19,661
6     ingress inverters and grant merge beside their         +14 / -8.3          +77          0          20,693 / 17,386
      registers
7     lockup latches beside the tile they feed               +232 / +125         +91          0          20,723 / 17,416
8     repair changes only failing cells                      egress -90 placed   -            0          SLVT 13.4%
9     pin buffers back beside their pins, repair at global   +131.7 / +4.1       +51.3        0          20,390 / 17,083
      route only where a path fails
===== ====================================================== =================== ============ ========== ===============

Causes and fixes, in order:

- Timing-driven placement buffered the spine while the cells were still spreading, and the platform's default wire
  values, close to M3's, roughly doubled the estimated delay of a spine wire. Run 2 estimates the spine nets on the
  layers they take and bars the smallest buffers.
- With the ingress cells at the top of the south strip, three to four vertical wires a bit crossed the spine's mouth
  (4,750 at y = 44 um). Run 3 moves each port's slice down beside its pins.
- The resizer's BUFx4 chains cost 80 to 100 ps per 100 um, and its repair at global route added 10,100 buffers. From
  run 4 a script builds the repeaters: one BUFx12f trunk repeater a bit and tile row on M5 and M7, and a BUFx8 stub
  into each tile's pin.
- In run 5 the ingress inverters had been placed inside the first tile row, and an OR4x1 of the grant merge sat
  among the tiles driving 421 ps of wire. Run 6 keeps both beside their registers.
- The last miss of run 6 was the lockup latch ahead of ``u_tile3/scan_in``. The latch passes its bit half a cycle
  late, so the long wire must lie ahead of it. Run 7 places each lockup latch beside the tile it feeds.
- A repair of the whole netlist in run 7 moved 12,600 cells to another threshold (29% SLVT) and hid a -90 ps egress
  path whose pin buffer sat on the spine side of ``u_tile7``. Runs 8 and 9 repair only failing cells, put the pin
  buffers back beside their pins, and skip the repair at global route when every path meets, because it had added
  3,658 buffers against crosstalk that no limit asks for.

Result of run 9: die 196.722 x 618.840 um, spine 74.898 um, south strip 48.6 um, zero overflow. In the spine each
tile row uses 57% of M5's tracks, 47% of M7's, 33% of M4's, 27% of M6's, 9 to 17% of M3's and about 2% of M2's, and
the strip below it 52% of M3's. The top has 20,390 cells, 11,648 of them spine repeaters (5,376 BUFx12f trunk, 5,376
BUFx8 stub, 896 grant return), 2,590 pin buffers and 13.0% SLVT cells. Its eight chains hold 267 or 268 flops.

Not checked in this run: the clock tree, hold, detailed routing and extraction. The broadcast to the far tile row
keeps only 4.1 ps at global route, about 130 ps less than at placement, so detailed routing may take it. The scan
enable tree has 91 buffers in 16 levels and is timed only by the flow's constraints.
