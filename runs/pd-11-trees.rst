.. ----------------------------------------------------------------------------
.. pd-11-trees.rst   Shallower leaf trees, M7 strap pitch
.. ----------------------------------------------------------------------------

===========================================================
pd-11 and pd-12: shallower leaf trees and the M7 strap pitch
===========================================================

1 Run
=====

Four layouts from the flow of pd-10, each changed in one more place, judged
by the project's clock checks on extracted wires at the slow corner: a with
leaf clusters of 32 registers at a slew target of 65 ps (24 and 55 before),
b with the clk_core taps held within 80 ps of clk_div2 (60 before), c with
the M7 straps at a pitch of 21.6 um (10.8 before), and pd-11 with an ECO
hold margin of 8 ps (5 before). Sign-off slack and clocks ran on a
(pd-11a). The full sign-off of pd-11 (so_pd11) was stopped once ir had
failed, and pd-12 is pd-11 with the M7 straps back at 10.8 um, judged by a
full sign-off run (so_pd12, with ``--record``). ``make layout`` from the
commit that sets the M7 pitch back gives the same final DEF and netlist
checksums as pd-12.

2 Cause
=======

Clock nets are routed on M6 and M7. After the grid of pd-09 put straps on
M7 at 10.8 um, clk_div2 lost about 20 ps against pd-08 once extracted, and
its first tree level took 38 ps where it had taken 24. The leaf trees were
five levels deep below the clk_div2 band buffer, with fan-outs of 4 to 10
above the leaves. Holding the clk_core taps within 60 ps of clk_div2 (pd-10)
met skew but raised clk_core insertion to 408.7 ps.

The latest clk_div2 registers are 93 learn-record flops behind gate copies
that the tree builder gave a buffer level of their own; the other 6,195
arrive by 420 ps.

3 Fix
=====

- Leaf clusters of 32 registers at 65 ps: one level fewer in each tree. The
  sign-off's clock-pin slew limit (60 ps at the typical corner) holds.
- Tap gap of 80 ps: with the shallower trees the skew between the clocks
  had room for it, and clk_core insertion falls.
- M7 straps at 21.6 um; M8 and M9 stay at 10.8 um. This took clk_core
  insertion to 380.6 ps but failed ir in so_pd11::

      FAIL  ir  0 of 2 items passed
            fail drop/VDD: 3.5554 % (at most 3), 24.9 mV at
            u_datapath.g_buffer[4].u_lane.u_macro (146.712, 127.392)

  pd-12 puts the M7 straps back at 10.8 um, which pd-10 had passed at
  1.85%.
- ECO hold margin of 8 ps: pd-11a missed hold in shift by 0.02 ps at the
  sign-off, where the ECO had seen 5.7 ps.

4 Figures
=========

The table gives the project's clock check and the flow's finish report for
each layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - pd-10
     - a
     - b
     - c
     - pd-11
     - pd-12
     - Limit
   * - clk_core insertion, max / mean (ps)
     - 408.7 / 383.3
     - 410.5 / 389.0
     - 401.9 / 376.2
     - 380.6 / 361.1
     - 380.6 / 361.2
     - 401.9 / 376.2
     - 350
   * - clk_div2 insertion, max / mean (ps)
     - 442.5 / 422.5
     - 428.8 / 412.4
     - 428.2 / 412.3
     - 429.4 / 405.8
     - 429.4 / 405.8
     - 428.2 / 412.3
     - 420
   * - skew clk_core to clk_div2 / back (ps)
     - +54.7 / -63.3
     - +32.6 / -36.7
     - +46.1 / -49.9
     - +58.5 / -61.4
     - +58.5 / -61.4
     - +46.1 / -49.9
     - 80
   * - setup, slow corner, flow (ps)
     - +69.4
     - +43.8
     - +36.9
     - +17.9
     - +17.7
     - +36.7
     - 0
   * - hold in shift after the ECO, flow (ps)
     - +5.8
     - +5.7
     - +5.6
     - +5.7
     - +7.1
     - +8.1
     - 0

The sign-off runs of pd-10 and pd-12:

.. list-table::
   :header-rows: 1

   * - Figure
     - so_pd10
     - so_pd12
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup / hold slack (ps)
     - +78.0 / +2.8
     - +44.6 / +0.6
   * - IR drop (%)
     - 1.85
     - 1.85
   * - clock-pin slew, typical (ps)
     - 36.5
     - 41.7
   * - placed cells
     - 88,594
     - 88,404
   * - power (mW)
     - 139.7
     - 139.8

so_pd12 ended as so_pd10 did::

    SIGNOFF PASS brecon_rxd: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Its hold slack of +0.6 ps (shift at the fast corner) is the thinnest of
the recorded runs, although the ECO aimed at 8 ps.

5 Not met
=========

clk_core insertion (350 ps) and clk_div2 insertion (420 ps) are still
missed by the project's clock check on pd-12, and stand in
``signoff/pending``. Sparser M7 straps gain about 20 ps of clk_core
insertion but cost the drop limit; straps that are sparse only away from
the macro rows were not tried. The
clk_div2 miss comes from the 93 gated learn-record registers; building
their gate copies from smaller, rounder groups was not tried.
