.. ----------------------------------------------------------------------------
.. pd-05-signoff.rst   Full sign-off of the closed layout
.. ----------------------------------------------------------------------------

==================================
pd-05: full sign-off of the layout
==================================

1 Run
=====

Layout ``build/pd13`` from a fresh snapshot of the RTL (``WAYS`` = 3, 20
macros), with every fix of pd-02 to pd-04 and two more made for it, then one
full sign-off run (``signoff run signoff/brecon_rxd.toml -D build=build/pd13
--out build/so_pd_full``). Two later layouts, ``build/pd14`` and
``build/pd15``, differ only in the hold margin of shift and were judged with
sign-off's slack and electrical groups.

2 Cause
=======

With the new RTL the router left 25 violations at the pins of the meter
register files (M4 shorts and spacing against their supply pins, all at one
x). The middle of those 24 nm pins lay 13 nm off an M5 track. Moving the
column by 13 nm onto the track made it 834; the clean layouts had the pin
middle 1 to 7 nm east of a track.

The full run failed only hold in shift at the fast corner, at paths from
clk_div2 registers of the action unit into clk_core registers of the
shifter. The extra uncertainty that ``hold.tcl`` gives such endpoints in
shift had been too small for the difference between the placement
estimate and extraction there.

3 Fix
=====

- ``flow/floorplan.tcl`` moves each east-facing column by under 30 nm so
  that the middle of its pins lies 4 nm east of an M5 track. Routing then
  ended with no violations.
- The extra hold uncertainty of registers that capture paths between trees
  in shift was raised from 10 to 30 ps (pd14) and to 40 ps (pd15).

4 Figures
=========

The full run on pd13, check by check:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or item
   * - lock, placement, size, structure, design, grid
     - pass
     -
   * - crossings, lvs, equiv, rtl
     - pass
     - rtl: 210 of 58,613 points rest on random cycles
   * - bench, coverage, parasitics, electrical, corners
     - pass
     -
   * - slack
     - fail
     - hold/shift/FF -11.8 ps, 28 of 39,395 endpoints
   * - rebuilt, frozen, antenna
     - N/A
     - nothing listed, nothing frozen, no antenna rules in the kit

The layouts after it, flow figures and sign-off slack (slack and electrical
groups):

.. list-table::
   :header-rows: 1

   * - Figure
     - pd13
     - pd14
     - pd15
   * - extra shift uncertainty between trees (ps)
     - 10
     - 30
     - 40
   * - shift hold buffers at the fast corner
     - 5,689
     - 10,618
     - 12,965
   * - hold/shift/FF, sign-off (ps)
     - -11.8 (28 endpoints)
     - -3.6 (18 endpoints)
     - see the table of runs
   * - setup WNS, sign-off (ps)
     - see the report
     - +49.6
     - see the table of runs
   * - clk_core insertion, max (ps)
     - 387.4
     - 387.8
     - 387.3
   * - clk_div2 insertion, max (ps)
     - 420.6
     - 422.1
     - 420.7
   * - cells (own count), utilization
     - 87,509, 63%
     - 92,494, 65%
     - 94,888, 65%

Every skew between and within the clocks passes on all three, and so do
clock pairs, the SLVT share (5.0%) and the floorplan check, except the
orientation item described below.

5 Not checked
=============

The floorplan check fails ``orientation`` for ``WAYS`` = 3: the last counter
and the first tenant table share a column, so ``g_tenant[0]`` faces the back
of ``g_meter[1]`` across its channel. Routing passes, but the macro plan was
drawn for four ways and was not redone. The clock insertion of clk_core
(limit 350 ps) and, by under 3 ps, of clk_div2 (420 ps) still fail the
project's own check.
