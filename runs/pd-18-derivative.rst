.. ----------------------------------------------------------------------------
.. pd-18-derivative.rst   First layouts of the four-way derivative
.. ----------------------------------------------------------------------------

pd-18: first layouts of the four-way derivative
===============================================

The derivative brecon_rxd_w4 was laid out by the block's flow with the
settings of ``flow/brecon_rxd_w4.tcl`` and the outline of specification
section 20, at four threads. This record gives its first full pass and the
closure trials that decided the release flow. Every run started from the
same synthesized netlist (61,004 cells, SHA-256 c4af91cf...).

1 Runs
======

The table gives each run, what it changed against the one before, and what
it gave. Setup repair cells and hold buffers are counted by
``make cell-classes``, leads by ``make check-layout`` on the final layout.

======  ===================================================  ==============  ============  ================  ==============
run     change                                               setup repair    placed cells  final SRAM leads  verdict
======  ===================================================  ==============  ============  ================  ==============
w4-01   first layout, block's flow, derivative's settings    stopped         stopped       stopped in tree   tree step
                                                                                            step (76.3 ps)    stopped
w4-02   eleven feeds on a clk_div2 tree net                  3,005           72,052        33.8 to 56.4 ps   all but setup
                                                                                                              repair cells
w4-03   placement setup repair with -skip_buffering          2,966           71,835        24.1 to 55.6 ps   SRAM leads
w4-04   placement setup repair without buffer moves          3,801           72,597        24.8 to 65.8 ps   SRAM leads,
        (-sequence size,swap,vt_swap,remap)                                                                  setup repair
w4-05   final lead aim 45 ps instead of 47                   4,100           71,948        34.1 to 54.5 ps   setup repair
w4-06   drift by kind measured on w4-02 instead of rel-1.5   3,214           71,719        33.1 to 55.7 ps   setup repair
======  ===================================================  ==============  ============  ================  ==============

2 The tree step's stop (w4-01)
==============================

The tree step stopped on two pins outside its window::

   cts: SRAM gate u_tables.g_meter\[0\].u_rf.u_write_gate.u_icg on clk_div2_trunk_buf at 224.9 ps,
        pin u_tables.g_meter\[0\].u_rf.u_macro/wclk at 280.4 ps, 76.3 ps ahead, 77.3 ps expected with its drift
   cts: SRAM leads 40.5 to 77.3 ps, 0 pins within 7 ps of the window's edge
   Error: cts: 2 SRAM clock pins outside the lead window

A clk_div2 gate can hang only on a tree net driven by buffers alone, and the
derivative's clk_div2 tree has two: clk_div2_trunk_buf (pins about 76 ps
ahead) and clkbuf_0_clk_div2_trunk (36 to 52 ps). Nine of the ten clk_div2
macros stood on the later net. A net takes at most ten feeds, and the
ranking counts the macro's own feed as a load, so the tenth macro could
never be hung on the later net again and stayed on the early one through
all six rounds. The block has nine clk_div2 macros and never met the limit.
The derivative allows eleven feeds (run w4-02), and all ten macros then
stand on clkbuf_0_clk_div2_trunk.

3 First full pass (w4-02)
=========================

The sign-off of w4-02 passed every check but the record, which had no rows
of the derivative yet (it was run without --record): 29 passed, goals 9 of
9. Setup +90.9 ps (func) and +512.9 ps (shift) at the slow corner, hold
+2.1 ps (shift, fast corner), placed cells 72,052 against 72,560, workload
power 74.704 mW against 76.9, leakage 3.022 mW against 3.05, IR drop
0.73 %, line-rate power 155.354 mW against 160.5. Every own check passed
but one::

   FAIL cell_classes: 3005 setup repair cells, more than 3000
   PASS cell_classes: 4049 hold buffers, at most 6500

The setup repair cells are 377 buffers, 754 inverters and 1,874 cells of
rebuilt logic, where the block has 41, 21 and 2,336. Placement repair made
the difference: on ideal clocks its sizing left three ends short by up to
13.8 ps (the checksum accumulators), and its buffering passes then inserted
874 buffers and removed 241, where the block's sizing closed at +65 ps with
no buffer. The tree step's repair removed 379 buffers and inserted 487.

4 Closure trials (w4-03 to w4-06)
=================================

Four trials aimed at the setup repair cells, each from its own cause:

- w4-03 told placement repair to add no buffers. It still inserted 785 and
  removed 228, by the same buffering rows, and the netlist moved enough that
  the clk_div2 flops' mean arrival fell by 6.5 ps. All ten clk_div2 macros
  stand on one net, so their leads fell with it, to 24.1 ps at the second
  meter bank. Setup repair cells 2,966.
- w4-04 limited placement repair to sizing, pin swaps, threshold swaps and
  rebuilt logic. Placement closed at +45.7 ps with no buffer, but the tree
  step's repair then inserted 1,144 buffers and removed 399, for 3,801
  setup repair cells, and two pins fell under 30 ps.
- w4-05 aimed the final leads at 45 ps, 2 ps less lead for the macro inputs
  (the tree step's worst ends are the counter macros' write data). The
  leads passed (34.1 to 54.5 ps), but setup repair rebuilt more logic,
  2,988 cells, for 4,100 in all.

Between near-equal runs the setup repair count moves by over a thousand
cells, most of it in rebuilt logic, which no setting of these trials
controls. The rel-1.5 drifts also proved a poor guide to the derivative's
layout: measured on w4-02 (``make lead-drift``), the undo records gained
+0.9 ps against +12.3 ps in rel-1.5, and the flow cache +2.6 ps against
+6.7 ps (table below). w4-06 aimed by the derivative's own drifts. Its
leads were the best of the trials (33.1 to 55.7 ps on clk_core, 38.5 to
51.8 ps on clk_div2), and its setup repair took 3,214 cells (424 buffers,
790 inverters, 2,000 rebuilt).

==================  ======  ===================  ===========  ===================  ===================
kind                pins    drift, range         drift, mean  estimate, range      final, range
==================  ======  ===================  ===========  ===================  ===================
latency buffer      16      -6.6 to +5.8 ps      -0.2 ps      39.2 to 52.6 ps      37.1 to 56.4 ps
counters            4       -0.8 to +7.3 ps      +2.3 ps      41.9 to 52.5 ps      41.1 to 53.6 ps
flow cache          4       +2.1 to +3.6 ps      +2.6 ps      39.3 to 52.2 ps      42.7 to 54.4 ps
meters              4       -2.8 to +2.2 ps      -0.3 ps      36.5 to 44.6 ps      33.8 to 46.8 ps
tenant table        2       +0.8 to +1.5 ps      +1.1 ps      48.7 to 51.5 ps      49.5 to 53.0 ps
undo records        4       +0.3 to +1.6 ps      +0.9 ps      41.1 to 48.6 ps      41.5 to 50.1 ps
==================  ======  ===================  ===========  ===================  ===================

5 What was kept
===============

The release flow is that of w4-02, the only layout that meets every target
but the setup repair cells, which it misses by five. That miss stands in
tb/pending as own:brecon_rxd_w4:cell-classes, with the four trials above as
its attempts, and make signoff reports it as open. The settings of w4-02
keep the drifts of rel-1.5, so the derivative's tree step aims by a
measurement of another layout. The drifts of w4-02 are recorded above, and
the trial that aimed by them (w4-06) met the leads with more margin but
missed the setup repair cells by more.

6 Not checked
=============

Trials w4-03 to w4-06 were judged by make cell-classes and the clock-tree
check alone. No sign-off ran on them.
