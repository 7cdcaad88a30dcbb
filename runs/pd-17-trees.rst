.. ----------------------------------------------------------------------------
.. pd-17-trees.rst   High-fanout nets, the scan_en tree and the SRAM leads
.. ----------------------------------------------------------------------------

=====================================================
pd-17: high-fanout nets, scan_en tree and SRAM leads
=====================================================

Release 1.3 missed its goal of 70,500 placed cells by 327 (run rel-1.3). This record tabulates release 1.3's slew and
load buffers by the net they serve, gives the plan for each kind of net, and lists the trials pd-17a to pd-17l that led
to the flow of release 1.4. Every trial ran the whole layout, or the tree step alone where the table says so, at four
threads from the same synthesized netlist as rel-1.3.

1 Buffers by net in release 1.3
===============================

``make buffer-table`` walks from each slew and load buffer (repair_design names them load_slew) up to the net that no
such buffer drives, and tabulates that net with its driver, its end pins and the buffers below it, on the placed, tree,
routed and final databases. Setup repair buffers and inverters on the same trees are walked through and counted apart.
The kind of a net comes from its end pins: scan_en (SE of a scan flop), test_enable and gate_enable (SE and ENA of a
clock gate), register_enable (a pin whose cell feeds a register that feeds the cell back), select (the other inputs of
AND-OR and OR-AND cells) and data. The table gives release 1.3's final layout.

===============  =====  ======  =======  ===========  ==========  =============  ==========  ==========
kind             nets   ends    buffers  setup cells  nets >= 64  buffers there  from place  from route
===============  =====  ======  =======  ===========  ==========  =============  ==========  ==========
scan_en          1      19,948  513      468          1           513            513         0
gate_enable      6      121     7        0            0           0              3           4
register_enable  71     3,311   156      14           16          88             144         12
select           543    23,874  932      147          128         469            918         14
reset            1      10      1        0            0           0              1           0
macro            184    474     184      0            0           0              184         0
data             465    7,242   507      26           39          47             500         7
all              1,271  54,980  2,300    655          184         1,117          2,263       37
===============  =====  ======  =======  ===========  ==========  =============  ==========  ==========

One net dominates. scan_en reaches 18,501 scan flops and 1,447 clock-gate test enables through 513 slew buffers in up to
20 stages, and the tree step's setup repair added 468 buffers and inverters to it, once the gate copies had added 1,262
test enables after placement: 981 cells for a net that both sign-off modes hold constant. The select and enable nets of
64 loads or more take one buffer for 40 to 50 loads, in two or three stages. The largest is a parser register that
drives 350 select pins of its own unit through 2 slew buffers and 9 setup cells. No register in the table fans out
across units, so no register was copied in the RTL. Combinational drivers keep no unit name in the flat netlist, and
the table then gives ``top``.

2 Plan by kind of net
=====================

==========================  ==============================================  ==============================================
kind                        where its tree is built                         what later steps may do
==========================  ==============================================  ==============================================
scan_en and the test        placement, ahead of repair_design, from the     nothing: the tree's nets and buffers are held.
enables of the clock gates  scan flops, the gates and the SRAM gates at     The tree step moves the test enables of gate
                            their pins: groups of at most 96 pins within    copies and moved gates to the nearest leaf.
                            48 um on a BUFx12f, two more levels within      Hold repair in func, which leaves scan_en free,
                            100 um, a chain of repeaters from the port      sees no path through it: the port has no input
                            buffer at most 90 um apart                      delay. The route step's repair of the scan_mode
                                                                            nets and the ECO leave it.
enables of the clock gates  repair_design in the tree step, once the        setup repair of the tree step, the route step's
(loaded by the copies)      copies and SRAM gates stand, ahead of setup     repair and the ECO may buffer and size them
                            repair                                          
selects and register        repair_design at placement, timed by the        every later repair. They carry timed paths, so a
enables, data               placement repair                                held tree would keep setup repair off them
                                                                            (design review, RV-26)
==========================  ==============================================  ==============================================

The plan asked for functional broadcasts to take a tree before placement's repair_design. The table shows why they do
not. repair_design already drives 40 to 50 of their loads from one buffer, a planned tree of the kit's larger buffers
would cost switching power on nets that toggle with the traffic (RV-28), and holding it would keep setup repair away.

3 Trials
========

The table gives each trial, what it changed against the one before, and its result. Leads are the SRAM pins' lead over
the mean of their clock's flops, on the tree step's estimate unless marked final (own clock check).

=======  ===================================================  ===========================================================
trial    change                                               result
=======  ===================================================  ===========================================================
pd-17a   scan_en held through placement, its tree built in    tree of 618 buffers, leads 31.3 to 59.3 ps; the review
         the tree step after the copies, one buffer at the    measured 464 ps of slew for this top level; not continued
         centre on top; six rounds of SRAM hanging
