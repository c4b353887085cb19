P5: checks of the P4 layout and the scan simulation at full size
=================================================================

The layout of P4 was checked again with the current constraints (``signoff run signoff/hornby_xbr.toml --only
slack,clocks,electrical,equiv,rtl``, build/signoff_try/top_now), with flat timing over the hierarchy, and with the
scan shift simulation of the full-size top.

Equivalence
-----------

``equiv`` and ``rtl`` passed every item but the eight first lockup latches of the chains::

    fail registers: 8 of 2206 registers' next states differ from the synthesised netlist:
        g_chain[0].u_top_lockup.u_latch, ...

In the RTL each latch takes ``scan_in[k]``. Scan insertion puts the top's own chain ahead of it, so in the
netlist it takes that chain's last flop. With the latch's data pin held at 0 beside ``scan_en`` and
``scan_mode`` in ``[[inserted]]``, both checks passed in 42 and 45 s. The scan path behind that pin is covered
by the scan shift simulation instead.

Functional setup from scan_in
-----------------------------

With ``scan_in`` timed against ``clk`` again, its paths into the register-domain scan flops that start each top
chain missed the one-period bound between ``clk`` and ``reg_clk`` by 364 ps at SS and 107 ps at TT. Run P7
stitches each top chain with its core-domain flops first, which removes these paths.

Flat timing
-----------

Flat timing at SS first failed on 29 endpoints: the ``scan_in`` paths above and credit inputs into the far
tiles (up to -38 ps). Over the flat hierarchy the SDC's mean clock arrival takes in every tile
register, so the input budgets counted from a tile register 78 ps later than the mean that sign-off uses. Flat
timing now judges paths between registers only and leaves port budgets to sign-off. On the same layout it then
read:

============ ========== ========== ========== ==========
Mode, corner Setup WNS  Hold WNS   Setup ends Hold ends
============ ========== ========== ========== ==========
func SS      -3.1 ps    +28.5 ps   1          0
func FF      +80.6 ps   +7.0 ps    0          0
shift SS     +68.0 ps   +24.4 ps   0          0
shift FF     +664.1 ps  +7.0 ps    0          0
============ ========== ========== ========== ==========

The one setup miss is a grant path, read on the router's own extraction, which P7 replaced.

Scan shift simulation
---------------------

The full-size top (200,398 cells with its eight tile copies) now runs in the four-state simulator, which
compiles and runs it in about 15 s; Verilator had not finished building it after 36 minutes. On the P4 netlist:
8 chains of 5,627 and 5,628 flops, 45,434 ``scan_out`` bits and 135,057 flop states checked, SCAN PASS. Five
broken inputs each fail on their own chain alone: swapped runs in a tile chain and in a top chain, a cut scan
input in a tile, a lockup latch's data pin tied low in a top chain, and a tile chain one flop short.
