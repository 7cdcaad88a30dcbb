.. ----------------------------------------------------------------------------
.. rel-1.1.rst   Release 1.1: the full sign-off from a fresh clone
.. ----------------------------------------------------------------------------

==================================================
rel-1.1: release layout and its full sign-off
==================================================

1 Run
=====

Commit 364ddd7 was cloned into an empty folder, with an empty build
folder, and built with one command at four layout threads::

    make signoff THREADS=4 SIGNOFF_FLAGS=--record

This ran synthesis, every layout stage, the sign-off command in full
(so_rel11, with ``--record``, which wrote ``runs/signoff.csv``), then the
project's own checks: floorplan, clock tree, SLVT share, clock pairs in both
modes at both corners, scan shift, four-state outputs, cell classes, the
hold-buffer count and the hand-off views with their read-back. Its final
DEF is the same file as that of pd-15i (record pd-15 hold), and the RTL is
that of release 1.0. The commits after 364ddd7 change documents, records
and the list of open items only.

2 Sign-off
==========

The sign-off command passed::

    SIGNOFF PASS brecon_rxd: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    figures: bench_lookup_mps=531 bench_latency_max_cycles=22
    synth_cells=60453 die_area_um2=40613 core_area_um2=38790
    cell_area_um2=12534 wire_length_um=7.6383e+05 power_mw=140.54
    period_ns=0.941 setup_slack_ns=0.096448 hold_slack_ns=0.00119
    timed_endpoints=80947 exceptions=8 excepted_endpoints=20

Some of its items::

    slack     setup/func/SS: 0.096448 ns (at least 0)
    clocks    slew/func/TT: 41.483 ps (at most 60)
    coverage  lines: 99.66 % (at least 90), branches: 99.265 % (at least 90)
    mutants   all: 93.333 % (at least 85), control: 95 % (at least 70)
    ir        drop/VDD: 1.7724 % (at most 3), drop/VSS: 1.8473 % (at most 3)
    routing   opens: 0 of 76689 signal nets open, rules: 0 violations
    goals     die_area_um2 40613 (39500 to 40700)

The worst hold slack is 1.2 ps, in shift at the fast corner (func 1.3 ps),
where the ECO aims at 1 ps and read 1.05 ps in shift and 1.35 ps in func
on the sign-off's parasitics.

3 Own checks
============

Every own check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan (placed DEF)
     - 0 failed
   * - clock insertion, slow corner, extracted
     - clk_core 344.5 ps (350), clk_div2 373.1 ps (420), clk_div4 329.9 ps (420)
   * - skew at flops that exchange data
     - worst +55.7 ps (80), clk_core to clk_div2
   * - SLVT share
     - 4,589 of 73,071 cells, 6.3 % (35 %)
   * - clock pairs
     - 48 rows over func and shift at both corners, no negative slack
       (``runs/clock-pairs-rel-1.1.rst``)
   * - scan shift
     - 16 of 16 chains, longest 1,257 flops
   * - four-state outputs
     - no control output unknown over 1,200 cycles after reset
   * - hand-off read-back
     - passed: every arc of both corners within 1.8 ps of flat timing;
       mac_sop setup at the slow corner 7.9 ps in the model and 8.0 ps flat

4 Before and after
==================

