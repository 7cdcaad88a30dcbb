.. ----------------------------------------------------------------------------
.. rel-1.6.rst   Release 1.6: the four-way derivative brecon_rxd_w4
.. ----------------------------------------------------------------------------

===================================================
rel-1.6: four-way derivative, block unchanged
===================================================

1 Run
=====

Commit 119faab was cloned into an empty folder, with an empty build folder, and built with one command at four layout
threads::

    make signoff THREADS=4 SIGNOFF_FLAGS=--record

This synthesized and laid out both configurations side by side, then ran for the block and then for the derivative
the sign-off command in full (with ``--record``, which wrote each configuration's rows of ``runs/signoff.csv``), the
project's own checks, the hand-off views with their read-back, and the power of each burst at line rate. It took
72 minutes and ended with exit status 0. The commits after 119faab add records and documents only. Release 1.5 figures
come from run rel-1.5 (record rel-1.5), and the derivative's trials from runs w4-01 to w4-06 (record pd-18).

2 Configurations
================

Both configurations build the top module brecon_rxd from the same RTL files. WAYS comes from the define RXD_WAYS of
each design description (3 in ``design.json``, 4 in ``design_w4.json``), which make reads and every build of the
configuration takes: the sign-off's bench, coverage and mutants, ``make test`` in both simulators, the four-state
check, the scan simulation, synthesis, the proof, the floorplan and the macro-gate count. The RTL's only change is
that the top's WAYS parameter defaults to the define, and to three without it; the block's synthesis gave release
1.5's netlist.

==================  ==========================  ===================================
item                block                       derivative
==================  ==========================  ===================================
configuration       ``signoff/brecon_rxd.toml``  ``signoff/brecon_rxd_w4.toml``
limits              ``brecon_rxd.limits.toml``   ``brecon_rxd_w4.limits.toml``
design description  ``design.json``, WAYS 3     ``design_w4.json``, WAYS 4
layout settings     ``flow/settings.tcl``       the same, then ``flow/brecon_rxd_w4.tcl``
abstract            ``flow/abstract.tsv``       ``flow/brecon_rxd_w4.abstract.tsv``
build folder        ``build/brecon_rxd``        ``build/brecon_rxd_w4``
SRAMs               20                          22
==================  ==========================  ===================================

3 The block
===========

The block's sign-off is SIGNOFF PASS: 29 checks passed, nothing listed against it. Its synthesis and every layout stage equal release 1.5's by SHA-256, which
``make check-stages`` confirmed in the run (and ``make check-sums`` in CI for the netlist and the globally placed
DEF). The flow scripts that the block's stages read changed (``flow/settings.tcl`` sources a derivative's settings
when make names them, ``flow/cts.tcl`` aims by drift where a configuration gives drifts), and the block takes neither
branch.

==================  ==================================================================
stage               SHA-256 in rel-1.5 and rel-1.6
==================  ==================================================================
synthesis           9d164c1883dcfdafd2f3d23953de90a2d442fdf8dc5ac3cfcdbbd73f2ec6542f
global placement    8e402a79ca3a55eb417f310fdc32fe1ce4e5738b0a9bf7d19d9b52ba992dcd36
placement           eb188264afc8ba84b61fc4bd38f733e82286679ecf9ddddb7ca183d831e93cf1
clock tree          f372950b0d26821d9b2c0f97e0e6c080811fe4085ca0ba3e9ae3e2eb2cbe9e9a
routing             efae1d7d695a2853edc62bba2f26871b9a05f5968aebacb7db9af111e7782f70
ECO                 8ee921ac3407a5922d12ea2670deeba3ec6f2618b15b9d67c8f5c5407610c75c
final DEF           faab1f215821887686f6aeed0fdd0d6cffff137e92194fe8f007da730d05160a
final netlist       d7765b45d65a490fb6aeae19439e1a1273fce4512618ca26b98a65d761a0d1ba
==================  ==================================================================

