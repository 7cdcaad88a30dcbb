.. ----------------------------------------------------------------------------
.. rel-1.2.rst   Release 1.2: the Geneve O and C ECO and its sign-off
.. ----------------------------------------------------------------------------

==========================================================
rel-1.2: the Geneve O and C ECO on the release 1.1 layout
==========================================================

1 Change
========

Release 1.2 makes a Geneve frame with the O bit or the C bit of Geneve byte 1 set class 9 (Brecon-RXD specification,
sections 3 and 4.1). It is an ECO on the routed release 1.1 layout, made by the stages of the Brecon-RXD release 1.2
ECO plan. The released RTL, model, testbench and constraints are unchanged; the patches in ``eco/`` apply to copies in
the build folder.

The patched testbench fails on the released RTL. Its geneve_oc cases, run alone on the released RTL with the patched
model (``make eco-test-frozen``), stop at the first O frame, which the released parser looks up::

    CHECK FAILED: frame 10 (Geneve byte 1 80, 0 option words, 0 tags, IPv4, flag byte 43, sop at E2133)
    metadata: got class 1 flow 86c tenant 101 queue 11 color 0, expected class 9 flow 7ff tenant 000 queue 5c color 0

The review3 run, which holds the geneve_oc cases after its own, passes its own cases on the released RTL and fails at
frame 1048, the first O frame. Two faulty versions of the RTL patch fail the same cases (``make eco-test-faulty``)::

    oc_whole_byte       frame 89 (Geneve byte 1 3f, byte 7 ff, ...) got class 9, expected class 1
    oc_before_fragment  frame 122 (outer fragment, Geneve byte 1 80, MF 1 offset 0, ...) got class 9, expected class 10

2 Base
======

``make check-base`` compares the rebuilt release 1.1 final DEF and netlist with the checksums of the Brecon-RXD
integration notes, section 11. On the build of commit 364ddd7 both match::

    PASS base_checksum: final.def: e8f04607727040cf
    PASS base_checksum: final.v: ba3db1f436010aa2

With one input of the base changed (a copy of the repository in which the finish stage leaves DECAPx10 out of the
fill), make reran the finish stage and the check stopped the ECO::

    FAIL base_checksum: final.def: 0f0b050e37e0d0e6 against e8f04607727040cf
    FAIL base_checksum: final.v: db63de1d476e6125 against ba3db1f436010aa2

``make check-base-case`` shows the same on a copy of the netlist with one master changed.

3 Patched cones
===============

The difference (``eco/eco_diff.py``, report ``build/brecon_rxd/eco/diff/report.txt``) read 60,473 synthesized cells of
the released RTL, 60,753 of the patched RTL and the 183,375 components of the release 1.1 DEF::

    1 registers change their next state (7364 restructured but proved equal)
      changed register u_datapath.u_parser.p2_code[1]$_DFF_P_
    364 nets in the layout's cones of the changed registers
    115 nodes of the new cones matched with nets of the layout (185 proofs)
      u_datapath.u_parser.p2_code[1]$_DFF_P_: whole cone 37 cells, 164 smaller splits, 30 tried
      u_datapath.u_parser.p2_code[1]$_DFF_P_: hold12889/A moves from _060574_ to eco12_net2
    37 cells added, 34 cells removed

Only ``p2_code[1]`` changes: the code BAD (01) and TUNNEL (11) differ in that bit alone. Of the 152 nodes of its
patched cone, 115 are nets of the layout, proved equal one by one, so the port comparators, the offset multiplexers of
the other tunnel fields and the rule terms are reused. The 37 that match none are brought in. They are the two new
multiplexers of the O and C bits over the six tunnel offsets and the AND trees below the bad check, which the patched
synthesis grouped differently from the released one (19 AND4, 9 AND5 and 8 AND3 among the added and removed cells).
The new logic drives the input of the hold buffer hold12889, the one buffer that serves the scan flop's D pin, so the
buffer, the scan flop and its chain are unchanged, and the 34 gates of the old logic below it then drive nothing and
are removed. The search for the new function as the old one combined by one gate with a single node of the new cone
tried 30 splits that the simulation left standing, and the proofs found none.

A change made by hand at ``bad1`` would need about 15 cells: the two 6-input multiplexers of the O and C bits and one
gate into the existing check. The difference brings in more because the patched synthesis merged the new term into
the AND trees below it, so no node of the patched cone is the old function combined with the new term.

