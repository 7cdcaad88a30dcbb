.. ----------------------------------------------------------------------------
.. rel-1.7.rst   Release 1.7: nine faults at the ports, both configurations
.. ----------------------------------------------------------------------------

=========================================================
rel-1.7: nine faults mended, both configurations laid out
=========================================================

1 Run
=====

Commit 1f7093d was cloned into an empty folder, with an empty build folder, and built with one command at four layout
threads::

    make signoff THREADS=4 SIGNOFF_FLAGS=--record

This synthesized and laid out both configurations side by side, then ran for the block and then for the derivative
the sign-off command in full (with ``--record``, which wrote each configuration's rows of ``runs/signoff.csv``), the
project's own checks, the hand-off views with their read-back, and the power of each burst at line rate. It took
138 minutes and ended with exit status 2. The commits after 1f7093d add records and documents only. The
layouts before it are trials: tr-1.7a, cand-1.7a, cand-1.7b, w4b, w4f and w4g (``runs/runs.csv``, section 3).

2 Faults and cases
==================

Each fault was shown by a case at the ports, added to an existing run of the testbench, which failed on the release
1.6 RTL in both simulators and passes after the mend, at three and at four ways. The existing cases and checks are
unchanged. The reference model is the lock's, which counts in REVERTS a bad frame whose meter tokens were reverted and
takes the whole implied length for the length check.

====  ==========================================  ==========  ========================================================
item  fault                                       commit      case and what the release 1.6 RTL did
====  ==========================================  ==========  ========================================================
1     a 64-bit table read clears TBL_DATA2 and 3  ece64df     regs: DATA2 and 3 read 0 after a read of table 1, 2 or 3
2     REVERTS misses a meter-only revert          acd3f57     meters: REVERTS moved by 0 for a bad metered frame whose
                                                              insert was dropped
3     outer IP length 16384 over is no length     fdbc665     errors: four frames left with dec_err 0, ERR_LENGTH
      error                                                   unchanged
4     meter access with index[7] set reaches      ece64df     regs: the 0xE6 read loaded row 0x66, the write
      row index[6:0]                                          overwrote it
5     clk_core registers wait for the pass        ece64df     reset_core, reset_div2: CONFIG acknowledged after 135
                                                              and 143 clk_reg cycles
6     the cut access's ack answers the next one   dfbf096,    reset_div4: the EXC_QUEUE read completed with
                                                  90d7d0a     CONFIG's 0x11112222
7     a LEARN_0 read cut by rst_div4_n loses its  dfbf096     reset_div4: the record was gone at every cut offset
      record
8     a tenant-table access beside a miss writes  9664351     review3: way w held way 0's or way 1's line after the
      another way's line back                                 revert
9     power-on leaves the divided domains         dfbf096,    reset_core: the IRQ_MASK read completed with the WAYS
      unreset                                     90d7d0a     value ahead of the domain's reset
====  ==========================================  ==========  ========================================================

The cases of items 6, 7 and 9 are in commit 2a66e81, those of the others in the commit of their mend. Items 6, 7 and 9
share one mend at the register port: an access starts and completes only at a clk_reg edge at which reg_req is still
held and after which the clk_div4 domain is not in reset (the domain reset's next value, which includes the power-on
stretch, comes from rxd_clocks). A LEARN_0 read returns the head without freeing it, and the head is freed when the
clk_div4 side toggles a confirm line at the read's ack. For item 9 the dividers stop during power-on only once both
divided reset flops are set, so that the first divided edge after power-on is a reset edge.

The case of item 8 times the frame 8 to 11 clk_core cycles after the clk_reg edge at which reg_req rises. In this
testbench's timing the fault shows at 8 and 9 and not at the 10 and 11 of the report, which counts from another
point; the case keeps all four offsets.

3 Layout trials
===============

The first mend of item 9 put the power-on stretch into the divided domain resets as an OR, a clk_core path of one
cycle into every clk_div2 and clk_div4 reset pin. The block then placed 71,691 cells on the release 1.6 RTL with that
mend alone (tr-1.7a, sign-off goals 8 of 9) and 72,061 with every mend (cand-1.7a, 5,096 hold buffers), against at
most 70,500. The stretch now reaches those domains through their own reset flops, and the dividers wait for them
before stopping: the block placed 70,244 cells with 3,802 hold buffers (cand-1.7b), and its sign-off passed (30
checks, goals 9 of 9).

The derivative's tree step stopped in cand-1.7a with the second meter bank at 24.5 ps ahead of the flops. Its ten
clk_div2 macros can hang only on clk_div2_trunk_buf (about 70 ps ahead) or clkbuf_0_clk_div2_trunk (25 to 50 ps), so
a small fall of the flops' mean takes a far macro under the window, as in w4-03 of release 1.6. The tree step now
tries slower feed buffers on a net whose pins land ahead of their target, where a configuration lists them (the
derivative does). In w4b every clk_div2 macro stood on the early net through a slower feed, with leads of 40.7 to
53.5 ps, and the block's tree, routed and final DEFs were unchanged by the edit.

The derivative of cand-1.7b then placed 74,388 cells with 4,995 setup repair cells, against 72,560 and 3,000. It meets
setup on ideal clocks before placement repair (+18 ps), and that repair sized and buffered every path for slack and
area (2,076 buffers, 8,652 resized cells). Two trials held the repair to failing paths:

======  =====================================================  =============  ============  ===================
run     setup repair                                           setup repair   placed cells  leads on the
                                                               cells                        estimate
======  =====================================================  =============  ============  ===================
cand-   every path, placement and tree step                    4,995          74,388        35.0 to 55.4 ps
1.7b
w4f     failing paths alone at placement                       4,769          74,336        44.3 to 53.7 ps
w4g     failing paths alone at placement and after the tree    263            71,566        44.3 to 53.7 ps
======  =====================================================  =============  ============  ===================

In w4f the tree step's repair put in 2,654 buffers instead. w4g is the release flow of the derivative; its sign-off
slack, electrical and corner checks passed (setup +75.2 ps, hold +2.9 ps). The block keeps its repair.

4 The block
===========

The block's sign-off is SIGNOFF PASS: 29 checks passed, goals 9 of 9. Its synthesis and every layout stage equal
cand-1.7b's by SHA-256 (``make check-stages`` in the run), and every own check passed. The table gives it against
release 1.6, whose block equals rel-1.5's. Placed cells by class come from ``make cell-classes``, timing, power and
coverage from the sign-off, insertion, leads and skew from the own clock check.

=====================================  ========================  ========================
figure                                 block, rel-1.6            block, rel-1.7
=====================================  ========================  ========================
synthesized cells                      60,114                    60,266
placed cells                           70,370                    70,244 (at most 70,500)
logic                                  39,876                    40,841
scan                                   18,571                    18,588
clock tree                             1,723                     1,817
planned scan_en tree                   329                       328
hold buffers                           4,128                     3,802 (at most 6,500)
port buffers                           1,162                     1,112
setup and slew repair                  4,496                     3,671
of them setup repair                   2,398                     1,832 (at most 3,000)
ties                                   85                        85
cell area                              12,511 um2                12,485 um2
wire length                            804,284 um                789,824 um
setup, slow corner, func and shift     +83.5 and +502.6 ps       +96.0 and +506.7 ps
hold, worst                            +3.2 ps (shift, fast)     +2.6 ps (func and shift, fast)
insertion, clk_core                    337.6 ps                  322.1 ps
insertion, clk_div2 and clk_div4       395.6 and 335.8 ps        368.4 and 323.6 ps
SRAM leads, clk_core                   35.7 to 52.5 ps           36.6 to 51.8 ps
SRAM leads, clk_div2                   32.5 to 68.9 ps           33.5 to 65.7 ps
skew at crossing flops, worst          72.4 ps                   73.9 ps (clk_div2 to clk_core)
SLVT share                             5.0 %                     6.1 %
IR drop, worst                         0.88 %                    0.75 %
workload power                         71.694 mW                 72.323 mW (at most 73.04)
line-rate power                        149.965 mW                150.516 mW (at most 152.18)
leakage                                2.737 mW                  2.752 mW (at most 2.80)
coverage, lines and branches           99.66 and 99.26 %         99.55 and 99.27 %
mutants, all and control               93.3 and 95 %             93.3 and 95 %
hand-off read-back, worst arc          1.3 ps                    1.6 ps (slow), 0.4 ps (fast)
=====================================  ========================  ========================

Timing, leads and gate timing rest on the SRAM views characterised at the typical corner alone, so they are
estimates (README, below the targets). The abstract LEF and both port constraint files of the hand-off views equal
release 1.6's byte for byte; the netlists, timing models, parasitics and GDS are new. The clock-pair report is
``runs/clock-pairs-rel-1.7.rst`` and the power table ``runs/power-rel-1.7.rst``.

5 The derivative
================

The derivative's sign-off is SIGNOFF PASS: 29 checks passed, goals 9 of 9. Its layout equals trial w4g stage for
stage (final DEF 993e6bcb...), and every own check passed. The table gives it against rel-1.6's derivative.

=====================================  ========================  ========================
figure                                 derivative, rel-1.6       derivative, rel-1.7
=====================================  ========================  ========================
synthesized cells                      60,982                    61,541
placed cells                           72,052                    71,566 (at most 72,560)
logic                                  41,126                    42,894
scan                                   18,569                    18,588
clock tree                             1,877                     1,814
planned scan_en tree                   340                       340
hold buffers                           4,049                     4,265 (at most 6,500)
port buffers                           1,137                     1,156
setup and slew repair                  4,869                     2,424
of them setup repair                   3,005                     263 (at most 3,000)
ties                                   85                        85
cell area                              12,648 um2                12,551 um2
wire length                            807,016 um                812,108 um
setup, slow corner, func and shift     +90.9 and +512.9 ps       +75.2 and +544.0 ps
hold, worst                            +2.1 ps (shift, fast)     +2.9 ps (func and shift, fast)
insertion, clk_core                    328.2 ps                  327.1 ps
insertion, clk_div2 and clk_div4       384.6 and 330.8 ps        381.7 and 328.1 ps
SRAM leads, clk_core                   37.1 to 56.4 ps           41.9 to 52.3 ps
SRAM leads, clk_div2                   33.8 to 54.4 ps           40.4 to 68.0 ps
skew at crossing flops, worst          70.7 ps                   65.0 ps (clk_div2 to clk_core)
SLVT share                             7.0 %                     8.8 %
IR drop, worst                         0.73 %                    0.73 %
workload power                         74.704 mW                 74.423 mW (at most 76.9)
line-rate power                        155.354 mW                155.267 mW (at most 160.5)
leakage                                3.022 mW                  3.026 mW (at most 3.05)
coverage, lines and branches           99.66 and 99.26 %         99.55 and 99.27 %
mutants, all and control               93.3 and 90 %             93.3 and 90 %
=====================================  ========================  ========================

With repair held to failing paths, the derivative keeps more of its synthesized logic and far fewer repair cells;
its setup slack is 15.7 ps less than in rel-1.6, 50.2 ps above the goal. The slower SRAM feeds put every clk_div2 macro
on clk_div2_trunk_buf, and the leads of these pins grew 11 to 21 ps from the tree step's estimate to the final
layout (``make lead-drift``: meters +17.5 ps, undo records +20.5 ps, tenant table +11.3 ps on average), more than
any kind in rel-1.6 (at most +2.6 ps). They end at 55.1 to 68.0 ps, 2.0 ps under the clock check's 70 ps and
7.0 ps inside the window of 25 to 75 ps. Mutant 108 (``rtl/rxd_lookup.sv:485``, rel-1.6's mutant 107 one line
lower) survives at four ways alone, as in release 1.6. The clock-pair report is ``runs/clock-pairs-w4-rel-1.7.rst``.

6 Guards
========

The block's checksums are those of cand-1.7b (``signoff/brecon_rxd.ci.sha256``: synthesis and global placement,
equal at four and six threads; ``signoff/brecon_rxd.stages.sha256``: the five stage DEFs at four threads), and
rel-1.7 rebuilt them equal (``PASS stages  build/brecon_rxd equals signoff/brecon_rxd.stages.sha256``). The setup repair bound is an own check of its own, ``make
setup-repair-cells``, with a case at a bound of 0 (1,000 in the run, section 7); ``make cell-classes`` keeps every
other bound. The tap-delay case
of ``make check-layout-cases`` moves an SRAM feed on the tap net too: on cand-1.7b it stopped on that feed (ODB-0370)
instead of failing on skew.

