P12: 1 ps more setup uncertainty at the tiles' clock pins in the routed repair
==============================================================================

P12 is the third attempt at the flat-timing miss of P10 and R1 (setup -0.1 ps at SS in ``func`` on
``u_tile3/beat_data_q[932]``), after P10's fix 4 and P11's margin of 3 ps on every path, which closed the flat
path but moved a far credit input 0.2 ps short of setup in sign-off.

Idea
----

The miss is the tile's timing view being a little kinder than the tile's own tree: R1's read-back of the
tile's slow Liberty view found it up to 0.18 ps above the layout's slack on the port paths (``views-check-lib``,
record of R1), and the routed repair, which times the top on that view, mends paths to 0 ps in it. Flow and
sign-off agree on functional setup within 0.4 ps (run P10). So the repair should demand a little more only
where a path ends in a tile, which is where the view stands in for the tile's registers: 1 ps more setup
uncertainty on the tiles' clock pins, 27 ps instead of 26 ps, for every path that a tile captures, the credit
inputs included, and nothing else.

Run
---

The routed database of R1 before its repair (the layout of P10) was copied to the variant ``p12`` and repaired
in the same three rounds, with the repair's constraints (the flow's constraints of the top) and one line more::

    { cat constraints/hornby_xbr_flow.sdc; echo 'set_clock_uncertainty -setup 27 [get_pins u_tile*/clk]'; } \
      > build/flow/p12_eco.sdc
    TOP_ECO_SDC=$PWD/build/flow/p12_eco.sdc make flow-top-eco TOP_VARIANT=p12 TOP_CORES=4
    make check-flat-timing TOP_VARIANT=p12 FLAT_CORNERS="SS FF"
    signoff run signoff/hornby_xbr.toml -j 6 --only slack,clocks,electrical -D variant=p12 \
      -D layout=build/flow/hornby_xbr/results/asap7/hornby_xbr/p12 --out build/signoff/hornby_xbr-p12

The sign-off constraints are unchanged; the line is the repair's only.

Results
-------

============================================== ================== ================== ==================
Figure                                         R1 (as P10)        P11                P12
============================================== ================== ================== ==================
flat timing, func SS, setup                    -0.1 ps, 1 end     0.0 ps, 0 ends     0.0 ps, 0 ends
flat timing, func SS, hold                     +21.5 ps           +21.4 ps           +20.0 ps
flat timing, shift SS, setup                   +209.7 ps          +168.7 ps          +170.1 ps
flat timing, func FF, setup / hold             +81.1 / +6.3 ps    +81.9 / +6.3 ps    +82.1 / +6.3 ps
flat timing, shift FF, setup / hold            +702.2 / +6.3 ps   +697.7 / +6.3 ps   +697.9 / +6.3 ps
sign-off slack, setup (worst of all)           0.0 ps             -0.2 ps            0.0 ps
sign-off slack, hold (worst of all)            +7.1 ps            +6.4 ps            +6.3 ps
sign-off slack / clocks / electrical           pass               fail / - / -       pass / pass / pass
hold cells (instances named hold)              7,135              7,076              7,076
============================================== ================== ================== ==================

Sign-off's checks on P12::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.85333 setup_slack_ns=0 hold_slack_ns=0.006323

The repair's rounds went otherwise than R1's after the first: R1's second and third rounds took out 142 and
109 hold cells, P12's 12 and 70, with -24.9 and -39.2 ps in the flow's view before each round's repair.

Decision
--------

P12 closes the flat-timing miss and keeps sign-off's timing checks passing, on these three groups. It is not
release 1.0, whose release run R1 rebuilt P10's layout from commit ``fc9b4d7``; a release with it needs the
line in the repair's constraints, a whole sign-off of both power cases with ``--record``, and a release run
from a clean checkout. Whole sign-off runs of P12 followed, in both power cases, side by side with ``-j 7`` each, under the names
``hornby_xbr-p12`` and ``hornby_xbr-p12shift`` (``-D variant=... -D layout=...p12``, the shift case with the
settings of ``make signoff``). Having no rows in ``runs/signoff.csv`` under those names, their ``record``
check can only fail; every other check is judged as in a release run.

Shift power case::

    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for hornby_xbr-p12shift: run once with --record, and commit it
    SIGNOFF FAIL hornby_xbr-p12shift (not signed off): 29 passed; failed: record; not applicable: frozen,
    antenna, rebuilt, faults
    figures: ... cell_area_um2=4980.8 power_mw=113.75 setup_slack_ns=0 hold_slack_ns=0.006323
    ir drop/VDD 0.84048 %, drop/VSS 0.90238 % (at most 1.8)

Functional power case: the run ended without a verdict. Its process was gone about 80 minutes after it
started, with 21 checks printed and all passing (lock, size, structure, placement, design, crossings, equiv,
grid, bench, coverage, parasitics, electrical, slack, corners, rtl, macros, power, gatesim, and N/A rebuilt,
frozen, antenna); drc, lvs, ir, clocks, constrained, exceptions, sdc, routing, mutants, levels, goals and
record had printed nothing, and no report was written. Why the process ended was not found, and it was not
run again. A run without a verdict is no pass: the functional case of P12 is not judged.

Later finding: the kernel log of that machine shows the out-of-memory killer ending a ``python3`` process of
10.8 GB resident at 23:04 UTC, when the functional run stopped writing, while the project's flat-timing check of P12 (its
``sta`` process at 3.7 GB, and eight place-and-route sessions) ran beside the two sign-off runs. ``make
signoff`` runs the flat-timing check only after both sign-off runs. Release run R2 then rebuilt P12's layout
from the committed flow (byte for byte the same DEF and netlist), and its functional sign-off of it passed (29
checks).