4 Layout
========

The placement stage took 574 fill and decap cells out in windows around the start points of the 37 cells, legalized
them with every other cell locked (utilization of the windows 94.7 %), and filled the gaps again with 614 cells. The
routing stage made 76,424 nets special in a scratch session and routed the changed nets with the nets whose M1 or M2
wires covered a new cell's pin. With none of those released, one pin had no access point (eco12_cell63/C).

==========================  ==============  ================
routing run                 nets released   nets routed
==========================  ==============  ================
pins and 100 nm around      102             268
pins alone                  49              215
==========================  ==============  ================

Both routed with no violation. The first was signed off as eco-01 (sign-off so_eco01, in the session before the
release): every check that finished passed, frozen with 298 nets rerouted against the goal of 300; that session stopped
with the machine before the power and gate-level runs ended. The flow keeps the second, whose sign-off is rel-1.2's
and counts 249 nets rerouted.

The routing stage held 76,477 nets with 1,662,450 shapes, released 49 nets from the new pins and routed 215 nets with
no violation (route log of rel-1.2). The finish stage left no listed net without wires.

.. image:: img/eco-cells.png
   :width: 600

The picture shows the ECO's 37 cells (yellow) and its routed nets (green) over the held layout, as ``make eco-layout``
draws it (``eco/eco_picture.tcl``), reduced here to 900 pixels and 128 colours. The green wires are the 215 routed nets, the new cells' own
and the 49 released ones. The layout picture ``img/layout.png`` is renewed from rel-1.2.

5 Release run
=============

rel-1.2 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from a fresh clone of commit 5e79d84 with an empty build
folder. It rebuilt release 1.1, checked its DEF and netlist, signed it off with the released configuration, applied
the ECO and signed that off with the ECO configuration, and ran every own check on both. It took about two hours.

=========================================  ==========================================================================
part                                       result
=========================================  ==========================================================================
base checksums                             PASS, final.def e8f04607727040cf, final.v ba3db1f436010aa2
released configuration on the base         SIGNOFF PASS brecon_rxd, 28 checks passed
own checks on the base                     all pass: floorplan, clock tree, SLVT share, clock pairs, scan shift
                                           (16 chains), four-state, cell classes, hold count, hand-off read-back
ECO stages and proofs (eco-prepare)        the ECO's synthesis proved equal to the patched RTL and unequal to the
                                           released RTL; the proof of the final netlist ended with no answer (a
                                           listed miss, section 8); eco-test-frozen, both faulty patches, the base
                                           case and the clock wiring case failed as they must
ECO configuration (so_rel12)               SIGNOFF PASS brecon_rxd_eco, 29 checks passed
own checks on the ECO                      all pass (section 6)
=========================================  ==========================================================================

make ended with exit 1, because the proof of the final netlist gave no answer; every other part passed. The sign-off
command recorded the ECO configuration's figures in ``runs/signoff.csv``; those of the released configuration equal the
rows of so_rel11. The ECO's DEF and netlist equal those of the development run before it (SHA-256 34bc41a827e7fb60 and
15cca4616774f280), so the stages repeat exactly.

Excerpt of the ECO configuration's report (so_rel12)::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 34 changes
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        13 of 13 items passed
    SIGNOFF PASS brecon_rxd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    frozen: ports, pins, pin_order, outline, placement, clock_tree 0 changes
            cells_added 37, cells_removed 34, cells_resized 0, cells_moved 0, nets_rerouted 249
    goals:  cells_added 37 (at most 100), cells_moved 0 (at most 0), nets_rerouted 249 (at most 300)
            setup_slack_func_SS_ns 0.096355 (at least 0.025), setup_slack_shift_SS_ns 0.51752 (at least 0.025)
            power_ratio 1.00003 and leakage_ratio 1.00001 (within 0.995 to 1.005)

Function on the patched design in so_rel12: the bench passed all twelve runs with the geneve_oc cases inside review3,
the gate-level runs passed on the ECO's netlist from four start states, coverage is 99.66 % of lines and 99.26 % of
branches, and the mutation check caught 93.3 % of all mutants and 95 % of the control mutants. The three mutants left
standing are those of the released design, whose effects the Brecon-RXD design review (section 2) traces; the patch
adds none. The equiv check proves all 18,503 registers, 595 outputs and 2,524 macro inputs of the ECO's netlist equal
to the patched synthesis, and the rtl check passes against the patched RTL.

