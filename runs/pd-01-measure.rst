.. ----------------------------------------------------------------------------
.. pd-01-measure.rst   Last layout re-measured on extracted wires
.. ----------------------------------------------------------------------------

=================================================
pd-01: last layout re-measured on extracted wires
=================================================

1 Run
=====

The routed layout of the previous flow (flow3, a snapshot of the RTL) was
checked again with the project's own clock tree script. Nothing in the
layout changed. The script itself was corrected first.

2 Cause
=======

The clock checks and the timing report at the end of ``finish.tcl`` called
``extract_parasitics`` and then timed the design at once. The router used
here times extracted wires only after they have passed through a SPEF file
(see the tool notes under ``tools/``), so every figure that these scripts
printed was taken with no wire delay at all. The clock tree looked about
100 ps shorter than it is, and the hook points of the SRAM clock pins,
chosen from placement estimates, looked 100 ps late.

3 Fix
=====

``checks/clock_tree.tcl``, ``checks/clock_pairs.tcl`` and ``flow/finish.tcl``
now write the SPEF after extraction and read it back before any timing.

4 Figures
=========

The table compares the figures as first reported with those of the same
database timed on its extracted wires (slow corner, own clock tree check).

.. list-table::
   :header-rows: 1

   * - Figure
     - Reported before
     - Extracted wires
     - Limit
   * - clk_core insertion, max / mean (ps)
     - 251.2 / 218.1
     - 385.5 / 348.7
     - 350
   * - clk_div2 insertion, max / mean (ps)
     - 368.7 / 343.1
     - 511.3 / 478.8
     - 420
   * - clk_div4 insertion, max / mean (ps)
     - 277.0 / 274.9
     - 368.2 / 358.8
     - 420
   * - skew clk_core to clk_div2 (ps)
     - +169.6
     - +205.4
     - 80
   * - skew clk_div2 to clk_core (ps)
     - -123.8
     - -121.6
     - 80
   * - skew clk_div2 to clk_div4 (ps)
     - -73.6
     - -142.5
     - 80
   * - skew clk_div4 to clk_div2 (ps)
     - +85.7
     - +143.5
     - 80
   * - skew within clk_core (ps)
     - +65.2
     - +82.7
     - 80
   * - SRAM lead on clk_core / clk_div2 flops (ps)
     - 11.9 / 20.3
     - 27.9 / 56.7
     - about 50 planned

The worst clk_core to clk_div2 pair on extracted wires was
``u_parser.lkq_b_fold[15]`` (clk_core, 254 ps) into ``u_lookup.s2_fold_q[15]``
(clk_div2, 500 ps). Of the clk_div2 arrival, 164 ps is spent up to the mux
output (a slow LVT divider flop, 88 ps), 86 ps in the trunk to the band, and
about 90 ps in two BUFx4 stages that the tree builder added to every free
branch to match the clock gates of the learn records and the pending-insert
table, whose 87 and 200 registers each spread over 100 um.

5 Not checked
=============

The sign-off timing of this layout was not repeated. The flow's own slack
figures in the table of runs for this layout are those printed before the
fix, with no wire delay.
