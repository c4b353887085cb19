B1: a scan-mode bench run for the scan-path mutants
===================================================

The top's mutant score stood at the bar, 26 of 30. Four survivors sat on the scan path (mutants 11, 14, 16
and 17 of the sign-off command's draw), which no bench run in functional mode could see, and one mutant
(18, a FIFO entry's write enable held at 1) counted as killed only when its equivalence proof finished.

The bench's new run ``+test=shift +seed=9`` drains permutation traffic, stops both clocks, raises
``scan_mode`` and runs ``scan_clk``. It checks that each tile's outputs move only at an edge that raises its
own phase (offsets 0, 1.25, 2.5 and 3.75 ns from ``scan_ph0``, the first edge raising ``scan_ph0``), that the
top's outputs move only at ``scan_ph0``, that after ``scan_en`` rises 2.0 ns behind a ``scan_ph3`` edge no
output moves before the next round and every tile's egress register is first clocked with the enable at its
own edge of that round, and that ``scan_out`` stays 0 and known.

========= ==================================== =================================================================
Mutant    Change                               How the run fails it
========= ==================================== =================================================================
11        tile 6 clock multiplexer select      tile 6 outputs never moved in the capture rounds
14        ``scan_en`` flop stuck at 0          tile first clocked with ``scan_en`` at edge 0, expected 165 to 168
16        last lockup latch of chain 7 closed  ``scan_out`` is 10000000 once ``scan_mode`` is high
17        ``scan_out[2]`` stuck at 1           ``scan_out`` is 00000100
========= ==================================== =================================================================

``signoff run signoff/hornby_xbr.toml --only bench,mutants -j 4`` then gave 14 of 14 bench runs and 30 of 30
mutants (20 of 20 control mutants). Mutant 18 is equivalent in every state reachable from reset: each cell
writes exactly eight entries on eight cycles and ``FIFO_DEPTH`` is a multiple of eight, so the write index
is 7 only while the write enable is 1. Should its proof time out, the score is 29 of 30.

Weak points: the bench may not reach inside the design, so the first lockup latch and the latches between
tiles are seen only through ``scan_out``, where the tiles' RTL drives 0; mutant 16 is caught because the
command starts mutant runs with every register at 1; the fall of ``scan_en`` is not timed. The scan shift
simulation of the final netlists covers the chain data path.
