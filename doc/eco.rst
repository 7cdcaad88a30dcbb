=====================================
Brecon-RXD release 1.2 ECO plan
=====================================

1 Change
========

Release 1.2 makes a Geneve frame with the O bit or the C bit set class 9 (Brecon-RXD specification, sections 3 and 4.1;
Brecon-RXD interface, section 3.1). The change is made as an ECO on the release 1.1 layout, as chip integration would
ask for it after the block's hand-off. The released RTL, model, testbench and constraints stay as they are; each change
of release 1.2 is a patch in ``eco/``, which make applies to a copy in the build folder.

=====================  ==========================================================================================
patch                  change
=====================  ==========================================================================================
``eco/rtl.patch``      rxd_parser: byte 9 after the L4 offset (byte 1 of the Geneve header), bits 7 and 6, taken at
                       the same six offsets as the other tunnel fields; either bit set makes a Geneve frame's outer
                       code BAD, beside the version and protocol-type checks
``eco/model.patch``    the reference model classifies such frames as class 9
``eco/tb.patch``       the geneve_oc cases with the frames that the specification change names, run inside review3
                       (the sign-off allows twelve runs) and alone as ``+test=geneve_oc``
=====================  ==========================================================================================

In the parser the check joins ``bad1``, the outer check of cycle 1, so the code registered at the end of cycle 1
(``p2_code``) is the only state whose next-state function changes. A frame so marked is class 9 at cycle 2, with no
request, so no lookup and no table update follow, and its class counts as every class 9 does. Since ``bad1`` is read
only when the port rules give VXLAN or Geneve and the outer rules give neither BAD nor FRAG, the check cannot reach a
VXLAN frame or an outer fragment, and since BAD is decided ahead of the option length (``p2_big`` is read only for a
tunnel), a frame with options over 32 bytes and the O or C bit is class 9, not 11.

2 Base
======

The ECO starts from the release 1.1 database that make rebuilds from the release 1.1 build commit. Every input that
its stages hash stays byte-equal, and ``make signoff`` checks the rebuilt final DEF and netlist against the SHA-256
checksums in the Brecon-RXD integration notes, section 10, and stops when either differs. The GDS is not compared, since
the GDS writer puts the time of writing into it.

3 Stages
========

Each stage writes a checkpoint in ``build/brecon_rxd/eco/`` and runs again only when its inputs' content changes.

1. Sources: the patches applied to a copy of ``rtl/``, ``model/`` and ``tb/``.
2. Synthesis of the patched RTL with the release's script and constraints.
3. Difference: the registers whose next state changes are those whose next-state cone differs between the synthesis
   of the released RTL and that of the patched RTL. A cone of the same structure is unchanged; the others are proved
   equal in groups, and a group that fails is split until each difference stands alone. For each changed register,
   the nodes of its patched cone are matched with nets of the routed netlist, candidates by simulation and each match
   by a proof, and only the nodes that match no routed net are brought in, fed by the matched nets. Before that, the
   new function is sought as the old one combined by one gate with a single node of the new cone, which would keep the
   old logic. The new logic drives the register's functional input (the D pin of the scan flop, behind the hold buffers
   that serve it alone), so the scan chains are unchanged. Gates that then drive nothing are removed.
4. Placement: the new cells start at the middle of the placed cells they connect to. Fill and decap are taken out in a
   window around each start point (the cell's width and 2 um each side, two rows up and down), the new cells are
   legalized with every other cell locked, and the gaps are filled again.
5. Routing: only the nets whose pins changed are routed, and the nets whose M1 or M2 wires cover a new cell's pin,
   which would shut it off (clock nets never). The router otherwise rips up neighbours and the clock trunks, so the
   route runs in a scratch session from the DEF in which every other net's wiring stands as fixed special wiring, and
   the routed nets' entries are spliced into the ECO's DEF.
6. Finish: the final database, DEF, netlist and GDS, and the pictures. The sign-off's slack check on the ECO's
   parasitics decides whether a repair round is needed. In rel-1.2 it found no miss, and no repair round is written.
   ``make eco-paths`` gives the slack of the changed registers' D pins before and after the ECO, each layout on its own
   sign-off's parasitics.

4 Checks and targets
====================

The ECO has its own sign-off configuration, ``signoff/brecon_rxd_eco.toml``. It includes the same locked limits and has
a ``[frozen]`` table whose start is the rebuilt release 1.1 database, keeping ports, pins, pin order, outline,
placement and clock tree; removed cells and fill cells that make room stand under ``except``, with their reason.

=================================  =========================================================================
target                             check
=================================  =========================================================================
at most 100 cells added            goal on the frozen check's cells_added
no start cell moved                frozen placement; goal on cells_moved
clock tree unchanged               frozen clock_tree (its cells, places and sinks)
at most 300 nets rerouted          goal on the frozen check's nets_rerouted
clock wiring unchanged             own check from the two DEFs, every clock net's wiring compared
SIGNOFF PASS, same limits          the ECO configuration's run
setup at least +25 ps (slow)       the sign-off's slack check, with the figure read from its report
hold at least 0, both modes        the sign-off's slack check
equivalence                        the sign-off's equiv and rtl checks against the patched RTL; the
                                   equivalence tool on the ECO's netlist against the patched RTL, and
                                   seen to fail against the released RTL; on the final netlist the tool
                                   gives no answer (signoff/pending), so it proves the ECO's synthesized
                                   netlist, from which the sign-off's equiv check proves the final one
own checks of release 1.1          scan shift, four-state outputs, clock insertion and skew, clock pairs,
                                   SLVT share, cell classes, hand-off views with their read-back
power and leakage within 0.5 %     against 140.54 mW and 2.745 mW of the release 1.1 sign-off
=================================  =========================================================================

The bench, coverage and mutants of the ECO configuration run on the patched RTL, model and testbench, in CI as well.
