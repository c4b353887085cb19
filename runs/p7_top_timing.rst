P7: closing the top's timing on sign-off's wires
================================================

The routed top of P4 missed functional setup at the grant registers by 98.7 ps in sign-off, while the flow's own
routed timing of the same layout read -4.9 ps. Runs 1 to 8 of variant ``t1`` found the cause and closed every
item but one. Each run was judged with ``signoff run signoff/hornby_xbr.toml --only slack,clocks,electrical``.

Cause
-----

The layout, libraries and constraints were the same in both analyses, and the net resistances and capacitances
agreed within about 5%. The router's own extraction spreads each long wire's coupling along it, while sign-off's
extraction (the platform's rules, with via resistance) lumps it at the ends of long runs, which slows the spine's
long nets. ``make -f flow/top.mk flow-top-extract`` now extracts each routed stage the way sign-off does, and its
SPEF matched sign-off's line for line after the header. The ECO rounds and the final SPEF use it, so the flow,
the project's checks and the hand-off read the same wires as sign-off.

Fixes
-----

- Each top chain is stitched as half of its core flops, the register block's flops and the other half of its
  core flops, with a lockup latch at each change. ``scan_in`` then meets a core flop, and the chain leaves the top
  on the core clock of ``g_chain[k].u_top_lockup``.
- In shift, ``rst_n`` and ``reg_rst_n`` are held at 1 by case analysis, with a static crossing for shift, because
  the tester holds both released and they reach only synchronizer first stages.
- The tiles' clock runs and the far tile row's grant returns are routed at twice the width and spacing.
- The ECO balances the tile clock pins and the top's delayed trees on extracted wires, takes hold cells off
  failing setup paths, and runs up to three rounds, each on wires extracted again.
- The grant registers sit 35 to 50 ps behind the core tree, listed under ``[[timing.offset]]`` with the reason.
- The ``scan_en`` flop's clock pads are trimmed to a 240 ps lead from the chain-end latches' falling edge.
- The last pad of the lockup branch with no tree is a BUFx12f, and the lockup latches on ``scan_ph3`` sit 30 ps
  later.

========================== ================================= =================================
Item                       P4 layout                         t1 run 8
========================== ================================= =================================
scan_in, func setup        -364 ps SS, -107 ps TT            met
grant stage, func setup    -98.7 ps on 29 ends (SS)          +4.3 ps (tile 6), +9.4 ps (tile 7)
egress, output setup       -10.2 ps (run 1)                  +63.2 ps
credits, func hold FF      -19.9 ps on 4 ends                -4.3 ps on 4 ends
credits, func setup SS     met                               -1.4 ps on 1 end
shift hold SS, TT, FF      -51.5, -37, -25 ps                +5.6, +9.6, +6.4 ps
port skew, scan_ph3        261 ps (bar 250)                  204 ps
shift setup SS             +93 ps                            +28.7 ps
clock slew TT (bar 60)     59.5 ps                           48.0 ps
skew over the hierarchy    72 ps (own check, router SPEF)    63.0 ps SS, 67.1 ps FF
========================== ================================= =================================

Runs
----

========= ============================================================ ==========================================
Run       Change                                                       Result
========= ============================================================ ==========================================
1         chain order, reset case analysis in shift                    scan_in and shift hold closed; grants
                                                                       -88.8 ps; skew 186.7 ps on the sign-off
                                                                       SPEF (tile 7's pin about 100 ps late)
2         grant-return routing rule, hold cells off setup paths        tile 3 grants -88.7 to +65 ps
3         clock-run routing rule, ECO balancing on extracted wires     functional setup met at every corner;
                                                                       skew 66.2 ps; credit hold -3.9 ps
4, 5      clock runs kept from repair, credit hold margin, three       clocks pass; credit hold -10.6 ps func,
          ECO rounds, stronger last pad, grant offset listed           -15.6 ps shift
6, 8      lockups on scan_ph3 30 ps later (8 rebuilds 6 from the       shift hold passes; credits -1.4 ps setup,
          tree, with the same DEF)                                     -4.3 ps hold
7         a clock repeater every 60 um instead of 120 um               all hold met, setup -97 ps on credits and
                                                                       -83 ps on scan_en; dropped
========= ============================================================ ==========================================

Open
----

The credit inputs of the far tiles keep a window of -5 to -15 ps between SS setup and FF hold. The tile asks
72 to 78 ps of hold at FF on ``crd_return``. The far tiles' clock runs are mostly wire, which changes little
between corners, while the reference register's tree is mostly cells, so the top is about 20 ps ahead of the far
tiles at SS and 45 to 60 ps ahead at FF. A delay cell costs about twice at SS what it gives at FF. Run 7 showed
that shorter clock stages close hold, and a run with them and without the ECO's 15 ps credit hold margin is next.
The flow's own shift-mode timing still reports 300 to 450 ps of hold on credits and egress that sign-off does not.
The likely cause, not confirmed, is that the flow's timer counts only edge-triggered registers for the mean clock
arrival, so the budgets on the later phases start from an early edge.

Variant ``t1`` kept the grid and repeater bands of P4. The layout that combines it with the grid of P6 is P8.
