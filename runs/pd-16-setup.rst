.. ----------------------------------------------------------------------------
.. pd-16-setup.rst   Setup spread of the repair stages and the margins
.. ----------------------------------------------------------------------------

===============================================
pd-16 setup: setup spread of the repair stages
===============================================

The setup repair of release 1.1 aims at 0 ps on the placement estimate, on the tree and on the global routes, and
left 6,034 setup repair cells beside +96.4 ps of setup slack at sign-off. The margins of release 1.3 come from the
spread between each stage's view and the sign-off, taken end by end, as release 1.1 derived its hold margins (record
pd-15 hold). This record measures that spread on the rebuilt release 1.1 layout (the base of run rel-1.2, whose flow
up to the ECO equals release 1.1's), and counts the setup repair cells by the stage that added them. Section 7 gives
what release 1.3 takes from it.

1 Measurement
=============

The rebuilt release 1.1 layout was timed in func at the slow corner by
``flow/setup_spread.tcl``. The sign-off view (final layout on the sign-off's
SS.spef) runs in a session held against the sign-off and writes a table of
ends. Each stage view then runs in the layout steps' own session, as its
repair timed it, and is compared end by end with that table. The spread is
the sign-off slack less the stage slack, over register D pins and output
ports whose sign-off slack is under 150 ps. There are 130 such ends, all D
pins. No output port is under 150 ps, and 75 macro pins under 150 ps are
left out.

The sign-off view reads 96.44 ps worst (the sign-off's report: 96.448 ps)
and agrees with the sign-off's own per-end table within 0.39 ps on the 130
ends. Timed with the layout steps' default for inputs on one net it would
differ by up to 7.4 ps, which is why the two views run in different sessions.

The views were obtained as follows:

- Placement before repair: 4_global taken through place.tcl's port buffers,
  repair_design and legalization. The reproduction is close but not exact:
  repair_design resized 413 cells against 411, and the worst slack reads
  17.23 ps where the release run's repair table started at 17.33 ps.
- Placement after repair: 5_place as saved.
- Tree: 6_tree as saved, with the constraints read again on the estimate.
  Read back, it gives 31.25 ps worst, against 36.66 ps in the tree step's
  own session. The clock arrives 31 to 37 ps later on the read-back. The
  cause was not found.
- Global routes before repair: 6_cts taken through route.tcl up to
  estimate_parasitics -global_routing. This matches the release log
  exactly (19.73 ps setup, -10.26 ps hold) and gives the same repair counts
  afterwards (1,835 resized, 10 slew buffers, 13 hold buffers).
- Global routes after repair: the repaired database routed globally from
  scratch. It gives 71.86 ps worst, against 77.34 ps in the session's
  incremental routes.

2 Spread
========

The table gives the spread by stage (ps). A negative value is an end that
the stage reads better than the sign-off does. The worst-path spread is the
sign-off's worst slack less the stage's worst slack.

=============================  =====  =======  =======  =======  =======  =======  ==========
Stage view                     Ends   Least    5 %      10 %     25 %     Median   Worst path
=============================  =====  =======  =======  =======  =======  =======  ==========
Placement, before repair       130    -123.07  -85.07   -70.78   -62.99   -43.68   +79.21
Placement, after repair        130    -99.39   -54.56   -49.37   -36.15   -13.83   +53.32
Tree (6_tree)                  130    -19.43   +1.76    +5.84    +8.38    +23.29   +65.19
Global routes, before repair   130    -4.53    -2.06    +0.90    +7.42    +18.43   +76.71
Global routes, after repair    130    -2.40    +7.07    +9.50    +12.53   +16.45   +24.58
=============================  =====  =======  =======  =======  =======  =======  ==========

With inputs on one net timed one by one, as the sign-off does, the 5 % and
10 % figures of the tree and global-route views rise by 0.3 to 2.6 ps. The
layout steps' default reads these gates later, which is a small margin of
its own.

The sign-off's worst end (u_parser.rec_cs_mask[34]/D, +96.44 ps) reads
+77.1, +38.3, +19.7 and +82.8 ps in the placement, tree, global-route and
repaired global-route views. Every stage's repair moves it. A per-end spread
therefore holds what all later steps do to the end, not only the difference
in wire estimate. Only the repaired global-route view is followed by nothing
but detailed routing and the hold ECO.

3 Margins
=========

A repair step leaves the ends it touches at about its margin on its own
view, and such an end reaches the sign-off at the margin plus its spread.
Keeping 95 % of the ends at +25 ps takes a margin of 25 ps less the 5th
percentile of the spread, and keeping 90 % takes 25 ps less the 10th. With
130 ends these are the 7th and 14th lowest values, so the figures can move
by a few ps from one layout to the next. The table gives both, with the
plan's worst-path estimate beside them (ps).

=============================  ==============  ===============  ===============
Stage view                     95 % (25 - P5)  90 % (25 - P10)  Plan estimate 
=============================  ==============  ===============  ===============
Placement, before repair       +110.1          +95.8            about +1
Placement, after repair        +79.6           +74.4            about +1
Tree (6_tree)                  +23.2           +19.2            none given
Global routes, before repair   +27.1           +24.1            about -27
Global routes, after repair    +17.9           +15.5            about -27
=============================  ==============  ===============  ===============

Taken over the ends, the estimate does not hold on either view. On the
global routes the spread's lower tail sits within a few ps of zero. A
-27 ps margin would therefore leave a tenth of the ends that the step
touches at -26 ps or lower at sign-off. The route step's margin can be no lower than
+16 to +18 ps (the view after its repair) or +24 to +27 ps (the view before
it), so the route step has nothing to give back.

At placement the view has ideal clocks and cannot see the skew, and the
tree step's repair (12,709 cells resized, 1,491 cells added) redoes the
timing afterwards. The spread there is wide (median -14 ps, 5 % -55 ps),
and it depends on which ends are counted. Over the ends under 150 ps in the
placement view, the 5 % figure is +2.4 ps and the margin is +22.6 ps. A
placement margin cannot be read reliably from this spread. The plan's
fallback of keeping placement repair as it is agrees with this.

The layout tool's help states that repair_timing already aims 1 to 1.5 % of the
period (9.4 to 14.1 ps) past -setup_margin on a placement, and under 1 %
(under 9.4 ps) on global routes. This aim adds to any margin derived here.
The repair also sizes every cell for slack and area, whatever the margin:
the route step raised its view from 19.7 to 77.3 ps with a margin of 0. A
derived margin must therefore be tried on a layout, not only computed.

4 Repair cells
==============

Instance sets of successive databases were compared by name. The resizer's
names found are rebuffer, remap, load_slew and wire, with hold and eco_hold
for hold buffers, input and output for port buffers, and tie_group. No
split, clone or gate_clone names appear. Buffers are BUF and HB cells,
inverters INV cells, and rebuilt logic is every other remap cell. The table
gives the setup repair cells added and removed at each stage, and those
left in the final layout.

======================================  ==========================  ======================  ==========================
Stage (databases)                       Added                       Removed                 In final
======================================  ==========================  ======================  ==========================
Timing-driven global placement          2,601 buffers,              none                    1,823 buffers,
(3_pdn to 4_global)                     3,366 inverters                                     2,578 inverters
Placement repair (4_global to 5_place)  34 inverters,               21 buffers,             25 inverters,
                                        191 logic (remap)           36 inverters            117 logic
Tree step (5_place to 6_tree)           205 buffers,                757 buffers,            all that it added
                                        294 inverters,              752 inverters,
                                        161 inverters and           83 remap cells
                                        831 logic (remap)
Route step (6_cts to 7_route)           none (1,835 cells resized)  none                    none
======================================  ==========================  ======================  ==========================

The final layout holds 2,028 rebuffer buffers, 2,872 rebuffer inverters
and 1,134 remap cells (186 inverters, 948 logic), which is release 1.1's
6,034. Of these, 4,401 (73 %) come from the timing-driven global placement.
That step keeps its rebuffer cells in the database (GPL-1013: +3.75 % area).
No repair_timing margin reaches these cells. The placement repair keeps 142
cells and the tree step 1,491, and the route step adds none. The same steps
add slew buffers: placement 460 load_slew, and the route step 9 load_slew
and one wire buffer. A name that a later session reused after removing it
would be counted once. This was not checked.

5 Negative setup margin
=======================

The layout tool's help for repair_timing reads: "A value under 0 ends a repair
early and gives no slack away." A trial call on 6_tree with -setup_margin -27
ran without error and resized nothing. It still rebuilt 162 cones of logic
and inserted 44 hold buffers, so a negative margin does not stop these
moves.

6 Not checked
=============

- The placement view before repair and the repaired global-route view are reproductions, and the tree read-back
  differs from the tree step's own session (section 1).
- Only one layout was measured, with 130 ends. The spread was not measured again on the release 1.3 layout, whose
  clock structure differs (feed buffers and gates on the SRAM pins).
- The sessions that make the views (4_global taken through placement, the route step stopped at its global-route
  estimate) and the count of cells by name ran in a scratch folder and are not kept.

7 Release 1.3
=============

Release 1.3 takes the 90 % figures of the two views that repair runs on after the tree: 19 ps after the tree and 24 ps
on the global routes (``tree_setup_margin`` and ``route_setup_margin`` in ``flow/settings.tcl``). Placement repair keeps
its default, since its view has ideal clocks. The placer no longer keeps its own repair
(``-keep_resize_below_overflow 0``), which is where 73 % of release 1.1's setup repair cells came from. Repair then
starts from the legal placement, and its slew repair buffers the nets that the placer's passes had buffered. The
clk_core insertion was read on every trial (``runs/runs.csv``, pd-16d to pd-16r). The figures of the release layout are
in the record rel-1.3.