7 Sign-off excerpts
===================

Block (``build/brecon_rxd/signoff``)::

    PASS  goals        9 of 9 items passed
    SIGNOFF PASS brecon_rxd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS stages  build/brecon_rxd equals signoff/brecon_rxd.stages.sha256
    PASS setup_repair_cells: 1832 setup repair cells, at most 3000
    PASS power-bursts: line-rate power 150.516 mW, at most 152.180 mW, over 1170.000 ns

Derivative (``build/brecon_rxd_w4/signoff``)::

    PASS  goals        9 of 9 items passed
    SIGNOFF PASS brecon_rxd_w4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS sram lead clk_div2     14 pins 40.4 to 68.0 ps ahead of the flops (57.7 on average), window 30 to 70
    PASS setup_repair_cells: 263 setup repair cells, at most 3000
    setup_repair_bound: did not fail on setup_repair_cells: [0-9]* setup repair cells. more than 1000
    FAIL setup-repair-cells-case
    PASS power-bursts: line-rate power 155.267 mW, at most 160.500 mW, over 1170.000 ns

The failing case is the only failure of the run, and make ended with status 2. Its bound of 1,000 lay above the
derivative's 263 setup repair cells; the case now bounds them at 0 (commit 3a5cdcc), and run on rel-1.7's databases
of both configurations it failed as expected (``FAIL setup_repair_cells: 263 setup repair cells, more than 0``).
The run took 138 minutes, since the release build shared the machine with CI (ci17a) for its first 18 minutes.

