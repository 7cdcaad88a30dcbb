.. ----------------------------------------------------------------------------
.. rel-1.4.rst   Release 1.4: area closure on the release 1.3 abstract
.. ----------------------------------------------------------------------------

=====================================================
rel-1.4: planned scan_en tree, outline and pins kept
=====================================================

1 Run
=====

Commit 30cbe76 was cloned into an empty folder, with an empty build folder, and built with one command at four layout
threads::

    make signoff THREADS=4 SIGNOFF_FLAGS=--record

This ran synthesis, every layout stage, the sign-off command in full (with ``--record``, which wrote
``runs/signoff.csv``), the project's own checks, the table of buffers by net, the hand-off views with their read-back,
and the power of each burst at line rate in two runs of their own (``make power-bursts``). The commits after 30cbe76
add records and documents only. The layout equals that of trial pd-17j, stage for stage (the placed, tree and routed
DEF files have the same SHA-256 checksums), since the runs repeat exactly at a fixed thread count. Release 1.3 figures
come from run rel-1.3 (record rel-1.3).

2 Source
========

The RTL, the testbench, the model, the constraints and the limits are release 1.3's, and the sign-off's lock check
passed. Synthesis gave the same netlist as rel-1.3 (60,114 cells, SHA-256 9d164c1883dcfdaf), so the pin placer's own
choice for this netlist is the table's, and no trial with the pin placer's pins was needed.

3 Abstract
==========

The floorplan reads the die, the core and every pin from ``flow/abstract.tsv``, written by ``flow/abstract_table.tcl``
from rel-1.3's final DEF: 1,206 signal pins and 77 supply pin shapes. The netlist fills the core to 53.0 % at the start,
as in rel-1.3. ``make check-abstract`` compares a DEF with the table, in CI on the placed DEF and in ``make signoff`` on
the final DEF::

    PASS abstract  die, core and 1208 ports' pins of build/brecon_rxd/pnr/final.def equal to checks/../flow/abstract.tsv

and ``make check-abstract-case`` fails on each of its two cases alone::

    FAIL abstract  mac_data[0]: M4 0 105984 84 106008, kept M4 0 105504 84 105528
    FAIL abstract  dec_valid: M5 282606 91008 282690 91032, kept M4 282606 91008 282690 91032

The hand-off abstract (``brecon_rxd.lef``) is byte for byte rel-1.3's (SHA-256 211aebafab78777c), and so are both
port constraint files. The views that change are the GDS, the netlists, the timing models and the parasitics
(section 8).

4 High-fanout nets
==================

Record pd-17 trees gives release 1.3's slew and load buffers by net, the plan for each kind of net and the trials. The
table gives both releases' final layouts by kind of net (``make buffer-table``), with the setup repair buffers and
inverters on the same trees as setup cells.

=================  ===========  ==========  ==========  ===========  ===========
kind               nets         buffers     buffers     setup cells  setup cells
                   1.3 / 1.4    rel-1.3     rel-1.4     rel-1.3      rel-1.4
=================  ===========  ==========  ==========  ===========  ===========
scan_en            1 / 1        513         329         468          0
gate_enable        6 / 40       7           107         0            0
register_enable    71 / 77      156         164         14           0
select             543 / 597    932         1,071       147          25
reset              1 / 1        1           1           0            0
macro              184 / 184    184         184         0            0
data               465 / 514    507         564         26           2
all                1,271 /      2,300       2,420       655          27
                   1,414
=================  ===========  ==========  ==========  ===========  ===========

The 329 buffers of scan_en in rel-1.4 are those of its planned tree, so scan_en takes 329 cells against 981. The tree
step's repair of the gate enables, which the copies load after placement, added 108 buffers on 41 nets (99 of them kept
on gate enable nets). The select and data nets take 196 more slew buffers than in rel-1.3, and the select, enable and
data trees carry 160 fewer setup cells, on a placement that differs from rel-1.3's. The tree step read::

    cts: 153 clock gates, 1177 copies
    cts: 1304 test enables of clock gates and their copies moved to the nearest of 277 scan_en leaves
    cts: SRAM leads 32.5 to 54.2 ps, 6 pins within 10 ps of the window's edge
    cts: scan_en tree slew at most 162.1 ps (u_tables.u_counters.g_saved\[4\].word_q\[0\]$_DFF_P_/SE), limit 220
    cts: scan_en reaches its last load 777.9 ps after the port, slow corner

On the routed layout the sign-off's electrical check, which judges every net with the case analysis lifted, found no
pin over its slew or capacitance limit at any corner.

5 Cells
=======