pd-17b   levels bounded to 100 um, chain of repeaters         undo record pins 21.7 ps ahead, outside the window; stopped
pd-17c   feeds BUFx12f                                        72,007 cells: 631 planned, 3,603 setup repair cells; with
                                                              scan_en unbuffered, placement's setup repair added 731
                                                              buffers and rebuilt 554 cones (rel-1.3: none and 298)
pd-17d   tree built at placement, copies and moved gates on   72,026 cells: 623 planned, 2,977 setup repair cells, 4,848
         the nearest leaf, enables repaired in the tree step  hold buffers; leads 36.8 to 59.3 ps, 52.2 on average
pd-17e   pd-17d's placement, BUFx4f feeds and two rounds      1,790 setup repair cells after the tree against pd-17d's
         (tree step only)                                     2,915; leads 20.9 to 51.3 ps, 41.1 on average; outside
pd-17f   pd-17d's placement without the enables' repair       2,395 cells of rebuilt logic; 72,460 cells after the tree
         (tree step only)                                     against 72,638
pd-17g   aim of 43 ps                                         71,248 cells, 1,879 setup repair cells; final leads 22.4 to
                                                              71.2 ps, latency buffer 0 outside (estimate 30.7 ps)
pd-17h   leaves of 96 pins within 48 um on BUFx8              scan_en slew 232.7 ps over 220; stopped
pd-17i   leaves on BUFx12f                                    3 SRAM pins outside the window (22.3 ps); stopped
pd-17j   gate copies of 20 registers                          70,370 cells: 329 planned, 1,177 copies, 2,398 setup repair
                                                              cells, 4,128 hold buffers; final leads 35.7 to 52.5 and
                                                              32.5 to 68.9 ps; scan_en slew 162.1 ps; kept
pd-17k   pd-17g with an aim of 45 ps on clock wires priced    71,189 cells; final leads 47.0 to 56.7 and 36.7 to 70.5 ps
         as on M5 in the SRAM step
pd-17l   pd-17k with pd-17j's leaves                          71,979 cells, 3,161 setup repair cells; not kept
=======  ===================================================  ===========================================================

The sign-off's slack and electrical checks alone (``--only``) on pd-17j passed, with +83.5 ps of setup slack in func at
the slow corner and +3.2 ps of hold at the fast corner, and the scan_en tree passed the slew and capacitance limits on
its routed wires. pd-17j is the flow of release 1.4, commit 30cbe76, and the release run rebuilt it from that commit.

Three results decided the flow:

- A held scan_en net with 18,686 loads at placement made the placement's setup repair buffer 731 nets that it had left
  alone in release 1.3 (pd-17c). Built at placement, the tree costs placement nothing (pd-17d).
- Each ps of SRAM lead is taken from the setup of the macro inputs. Aimed at 50 ps and brought near it by the rounds,
  the pins averaged 52.2 ps and the tree step's setup repair added about 1,100 cells more than with the pins at
  41.1 ps on average (pd-17d against pd-17e).
- Twenty registers a gate copy, which stopped on an SRAM lead in pd-16q, now passes: the rounds bring the macros near
  their aim, and the BUFx12f feeds bring the far undo records into the window.

4 SRAM leads
============

The lead of each pin was read on the tree step's estimate and again by the own clock check on the final layout. The
change from one to the other differs from pin to pin and from run to run.

==========  =======================  ===========  =========================================================
run         change, least to most    average      largest
==========  =======================  ===========  =========================================================
rel-1.3     -3.0 to +23.2 ps         +4.8 ps      counter RAM 0 (+23.2), undo record 1 (+15.9)
pd-17g      -8.3 to +19.3 ps         +4.2 ps      undo record 0 (+19.3), latency buffer 0 (-8.3)
pd-17j      -4.1 to +22.5 ps         +3.1 ps      undo record 0 (+22.5), flow cache 2 (+16.3)
pd-17k      -1.0 to +18.8 ps         +4.1 ps      undo record 0 (+18.8), clock wires priced as on M5
==========  =======================  ===========  =========================================================

The undo records hang on the clk_div2 trunk through long feeds, and the estimate reads them late by about 20 ps in every
run. Pricing the clock wires as on M5 narrowed the change for the other pins but not for them, and was not kept. With
an aim of 43 ps and a tolerance of 10 ps, the final leads of pd-17j lie 7.5 ps inside the low edge and 6.1 ps inside
the high edge of the window.

5 Not done
==========

- The functional broadcasts were not given planned trees (section 2).
- The displacement of the planned buffers by legalization was not reported (design review, RV-29).
- The lead's change from the estimate to the final layout is not corrected for in the tree step. It is measured after
  the fact by the own clock check.
