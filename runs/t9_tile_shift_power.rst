T9: the tile's shift power case
===============================

The shift case of the specification is the busiest 1.25 ns stagger window of a random-pattern shift
simulation, a quarter of the 5 ns shift cycle. The tile's configuration was run with that window
(``-D variant=shift -D power_mode=shift -D run="test=scan,seed=8 +core_period_ns=5" -D window=shift_window``,
``--only power,ir``, 946 s), and the sign-off command stopped before it measured power::

    OPEN  power        0 of 1 items passed, 946 s
            error run: the workload's window, 1910.01 to 1911.26 ns, holds no whole cycle
    OPEN  ir           0 of 1 items passed, 946 s

The command takes power only over whole cycles of the clock with the most registers, which in shift is
the tile's phase at 5 ns. Its ``power`` and ``ir`` items of the ``shift`` variant are therefore listed as
faults of the command (reason ``tool:``) in the pending list, for both levels.

The same run over the whole 5 ns cycle around that window (variant ``shiftcycle``, ``-D window=shift_cycle``)
passes both checks::

    PASS  power        3 of 3 items passed, 1010 s
    PASS  ir           2 of 2 items passed, 1110 s
    figures: power_mw=3.5995

``make check-shift-ir`` puts the whole cycle's energy into one window, which bounds the window's drop from
above because static drop is linear in current:

============================== ==================== ===========
Figure                         Result               Limit
============================== ==================== ===========
Shift cycle power              3.60 mW
Shift cycle drop               0.077%
Window bound                   0.309%               0.6%
============================== ==================== ===========

The bound was not compared with a measured window drop, because the command cannot give one.

Tried again on the release 1.2 layout
-------------------------------------

On 2026-12-25 the same two checks ran again with sign-off command 1.6d on the release 1.2 layout (commit
``253f4e2``, the layout of run R3), ``--only power,ir`` with the options above and ``-j 4``. The command
stopped in the same place::

    OPEN  power        0 of 1 items passed, 424 s
            error run: the workload's window, 1910.01 to 1911.26 ns, holds no whole cycle
    OPEN  ir           0 of 1 items passed, 424 s
            error run: the workload's window, 1910.01 to 1911.26 ns, holds no whole cycle

The two pending rows therefore stay, and ``make check-shift-ir`` still stands in for them.

Tried again on the release 1.5 layout
-------------------------------------

On 2026-12-25 the two checks ran once more with sign-off command 1.6d on release 1.5's tile (commit
``160f346``, run R6), with the same options and ``-j 4``, and stopped in the same place::

    OPEN  power        0 of 1 items passed, 533 s
            error run: the workload's window, 1910.01 to 1911.26 ns, holds no whole cycle
    OPEN  ir           0 of 1 items passed, 533 s
            error run: the workload's window, 1910.01 to 1911.26 ns, holds no whole cycle

The two pending rows stay.
