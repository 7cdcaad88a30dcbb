.. ----------------------------------------------------------------------------
.. pd-03-balance.rst   Trunks, taps and clk_div4 balanced against the others
.. ----------------------------------------------------------------------------

==================================================================
pd-03: trunks, taps and clk_div4 balanced against the other clocks
==================================================================

1 Run
=====

Three layouts in ``build/pd`` (called a, b and c below) from the same RTL
snapshot as pd-02, each judged with the project's own clock checks. Only
the clock tree and its settings changed between them. Hold was repaired in
both modes as well from b on.

2 Cause
=======

The clock paths of pd-02 showed where the time went on the way to a
clk_core register (slow corner, extracted): 34 ps in the RVT BUFx4 that
the port had been given, 70 ps in the one root buffer at the trunk end that
drove all four arms of the H-tree, and 15 to 20 ps in each buffer that held
back a tap only 12 ps early. clk_div4 lay 100 ps ahead of clk_div2, since
its tree is short and nothing held it back.

In shift the tester ports were timed against the clock at the pin, and the
sign-off's sdc check asked for the mean arrival at the registers, as in
func (input_delay/shift and output_delay/shift failed). In shift the
divided trees also lose their divider, so paths from clk_div2 and clk_div4
registers into clk_core ones missed hold by up to 36 ps.

3 Fix
=====

- a: the clock nets were routed on M4 to M7 in place of M6 and M7. The
  extracted tree came out 8 ps longer for clk_core and 10 ps for clk_div2,
  so the upper layers were restored in b.
- b: each half of the H-tree bar has its own root buffer, the clock inputs
  get an SLVT BUFx16f, a divided trunk gets a repeater only beyond 200 um,
  and a tap is held back only if it is 20 ps early.
- b: ``flow/hold.tcl`` runs for both modes at each corner. The tester ports
  of shift count from the mean arrival of scan_clk (``at_mean_arrival``).
  ``scan_mode`` is buffered with its case analysis lifted, and the constant
  ``scan_out`` ports get their buffers one by one.
- c: clk_div4 is held back to halfway between clk_core and clk_div2, taps
  within 8 ps of the latest, leaves drive 32 registers at most, and the SRAM
  clock pins get a BUFx12f, since each pin loads 25 fF.

4 Figures
=========

The table gives the project's clock check on extracted wires, slow corner,
with pd-02 for reference.

.. list-table::
   :header-rows: 1

   * - Figure
     - pd-02
     - a
     - b
     - c
     - Limit
   * - clk_core insertion, max / mean (ps)
     - 393.9 / 370.1
     - 401.8 / 380.5
     - 356.2 / 334.4
     - 392.4 / 359.6
     - 350
   * - clk_div2 insertion, max / mean (ps)
     - 457.8 / 434.6
     - 468.3 / 447.7
     - 424.0 / 404.5
     - 427.4 / 410.1
     - 420
   * - clk_div4 insertion, max / mean (ps)
     - 330.2 / 327.8
     - 353.3 / 349.8
     - 321.2 / 315.5
     - 383.8 / 378.5
     - 420
   * - skew clk_core to clk_div2 (ps)
     - +76.8
     - +85.6
     - +94.9
     - +67.8
     - 80
   * - skew clk_div2 to clk_core (ps)
     - -79.9
     - -90.0
     - -78.0
     - -67.1
     - 80
   * - skew clk_div2 to clk_div4 (ps)
     - -109.8
     - -100.1
     - -98.0
     - -44.5
     - 80
   * - skew clk_div4 to clk_div2 (ps)
     - +111.0
     - +101.5
     - +93.9
     - +36.0
     - 80
   * - skew within clk_core (ps)
     - -40.5
     - -43.8
     - -45.6
     - -49.1
     - 80
   * - SRAM lead, clk_core / clk_div2 (ps)
     - 36.5 / 28.0
     - 43.4 / 21.8
     - 36.9 / 18.0
     - 95.3 / 76.4
     - about 50 planned
   * - setup / hold WNS, flow (ps)
     - +50.2 / +8.3
     - +27.4 / +8.1
     - +47.8 / +8.6
     - +73.2 / +8.4
     - 0
   * - cells (own count), SLVT share
     - 76,218, 5.1%
     - 78,192, 5.4%
     - 79,048, 5.3%
     - 78,150, 5.3%
     - 35%

In c every skew between and within the clocks passes and clock pairs pass
at both corners. clk_core still misses its insertion by 42 ps and clk_div2
by 7 ps. The latest clk_core registers are the shifter's ``window_next``,
behind a clock gate copy that the tree builder gave a buffer of its own:
the gated branch is the gate (37 ps) and one or two buffers (22 to 65 ps),
and every free branch is padded to match it. Routing ended with no
violations and no overflow in all three.

5 Not checked
=============

Sign-off was not run on a and b. The SRAM clock pins of c lead by more than
planned, which costs the SRAM read paths setup slack but no hold.