6 Own checks on the ECO
=======================

``make eco-checks`` in rel-1.2, on the ECO's database with the parasitics of so_rel12:

===========================  ================================================================================
check                        result
===========================  ================================================================================
clock insertion              clk_core 344.5 ps (350), clk_div2 373.2 ps and clk_div4 329.9 ps (420)
skew                         55.6 ps worst (80), clk_core to clk_div2
clock pairs                  pass in func and shift at slow and fast, 48 rows (``runs/clock-pairs-rel-1.2.rst``)
SLVT share                   4,585 of 73,074 cells, 6.3 % (35 %)
scan shift                   16 of 16 chains pass on the ECO's netlist
four-state outputs           no control output unknown over 1,200 cycles after reset
cell classes                 73,074 placed cells, 4,794 hold buffers
hand-off views               written anew; the read-back passes, model within 5.0 ps of flat timing at both
                             corners
clock wiring                 1,804 clock nets, wiring and connections equal to rel-1.1; 178 nets with changed
                             wiring, 37 added and 34 removed
===========================  ================================================================================

The clock wiring check counts the nets whose wiring differs between the DEFs (178), the sign-off's frozen check the
nets that it takes as rerouted (249); both lie under the goal of 300. No clock net is among them.

7 Before and after
==================

rel-1.1 figures come from the released configuration's sign-off of the rebuilt base in rel-1.2, which equals so_rel11;
rel-1.2 figures from so_rel12 and the own checks. The changed path is the one to the D pin of
``u_datapath.u_parser.p2_code[1]``, from ``make eco-paths`` on the release build (commit 9a3616f, each layout on its own
sign-off's parasitics).

======================================  ==============  ==============
figure                                  rel-1.1         rel-1.2
======================================  ==============  ==============
placed cells                            73,071          73,074
cells added, removed, resized, moved    none            37, 34, 0, 0
nets rerouted (frozen check)            none            249
changed path, setup at slow             +157.4 ps       +156.8 ps
changed path, hold at fast              +15.3 ps        +49.5 ps
setup, worst, slow corner               +96.4 ps        +96.4 ps (96.448 and 96.355)
hold, worst                             +1.2 ps         +1.2 ps (1.190 and 1.177, shift at fast)
hold, func at fast                      +1.3 ps         +1.4 ps
power, workload                         140.544 mW      140.549 mW
leakage                                 2.74524 mW      2.74521 mW
cell area                               12,534.21 um2   12,534.41 um2
wire length                             763,835 um      764,643 um
IR drop                                 1.85 %          1.85 %
clock slew, typical                     41.5 ps         41.6 ps
======================================  ==============  ==============

The changed path now runs through three of the new cells (OR4x1, OA21x2 and OAI21x1) into the hold buffer hold12889 and
loses 0.6 ps of setup; its hold slack rose by 34 ps. The worst setup and hold slack of the layout fell by 0.09 and
0.01 ps; the cause of these was not traced. Power and leakage lie within 0.01 % of so_rel11's 140.54 and 2.745 mW.

8 Open items
============

* The proof of the ECO's final netlist against the patched RTL ends with no answer (signoff/pending,
  eco-equivalence-final). Three job forms in the session before the release and five more on the rel-1.2 netlist
  (tools/README) all ended so: the tool finds no partner for the registers behind the tree builder's 1,121 clock gate
  copies (1,162 registers). A small case with one gate copy on a divided clock shows the same, and passes only when the
  candidate is let run for a few ticks after power-up, a form that on the full design also gave no answer. In its place
  stand the sign-off's equiv and rtl checks, and the tool's proof of the patched synthesis against the patched RTL and,
  failing, against the released RTL.
* The ECO adds 37 cells where a change by hand at the bad check would need about 15 (section 3); the goal of 100 holds.
* No repair stage is written. The sign-off found nothing that the change broke (so_rel12), so such a stage would have
  had no work; an ECO that breaks timing needs one.
* The clk_core insertion stays 5.5 ps under its limit and the setup repair's cells were not reduced, as in release 1.1.
