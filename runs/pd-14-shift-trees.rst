.. ----------------------------------------------------------------------------
.. pd-14-shift-trees.rst   Shift clocking, hold buffers and register-file pins
.. ----------------------------------------------------------------------------

=========================================================
pd-14: shift clocking, hold buffers and register-file pins
=========================================================

1 Run
=====

The flow of pd-13 was run with the hold ECO on the sign-off's parasitics
(record pd-13 hold) and with a delay in the scan leg of the divided clock
muxes, first with four buffers (pd-14a) and then with three (pd-14). Both
were built from the frozen RTL. pd-14b is the flow of pd-14 on the RTL of
the OW-1 fix (commit 7226c61), and pd-14c and pd-14d are pd-14 and pd-14b
with M5 closed over the meter register files' pin columns (commit
5c7afbf). Hold buffers were counted with
``make hold-count`` (``flow/hold_count.tcl``), which times each buffer's
paths at the fast corner on the ECO's extraction, and the clock arrival
with the same script. The clock trees were judged by the project's clock
check.

2 Shift clocking
================

In shift, scan_clk passes all three clock muxes. The divided trees then
skip their divider register, so against clk_core they arrived 46.4 ps
earlier than in func at the fast corner and 80.3 ps earlier at the slow
corner (pd-12). The hold steps padded every path between the trees for
that, and in capture the padding is real. A chain of buffers in the scan
leg of both divided muxes now stands in for the divider. Four buffers
(pd-14a) made the divided trees 17 ps (fast) and 43 ps (slow) late in
shift, and three (pd-14) match func within 1 ps at the fast corner.

The table gives the mean clock arrival (early and late, ps) at the
registers of paths between the trees, at the fast corner, in pd-14.

.. list-table::
   :header-rows: 1

   * - Tree
     - func
     - shift
   * - clk_core
     - 203.8 / 239.7
     - 204.1 / 239.2
   * - clk_div2
     - 228.4 / 265.8
     - 229.2 / 264.7
   * - clk_div4
     - 196.4 / 226.4
     - 197.0 / 225.0

3 Hold buffers
==============

The table gives the hold buffers of the final layout by the step that
added them, for pd-12 (counted on pd-12's final database) and pd-14.

.. list-table::
   :header-rows: 1

   * - Step
     - pd-12
     - pd-14
   * - placement, tree and routing (func, both corners)
     - 2,313
     - 2,820
   * - hold step, func, fast corner
     - 8,484
     - 8,542
   * - hold step, func, slow corner
     - 64
     - 31
   * - hold step, shift, fast corner
     - 5,035
     - 2,922
   * - hold step, shift, slow corner
     - 0
     - 11
   * - ECO, shift
     - 788
     - 7
   * - ECO, func
     - 1,943
     - 0
   * - total
     - 18,627
     - 14,333

In pd-12, 1,069 of the shift steps' buffers sat on paths from clk_div2 and
clk_div4 into clk_core. In pd-14 there are 31 (div2 to core 10, div4 to
core 21). Most of the remaining shift buffers sit on tester inputs (2,410
into clk_core and 150 into clk_div4), whose hold counts from the mean
scan_clk arrival with no minimum input delay, and which the hold steps
repair with a port margin of 30 ps. In func, 5,162 of the 8,542 buffers of
the fast-corner step sit on clk_core to clk_core paths and 1,860 on
clk_div2 to clk_div2 paths, which the clock structure does not move. The
ECO's 1,943 func buffers of pd-12 were padding against coupling that the
sign-off does not time, and are gone (record pd-13 hold).

4 Register-file pins
====================

With the netlist of the OW-1 fix (pd-14b), the router left 166 violations,
all on M4 along the east edge of the two meter register files
(fakeregfile_128x64), between the files' pin wires and the ends of their
own supply stripes::

    violation type: Corner Spacing
        srcs: net:_019227_ net:VDD
        bbox = (196.3480, 4.9440) - (196.3570, 4.9440) on Layer M4

Each pin is a 24 nm square on M4 whose edge meets the end of a supply
stripe 24 nm inside the file. Where the router entered a pin by a via from
M5 inside it, the via's enclosure broke corner spacing against the stripe
end. pd-14 had entered the same pins by a short M4 exit to a via off the
pin, and routed clean. Keeping vias inside pins only on M1 to M3 changed
nothing (163 violations). M5 is now closed over the pin column of each
meter register file, so every pin there is left on M4 first. pd-14c and
pd-14d route with no violation.

5 Figures
=========

The table gives the project's clock check on extracted wires at the slow
corner, and the router. The scan leg does not touch the func clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - pd-13
     - pd-14a
     - pd-14c
     - pd-14d
     - Limit
   * - clk_core insertion, max (ps)
     - 331.0
     - 330.9
     - 329.0
     - 330.9
     - 350
   * - clk_div2 insertion, max (ps)
     - 389.8
     - 390.5
     - 388.9
     - 367.5
     - 420
   * - clk_div4 insertion, max (ps)
     - 345.9
     - 344.5
     - 346.6
     - 331.1
     - 420
   * - worst skew at exchanging flops (ps)
     - 76.8
     - 76.8
     - 77.7
     - 58.2
     - 80
   * - router violations
     - 0
     - 0
     - 0
     - 0
     - 0

6 Not checked
=============

No sign-off ran on pd-14 to pd-14d; the full sign-off of the release
layout, built from the same flow and RTL as pd-14d, is recorded in
``runs/rel-1.0.rst``. A lower shift port margin, which could save many of
the tester-input buffers now that the ECO reads the sign-off's parasitics,
was not tried.
