P1: first placement of the top
==============================

The top was placed from its synthesized netlist (5,270 cells besides the tiles) with the tiles of T1 as macros. The
die came to 167.94 x 544.32 um with a 59.94 um spine and 4.2 to 4.4 um between the tiles of a column.

================================ ===================== ======================
Stage                            Placed WNS, TNS (ps)  Global route WNS, TNS
================================ ===================== ======================
ingress to tile pins (spine)     -518, -192,076        -657, -312,000
tile pins to grant register      +21, 0                -49, -378
tiles to egress pins             +171                  +171
credit pins to tiles             +250                  +250
================================ ===================== ======================

The placer's buffering built chains of about 28 BUFx2 on each broadcast bit, 35,899 buffers and inverters in 39,198
top cells, against the plan's 10,000 repeaters. It estimated the wires with the platform's default resistance rather
than that of M5 and M7, and no timing repair ran after placement. Global routing overflowed by 26,357 tracks, worst at
527% where the spine meets the south-west corner of ``u_tile4``. In the body of the spine the south row used only 60%
of M3, 50% of M5 and 43% of M7, so the spine's width has room and the fault is at its mouth, where every broadcast
wire turns into the first row of tiles.

The next run estimates the spine with the RC of the layers it uses, keeps the resizer off the smallest buffers, repairs
timing after placement and moves the tiles' lowest spine pins away from their south corners.
