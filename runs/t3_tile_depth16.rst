T3: the tile at FIFO depth 16
=============================

After S1 set the depth to 16, the tile was placed again from its new synthesis. The outline grew with the area.

============================== ==================
Figure                         Result
============================== ==================
Die                            54.00 x 131.76 um
Aspect (height to width)       2.44
Cells (no taps)                17,519
Utilization outside keep-out   47.9%
Setup WNS, TNS at SS           +82.9 ps, 0
Hold at SS                     -9.5 ps on the 8 scan inputs
Setup, hold at FF              +179.6 ps, -10.9 ps
SLVT share                     0.4%
Chains                         8 of 670 flops
============================== ==================

The placement density was lowered from 0.62 to 0.55 to spread cells over the whole core, which lowered the peak
routing demand from 1.11 to 1.07 of capacity. The keep-out had cut the upper rail of the row below it, which left a tap
and an endcap without VDD; that row is now shortened as well, and the floorplan check fails on any unconnected supply.
The static drop read at placement with default activity (14.4 mW) and the M6 pins as sources was 0.42% on VDD and
0.41% on VSS. That figure is an estimate and is not the sign-off case, which uses the workload's activity.