Every own check of the block passed, the line-rate power is 149.965 mW as in rel-1.5, and the sign-off's figures that
``--record`` wrote for the block equal release 1.5's rows of ``runs/signoff.csv``. Its hand-off views equal rel-1.5's
byte for byte but the GDS's date stamps. Coverage 99.66 % of lines and 99.26 % of branches, mutants 93.3 % and 95 %,
as in rel-1.5.

4 The derivative
================

The derivative's sign-off is SIGNOFF PASS: 29 checks passed, goals 9 of 9. Its layout equals run w4-02 stage for stage (final DEF e453e7e9...), whose
trials are in record pd-18.

Every own check of the derivative passed but one, which make signoff reported as open, since tb/pending lists it
(section 7)::

    FAIL cell_classes: 3005 setup repair cells, more than 3000
    PASS cell_classes: 4049 hold buffers, at most 6500
    OPEN cell-classes: listed in tb/pending

The scan shift passed through all 16 chains, the four-state check found no control output unknown and elaborated WAYS
4, the 34 SRAM clock pins each stand on a gate of their own, gate timing passed in both modes at both corners, every
clock pair met setup and hold, the floorplan and abstract checks passed on the derivative's outline and table, and the
hand-off views read back with the model within 1.7 ps of flat timing (slow corner; 0.5 ps fast). The clock-pair report
is ``runs/clock-pairs-w4-rel-1.6.rst`` and the power table ``runs/power-w4-rel-1.6.rst``.


5 Derivative against rel-1.5
============================

The table gives the derivative of rel-1.6 against the block of rel-1.5 (equal to rel-1.6's block). Placed cells by class
come from ``make cell-classes``, timing and power from the sign-off, insertion, leads and skew from the own clock check.

=====================================  ========================  ========================
figure                                 block, rel-1.5            derivative, rel-1.6
=====================================  ========================  ========================
die                                    282.69 x 143.37 um        297.00 x 150.66 um
die area                               40,529 um2                44,746 um2
placed cells                           70,370                    72,052 (at most 72,560)
logic                                  39,876                    41,126
scan                                   18,571                    18,569
clock tree                             1,723                     1,877
planned scan_en tree                   329                       340
hold buffers                           4,128                     4,049 (at most 6,500)
port buffers                           1,162                     1,137
setup and slew repair                  4,496                     4,869
of them setup repair                   2,398                     3,005 (at most 3,000)
ties                                   85                        85
cell area                              12,511 um2                12,648 um2
wire length                            804,284 um                807,016 um
setup, slow corner, func and shift     +83.5 and +502.6 ps       +90.9 and +512.9 ps
hold, worst                            +3.2 ps (shift, fast)     +2.1 ps (shift, fast)
insertion, clk_core                    337.6 ps                  328.2 ps
insertion, clk_div2 and clk_div4       395.6 and 335.8 ps        384.6 and 330.8 ps
SRAM leads, clk_core                   35.7 to 52.5 ps           37.1 to 56.4 ps
SRAM leads, clk_div2                   32.5 to 68.9 ps           33.8 to 54.4 ps
smallest lead margin to 25 and 75 ps   7.5 ps                    8.8 ps
skew at crossing flops, worst          72.4 ps                   70.7 ps
SLVT share                             5.0 %                     7.0 %
IR drop, worst                         0.88 %                    0.73 %
workload power                         71.694 mW                 74.704 mW (at most 76.9)
line-rate power                        149.965 mW                155.354 mW (at most 160.5)
leakage                                2.737 mW                  3.022 mW (at most 3.05)
=====================================  ========================  ========================

The derivative's insertion came out shorter than the block's, against the plan's 4 ps more (specification, section
20.4): its clock trees were built by the same step on a longer crossing band (34.3 um against 27.1 um), which the
plan did not count. The setup repair cells miss their bound by five (section 7).

6 SRAM leads and their drift
============================

The derivative's tree step aimed each kind of macro by its drift from the tree step's estimate to the final clock check
in rel-1.5 (specification, section 20.4). Measured on the derivative (``make lead-drift``, rel-1.6), the drift by kind
was smaller than rel-1.5's for the flow cache and the undo records, whose long feeds in rel-1.5 gave +6.7 and +12.3 ps.
The clk_div2 macros hang on only two tree nets, and all ten stand on the later one, so their leads follow that net and
the clk_div2 flops' mean rather than the aim.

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

