P16: the flow's hold on the ingress request paths against sign-off's
====================================================================

After P15 the flow's per-mode timing report named the same worst end as sign-off in every mode, corner and
check, but one group of single ends still parted: the ingress request paths into each port's ``outstanding``
register read up to 15.2 ps less hold in the flow than in sign-off (68.2 against 83.3 ps on ``req_valid[19]``
at SS in ``func``), for a cause that P15 did not find. Both figures are from the layout of release 1.3
(commit ``7609cb8``, run R4, equal to P15's).

Cause
-----

The path was timed three ways on that layout at SS:

================================================ ============== ==============================
Session                                          Hold slack     AO32 ``_08601_`` B1 to Y
================================================ ============== ==============================
The flow's report (the router's timer)           +68.2 ps       19.8 ps, output slew 11.5 ps
The router's timer, sign-off's SPEF and SDC      +68.5 ps \*    19.8 ps
OpenSTA, sign-off's SPEF and SDC                 +83.3 ps       34.6 ps, output slew 14.8 ps
================================================ ============== ==============================

\* That session read the SDC's hold uncertainty, written in ns, as 0.008 ps: its +76.5 ps less the
8 ps that the other two count.

Clock paths, the input budget and every other arc agree within 2 ps. The last gate before the register is an
AO32 whose inputs ``B1`` and ``B2`` synthesis tied to one signal, the hold cell's output. The router's timer
times the inputs of a gate that carry one signal as switching together, and two parallel pull-up transistors
switching at once make the falling output faster. Sign-off's timer, like OpenSTA, times one input at a time.
The other ends that parted in hold (``scratch`` from ``reg_wdata``, ``reg_rdata`` in ``func``) agree once
the setting below is changed, so they part for the same reason.

Change
------

The flow's per-mode report, the hand-off views and the views' minimum-period report now time such inputs one
by one, as sign-off does. The router's setting is in a hook of ``tools/``, named by ``TIMER_INPUTS_HOOK``.
The repairs keep the router's default, which may pad such ends for the faster reading, so every layout stays
as it was.

After
-----

``make -f flow/top.mk flow-top-mode-timing`` and ``flow-top-compare`` were run again on R4's layout and
sign-off run, against the same report of P15 (ends within 100 ps of either timer's worst):

====== ====== ======= ========================================== ==========================================
Mode   Corner Check   Before: ends over 5 ps apart, largest      After
====== ====== ======= ========================================== ==========================================
func   SS     setup   67, 6.7 ps (lockup latch)                  42, 6.7 ps (lockup latch)
func   SS     hold    21, 15.2 ps (``outstanding``, port 19)     0, 0.9 ps
func   TT     hold    25, 10.9 ps (``outstanding``, port 19)     0, 0.5 ps
func   FF     hold    25, 7.8 ps (``reg_rdata[18]``)             0, 0.4 ps
shift  SS     hold    21, 78.3 ps (``reg_ack``)                  1, 78.3 ps (``reg_ack``)
shift  TT     hold    26, 50.6 ps (``reg_ack``)                  1, 50.6 ps (``reg_ack``)
shift  FF     hold    26, 35.8 ps (``reg_ack``)                  1, 35.8 ps (``reg_ack``)
====== ====== ======= ========================================== ==========================================

Setup at TT and FF and setup in ``shift`` were unchanged (at most 4.1 ps apart, no end over 5 ps). The worst
figures of every case are those of P15 within 0.4 ps. ``req_valid[19]`` now reads +84.0 ps in the flow against
sign-off's +83.3 ps. The only end still more than 5 ps apart in hold is ``reg_ack`` in ``shift``, which P15
explained. The estimate of hold cells that no mode needs, now timed one input at a time, reads 391 at a 5 ps
margin (386 before).

``make views views-check views-min-period`` was run with the changed scripts on R4's layouts, into a folder of
its own beside R4's views. Every read-back check passed. The top's timing views now read at most 1.11 ps less
slack than the layout (``egr_data[76]`` setup at SS), against 10.24 ps at SS, 7.92 ps at TT and 5.48 ps at FF
for R4's views, all on ``req_valid`` hold. The band that ``views-check-lib`` allows below the layout's slack was
therefore narrowed from 25 ps to 5 ps, the same as above it. The tile's views read within 0.71 ps as before,
and its slow view states a minimum period of 813.6 ps instead of 814.8 ps. The top's minimum periods are those
of run V1.

Not done: the repairs were not changed, and the hold cells that the faster reading may have cost were not
counted.
