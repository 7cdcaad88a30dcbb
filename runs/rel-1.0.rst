.. ----------------------------------------------------------------------------
.. rel-1.0.rst   Release 1.0: the full sign-off from a fresh clone
.. ----------------------------------------------------------------------------

==================================================
rel-1.0: release layout and its full sign-off
==================================================

1 Run
=====

Commit 7990541 was cloned into an empty folder, with an empty build
folder, and built with one command at four layout threads::

    make signoff THREADS=4 SIGNOFF_FLAGS=--record

This ran synthesis, every layout stage, the sign-off command in full
(so_rel1, with ``--record``, which wrote ``runs/signoff.csv``), then the
project's own checks: floorplan, clock tree, SLVT share, clock pairs in both
modes at both corners, scan shift, four-state outputs, cell classes, the
hold-buffer count and the hand-off views with their read-back. ``make
handoff`` was then run once more in the same clone to write the views'
manifest, which the read-back does not need. The layout gives the same
clock and ECO figures as pd-14d. The commits after 7990541 change documents,
records and the list of open items only.

2 Sign-off
==========

The sign-off command passed::

    SIGNOFF PASS brecon_rxd: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    figures: bench_lookup_mps=531 bench_latency_max_cycles=22
    synth_cells=60453 die_area_um2=40613 core_area_um2=38790
    cell_area_um2=13340 wire_length_um=7.7364e+05 power_mw=140.8
    period_ns=0.941 setup_slack_ns=0.033709 hold_slack_ns=0.008038
    timed_endpoints=80947 exceptions=8 excepted_endpoints=20

Some of its items::

    slack     setup/func/SS: 0.033709 ns (at least 0)
    clocks    slew/func/TT: 41.663 ps (at most 60)
    coverage  lines: 99.66 % (at least 90), branches: 99.265 % (at least 90)
    mutants   all: 93.333 % (at least 85), control: 95 % (at least 70)
    ir        drop/VDD: 1.773 % (at most 3), drop/VSS: 1.8479 % (at most 3)
    routing   opens: 0 of 86305 signal nets open, rules: 0 violations
    goals     die_area_um2/min: 40613 (at least 39500)
              die_area_um2/max: 40613 (at most 40700)

The worst hold slack is 8.0 ps in both modes at the fast corner, where the
ECO aimed at 8 ps and read 8.04 ps on the sign-off's parasitics.

3 Own checks
============

Every own check passed but the hand-off read-back, which failed on one arc.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan (placed DEF)
     - 0 failed
   * - clock insertion, slow corner, extracted
     - clk_core 330.9 ps (350), clk_div2 367.5 ps (420), clk_div4 331.1 ps (420)
   * - skew at flops that exchange data
     - worst +58.2 ps (80), clk_core to clk_div2
   * - SLVT share
     - 4,467 of 82,687 cells, 5.4 % (35 %)
   * - clock pairs
     - 48 rows over func and shift at both corners, no negative slack
       (``runs/clock-pairs-rel-1.0.rst``)
   * - scan shift
     - 16 of 16 chains, longest 1,257 flops
   * - four-state outputs
     - no control output unknown over 1,200 cycles after reset
   * - hand-off read-back
     - failed: mac_sop setup at the slow corner, model 60.0 ps against flat
       52.9 ps (tolerance 5 ps), listed in ``signoff/pending``

The read-back's failure, from its log::

    FAIL difference slow rx0 mac_sop setup model 60.0 ps, flat 52.9 ps
    FAIL difference slow rx1 mac_sop setup model 60.0 ps, flat 52.9 ps
    FAIL handoff_readback 2 problems

Every other arc agreed within 5 ps at both corners, and the model is
pessimistic on the one that failed. The cause was traced afterwards on the
release database: the layout tool, which writes the model, times the
AO33x2 arc of the worst mac_sop path at 92.3 ps, where OpenSTA, which the
flat side and the sign-off use, gives 82.0 ps at the same 78 ps input
slew::

    layout tool  92.26  243.70 v _084691_/Y (AO33x2_ASAP7_75t_R)
    OpenSTA      81.97  233.42 v _084691_/Y (AO33x2_ASAP7_75t_R)

The other arcs of the path agree within 0.9 ps. A model written by
OpenSTA on the same DEF, SPEF and constraints (one session a corner) was
tried afterwards on a copy of the release database and not kept. It
matched flat timing without derates on every mac_ and rst_ arc, mac_sop
included, but it left out the derates of the constraints on every arc (the
mac_sop setup requirement read 25.9 ps against 52.9), wrote no early
output arcs, no arc on the reg_ ports, which clk_reg times, and no clk_core
to clk_reg arc, and declared VDD and VSS as signal inputs. Its read-back
failed on 4,340 arcs at the slow corner and missed 336, so the layout
tool's model stays, with its one miss.

4 Placed cells and hold buffers
===============================

The table gives the placed cells by class (``make cell-classes``), whose
total is the sign-off's placed-cell figure.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - logic
     - 40,675
   * - scan
     - 18,571
   * - clock tree
     - 1,672
   * - hold
     - 13,559
   * - port buffers
     - 1,090
   * - repair
     - 6,244
   * - tie
     - 876
   * - total
     - 82,687

Hold buffers by the step that added them (``make hold-count``): placement
and tree 257, func hold steps 7,595 (7,561 at the fast corner), shift hold
steps 2,906, routing 2,792, ECO 12. pd-12 had 18,627.

5 Hand-off views
================

The table gives each view written by ``make handoff`` with its size and
checksum.

======================  ===========  ================================================================
view                    bytes        sha256
======================  ===========  ================================================================
brecon_rxd.gds          118,954,450  c721197907646bf614a759c0f95a65e182fd5a5b3bf123246a443ddc6a807fc7
brecon_rxd.lef              191,551  fcbfcb5a51233e82dc60ecb5a4cd06ebd19d75e65c72843c96cd86e6552beb1b
brecon_rxd.v             11,125,592  f386b967a3e3965abe607e778bfca194e36ab0c04c0459a9ba7545a3b1ada570
brecon_rxd_lvs.v         20,718,729  eacbe6c173f7813c8a1f36d673b4384a1852005dfc2f2a030fe65c20767bea4f
brecon_rxd_func.sdc         350,872  be90ceaf08024975d8af440b072634af114b02f6f438b3714df5594cd5195ede
brecon_rxd_shift.sdc        357,833  5178f406f229a8906b0309bd7a565b3ab93904d2be54a3e9986c723d78c20b47
brecon_rxd_slow.lib       3,256,147  cee990e99e2df9745f1ff6202baade3c5c7c487baad228ec57cb890e65ec0834
brecon_rxd_fast.lib       3,131,368  d2ce95e91ba3a78cf7186facc81f34d9b36fde1fa9543a9df7a8da0c2b6f5ef2
brecon_rxd_slow.spef    120,134,688  68a28607b7d84bb88dd002107b80cc9cb15d5286e636b0cba29dfb5943dd6491
brecon_rxd_fast.spef    120,135,066  e6d6531dd2be69c74bc18088d9665f8fdd9ec01c55864781f3cf72d0109b6786
======================  ===========  ================================================================

6 Not checked
=============

The sign-off's faults, levels, frozen, rebuilt and antenna checks had
nothing to judge (no planted fault, no hardened block, no frozen or rebuilt
view, no antenna rules in the kit), and record wrote the figures instead of
comparing them. The two-instance placement in the integration notes is derived
from the outline and the grid pitch and was not laid out.
