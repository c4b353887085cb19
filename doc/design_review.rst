========================
Hornby-XBR design review
========================

This table keeps the faults found in the architecture plan and the
interface, each with its fix. Rows R1 to R11 restate the findings of the
Design review of the architecture plan, section Findings, which were made
before design work began. Rows S1 onward are later findings. Each row names a failing
case, and the test or run that covers it. The runs table records which of
these have run and their results, and a later change to the architecture adds
its findings here.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A slot whose beat was missing took a credit that the output queue never
       returned. With a pool of 16, sixteen missing beats left C at 0, the next
       cell was admitted (0 + 8 <= 8 + 0) and could never leave, and the output
       and every port waiting on it stalled until a core reset.
     - serious
     - Every granted cell leaves as eight beats, a missing beat as zeros. C
       changes only on departures and returned credits.
     - Protocol-error run: one port drops beats for more cells than
       ``CREDIT_POOL``, then permutation traffic at 100%, with C never below 0
       and equal to ``CREDIT_POOL`` at idle.
   * - R2
     - Port 3 raised ``beat_last`` on beat 5 of a cell for output 0 and port
       9's clean cell followed. The output queue saw a cell of five beats and
       then one of eleven, three of them from port 3. A missing eighth beat did
       the same.
     - serious
     - ``egr_last`` comes from the slot position, and ``beat_last`` is only
       checked.
     - Protocol-error run: the scoreboard checks that every egress cell is
       eight beats with ``last`` on the eighth after early, late and missing
       ``beat_last``.
   * - R3
     - With ``scan_en`` timed against ``scan_ph0`` at 2.0 ns, the ``scan_ph1``
       flops captured 1.25 ns after the edge, a setup slack of about -1.2 ns at
       the slow corner. Every other reference left the next phase at least
       0.8 ns short.
     - serious
     - One non-scan flop on ``scan_ph3``, the last phase, samples ``scan_en``,
       and its output ANDed with ``scan_mode`` drives every scan enable. Each
       phase gets at least 1.25 ns and the port 3 ns.
     - Shift timing at both corners. Scan shift simulation with ``scan_en``
       changed 2.0 ns after a phase edge.
   * - R4
     - The core left reset at the third edge after ``rst_n`` rose. An ingress
       buffer with its own synchronizer presented a request one cycle earlier,
       the request was dropped, and the port waited for a grant forever.
       Credit pulses in those cycles were lost.
     - serious
     - A registered ``req_ready`` rises in the cycle in which the whole core
       leaves reset, and each output starts with ``CREDIT_POOL`` credits
       instead of start-up pulses.
     - Start run: a request, a beat and a credit in the cycle before and after
       ``req_ready`` rises, of which exactly the later ones are taken.
   * - R5
     - About 1,700 wires leave the spine's south end. A 40 um spine holds 1,458
       tracks on M5 and M7 before straps, too few once straps and the router's
       reduction are taken off, and with M3 it ran at about 96% of its tracks
       before repeater pin access.
     - serious
     - The spine is sized from tracks at 50 to 75 um and the die at about
       190 x 670 um. The spine is the top's own region, since no 10 um channel
       could carry it.
     - Global route of the top with its real pins and straps: no overflow,
       with each layer's usage in the spine reported (run P2: 74.9 um,
       zero overflow, M5 57% and M7 47% in each tile row).
   * - R6
     - 3,600 um2 of synthesized cells in 54 x 136 um gave 50% before scan.
       Scan flops added about 300 um2 and the tree and repair 8 to 24% more, so
       the routed tile stood at 58 to 67%.
     - serious
     - The tile is sized from the synthesized area times 1.1 for scan and 1.15
       for the tree and repair at 50% outside the keep-out, and utilization is
       measured on the routed tile.
     - CI floorplan check on the placed tile, and the utilization script on
       the routed tile.
   * - R7
     - At a saturated output's next decision B is 8 and about 3 + L credits
       are out. With 12 credits, depth 8 kept full rate and depth 4 fell to
       about 84%.
     - serious
     - ``CREDIT_POOL`` is 32, and the specification states the bound
       ``CREDIT_POOL`` >= 19 + L - ``FIFO_DEPTH``, which holds for L up to 17
       at every depth from 4 to 16.
     - Sustained run at depths 4 and 16 with L = 17, which must print
       ``permutation_throughput_pct`` 100.
   * - R8
     - At 20,000 synthesized instances the sizing rule picks depth 16 and adds
       about 2,200 instances a tile, which looks like logic added for size.
     - serious
     - No change. The requirements give 4 to 16 for this choice after trial
       synthesis, and with R7 every depth serves the function, since a deeper
       FIFO keeps line rate behind a slower output queue. The count is
       reported as measured.
     - Synthesis count at the chosen depth recorded against the estimate,
       with the depth runs of R7.
   * - R9
     - With ``OUT_ENABLE[5]`` clear, a port whose head cell was for output 5
       could send nothing else.
     - minor
     - No change to the logic. The specification states that a disabled
       output pauses like one without credit.
     - ``OUT_ENABLE`` run: an output is disabled mid-traffic and enabled
       again, and no cell is lost or doubled.
   * - R10
     - 124 um of spine edge gives 1,291 M4 slots two tracks apart, fewer than
       the 1,406 pins.
     - minor
     - The pins use M4 and M6.
     - CI floorplan check of pin sides and layers.
   * - R11
     - The budget counted 60 ps of launch and 25 ps of setup. The RVT scan flop
       at the slow corner gives 97 to 118 ps and 33 to 44 ps, which leaves
       about 515 ps for a spine stage estimated at 350 to 450 ps.
     - minor
     - The stage budgets use the scan-flop figures.
     - Placed timing at the slow corner with scan flops in.
   * - S1
     - One rotating pointer for all classes. Port 15 at class 3
       alternates between output X and an idle output while ports 10 and 20 at
       class 0 always request X. Each class-3 grant to port 15 sets the
       pointer to 16, so port 20 wins every class-0 round and port 10 is never
       granted.
     - serious
     - Each output keeps one pointer per class, and a grant moves only the
       winner's class pointer.
     - Contention run, in which port 10 must be granted.
   * - S2
     - The Johnson counter keeps whatever state it held when ``scan_mode``
       rises. From 11 the first ``scan_clk`` edge raises ``scan_ph2``, so the
       tester cannot know which edge starts ``scan_ph0`` and times ``scan_in``
       against the wrong edge.
     - serious
     - The counter is cleared while ``scan_mode`` is 0, ``scan_clk`` is
       stopped while ``scan_mode`` changes, and the first ``scan_clk`` rising
       edge afterwards raises ``scan_ph0``.
     - Mode-change run and the scan shift simulation.
   * - S3
     - A counter cleared only at ``scan_clk`` edges keeps its power-up state
       when the tester holds ``scan_clk`` low through functional mode, which
       brings back the case of S2.
     - serious
     - The counter and the ``scan_en`` flop are cleared asynchronously while
       ``scan_mode`` is 0. They are non-scan flops, so the asynchronous clear
       keeps them off the chains.
     - Scan shift simulation from a random start state with ``scan_clk`` held
       low before entry.
   * - S4
     - The ``scan_en`` flop is cleared while ``scan_mode`` is 0 and first
       samples ``scan_en`` at the fourth ``scan_clk`` edge. A tester that holds
       ``scan_en`` high and presents the first bit at the first edge finds that
       round 1 captured instead, so every pattern is loaded one bit short.
     - minor
     - No change to the logic. The interface specification states that round
       1 after entry captures and the first shift is round 2.
     - Scan shift simulation, which counts bits from round 2.
   * - S5
     - After a shift the registers hold scan data. An output whose credit
       count C was loaded with 0 never sends again, and pending bits loaded
       with 1 produce grants to ports that made no request.
     - serious
     - The interface specification requires both resets at their minimum
       lengths after ``scan_mode`` falls and before any functional traffic.
     - Mode-change run, which applies both resets before traffic resumes.
   * - S6
     - A credit is counted in a cycle in which C equals ``CREDIT_POOL`` and a
       beat departs. Read before the departure the rule drops it and pulses
       ``crd_error``, and read after it the credit is kept. A bench and RTL
       built on the two readings disagree on ``crd_error`` and on C.
     - minor
     - The interface specification applies the check after the same cycle's
       departure, so that credit is kept.
     - Credit run, with a credit counted in a departure cycle at full credit.
   * - S7
     - A core reset of 16 ``clk`` cycles lasts 13.7 ns, less than two
       ``reg_clk`` cycles. The register block's synchronizer of ``req_ready``
       can miss it and acknowledge a ``PORT_ERROR`` access while the core is
       in reset.
     - minor
     - The register block takes the core reset from ``rst_n`` itself, at
       once, and holds error transfers off until it sees ``req_ready`` again
       through its synchronizer. ``rst_n`` must also stay low for at least 8
       ``reg_clk`` cycles.
     - Reset run at the minimum lengths, with an error-register access in
       each cycle of the reset, and the error-read run across a core reset
       at its minimum length (``+test=error_reset``).
   * - S8
     - A tile synthesized at 2,200 um2 instead of 3,600 um2 is about
       48 x 120 um, and its spine edge south of the keep-out is 108 um, shorter
       than the 124 um over which R10 counted the pin slots.
     - minor
     - The pin plan is a rule on the edge that is left. The 1,406 pins need
       77 um on M4 and M6 two tracks apart, so any outline taller than 89 um
       holds them.
     - CI floorplan check, which holds the pins to the edge south of the
       keep-out.
   * - C1
     - The far tiles' clock runs are mostly wire and the top's own trees
       mostly cells, so the top leads the far tiles by about 20 ps at SS and
       74 ps at FF. The credit inputs of tiles 3 and 7 then have no window:
       -6.8 ps of setup at SS and -19.5 ps of hold at FF.
     - serious
     - Clock repeaters every 60 um and the top's trees behind a loop of the
       same repeaters; the routed repair never pads the top's trees past
       their aim. Fixed: sign-off passes setup and hold in both modes at
       every corner, the credit inputs included.
     - Runs P9, P10 and R1.
   * - C2
     - The tile's outline missed the goal of 7,700 um2 at 7,823 um2, and the
       utilization check allowed 5 points.
     - minor
     - Outline derived again at 50%, 7,115 um2; the check allows 2 points
       and fails a case at 53.5%.
     - Run T10.
   * - C3
     - A minimum input delay of 0 on the broadcast made hold repair add about
       3,300 buffers a tile on its most crowded edge.
     - serious
     - A minimum of 35 ps, derived from the top's earliest arrival at FF.
       Flat timing at FF passes hold in both modes (+6.3 ps). At SS the P10
       top missed setup by 0.1 ps on one broadcast end in ``u_tile3``
       (release 1.0); a repair aimed at 3 ps closed it and broke a credit
       input's setup by 0.2 ps in sign-off. Fixed in release 1.1: the routed
       repair asks 1 ps more setup uncertainty at the tiles' clock pins, and
       flat timing passes in both modes at SS and FF.
     - Runs T10, P10, R1, P11, P12 and R2.
   * - C4
     - The top's static drop stood at 1.78% against 1.8%.
     - minor
     - M5 every 2.7 um over the spine. Fixed: 1.00% VDD and 1.15% VSS
       functional, 0.84% and 0.90% in the shift window (sign-off). The
       58 ps that this grid first cost on ``scan_in`` came from nets that
       the flow did not time on ``clk`` then (longer routes, more buffers,
       and one chain stitched from a flop up the spine), not from the grid.
     - Runs P6, P10 and P17.
   * - C5
     - The top's shift-window run counts each tile at its Liberty power only.
     - minor
     - Fixed: the top's shift run counts each tile at its window bound
       through the command's power setting for hardened blocks, so its
       drop is the command's own; the tile's own window stays bounded by
       ``make check-shift-ir``.
     - Runs T11 and P10.
   * - C6
     - The flow counted port budgets without latches, which read 300 to
       490 ps of false shift hold on credits and egress.
     - serious
     - The flow picks each clock's reference register as sign-off does.
       The last shift-hold misses (7.3 to 9.8 ps) came from the reference
       pin itself: the flow's timer launches an input budget at the pin's
       early arrival and requires an output at its late one, with no
       reconvergence credit. The flow's per-mode timing now counts each
       budget, a corner at a time, as a number from the reference
       register's early or late arrival as sign-off takes it, with the
       common-path credit of a generated phase: in every mode, corner and
       check both timers name the same worst end, within 4.0 ps. The
       routed repair had padded nearly every egress output in each round
       without a miss, since the router's repair keeps hold slack in hand
       at ends that meet the margin: 2,142 hold cells that no mode needs.
       Fixed: it now pads only ends that miss (3,362 hold cells instead of
       5,530). The last hold ends that parted by 15 ps sat behind gates
       with two inputs on one signal, which the router's timer switches
       together; the reports and views now time them one by one, as
       sign-off does, and no hold end but ``reg_ack`` in shift parts by
       more than 5 ps. The repairs after the clock tree and on the global
       route now also pad only ends that miss (P18, release 1.5: 3,138
       hold cells). Open: the repair still times output budgets by
       reference pins, 45 ps stricter than sign-off at FF. The tile's
       flow counted its budgets from a reference pin chosen after the
       tree on estimated wires, which the routed wires moved 3.3 ps
       later at FF than sign-off's (T13); since release 1.6 it chooses
       the pin again on the routed, extracted tile and repairs hold
       there, and the two part by 1.0 ps on the tile's worst input end
       instead of 4.2 ps, its hold at FF +4.2 ps (T14, R7).
     - Flow timing on the P8 layout, runs P9, P10, P13, P15, P16, P18,
       R4, R6, T13, T14 and R7.
   * - C7
     - The top's global route after the clock tree keeps overflow at the
       spine's mouth (34 tracks in P8, 46 in P9).
     - minor
     - The strip's loose logic fenced into the strip and the clock pads
       spread: 22 tracks after the tree, 14 after its repair, one track
       each (P10). Then the strip's boxes leave the port slices out, cells
       driven only from one slice join it, delay cells are padded, the
       spine's nets may use M2 to M7 and the repeater columns stand off the
       spine's edges: no overflow at any global route of the top. The
       tile's placement aims at 90% of the router's capacity: no overflow
       after its repair. Fixed: detailed routing starts from zero
       overflow at both levels.
     - Runs P9, P10, P14, T12 and R3.
   * - C8
     - Four scan-path mutants survived, and the score rested on one proof.
     - minor
     - A scan-mode bench run; 30 of 30.
     - Run B1.
