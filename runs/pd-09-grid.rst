.. ----------------------------------------------------------------------------
.. pd-09-grid.rst   Grid mesh to M9, setup guard in the ECO, tap gap
.. ----------------------------------------------------------------------------

=====================================================================
pd-09 and pd-10: grid mesh to M9, setup guard in the ECO, tap balance
=====================================================================

1 Run
=====

pd-09 is ``make layout`` with the new power grid and the flow of pd-08
otherwise, judged by one full sign-off run (so_pd09, with ``--record``).
pd-09b repeats only the ECO and finish stages of pd-09 with the setup
guard. pd-10 is ``make layout`` with the guard and the new tap balance,
judged by the project's clock checks and by a full sign-off run (so_pd10).
The layout that ``make layout`` builds from the commit of the tap balance
has the same final DEF and netlist checksums as pd-10.

2 Cause
=======

The sign-off of pd-08 failed drc and ir on the grid alone. The M6 straps
climbed to the M9 straps through stacked vias, whose M7 pads took the width
of the M9 strap (1.6 um, against the deck's 640 nm) and whose V6 cuts stood
34 nm apart (45 nm needed). Between the M6 straps and the supply pins there
was no strap on M7, and the M8 straps met M9 only every 21.6 um, so the
drop reached 3.84% at the latency-buffer macros of the north row.

With the new grid, so_pd09 passed drc and ir but failed setup::

    FAIL  slack  35 of 36 items passed
          fail setup/func/SS: -0.082788 ns (at least 0), mac_sop to
          u_datapath.u_ingress.in_index[3]$_DFFE_PP_/D; 2 of 39384 endpoints miss

After routing the path had +147 ps. The hold ECO, which times shift alone
at the fast corner, had added eight buffers on the nets that the eight
ingress index registers share, to mend 13.6 ps of shift hold at four of
them. The placement also changed with the grid, and the skew between
clk_core and clk_div2 at crossing registers rose to +85.2 and -83.4 ps.

3 Fix
=====

- Grid: M7 straps of 0.544 um, and M8 and M9 straps of 1.6 um, all at a
  pitch of 10.8 um. Each layer joins the next, with V6 arrays at a cut
  pitch of 78 nm and V8 arrays at 114 nm.
- ECO: a session of its own times func at the slow corner on the routed
  wires and lists every net and cell of a path under 100 ps of setup
  slack, which both ECO rounds leave untouched, and each end's setup slack.
  An end under the hold margin first gets buffers of its own before its pin
  (at most six, each priced at 40 ps of slow setup, and only while 20 ps
  remain), and repair_timing takes the rest.
- Clock tree: the clk_core taps are held back until they lie within 60 ps
  of clk_div2 by the placement estimate, past the clk_core ceiling.

4 Figures
=========

The table compares the three layouts. Sign-off figures come from so_pd09
and so_pd10, flow figures from the finish report, and clock figures from
the project's clock check on extracted wires at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - pd-08
     - pd-09
     - pd-09b
     - pd-10
   * - IR drop VDD / VSS (%)
     - 3.84 / 3.64
     - 1.78 / 1.85
     - same grid
     - same grid
   * - drc rules failed
     - M7.W.2, V6.S.1-2-3
     - none
     - same grid
     - none
   * - setup, slow corner, func (ps)
     - +40.7
     - -82.8 (sign-off)
     - +48.7 (flow)
     - +69.4 (flow), +78.0 (sign-off)
   * - hold, worst mode and corner (ps)
     - +1.3
     - +2.6 (sign-off)
     - +5.6 (flow)
     - +5.8 (flow), +2.8 (sign-off)
   * - shift ECO buffers, own / repair
     - 1,021
     - 1,222
     - 13 / 1,104
     - 0 / 1,271
   * - clk_core insertion, max (ps)
     - 394.2
     - 381.1
     - 381.1
     - 408.7
   * - clk_div2 insertion, max (ps)
     - 419.8
     - 439.7
     - 439.7
     - 442.5
   * - skew clk_core to clk_div2 / back (ps)
     - +67.7 / -59.1
     - +85.2 / -83.4
     - +85.2 / -83.4
     - +54.7 / -63.3

so_pd10 ended SIGNOFF PASS with 28 checks passed, the first full pass of
the block::

    SIGNOFF PASS brecon_rxd: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

5 Not met
=========

clk_core insertion (limit 350 ps) is missed by every layout, and pd-10
raises it further to meet skew. clk_div2 insertion (limit 420 ps) passed
on pd-08 by 0.2 ps and is missed since the grid changed the placement and
the tree below the clk_div2 band buffer (its first level took 38 ps in
pd-09 against 24 ps in pd-08). Both stand in ``signoff/pending``.
