.. ----------------------------------------------------------------------------
.. pd-04-gates.rst   Stronger gate copies, fixed tap targets, new RTL
.. ----------------------------------------------------------------------------

==============================================================
pd-04: stronger gate copies, fixed tap targets and the new RTL
==============================================================

1 Run
=====

Two layouts judged with the project's clock checks: a, from the RTL
snapshot of pd-02 with ``WAYS`` = 3 as the Makefile now sets it, and b,
from a fresh snapshot of the RTL, which had changed meanwhile. Sign-off
slack and electrical were run on b. A run between pd-03 and a was stopped
after the tree, because its taps had chased one another up by a buffer
each round (clk_core 334.7 ps on average by the estimate, against 323.8).

2 Cause
=======

In pd-03 c the latest clk_core registers sat behind a gate copy that the
tree builder had given a buffer of its own. The tap balance compared each
tap with the latest one of the same round, so that a tap raised past the
latest pulled the others after it. Sign-off of pd-03 c showed the slew of
``scan_mode`` still at 1.15 ns (repair does not touch a net that is
constant in both modes), 61 data pins of the shifter over their slew limit
after routing, and misses of 5 to 16 ps in shift at the port paths:
``scan_clk`` to ``clk_reg`` and ``mac_data`` into the ingress registers.

3 Fix
=====

- Gate copies are ``ICGx4`` (SLVT) with at most 16 registers each, so that
  they drive their registers directly.
- The tap targets are fixed from the first reading, and no tap is held back
  so far that its latest register passes the latest clk_core register.
- ``repair_design`` runs again on the global routes, where it also buffered
  ``scan_mode`` (load_slew buffers in front of the scan gates).
- In shift, the tester inputs are repaired against an arrival 30 ps later
  than the SDC's, and ``clk_reg`` gets buffers ahead of its port until it
  leaves after the registers. Each exception of ``shift.sdc`` has its own
  comment.

4 Figures
=========

The table gives the project's clock check on extracted wires, slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - pd-03 c
     - a
     - b
     - Limit
   * - clk_core insertion, max / mean (ps)
     - 392.4 / 359.6
     - 393.7 / 359.2
     - 390.0 / 363.2
     - 350
   * - clk_div2 insertion, max / mean (ps)
     - 427.4 / 410.1
     - 418.7 / 398.0
     - 418.5 / 397.4
     - 420
   * - clk_div4 insertion, max / mean (ps)
     - 383.8 / 378.5
     - 367.5 / 360.8
     - 378.9 / 373.5
     - 420
   * - skew clk_core to clk_div2 / back (ps)
     - +67.8 / -67.1
     - +58.2 / -63.4
     - +51.4 / -59.1
     - 80
   * - skew clk_div2 to clk_div4 / back (ps)
     - -44.5 / +36.0
     - -44.6 / +39.1
     - -30.5 / +25.9
     - 80
   * - skew within clk_core (ps)
     - -49.1
     - -42.2
     - -33.9
     - 80
   * - SRAM lead, clk_core / clk_div2 (ps)
     - 95.3 / 76.4
     - 78.7 / 62.4
     - 98.8 / 66.9
     - about 50 planned
   * - setup / hold WNS, flow (ps)
     - +73.2 / +8.4
     - +80.1 / +7.1
     - +34.8 / +7.2
     - 0
   * - cells (own count), SLVT share
     - 78,150, 5.3%
     - 79,136, 5.7%
     - 87,072, 5.4%
     - 35%
   * - utilization, area (um2)
     - 61%, 25,476
     - 63%, 23,548
     - 63%, 24,562
     -

Hold repair of b added 9,107 buffers at the fast corner in func, 4,148 in
shift and 67 at the slow corner, with six buffers ahead of ``clk_reg``.
Routing ended with no violations and no overflow.

clk_core is the only clock check that fails. The latest registers are in
the shifter, under the east taps: 52 ps to the mux output (port buffer and
the AND-OR mux), 27 ps for the trunk buffer, 67 ps for the trunk wire and
the root of the H-tree, 36 ps for the tap and four levels of the tree
builder (36, 35, 46 and 66 ps). From the port to a tap alone takes 180 ps,
so four tree levels within 170 ps are needed for 350, at the slow corner.

5 Not checked
=============

The full sign-off follows in pd-05. The SRAM clock pins lead by 60 to 100
ps, more than planned.
