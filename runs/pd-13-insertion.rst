.. ----------------------------------------------------------------------------
.. pd-13-insertion.rst   Clock insertion by segment, and its fixes
.. ----------------------------------------------------------------------------

=====================================================
pd-13: clock insertion by segment, and the fixes
=====================================================

1 Run
=====

pd-12 missed the insertion limits of clk_core (401.9 ps against 350) and
clk_div2 (428.2 ps against 420). Before any change, the clock path of the
latest register of each tree was traced on pd-12's final database with
extracted wires at the slow corner, one segment at a time, against the tree
plan of the Brecon-RXD specification, section 14.2. Four layouts followed,
each with one more fix: a (trunk rule width, gate copies without a tree of
their own), b (compact gate-copy groups), c (divided trunks without a band
buffer) and pd-13 (divided trunks read with their rule). Each was judged by
the project's clock check (``checks/clock_tree.tcl``) on extracted wires,
and pd-13 also by the sign-off's slack, electrical, clocks, sdc and
constrained checks (so_pd13a, 5 checks passed).

2 Segments against the plan
===========================

The plan gives clk_core at most 300 ps after its mux (340 ps from the port),
the divider register and mux 110 to 130 ps, and the divided trees about
220 ps after their mux. The table gives the arrival, in ps from the clk_core
port, at the end of each segment of the latest register's clock path.

.. list-table::
   :header-rows: 1

   * - Segment
     - clk_core pd-12
     - clk_core pd-13
     - clk_div2 pd-12
     - clk_div2 pd-13
   * - port buffer and clk_core mux
     - 51.8
     - 51.7
     - 51.8
     - 51.7
   * - divider register and its mux
     - 
     - 
     - 141.8
     - 141.8
   * - trunk buffer and wire
     - 117.1
     - 95.3
     - 188.7
     - 188.3
   * - H-tree root, arm and tap buffer
     - 195.7
     - 160.1
     - 
     - 
   * - band buffer
     - 
     - 
     - 222.4
     - 
   * - tap delay buffers
     - 264.1 (3)
     - 202.4 (2)
     - 
     - 
   * - leaf tree
     - 394.1 (3 levels)
     - 325.3 (3 levels)
     - 378.0 (4 levels)
     - 385.1 (5 levels)
   * - gate copy and its own buffer
     - 
     - 
     - 426.2
     - 
   * - register clock pin
     - 401.9
     - 331.0
     - 428.2
     - 389.8

Against the plan, pd-12's clk_core tree took 350 ps after its mux, 50 ps
over. The trunk wire alone took 39 ps, and the tap delay buffers 68 ps. The
divider and mux were on plan (90 ps from the clk_core mux), but the clk_div2
tree took 286 ps after its mux, 66 over: the band buffer put a second buffer
in series with the tree builder's first, and the latest registers sat
behind a gate copy whose net the tree builder had given a buffer level of
its own.

3 Causes and fixes
==================

Trunk width. The trunk rule asked for three times the least width on M6 and
M7 (0.096 um). Those layers allow only the widths of their width table
(0.032, 0.16, 0.288 um and up), so the router wrote the whole trunk as taper
at 0.032 um, 14 ohm per um, and warned::

    682.1 um of wire of 5 nets could not keep their non-default rule away
    from pins and are written as taper.

The rule is now 0.16 um wide with 0.08 um spacing, and no trunk wire is
written as taper (13 um near the pins in pd-13). The clk_core trunk wire
fell from 39 to 13 ps, and the arm to its tap from 12.5 to 5.6 ps.

Gate copies. A gate copy beside at most 16 registers now drives them
without a tree of its own. In a, the groups were strips, and the
learn-record copies drove 15 registers over 50 by 105 um, with 124 ps of
slew at the slow corner. The groups are now cut at the median of their
longer side until each has at most 16 registers within a half perimeter of
24 um (1,224 copies where pd-12 had 652), and the worst register clock
slew at the slow corner is 52.9 ps (b).

Band buffers. Each divided trunk ended on a band buffer at the middle of
its registers, and the tree builder put its own first buffer beside it. The
trunk's last net is now the tree builder's root, which took 30 ps off every
divided register (c).

Tap readings. The tap balance reads the divided trees to hold the clk_core
taps within 80 ps of clk_div2. In c, the divided trunks got their rule only
after the balance, so the estimate priced them at the least width, read
clk_div2 35 ps late, and held the clk_core taps back by a delay buffer too
many (clk_core 359.4 ps). The rule is now assigned right after the tree is
built.

4 Figures
=========

The table gives the project's clock check on extracted wires at the slow
corner for each layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - pd-12
     - a
     - b
     - c
     - pd-13
     - Limit
   * - clk_core insertion, max (ps)
     - 401.9
     - 368.7
     - 362.1
     - 359.4
     - 331.0
     - 350
   * - clk_div2 insertion, max (ps)
     - 428.2
     - 422.1
     - 418.6
     - 386.7
     - 389.8
     - 420
   * - clk_div4 insertion, max (ps)
     - 373.4
     - 366.5
     - 360.9
     - 341.6
     - 345.9
     - 420
   * - worst skew at exchanging flops (ps)
     - 51.5
     - 75.0
     - 93.7
     - 58.1
     - 76.8
     - 80
   * - register clock slew, slow corner (ps)
     - 
     - 124.1
     - 52.9
     - 
     - 
     - 

The two sign-off subsets on pd-13 passed every check they ran (so_pd13a:
slack, electrical, clocks, sdc, constrained; so_pd13b: drc, routing, ir,
grid, placement, macros, with antenna not applicable)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    figures: period_ns=0.941 setup_slack_ns=0.077237 hold_slack_ns=0.001354
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
            pass drop/VSS: 1.852 % (at most 3), 13 mV
    figures: die_area_um2=40637

5 Not checked
=============

The full sign-off did not run on pd-13: lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, power,
lvs, corners, parasitics, exceptions, rebuilt, levels, goals, faults and
record were left out, and the ECO stage of pd-13 is that of pd-12. The
worst skew of pd-13 (76.8 ps, from a parser register on clk_core to a
lookup register on clk_div2) leaves 3.2 ps to the limit. Of the clk_core
registers on paths to or from clk_div2 and clk_div4, 2,747 of 2,877 hang on
one tap (clk_core_tap_1_0), which is the latest one, so the taps are held
back only to match it.