``make cell-classes`` on the final layout::

    class               cells   share   note
    logic               39876   56.7%   from synthesis, with its clock gates and muxes
    scan                18571   26.4%   scan flops, scan gates, scan_mode and scan port buffers
    clock tree           1723    2.4%   546 buffers and inverters, 1177 gate copies
    planned trees         329    0.5%   buffers and repeaters of the scan_en tree (place.tcl)
    hold                 4128    5.9%   4113 from hold repair, 15 from the ECO
    port buffers         1162    1.7%   data and reset ports
    repair               4496    6.4%   setup and slew repair
    tie                    85    0.1%   constant inputs
    total               70370  100.0%   placed cells, as the sign-off counts them
    PASS cell_classes: 2398 setup repair cells, at most 3000

The setup repair cells are 41 buffers, 21 inverters and 2,336 cells of rebuilt logic, and the other repair cells are
2,091 slew and load buffers and 7 others. ``make cell-classes-case`` fails at a bound of 1,000, as it must. The hold
count by step (``make hold-count``) finds 4,131 hold buffers, three of them the delay buffers ahead of clk_reg: 3,125
in the steps timed in func (50 after placement, 74 after the tree, 2,910 in hold repair, 64 after routing and 27 in the
ECO) and 1,006 in shift (935 in hold repair and 15 in the ECO at the fast corner, 56 at the slow corner).

6 Sign-off
==========

The sign-off command ended SIGNOFF PASS with 28 checks passed, and the goals check passed all nine of its items. Every
own check passed, and ``make`` ended with exit 0. Excerpt of the report::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS brecon_rxd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    slack     setup/func/SS 0.08348 ns, u_tables.g_count[0].u_ram.u_macro/rd_out[8] to u_tables.g_count[1].u_ram.u_macro/wd_in[28]
              hold/shift/FF 0.003184 ns, u_datapath.u_parser.lkq_b_fold[27] to u_tables.u_lookup.s2_fold_q[27]/D
    goals     power_mw 71.694 (at most 73.04), leakage_power_mw 2.7368 (at most 2.8),
              setup_slack_func_SS_ns 0.08348 and setup_slack_shift_SS_ns 0.50263 (at least 0.025),
              placed_cells 70370 (at most 70500)
    ir        drop/VDD 0.87629 % and drop/VSS 0.86386 % (at most 3)
    clocks    slew/func/TT 38.686 ps (at most 60)

=============================  ==========================================================================================
own check                      result
=============================  ==========================================================================================
floorplan (placed DEF)         0 failed
abstract (final DEF)           die, core and 1,208 ports' pins equal to the table; both cases fail as they must
clock tree                     insertion clk_core 337.6 ps, clk_div2 395.6 ps, clk_div4 335.8 ps; SRAM leads 35.7 to
                               52.5 ps (clk_core) and 32.5 to 68.9 ps (clk_div2); skew 72.4 ps worst (80)
SLVT share                     3,506 of 70,370 cells, 5.0 % (35 %)
clock pairs                    48 rows over func and shift at both corners, no negative slack, on the sign-off's
                               parasitics (``runs/clock-pairs-rel-1.4.rst``)
macro gates and its case       32 pins pass; the case fails on its one pin, as it must
gate timing                    32 gates in each of four sessions, 0 failed
scan shift                     16 of 16 chains, longest 1,257 flops
four-state outputs             no control output unknown over 1,200 cycles after reset
cell classes and its case      70,370 placed cells, 2,398 setup repair cells (3,000); the case fails at 1,000
hand-off read-back             every arc of both corners within 1.3 ps of flat timing (5 ps)
line-rate power and its case   section 7; the case fails at a bound of 100 mW
=============================  ==========================================================================================

The margins that the release 1.4 plan asks for: the lowest SRAM lead is 32.5 ps, 7.5 ps inside the window's low edge,
and the highest 68.9 ps, 6.1 ps inside its high edge. The worst skew at crossing flops is 72.4 ps, 7.6 ps under the
limit. The clk_core insertion is 337.6 ps, 12.4 ps under its limit (24.5 ps in rel-1.3). Hold is at least +3.2 ps in
both modes at both corners. The rtl check again notes 194 of 58,660 compare points on random cycles, and the mutation
check leaves the same three mutants of the design review, section 2, standing.

7 Power
=======

The table gives the workload power by class as the sign-off sums it, leakage included (mW), and the line-rate power of
the two burst windows of release 1.3 (4027.400 to 4612.400 ns and 4975.928 to 5560.928 ns).

===============  ===========  ===========
class            rel-1.3      rel-1.4
===============  ===========  ===========
SRAM macros      52.848       52.848
sequential       9.592        9.604
clock            8.734        8.110
combinational    1.145        1.132
total            72.319       71.694
of it leakage    2.752        2.737
line rate        150.674      149.965
===============  ===========  ===========

