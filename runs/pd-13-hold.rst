.. ----------------------------------------------------------------------------
.. pd-13-hold.rst   Hold ECO on the sign-off's parasitics
.. ----------------------------------------------------------------------------

=======================================================
pd-13 hold: the ECO judged on the sign-off's parasitics
=======================================================

1 Run
=====

The sign-off of pd-12 (so_pd12) read +0.6 ps of hold in shift at the fast
corner, where the routed-database ECO had aimed at 8 ps and reported
+8.1 ps. The worst hold ends of shift and func at the fast corner were timed
again on the final pd-12 layout, changing one input of the ECO's session at
a time towards the sign-off's, until the ECO's view equalled the sign-off's
report of the same ends.

Two layouts were then built with the changed flow, and each was judged by
the sign-off's slack check alone (``--only slack``):

- hold-1: the ECO stage (``make finish`` with the route stage held) on the
  routed database of pd-12, from commit 59591fa. Sign-off run so_hold1.
- hold-2: the four hold steps of commit e71d75c from the pd-12 tree, then
  routing, the ECO of commit d4fbae9 (which adds the clk_reg step) and the
  finish, all with the settings of pd-12. Sign-off run so_hold2.

The ECO of d4fbae9 rebuilds hold-1 with the same final DEF checksum.

2 Cause
=======

The ECO extracted the routed wires with the layout tool's own extractor.
The sign-off extracts them with OpenROAD's, from the same rules file, with
the kit's via resistances. On the final pd-12 layout the nets summed to
152.8 pF in the layout tool's extraction and to 140.9 pF in the sign-off's
(0.86 of the capacitance net by net, as a median), and the layout tool's
resistance was about 2 % lower. Data paths were therefore slower in the
ECO's view, and the long clk_core leaves faster: the capture clock of the
worst end arrived at 281.2 ps there and at 287.2 ps at sign-off.

The port budgets in shift count from the register nearest the mean
scan_clk arrival, which the constraints pick when they are read. The ECO
read them before any parasitics, so the pick was made on unwired timing.
On the sign-off's parasitics the register it picked arrives 3.6 ps later
than the one that the sign-off picks, which made every tester-input path
3.6 ps better in the ECO's view.

The func ECO ran after the shift ECO, found no end under the margin, and
still inserted 1,943 buffers: with a margin of zero or more the repair pads
ends that meet it narrowly, against coupling that the sign-off does not
time. Their routing and 181 resized cells took up to 1.0 ps from shift.

The following was found equal in both views and contributed nothing: the
constraints (one SDC per mode, read by both), the derates, propagated
clocks (the ECO sets them through ``::clock_tree_built``), the one corner
per session, and the libraries. The sign-off's copies of the sequential
views drop the ``when`` of the clock gates, but both views time the same
40,006 hold ends in shift, with the same slack. The timers themselves, given the
same SPEF and constraints, differ by 0.1 to 0.3 ps.

The table gives the slack (ps) of four of the worst shift ends of so_pd12,
with one input changed at each column from the ECO's view on the left to
the sign-off on the right.

.. list-table::
   :header-rows: 1

   * - End (shift, fast corner)
     - ECO, after the shift ECO
     - ECO view, final layout
     - sign-off SPEF
     - SPEF ahead of the SDC
     - so_pd12
   * - ``in_index[2]`` from ``mac_sop``
     - 8.29
     - 8.30
     - 4.26
     - 0.69
     - 0.59
   * - ``cnt_wdata[61]``
     - 8.07
     - 8.21
     - 2.96
     - 2.96
     - 2.83
   * - ``g_entry[28].entry_value[6]``
     - 8.19
     - 7.22
     - 3.80
     - 3.80
     - 3.50
   * - ``rq_seen_q``
     - 8.07
     - 8.10
     - 3.66
     - 3.66
     - 3.51

The contributions are thus 3.4 to 5.3 ps from the extraction, 3.6 ps on
tester-input paths from the order of parasitics and constraints, up to
1.0 ps from the func ECO's padding and 0.1 to 0.3 ps between the timers.
In func the worst end (``g_entry[42].entry_value[6]/SI``) read 10.11 ps in
the ECO's view and 9.85 ps in so_pd12, of which 0.28 ps came from the
extraction.

3 Fix
=====

- The ECO runs OpenROAD's extractor on a DEF of its input and of its
  result, with the kit's rules, their first model and the via resistances
  of ``setRC.tcl``. Its SPEF of hold-1 equals the sign-off's net for net
  (no difference in capacitance or resistance).
- The parasitics are read before the constraints and again after them, as
  the sign-off reads them.
- The repair carries the ECO margin as hold uncertainty and aims just under
  zero, which stops the padding. It runs only for ends that the ECO's own
  buffers leave under the margin.
- In shift, the ECO puts buffers ahead of the clk_reg port while its hold
  is under the margin, as the hold steps do, since the repair adds nothing
  on a clock path. hold-2 needed one.
- The hold steps estimate the wires before they read the constraints, for
  the same reason as the ECO.

4 Figures
=========

The table gives the worst hold slack (ps) that the ECO reported and that
the sign-off's slack check found, for each mode at the fast corner. The ECO
does not time the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - pd-12
     - so_pd12
     - hold-1
     - so_hold1
     - hold-2
     - so_hold2
   * - hold, shift, fast corner
     - +8.07
     - +0.59
     - +9.22
     - +9.20
     - +7.44
     - +7.20
   * - hold, func, fast corner
     - +10.10
     - +9.85
     - +9.22
     - +9.20
     - +8.23
     - +8.24
   * - hold, shift / func, slow corner
     -
     - +23.6 / +29.5
     -
     - +22.8 / +22.8
     -
     - +21.7 / +21.7
   * - setup, func, slow corner
     -
     - +44.6
     -
     - +44.9
     -
     - +96.8
   * - buffers added by the ECO, shift / func
     - 788 / 1,943
     -
     - 479 / 0
     -
     - 322 / 50
     -