The smallest margin to the window of 25 to 75 ps is 8.8 ps in the derivative (a meter pin at 33.8 ps) and 7.5 ps in
the block (a meter pin at 32.5 ps); the clock check holds both to 30 to 70 ps. In trial w4-03 the clk_div2 flops'
mean moved by 6.5 ps and two pins fell to 24.1 and 28.5 ps, so the derivative's clk_div2 leads rest on that one net
with about 4 ps to the check's bound.

7 Open item
===========

The derivative's setup repair cells are 3,005 against the bound of 3,000 (``make cell-classes``). Four trials from
separate causes missed it (record pd-18, section 4): placement repair told to add no buffers (2,966, but two SRAM
pins under 30 ps), placement repair without buffer moves (3,801), a lower lead aim (4,100), and the derivative's own
drifts (3,214). The miss stands in tb/pending as own:brecon_rxd_w4:cell-classes, and make signoff reports that check
as open. Every goal of the derivative's sign-off configuration is met.

8 Guards
========

Each guard of the plan was seen to fail once on a bad input, and the cheap cases run in CI or make signoff.

==========================================  =============================================  ===========================
guard                                       failing case                                   where
==========================================  =============================================  ===========================
make refuses WAYS and the defines           ``make ... WAYS=4``, ``RTL_DEFINES=...``       by hand
ways probe in make test, both simulators    four-state build without the define; a run     make test (CI)
                                            told one way more; Verilator without the
                                            define (by hand, 64 s build)
four-state check compares WAYS              built with the other configuration's define    check-xprop-ways-case (CI)
scan simulation counts SRAMs                netlist with one flow-cache macro removed      check-scan-macros-case
synthesized netlist counts 2 x WAYS + 14    a flow-cache macro removed; a configuration    check-srams-case (CI)
SRAMs, and the configuration's count        count one way higher
block netlist and global placement          one digit of the netlist's checksum changed    check-sums-case (CI)
block stage DEFs at four threads            one digit of the placed DEF's checksum         check-stages-case (make
                                            changed                                        signoff)
SRAM leads 30 to 70 ps                      one latency-buffer pin held back by four       check-layout-cases (make
                                            buffers (-93.4 ps)                             signoff)
hold buffers at most 6,500                  a bound of 1,000                               cell-classes-case
==========================================  =============================================  ===========================

9 Bench at four ways
====================

The twelve runs passed at WAYS = 4 in both simulators before any layout, with the probe's line ``elaborated WAYS 4,
design description 4`` in each. Their logs are the derivative's references. The table gives the comparison counts of
the sign-off's bench runs of rel-1.6 for both configurations. The derivative's flow lines and counters are four
thirds of the block's, one per way of each set compared, and review1 and review3 draw more frames at four ways.

==========  ==========================  ==========================
run         block: frames, flow lines,  derivative: frames, flow
            counters                    lines, counters
==========  ==========================  ==========================
workload    636, 63, 63                 636, 84, 84
mixed       362, 135, 135               362, 180, 180
errors      234, 45, 45                 234, 60, 60
learn       78, 48, 48                  78, 64, 64
regs        42, 9, 9                    42, 12, 12
meters      40, 9, 9                    40, 12, 12
reset_core  156, 96, 96                 156, 128, 128
reset_div2  202, 96, 96                 202, 128, 128
reset_div4  181, 63, 63                 181, 84, 84
review1     220, 159, 159               224, 212, 212
review2     870, 321, 321               870, 428, 428
review3     1288, 897, 897              1357, 1236, 1236
==========  ==========================  ==========================

The other counts (meter tokens, statistics, learn records and valid bits) are equal in both but in review1 and review3,
where the derivative's larger draw adds learn records.

