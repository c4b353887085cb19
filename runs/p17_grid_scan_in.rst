P17: why P6's grid variant g6 moved the scan_in paths
=====================================================

Run P6's grid variant g6 (M5 every 2.7 um over the spine) read 1.16% and 0.95% of static drop, but its
functional setup missed by 58 ps at SS on ``scan_in`` paths into the top's first chain flops, so P8 was built
on variant g5 instead. Class 4 of the closure work asked for the cause from the paths. g6's layout was no
longer kept, so it was built again.

Runs
----

Two clean clones of commit ``bd1e7a7`` (the P8 layout's scripts) were built to GDS side by side, 4 threads
each: ``base`` as committed, and ``var`` with the halved M5 pitch over the spine added to the grid script as
commit ``4867d33`` later committed it. Each was timed by the sign-off command with ``--only slack``.
``base`` repeats P8's figures exactly (setup -6.8 ps on ``crd_return[29]`` into ``u_tile7``, hold -19.5 ps at
FF on ``crd_return[14]`` into ``u_tile3``), and ``var`` repeats g6's miss::

    setup/func/SS fail -0.058233 ns (at least 0), scan_in[7] to u_regs.u_out_enable_sync.q[26]$_DFF_P_/SI;
      16 of 15256 endpoints miss, by 0.246 ns in all

Paths
-----

The paths were traced in each routed DEF from the ``scan_in`` pin to the chain's first flop, with a short script
outside the project (slack from each sign-off run's slack table):

===== ======================================= ========================================= ==========
Chain base: first flop, cells, wire, slack    var: first flop, cells, wire, slack       Wire added
===== ======================================= ========================================= ==========
1     (68, 5) um, 3 cells, 156 um, +176.4 ps  (68, 4) um, 8 cells, 200 um, -6.4 ps      44 um
2     (77, 5) um, 4 cells, 152 um, +153.6 ps  (77, 4) um, 9 cells, 190 um, -50.1 ps     38 um
5     (108, 4) um, 3 cells, 119 um, +161.8 ps (108, 6) um, 8 cells, 147 um, -51.4 ps    28 um
7     (125, 28) um, 5 cells, 77 um, +115.2 ps (125, 345) um, 10 cells, 377 um, -58.2 ps 300 um
===== ======================================= ========================================= ==========

Every ``scan_in`` pin sits at x = 136 um on the south edge, just east of the spine's mouth. In ``var`` every
path's routed wire is 28 to 44 um longer, cut into more buffered pieces (slew buffers, and delay cells such as
two HB3 cells of 167 ps in all on chain 5), and chain 7 starts 345 um up the spine at an enable
synchronizer of output 26, which sits beside its tile.

Cause
-----

At ``bd1e7a7`` the flow's constraints gave ``scan_in`` only its 2,000 ps budget on the first shift phase and
none on ``clk``, so neither placement nor repair timed these paths against the functional budget of 340 ps
that sign-off's functional constraints give. The grid change moved the placement, and with it two things that
nothing then held in check: the routes and buffering of the ``scan_in`` nets across the south strip, and the
stitcher's choice of each chain's first flop. The stitcher deals flops to chains in slabs along x and starts
each slab at the lowest flop of its first 2 um column, which in ``var`` was a synchronizer up the spine. The
grid's own resistance played no part: the misses are wire and cells on untimed nets. Where the extra wire runs
was not traced further than the DEF's lengths.

Since run P14 the flow's constraints give ``scan_in`` its functional budget on ``clk``
beside the phase budget, so the repair sees these paths, and P10 and R2 to R4 carry the same halved M5 pitch.
On R4's layout every chain starts in the south strip (first flops at y = 2 to 40 um) and the worst ``scan_in``
path has +125.0 ps at SS (``scan_in[0]`` into ``u_regs.u_out_enable_sync.meta[3]``).

Open
----

The stitcher still picks a chain's first flop by column, not by its distance from the chain's ``scan_in`` pin.
A placement that puts a slab's first column up the spine would again start a chain far from its pin; the flow
would now see and repair it, at the cost of buffers on that net. The stitcher was not changed, since the
layouts meet every ``scan_in`` budget.