The table compares rel-1.1 with rel-1.0 (so_rel1 and the own checks of
that run).

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-1.0
     - rel-1.1
   * - placed cells (sign-off)
     - 82,687
     - 73,071
   * - logic
     - 40,675
     - 40,308
   * - scan
     - 18,571
     - 18,571
   * - clock tree
     - 1,672
     - 1,669
   * - hold buffers
     - 13,559
     - 4,794
   * - port buffers
     - 1,090
     - 1,147
   * - repair
     - 6,244
     - 6,497
   * - tie
     - 876
     - 85
   * - hold buffers by step: placement, tree
     - 102, 155
     - 33, 79
   * - hold buffers by step: func hold (fast, slow)
     - 7,561, 34
     - 3,750, 22
   * - hold buffers by step: shift hold (fast, slow)
     - 2,864, 42
     - 861, 0
   * - hold buffers by step: routing, ECO
     - 2,792, 12
     - 13, 39
   * - cell area
     - 13,340 um2
     - 12,534 um2
   * - utilisation
     - 62.3 %
     - 60.2 %
   * - wire length
     - 773,641 um
     - 763,835 um
   * - setup slack, slow corner
     - +33.7 ps
     - +96.4 ps
   * - hold slack, fast corner
     - +8.0 ps
     - +1.2 ps
   * - power, workload (of it macros)
     - 140.80 mW (120.56)
     - 140.54 mW (120.56)
   * - clock, sequential, combinational power
     - 8.76, 10.18, 1.30 mW
     - 8.64, 10.18, 1.17 mW
   * - leakage, all (of it standard cells)
     - 2.747 mW (0.169)
     - 2.745 mW (0.167)
   * - clk_core, clk_div2, clk_div4 insertion
     - 330.9, 367.5, 331.1 ps
     - 344.5, 373.1, 329.9 ps
   * - worst skew
     - 58.2 ps
     - 55.7 ps
   * - SLVT share
     - 5.4 %
     - 6.3 %
   * - IR drop (VSS)
     - 1.85 %
     - 1.85 %
   * - hand-off read-back
     - failed: mac_sop setup, slow corner, 7.0 ps over 5 ps
     - passed, 1.8 ps worst

The standard cells' leakage is the sum of the sign-off power check's
instance table without the macros; the other figures are the sign-off's
(so_rel1, so_rel11) and those of ``make cell-classes``, ``make hold-count``
and the own clock check. The hold count by step finds 4,797 buffers, three
more than the hold class, since the three delay buffers ahead of clk_reg
count in the clock tree there.

5 Hand-off views
================

The table gives each view written by ``make handoff`` with its size and
checksum (``make handoff`` was run once more in the same clone to write the
manifest). The LEF and both SDC files equal those of rel-1.0.

======================  ===========  ================================================================
view                    bytes        sha256
======================  ===========  ================================================================
brecon_rxd.gds          114,817,030  3c1cc0f1e7f8dccf03794d729a07b1d2b60fd9f7a2e7f1472348a25e0d43d2eb
brecon_rxd.lef              191,551  fcbfcb5a51233e82dc60ecb5a4cd06ebd19d75e65c72843c96cd86e6552beb1b
brecon_rxd.v             10,371,068  c90c3d36560229b3de04f07436d6767cbe07ec09659993302f13e1c4fe68b277
brecon_rxd_lvs.v         19,824,550  3220afe7cac2011166f9afd82ae774a70c73566c65f9c3dfb2b1eab800cda06f
brecon_rxd_func.sdc         350,872  be90ceaf08024975d8af440b072634af114b02f6f438b3714df5594cd5195ede
brecon_rxd_shift.sdc        357,833  5178f406f229a8906b0309bd7a565b3ab93904d2be54a3e9986c723d78c20b47
brecon_rxd_slow.lib       3,284,117  afc2a58432a3947f025ad0c9d77937d8349080dd61aea08914bad6ffc56f1f69
brecon_rxd_fast.lib       3,179,309  88f58b1e3ecbc01d9c3427553afa3194ed0edb66207152efbc975b0c52af3844
brecon_rxd_slow.spef    116,636,188  1598b6ff033be63dab20c2d1561d833bceb42546e64a12686e1f76e6c435a658
brecon_rxd_fast.spef    116,636,395  0441064bf25fa868e804876d9ff96820e3e4c022efc1d612388ea0ad4aa449a7
======================  ===========  ================================================================

6 Not checked, and open
=======================

The sign-off's faults, levels, frozen, rebuilt and antenna checks had
nothing to judge (no planted fault, no hardened block, no frozen or rebuilt
view, no antenna rules in the kit), and record wrote the figures instead of
comparing them. Nothing is listed in ``signoff/pending``.

The clk_core insertion rose from 330.9 to 344.5 ps and lies 5.5 ps under
its limit (record pd-15 hold, section 6). The setup repair's 6,034 buffers,
inverters and rebuilt cells were not reduced (same record, section 4). The
two-instance placement in the integration notes is derived from the outline
and the grid pitch and was not laid out.
