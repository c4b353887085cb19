P13: the flow's routed timing per mode, port budgets counted from the mean arrival
==================================================================================

P13 looks for the cause of the last difference between the flow's own routed timing and sign-off's (class 6
of the closure work): on the layout of P12, which the routed repair of commit ``fe2e797`` rebuilds exactly
(its ``6_final.def`` and ``6_final.v`` equal P12's byte for byte), the flow's shift-mode timing read hold
missing on port paths that sign-off passes.

Before
------

``make flow-top-mode-timing`` (each mode and corner in a session of its own, the mode's sign-off constraints,
the extracted wires of ``6_final``), with every port budget counted from the register nearest the corner's
mean arrival through ``-reference_pin``::

    Timing: shift slow hold worst -7.3 ps at reg_ack from reg_req, 1 ends miss
    Timing: shift typical hold worst -4.8 ps at u_ingress.g_port[8].u_port.spine_beat_valid$_SDFF_PP0_/D
            from beat_valid[8], 12 ends miss
    Timing: shift fast hold worst -9.8 ps at u_tile3/crd_return[2] from crd_return[14], 60 ends miss

Sign-off's timing of the same layout (run P12's shift power case, ``timing/shift/*/sta.tsv``) reads these
paths at +80.9 ps, +23.4 ps and +11.7 ps, with the same reference pins in its constraints (for example
``g_chain[7].g_tile[6].u_lockup.u_latch/CLK`` for ``crd_return[14]`` at FF).

Cause
-----

The full path reports (``report_checks -format full_clock_expanded`` in the flow's timer) show the budget
launched at the reference pin's early arrival and, for an output, required at its late arrival, with
``clock reconvergence pessimism 0.0`` on every such path:

- ``reg_req`` to ``reg_ack`` at SS: the input starts at the reference's early arrival, 793.7 ps, and the
  output is required at the same pin's late arrival, 923.9 ps; the two share the whole clock path to one
  pin, and 130.2 ps of its early and late spread counts against the path.
- ``crd_return[14]`` to ``u_tile3`` at FF: the input starts at the reference latch's early arrival, 443.4 ps,
  against the phase's mean of 479.0 ps, and its clock path shares about 175 ps with the capture's from
  ``scan_clk``.

Each budget of the specification counts from the mean clock arrival, one number a corner. A reference pin
stands in for it where one session times several corners, as the routed repair does, but in this timer it
costs about half the pin's early and late spread at each end of a port path (the derates over a tree of 450
to 990 ps), and more on a path from an input to an output. In functional mode the repair pads for that view;
the shift-mode ports are timed in the repair's constraints against the functional clocks, so the shift view
kept the misses.

Change
------

Commit ``ce50f14``: in a session of one corner, the flow's per-mode timing now sets each budget as a plain
number, the budget plus the corner's mean arrival for an input and less it for an output, with
``-source_latency_included -network_latency_included`` so that the number holds the clock's whole latency
(without them a generated phase added its source latency from ``scan_clk`` again, about 250 ps at SS, and
the first try read -264.3 ps of hold on ``egr_data[467]``). The repair keeps the reference pins, since one
of its sessions times three corners, so its path and the layout are unchanged.

After
-----

Worst setup and hold of each mode and corner, the flow's timer against sign-off's (P12's shift power case;
both modes are timed in each sign-off run), same layout:

====== ====== ===================== ===================== =====================================================
Mode   Corner Flow, setup / hold    Sign-off, setup/hold  Worst ends
====== ====== ===================== ===================== =====================================================
func   SS     +0.0 / +20.0 ps       +0.0 / +20.0 ps       setup on tied lockup-latch ends; hold the same end
func   TT     +14.5 / +13.7 ps      +18.5 / +13.7 ps      same ends (setup on ``g_chain[2].g_tile[5]``'s latch)
func   FF     +78.4 / +8.5 ps       +81.1 / +6.3 ps       setup the same end; hold: sign-off's worst is
                                                          ``crd_return[31]`` into ``u_tile7``, the flow's a
                                                          scan input of the ingress at +8.5 ps
shift  SS     +171.4 / +17.8 ps     +170.9 / +20.0 ps     setup the same end; the flow's hold worst is
                                                          ``egr_data[467]``
shift  TT     +512.4 / +13.7 ps     +512.1 / +13.7 ps     same ends
shift  FF     +700.3 / +7.0 ps      +698.4 / +6.6 ps      same ends
====== ====== ===================== ===================== =====================================================

No end misses in the flow's view of either mode. The two timers agree within 4.0 ps on every worst figure,
and on 7 of the 12 the worst end is the same. In one place the flow is now kinder: at FF in ``func`` the
credit input ``crd_return[31]`` into ``u_tile7``, 6.3 ps in sign-off (6.4 ps in the flow's timer with the
reference pin), reads no worse than 8.5 ps counted from the mean.

Open
----

The routed repair still times with reference pins, so it pads functional port paths for the pessimism above
and adds hold cells that sign-off would not need; their number was not measured. Counting from the mean in
the repair needs one session a corner, and a repair that keeps each corner's changes from undoing another's;
that was not tried.