The sign-off's bench, coverage, mutants and gate-level checks passed on both (section 11). Coverage of the derivative
is 99.66 % of lines and 99.26 % of branches, the block's. Its mutants are 93.3 % of all (28 of 30) and 90 % of control
(18 of 20) with the block's draw: mutants 8, 25 and 96 survive as in the block, and mutant 107 survives at four ways
alone (``rtl/rxd_lookup.sv:484``, the compare of a pending-insert entry's way with way w stuck at 0 in pit_held, so a
held line would not be held). The locked testbench cannot take a better test in this release, so the survivor stays
open for its next review.

10 Carried from release 1.5
===========================

The four-state simulator's cycle counts differ from Verilator's in seven runs. The errors run was traced to its first
differing cycle by a probe bound into the testbench in both simulators, outside the project: all ports agree until
cycle 1,157, where mac_data of the first IPv6 frame differs. The testbench draws the four words of an IPv6 address in
one concatenation, and the simulators make the four calls in different orders (Verilator's C++ 2 3 1 4, the four-state
simulator 1 2 3 4); it also passes two draws as arguments of one call, which the two take in opposite orders. The two
then drive different frames in all twelve runs, and seven end on other cycle counts. With the draws taken one
statement each, in a scratch copy of the testbench, all twelve runs end on equal counts in both. The cause lies in the
locked testbench, not in the RTL, and stands in tb/pending with its case (``make bench-order``). Only the reset window
shows unknowns on outputs in the four-state simulator (clk_reg 2 cycles, reg_ack and reg_rdata 22, reg_irq 26), while
the testbench ignores them, and none steers control after reset.

The check_stats guard against a comparison of nothing failed once, on a scratch copy of the testbench whose
statistics loop ran no pass, in the regs run::

    [5397000] CHECK FAILED: regs: check_stats compared no statistic exactly
    BENCH FAIL

The drain_learn guard cannot fire: the loop reads LEARN_0 and counts a valid bit before any exit, and a read that
times out fails and still returns, so the count is at least one wherever the guard runs. It stays listed.

CI ran both configurations in full from a fresh clone of 7522bfe with an empty HOME and an empty build folder, on a
machine that ran nothing else: 17 of 17 steps in 419 s (run ci16b; the longest steps were each configuration's flow to
global placement, 345 and 342 s). Run ci16a, at 07b89bc beside three layout runs, took 483 s.

11 Sign-off excerpts
====================

Block (``build/brecon_rxd/signoff``)::

    PASS  goals        9 of 9 items passed
    PASS  faults       5 of 5 items passed
    SIGNOFF PASS brecon_rxd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS stages  build/brecon_rxd equals signoff/brecon_rxd.stages.sha256
    PASS power-bursts: line-rate power 149.965 mW, at most 152.180 mW, over 1170.000 ns

Derivative (``build/brecon_rxd_w4/signoff``)::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS brecon_rxd_w4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS sram lead clk_core     20 pins 37.1 to 56.4 ps ahead of the flops (47.4 on average), window 30 to 70
    PASS sram lead clk_div2     14 pins 33.8 to 54.4 ps ahead of the flops (45.7 on average), window 30 to 70
    PASS macro_gates  34 SRAM clock pins, each on a gate of its own enabled by the macro's enable, 0 failed
    PASS abstract  die, core and 1208 ports' pins of build/brecon_rxd_w4/pnr/final.def equal to flow/brecon_rxd_w4.abstract.tsv
    PASS power-bursts: line-rate power 155.354 mW, at most 160.500 mW, over 1170.000 ns

12 Not checked
==============

- The derivative's setup repair cells, 3,005 against 3,000 (section 7, tb/pending).
- Mutant 107 survives in the derivative (section 9).
- The derivative's clk_div2 SRAM leads rest on one tree net, about 4 ps above the check's 30 ps (section 6).
- The derivative's whole-run workload power includes a longer, quieter tail than the block's (specification, section
  20.6); the line-rate power compares the two at the same bursts.
- The final-netlist proof of the equivalence tool was not run on the derivative; it gave no answer on the block in
  releases 1.3 and 1.4.
- The derivative's reference logs come from its own first runs, so they detect change, not fault; its function at
  four ways rests on the testbench's comparisons with the model.
- The evaluation-order fault of the locked testbench and the unreachable drain_learn guard wait for the testbench's
  next review (section 10).
