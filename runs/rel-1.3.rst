.. ----------------------------------------------------------------------------
.. rel-1.3.rst   Release 1.3: power and area recovery, built from source
.. ----------------------------------------------------------------------------

========================================================
rel-1.3: macro clock gates, register gates, repair cells
========================================================

1 Run
=====

Commit ab3faae was cloned into an empty folder, with an empty build folder, and built with one command at four layout
threads::

    make signoff THREADS=4 SIGNOFF_FLAGS=--record

This ran synthesis, every layout stage, the sign-off command in full (with ``--record``, which wrote
``runs/signoff.csv``), the project's own checks, the hand-off views with their read-back, and the power of each burst
at line rate in two runs of their own (``make power-bursts``). The commits after ab3faae add records and documents
only. Two earlier release runs were not kept: rel-1.3a (commit edac202) failed the sign-off's electrical check on ten
pins of the scan_mode port buffer's net and the hand-off read-back, and rel-1.3b (commit 7cb9084) passed the sign-off
and failed the own clock check's skew by 0.3 ps (section 5); ``runs/runs.csv`` gives both.

Release 1.2 figures come from rel-1.2 and so_rel12 (record rel-1.2) and from run lr-1.2: three runs of the sign-off's
power check alone (``--only power``) with release 1.2's ECO configuration on the rel-1.2 layout, rebuilt from commit
5e79d84 in this session (its final DEF and netlist equal rel-1.2's, SHA-256 34bc41a827e7fb60 and 15cca4616774f280):
one over the whole workload, one over each burst window of section 7. Its power table is
``runs/power-rel-1.2.rst``; that of rel-1.3 is ``runs/power-rel-1.3.rst``.

2 Source
========

Release 1.2's patches are the source: the parser's rule for the Geneve O and C bits in ``rtl/``, the model and the
testbench's geneve_oc cases as the lock holds them. The ECO configuration, its stages, the faulty patches and the base
and clock wiring checks left the build (commit c3b619e); release 1.2 is built from commit 5e79d84 as its README says.
The RTL then changed only for sections 3 and 4 (commit d0fe969). The constraints, the limits, the testbench and the
model are as released, and the sign-off's lock check passed.

3 Macro clocks
==============

3.1 Cause
---------

The instance report of lr-1.2 confirms the cause that the plan gave. The kit's memory views charge 1.345 pJ to a clock
pin at every edge, whatever the enables, and every one of the 32 pins saw every edge of its clock (edge share 1.000):
2.859 mW a pin at clk_core and 1.427 mW at clk_div2.

==============  ======  ====  ===================  ===================  =======  ======  ==============
memory          macros  pins  clock pins, rel-1.2  clock pins, rel-1.3  leakage  fixed   total, rel-1.3
==============  ======  ====  ===================  ===================  =======  ======  ==============
latency buffer  8       16    45.739               3.440                1.031    24.000  28.562
counters        3       3     8.576                0.355                0.387    4.500   5.247
flow cache      3       3     4.282                0.470                0.387    4.500   5.364
tenant table    2       2     2.855                0.303                0.258    3.000   3.563
meters          2       4     5.710                0.076                0.258    3.000   3.334
undo records    2       4     5.710                0.516                0.258    6.000   6.777
all macros      20      32    72.872               5.161                2.578    45.000  52.848
==============  ======  ====  ===================  ===================  =======  ======  ==============

All figures are in mW, from ``make power-table`` on each run's instance report (lr-1.2 and rel-1.3). The macros took
120.559 mW of rel-1.2's 140.549 mW, and take 52.848 mW of rel-1.3's 72.319 mW. The fixed 45 mW and the 2.578 mW
of macro leakage are unchanged. The edge share of each pin in rel-1.3 is the share of clock edges at which the macro is
accessed: 0.075 for each latency-buffer pin, 0.016 to 0.087 for the counters, 0.108 to 0.113 for the flow cache,
0.106 for the tenant table, 0.000 to 0.027 for the meters (meter bank 0 is never read on the workload), and 0.075
(read) and 0.106 (write) for the undo records.

3.2 Gates
---------

Each of the 32 SRAM clock pins has a gate of its own in its wrapper (rxd_clock_gate around the kit's ICG), enabled by
the enable that the macro samples at that edge (``ce``, ``wen`` or ``ren``), with scan_en on the test enable
(Brecon-RXD specification, section 15). An edge is removed only where the macro would do nothing, so the function is
cycle-equal: the bench passed all twelve runs in both simulators, the sign-off's bench, gate-level, rtl and equiv
checks passed, and ``make check-macro-gates`` finds::

    PASS macro_gates  32 SRAM clock pins, each on a gate of its own enabled by the macro's enable, 0 failed

``make check-macro-gates-case`` moves one undo-record read pin onto its gate's clock, and the check fails on that pin
alone::

    FAIL macro_gates  u_tables.u_undo_1.u_macro/rclk: not driven by a clock gate
    macro_gate_bypassed: failed as expected

3.3 Tree step
-------------

The tree step (``flow/cts.tcl``, SRAM section) places each gate at its pin and hangs the gates of one macro, through a
feed buffer of the macro's own placed beside the tree buffer that it taps, on the register-tree net whose measured
arrival keeps the pins about 50 ps ahead of the mean of their clock's flops. Six candidate nets are tried and timed for
each macro, from the clock mux through buffers alone, and two rounds read the flops again and hang again the macros
that moved off target. A pin outside 25 to 75 ps stops the step. The gates and feeds are fixed and held, so the gate
copy and repair steps leave them as they are. The trials that led there are pd-16a to pd-16r in ``runs/runs.csv``.

In rel-1.3 the step read (placement estimate)::

    cts: registers by tap 2918 2918 2918 2918
    cts: taps at 270.7 293.6 280.8 281.1, clk_div2 at 344.0, clk_div4 at 315.6 ps
    cts: round 0, 9 macros hung again
    cts: round 1, 8 macros hung again
    cts: clk_core flops at 285.0 ps on average with the SRAM gates hung
    cts: clk_div2 flops at 350.1 ps on average with the SRAM gates hung
    cts: 32 SRAM clock gates on 20 macros hung on the register tree, 17 hung again

and every pin 25.7 to 52.1 ps ahead of its flops on that estimate.

The own clock check on the final layout counts the SRAM pins in the insertion of their clock and judges their lead::

    PASS insertion clk_core     325.5 ps at most, 300.8 on average, over 11685 registers, limit 350
    PASS insertion sram clk_core 264.2 ps at most over 19 SRAM clock pins, limit 350
    PASS sram lead clk_core     19 pins 36.5 to 64.4 ps ahead of the flops (45.0 on average), window 25 to 75
    PASS insertion clk_div2     372.6 ps at most, 358.3 on average, over 6293 registers, limit 420
    PASS insertion sram clk_div2 333.2 ps at most over 13 SRAM clock pins, limit 420
    PASS sram lead clk_div2     13 pins 25.2 to 65.9 ps ahead of the flops (48.8 on average), window 25 to 75

The lowest lead, 25.2 ps, is an undo-record pin, 0.2 ps inside the window. The clk_core insertion fell from 344.5 ps
(rel-1.2) to 325.5 ps, with the SRAM pins among the sinks.

3.4 Gate timing
---------------

``make gate-timing`` times, in both modes at both corners on the sign-off's parasitics, the clock-gating setup and
hold of each gate's enable, the read data of each macro into its first registers, and the meter read-modify-write from
the read clock through the read data to the write data of the same bank. Every item has positive slack. The table gives
the least slack of each kind (ps).

=====  ======  ===================  =====================  =====================
mode   corner  enables, setup/hold  read data, setup/hold  meter RMW, setup/hold
=====  ======  ===================  =====================  =====================
func   slow    212.2 / 182.7        62.8 / 98.3            233.3 / 223.8
func   fast    518.8 / 105.8        290.4 / 108.0          820.4 / 179.9
shift  slow    8455.3 / 182.7       8081.5 / 98.3          8107.8 / 223.8
shift  fast    9075.4 / 105.8       8677.4 / 108.0         8694.8 / 179.9
=====  ======  ===================  =====================  =====================

The report (``pnr/gate_timing.rpt`` of the build) has 216 rows: 32 enables, 20 macros' read data and 2 meter banks in
each of the four sessions.

The least enable setup slack is a counter's (g_count[0], 212.2 ps in func at the slow corner); the latency buffer's
enables at the far end from the clock entry (lanes 4 to 7) have 378.6 ps at least. The sign-off's slack check, which
times the same gating checks among all others, passed in both modes at all three corners.

4 Registers
===========

Table 5 of each power table groups the registers by the gate or root clock that clocks them. In lr-1.2 the register
groups whose clock ran throughout the workload while their value held were the statistics counts of the clk_core and
clk_div2 register units (224 registers each, changing in 0.07 % of cycles) and the register-port request staging of
both units (address, write flag, data and epoch), which changes only when a request is taken. Both have an enable in
the RTL: each count moves only on its event, and the request is staged only when it is taken. Release 1.3 puts each
count behind a gate of its own enabled by its event or the reset, and the staging behind a gate enabled where the
request is taken (Brecon-RXD specification, section 15).

==========================  =========  ================  ========
unit                        registers  rel-1.2 (lr-1.2)  rel-1.3
==========================  =========  ================  ========
u_tables.u_core_regs        460        0.769 mW          0.270 mW
u_tables.u_div2_regs        533        0.379 mW          0.131 mW
all registers (sequential)  18,503     10.179 mW         9.592 mW
==========================  =========  ================  ========

The unit figures are the sum of each unit's sequential, clock and combinational power and leakage (table 4); the last
row is the sequential class of the whole block. Left
ungated, with the reason:

- The ingress, checksum, FCS and parser pipelines (u_ingress 2,591 registers at 3.6 mW, u_csum 792 at 1.1 mW, u_fcs
  343 at 0.5 mW, u_parser 549 free-running at 0.7 mW): their registers shift every cycle with no enable in the RTL, and
  they change in 2 to 4 % of cycles on the workload, which holds idle beats between its frames.
- The shifter's line registers (line_shift, line_verdict, line_empty and the like): shift registers along the latency
  line, with no enable; line_shift changes in under 0.01 % of cycles, but a gate for it would need an enable that the
  RTL does not have.
- The commit unit's per-slot flags (verdict_q, bad_q, record_q): each bit has an enable of its own, so one gate would
  serve one register.
- The clk_div2 register unit's table write data (table_wdata, 128 registers at 0.08 mW), which follows the request
  bundle every cycle without an enable, and the smaller free-running groups of table 6 (each under 0.1 mW).

5 Setup repair and skew
=======================

The margins come from the per-endpoint spread of the repair stages against the sign-off, measured on release 1.1's
layout (record pd-16 setup): 19 ps after the tree and 24 ps on the global routes, the 90 % figures of the +25 ps that
the sign-off must keep less the spread. Placement repair keeps its default, since its view has ideal clocks, and the
placer keeps none of its own repair (``-keep_resize_below_overflow 0``), where 73 % of release 1.1's setup repair cells
had come from. The clk_core insertion was read on every trial. The sign-off's setup slack at the slow corner is
+62.2 ps in func and +498.2 ps in shift, against the goal of 25 ps.

==================================  =======  =======
repair cells (make cell-classes)    rel-1.2  rel-1.3
==================================  =======  =======
setup, buffers                      2,029    291
setup, inverters                    2,871    775
setup, rebuilt logic                1,134    1,299
setup, all                          6,034    2,365
slew and capacitance buffers        440      2,300
==================================  =======  =======

``make cell-classes`` now also bounds the setup repair cells::

    PASS cell_classes: 2365 setup repair cells, at most 3000

and ``make cell-classes-case`` shows the bound failing on a bound of 1,000::

    FAIL cell_classes: 2365 setup repair cells, more than 1000
    setup_repair_bound: failed as expected

With the placer's buffering gone, repair_design buffers the nets that it had buffered: 2,300 slew and load buffers,
963 of them (on rel-1.3b) on nets of 64 loads or more that synthesis leaves to layout.

Skew. rel-1.3b failed the own clock check by 0.3 ps: the clk_core registers of the lookup key (lkq_b_fold) lay 74 to
80.3 ps before the clk_div2 registers that take them (lkq_b_fold[44] to s2_fold_q[44]), on the parser's tap 0_0, which
the tap balance holds early so that the clk_core insertion stays under its limit. A skew stage now runs on the routed
database ahead of the hold ECO (``flow/eco_skew.tcl``): read as the clock check reads it, the clock net of each
register at the early end of a crossing pair more than 75 ps apart gets a delay buffer at its driver. A first form
buffered only the early registers, which took load off their nets and brought the other registers on them 5 ps
earlier (80.6 ps); buffering the whole net did not. In rel-1.3::

    eco skew: round 1, worst crossing skew +80.3 ps, 43 registers at the early end of a pair over 75 ps
    eco skew: 5 buffers, 10 nets routed again
    eco skew: 0 violations after detailed route
    eco skew: round 2, worst crossing skew +74.5 ps, 0 registers at the early end of a pair over 75 ps

The five buffers sit on leaf nets of tap 0_0 that clock 43 registers of the lookup key. The hold ECO then added 34
more hold buffers than on rel-1.3b (eco steps of the make log), and the own clock check on the final layout reads
+74.5 ps worst (lkq_a_vni[21] to s1_vni_q[21]), against 80.

6 Sign-off
==========

The sign-off command ended SIGNOFF OPEN: 27 checks passed, and the goals check is open on its one failing item, the
placed cells (70,827 against 70,500), which ``signoff/pending`` lists with its cause (section 10). The other eight goals
passed: lookups, latency, die area at both bounds, workload power (72.319 mW, at most 100), leakage (2.7524 mW, at most
2.80) and setup slack at the slow corner in func (+62.2 ps) and shift (+498.2 ps), each at least +25 ps. The faults,
levels, frozen, rebuilt and antenna checks had nothing to judge, and record wrote the figures to
``runs/signoff.csv`` instead of comparing them. Every own check passed (section 3, 4 and 5 and the table below), and
``make`` ended with exit 0.

=============================  ==========================================================================================
own check                      result
=============================  ==========================================================================================
floorplan (placed DEF)         0 failed
clock tree                     insertion clk_core 325.5 ps, clk_div2 372.6 ps, clk_div4 341.0 ps; SRAM leads in the window;
                               skew +74.5 ps worst (80)
SLVT share                     4,441 of 70,827 cells, 6.3 % (35 %)
clock pairs                    48 rows over func and shift at both corners, no negative slack, on the sign-off's
                               parasitics (``runs/clock-pairs-rel-1.3.rst``)
macro gates and its case       32 pins pass; the case fails on its one pin, as it must
gate timing                    32 gates in each of four sessions, 0 failed (section 3.4)
scan shift                     16 of 16 chains, longest 1,257 flops
four-state outputs             no control output unknown over 1,200 cycles after reset
cell classes and its case      70,827 placed cells, 2,365 setup repair cells (3,000); the case fails at a bound of 1,000
hand-off read-back             passed: every arc of both corners within 1.3 ps of flat timing (5 ps)
line-rate power and its case   section 7.2; the case fails at a bound of 100 mW
=============================  ==========================================================================================

Excerpt of the report::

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
    OPEN  goals        8 of 9 items passed
            fail placed_cells: 70827 (at most 70500) [open: ...]
    SIGNOFF OPEN brecon_rxd (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

    slack     setup/func/SS 0.062151 ns, u_tables.u_counters.wb_way_q[2] to u_tables.g_count[0].u_ram.u_macro/wd_in[58]
              hold/shift/FF 0.002303 ns, mac_eop to u_datapath.u_ingress.in_eop/D
    clocks    slew/func/TT 38.013 ps (at most 60)
    ir        drop/VDD 0.77114 % (at most 3), drop/VSS 0.74571 % (at most 3)
    equiv     registers 18535 of 18535, outputs 595 of 595, macro inputs 2524 of 2524 proved equal
    coverage  lines 99.662 %, branches 99.263 % (at least 90)
    mutants   all 93.333 % (at least 85), control 95 % (at least 70)
    power     total 72.32 mW on the run test=workload, mode func, corner TT
    goals     power_mw 72.319 (at most 100), leakage_power_mw 2.7524 (at most 2.8),
              setup_slack_func_SS_ns 0.062151 and setup_slack_shift_SS_ns 0.49816 (at least 0.025)

The rtl check notes that 194 of its 58,660 compare points (write data of the undo-record and meter register files) rest
on 20,000 random cycles and not on a proof; the check passed. The mutation check leaves the three mutants of the
design review, section 2, standing, as before.

7 Power
=======

7.1 Workload
------------

The sign-off's power check averages over the whole workload run (15,917 ns at the typical corner, warm-up, table loads
and drains included). The table gives the classes as the sign-off sums them, leakage included (mW).

===============  ==================  ==========
class            rel-1.2 (lr-1.2)    rel-1.3
===============  ==================  ==========
SRAM macros      120.559             52.848
sequential       10.179              9.592
clock            8.642               8.734
combinational    1.169               1.145
total            140.549             72.319
of it leakage    2.745               2.752
===============  ==================  ==========

The macros lost 67.7 mW, all of it at their clock pins (section 3.1). The sequential power fell by 0.6 mW, mostly in
the two register units (section 4). The clock power rose by 0.1 mW: the 32 gates and their feeds, less the edges that
the register gates stop. Leakage rose by 0.007 mW with the gates, feeds and repair buffers, and stays under 2.80 mW.

7.2 Line rate
-------------

Each burst window runs from the burst's first beat in on mac_valid to its last beat out on dec_valid: 4027.400 to
4612.400 ns and 4975.928 to 5560.928 ns of the run, each 585 ns, the same in ns for both netlists (the workload is
the same run of the same testbench). Each window is one run of the sign-off's power check alone
(``signoff/brecon_rxd_burst1.toml`` and ``burst2.toml`` for rel-1.3; the same windows over release 1.2's ECO
configuration in lr-1.2). The energies of the two windows are added and divided by their summed length.

=========  ==================  ==================  ===========
window     rel-1.2 (lr-1.2)    rel-1.3             ratio
=========  ==================  ==================  ===========
burst 1    95.974 nJ           88.129 nJ           0.918
burst 2    95.923 nJ           88.160 nJ           0.919
line rate  164.015 mW          150.674 mW          0.919
=========  ==================  ==================  ===========

``make power-bursts`` in rel-1.3::

    build/brecon_rxd/signoff_burst1/report.json           585.000 ns     88.129 nJ   150.647 mW
    build/brecon_rxd/signoff_burst2/report.json           585.000 ns     88.160 nJ   150.701 mW
    PASS power-bursts: line-rate power 150.674 mW, at most 165.655 mW, over 1170.000 ns

The line-rate power is 8.1 % below release 1.2's, against the bound of 1 % above it. In burst 1 the macros draw
108.6 mW against 121.9 mW in release 1.2, the sequential cells 19.1 mW against 19.5 mW and the clock 10.3 mW against
9.9 mW (the reports' figures); the macros are busy through a burst, so most of their clock edges stay. The split of
the windows by macro was not tabulated. ``make power-bursts-case`` sums the same reports against a bound of 100 mW and fails, as it
must::

    FAIL power-bursts: line-rate power 150.674 mW is over 100.000 mW, over 1170.000 ns
    line_rate_bound: failed as expected

8 Before and after
==================

.. image:: img/layout.png
   :width: 900

The layout picture (``runs/img/layout.png``, drawn by ``make layout`` in rel-1.3) shows the cell density, the 20 macros
and the clk_core trunk and H-tree.

======================================  ===============================================  ======================
figure                                  rel-1.2                                          rel-1.3
======================================  ===============================================  ======================
power, workload                         140.549 mW                                       72.319 mW
power, burst 1 and burst 2              164.058 and 163.972 mW                           150.647 and 150.701 mW
power, line rate                        164.015 mW                                       150.674 mW
leakage                                 2.745 mW                                         2.752 mW
placed cells                            73,074                                           70,827
logic, scan                             40,311, 18,571                                   40,217, 18,571
clock tree (of it gate copies)          1,669 (1,121)                                    1,877 (1,262)
hold buffers                            4,794                                            4,243
port buffers, ties                      1,147, 85                                        1,145, 85
setup and slew repair                   6,497                                            4,689
setup repair cells                      6,034                                            2,365
cell area                               12,534.4 um2                                     12,486.4 um2
die area, utilisation                   40,613 um2, 60.2 %                               40,529 um2, 60.2 %
wire length                             764,643 um                                       800,751 um
setup, slow corner, func and shift      +96.4 and +517.5 ps                              +62.2 and +498.2 ps
hold, worst (shift, fast)               +1.2 ps                                          +2.3 ps
hold, func at fast                      +1.4 ps                                          +2.7 ps
insertion clk_core, clk_div2, clk_div4  344.5, 373.2, 329.9 ps                           325.5, 372.6, 341.0 ps
SRAM pins ahead of their flops          not counted (pins hung on buffers of their own)  25.2 to 65.9 ps
skew, worst                             55.6 ps                                          74.5 ps
IR drop, VDD and VSS                    1.77 and 1.85 %                                  0.77 and 0.75 %
clock slew, typical                     41.6 ps                                          38.0 ps
SLVT share                              6.3 %                                            6.3 %
hand-off read-back, worst               1.8 ps                                           1.3 ps
======================================  ===============================================  ======================

rel-1.2 figures are those of so_rel12 and its own checks (record rel-1.2), and lr-1.2 for the power of the two windows;
rel-1.3 figures are those of its sign-off, ``make cell-classes`` and the own clock check. Setup slack fell by 34 ps
towards the +25 ps goal, with fewer than half the repair cells. Hold buffers fell by 551. The wire length rose by
4.7 %; the gate feeds, the slew buffers where the placer had buffered and the new placement all add to it, and the
shares were not measured. The skew rose to 74.5 ps: the tap balance holds tap 0_0 early so that the clk_core insertion
stays under its limit, and the skew stage (section 5) holds the crossings at 75 ps.

9 Final netlist proof
=====================

``make equivalence-final`` ran once on the rel-1.3 final netlist (the hand-off netlist without physical cells, of the
same final DEF as rel-1.3's, built from commit ab3faae in the development clone) against the RTL, in the job form that
passed release 1.2's small case: registers paired, cloned clock gates allowed, four ticks unseen after power-up
(tools/README, section 2). It gave no answer (exit 2, no verdict of equal or unequal): the tool found no partner for
33,081 registers of the two sides, 3,264 compare points rest on them, and with registers paired by name or behaviour
1,546 points, reg_ack and reg_irq among them, did not compare equal. No cause was traced, and no other job form was
tried on this netlist. It is therefore not part of ``make signoff``. The sign-off's equiv check proves the final
netlist equal to the synthesized one (every register, output and macro input), its rtl check matches it to the RTL,
and ``make equivalence`` proves the CI flow's netlist (placement, before the tree) equal to the RTL.

10 Open items
=============

* Placed cells: 70,827 against the goal of 70,500 (327 over), the one item of ``signoff/pending`` and the cause of the
  SIGNOFF OPEN verdict. With the placer's own repair dropped, repair_design adds 2,300 slew and load buffers where
  release 1.2 had 440 (963 of them on nets of 64 loads or more that synthesis leaves to layout), and the tree step
  makes 1,262 gate copies against 1,121. Three attempts missed it: 20 registers a gate copy (pd-16q, pins outside the
  lead window), every net's buffers planned anew after legalization (pd-16s, 120 buffers more) and gate copies over
  32 um (pd-16t, 144 copies fewer, two flow cache pins outside the lead window). Keeping release 1.2's pins and outline
  (pd-16u) gave 71,808. The skew stage then added 5 buffers and, through the hold ECO, 34 hold buffers.
* The proof of the final netlist by the equivalence tool gave no answer (section 9).
* The lowest SRAM lead is 25.2 ps (an undo-record pin), 0.2 ps inside the window, and the worst skew 74.5 ps; both rest
  on the tree step's and the skew stage's own margins.
* The setup spread was not measured again on the release 1.3 layout (design review, RV-22); the sign-off's +62.2 ps
  shows that the margins left more than the goal.
* The rtl check rests 194 of its 58,660 compare points on random cycles (section 6).
* CI takes longer than its aim of 20 minutes; the README gives the time and its cause.