The ECO of hold-1 ended with::

    eco shift: eco: 479 hold buffers
    eco shift: eco: after repair, on the sign-off's extraction
    eco shift: worst slack min 9.22
    eco func: eco: 0 hold buffers

and the sign-off's slack check on it (so_hold1) and on hold-2 (so_hold2)
read::

    PASS  slack        36 of 36 items passed, 370 s
    figures: period_ns=0.941 setup_slack_ns=0.044924 hold_slack_ns=0.009204

    PASS  slack        36 of 36 items passed, 364 s
    figures: period_ns=0.941 setup_slack_ns=0.096763 hold_slack_ns=0.007202

The worst hold end of so_hold1 is the same scan path in both modes
(``u_datapath.u_shifter.dec_data[238]/SI``), at 9.20 ps, and the ECO
reported 9.22 ps for it. The sign-off's reference register for the shift
port budgets is the one that the ECO picked.

5 Hold buffers
==============

``flow/hold_count.tcl`` gives each hold buffer of a layout to the first
stage database that holds it, and counts it on the clock pair of the worst
hold path through it, in the mode of the step that added it. In shift the
pair is that of the trees, since scan_clk drives all three. The table gives
the counts at the fast corner on the sign-off's parasitics, with the
largest pairs of each step.

.. list-table::
   :header-rows: 1

   * - Step
     - Mode, corner
     - Largest pairs (pd-12)
     - pd-12
     - hold-1
     - hold-2
   * - place, tree, route
     - func, both
     - clk_core to clk_core 1,378, clk_div2 to clk_div2 618
     - 2,313
     - 2,313
     - 2,307
   * - hold
     - func, fast
     - clk_core to clk_core 5,181, clk_div2 to clk_div2 2,075, inputs 440
     - 8,484
     - 8,484
     - 8,557
   * - hold
     - func, slow
     - clk_div4 to clk_reg outputs 64
     - 64
     - 64
     - 0
   * - hold
     - shift, fast
     - tester inputs to core 3,288, core to core 723, div4 to core 461,
       div2 to core 416, other ports 145
     - 5,035
     - 5,035
     - 4,700
   * - ECO
     - shift, fast
     - core to core 403, div2 to core 184, div2 to div2 171
     - 788
     - 479
     - 322
   * - ECO
     - func, fast
     - clk_core to clk_core 1,346, clk_div2 to clk_div2 505
     - 1,943
     - 0
     - 50
   * - all
     -
     -
     - 18,627
     - 16,375
     - 15,936

Most hold buffers come from func steps (12,804 of the 18,627 in pd-12). Of
the 5,823 that shift steps added in pd-12, 3,451 sit on tester ports, whose
hold counts from the mean scan_clk arrival with a minimum delay of 0 and
is repaired before routing with the 30 ps port margin of the settings, and
1,069 on paths from clk_div2 and clk_div4 into clk_core. The clock
structure in shift thus accounts for about a fifth of the shift buffers.
Once the ports are met, it accounts for most of what the ECO adds: 414 of
the 479 ECO buffers of hold-1 and 315 of the 322 of hold-2 sit on paths from
the divided trees into clk_core.

The table gives the mean clock arrival (ps, early and late) at the
registers on paths between the trees in pd-12, from the same runs of
``flow/hold_count.tcl``.

.. list-table::
   :header-rows: 1

   * - Tree
     - func, fast
     - shift, fast
     - func, slow
     - shift, slow
   * - clk_core
     - 223.6 / 260.1
     - 225.0 / 261.1
     - 314.2 / 368.7
     - 323.0 / 377.5
   * - clk_div2
     - 232.1 / 268.7
     - 187.1 / 216.2
     - 353.0 / 412.1
     - 281.1 / 328.2
   * - clk_div4
     - 210.3 / 241.8
     - 165.4 / 189.4
     - 320.6 / 371.5
     - 248.9 / 287.7

In func the divided trees start at their mux after the divider register.
At the fast corner the outputs of the clk_div2 and clk_div4 muxes switch
at 71.5 ps (early), 45.2 ps after the clk_core mux, and 32.5 ps of that is
the divider's clock-to-output. In shift all three muxes pass scan_clk at
26.6 to 27.8 ps, so clk_div2 and clk_div4 arrive 46.4 ps earlier against
clk_core than in func (80.3 ps at the slow corner). Every path from them
into clk_core, and the clk_reg port, then needs that much more hold than in
func. A delay in the scan_clk leg of the two divided muxes equal to the
divider register and its mux stage, in cells that track them over the
corners, would give shift the arrivals of func.

6 Not checked
=============

Only the sign-off's slack check ran on hold-1 and hold-2. Routing, DRC,
electrical, clocks and the other checks did not run, and neither did the
project's own clock checks. The ECO reports the fast corner alone. After
the func ECO of hold-2, shift was timed by ``flow/hold_count.tcl``
(+7.44 ps) rather than by the ECO. The reroute after the repair left shift
in hold-2 0.6 ps under the 8 ps margin, and a second repair round was not
tried. The setup gain of hold-2 (+96.8 ps against +44.9) comes with a
layout that was routed again, and was not traced to a cause. The changed
hold steps were built only from the pd-12 tree and settings, not with the
clock tree of pd-13. The delay in the scan_clk leg of the divided muxes was
not built.