8 Not checked
=============

- make signoff ended with status 2 on the derivative's setup repair case (section 7); the fixed case was run on the
  release databases by hand, not in a second full run.
- The derivative's clk_div2 SRAM leads end 2.0 ps under the clock check's 70 ps, after 11 to 21 ps of drift from the
  tree step's estimate that the slower feeds bring (section 5); the tree step does not aim for that drift.
- Mutant 108 survives in the derivative (section 5), as mutant 107 did in release 1.6.
- The final-netlist proof of the equivalence tool was not part of run rel-1.7 (it gave no answer on the block in
  releases 1.3 and 1.4). Run afterwards on the rel-1.7 databases (run eqf-1.7, make equivalence-final, registers
  paired one to one), it gave no answer on either configuration: 22,665 registers of the block and 35,477 of the
  derivative had no partner, and 6,722 and 2,615 compare points rested on them. On the block with registers free to
  merge or move (the job changed by hand outside the repository), it gave no answer when the search had spent its
  budget at 1,306 s, with the layout's 256 clock-gate copies among 1,277 registers without a partner. The cause is not
  traced. The sign-off's equiv check proves the final netlist equal to the synthesized one, and its rtl check matches
  it to the RTL.
- At a true power-up the register port's outputs can keep their power-up state until the first clk_reg edge after
  power-on (tb/pending, found by reasoning); no run starts from undefined flops.
- The reset latencies that the documents give were read from the RTL; only the first access after rst_div4_n was
  measured, by a probe of four release phases outside the repository (cycle 5, or 6 in one phase).
- The evaluation-order fault of the testbench and the unreachable drain_learn guard are carried from release 1.6.