The clock power fell by 0.62 mW, with 85 fewer gate copies and 69 fewer clock buffers. ``make power-bursts`` in rel-1.4::

    build/brecon_rxd/signoff_burst1/report.json           585.000 ns     87.714 nJ   149.939 mW
    build/brecon_rxd/signoff_burst2/report.json           585.000 ns     87.745 nJ   149.992 mW
    PASS power-bursts: line-rate power 149.965 mW, at most 152.180 mW, over 1170.000 ns

The line-rate power is 0.5 % below release 1.3's (burst 1 88.129 nJ and burst 2 88.160 nJ there).
``make power-bursts-case`` sums the same reports against a bound of 100 mW and fails, as it must::

    FAIL power-bursts: line-rate power 149.965 mW is over 100.000 mW, over 1170.000 ns
    line_rate_bound: failed as expected

The power table by macro, unit and gate is ``runs/power-rel-1.4.rst``.

8 Before and after
==================

.. image:: img/layout.png
   :width: 900

The layout picture (``runs/img/layout.png``, drawn by ``make layout`` in rel-1.4) shows the cell density, the 20 macros
and the clk_core trunk and H-tree.

======================================  ======================  ======================
figure                                  rel-1.3                 rel-1.4
======================================  ======================  ======================
power, workload                         72.319 mW               71.694 mW
power, line rate                        150.674 mW              149.965 mW
leakage                                 2.752 mW                2.737 mW
placed cells                            70,827                  70,370
logic, scan                             40,217, 18,571          39,876, 18,571
clock tree (of it gate copies)          1,877 (1,262)           1,723 (1,177)
planned scan_en tree                    none                    329
hold buffers                            4,243                   4,128
port buffers, ties                      1,145, 85               1,162, 85
setup and slew repair                   4,689                   4,496
setup repair cells                      2,365                   2,398
cells on scan_en                        981                     329
cell area                               12,486.4 um2            12,511.2 um2
die area, utilisation                   40,529 um2, 60.2 %      40,529 um2, 60.3 %
wire length                             800,751 um              804,284 um
setup, slow corner, func and shift      +62.2 and +498.2 ps     +83.5 and +502.6 ps
hold, worst (shift, fast)               +2.3 ps                 +3.2 ps
hold, func at fast                      +2.7 ps                 +3.3 ps
insertion clk_core, clk_div2, clk_div4  325.5, 372.6, 341.0 ps  337.6, 395.6, 335.8 ps
SRAM leads                              25.2 to 65.9 ps         32.5 to 68.9 ps
skew, worst                             74.5 ps                 72.4 ps
IR drop, VDD and VSS                    0.77 and 0.75 %         0.88 and 0.86 %
clock slew, typical                     38.0 ps                 38.7 ps
SLVT share                              6.3 %                   5.0 %
hand-off read-back, worst               1.3 ps                  1.3 ps
======================================  ======================  ======================

The placed cells fell by 457, below the goal by 130: the scan_en tree saved 652 cells and the gate copies 85, while the
tree step's repair of the gate enables added 108 and the select and data nets took more slew buffers. The IR drop rose
by 0.1 points, at the clk_core leaf buffer clkbuf_leaf_66 of tap 0_1 (own figures of the sign-off).

9 Open items
============

* The SRAM leads rest on the tree step's aim and its own margins of about 7 ps at either edge. The lead's change from
  the tree step's estimate to the final layout (-8.3 to +23.2 ps over four runs) is not corrected for (record pd-17
  trees, section 4).
* The functional broadcasts were left to repair_design, with the reason in record pd-17 trees, section 2.
* The proof of the final netlist by the equivalence tool gave no answer. ``make equivalence-final`` ran once on the
  rel-1.4 final netlist (the hand-off netlist of this run), in the job form of rel-1.3: 32,968 registers of the two
  sides found no partner, 3,294 compare points rest on them, and with registers paired by name or behaviour 1,518
  points, reg_ack, reg_irq and the register read data among them, did not compare equal (rel-1.3: 33,081, 3,264 and
  1,546). The cause was not traced, and the target stays out of ``make signoff``. The sign-off's equiv check proves
  the final netlist equal to the synthesized one, and its rtl check matches it to the RTL.
* The rtl check rests 194 of its 58,660 compare points on random cycles (section 6).
* The setup spread was measured again on rel-1.3's layout with ``flow/setup_spread.tcl`` (93 ends under 150 ps): the tree
  view reads 14.3 ps better than the sign-off at the 10th percentile of the spread, and the routed database's global
  routes 12.9 ps worse.
  The margins were left as they are.
* CI's time was not measured again on an idle machine (README).
