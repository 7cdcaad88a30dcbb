.. ----------------------------------------------------------------------------
.. pd-02-tree.rst   Gate copies, faster dividers and hold by corner
.. ----------------------------------------------------------------------------

======================================================
pd-02: gate copies, faster dividers and hold by corner
======================================================

1 Run
=====

Layout from a snapshot of the RTL in ``build/pd``, with the clock tree
reworked and hold repaired one corner at a time. Port buffers were added
and the reset inputs of shift were given the asynchronous treatment of
func. The sign-off groups slack, electrical, clocks, sdc, constrained and
exceptions were run on the result.

2 Cause
=======

On extracted wires (pd-01) every functional clock missed or nearly missed
its insertion limit, and clk_div2 arrived 120 to 200 ps after clk_core at
the crossing flops. Three causes were found in the paths:

- The tree builder pads every free branch to the deepest gated branch. The
  learn records (87 registers a gate) and the pending-insert table (200 a
  gate) are spread over 100 um, so their gated trees were 130 to 160 ps
  deep, and the whole of clk_div2 followed them. The shifter entries and
  counters did the same to clk_core.
- The divided clocks leave the corner one divider and one mux after
  clk_core: an LVT divider flop (88 ps), an inverter and an LVT AND-OR mux,
  164 ps in all from the port.
- Hold was repaired with both corners loaded, where a divided clock takes
  the slow latency up to its divider at the fast corner too. 12,800 hold
  buffers were added and the 20% cap was reached.

3 Fix
=====

- ``flow/cts.tcl`` copies each clock gate beside every group of at most 24
  of its registers (105 gates, 339 copies), on the gate's enable and test
  enable, so that a gated branch is one gate and one short net deeper than
  a free one.
- The dividers become SLVT flops with a true output that drives the mux
  alone (``DFFHQx4``), with an inverter beside them for the divider logic,
  and the three muxes are SLVT.
- Each divided clock runs on its own trunk to the middle of its registers.
- The four taps of the H-tree are balanced after the tree: a tap whose
  registers arrive early gets clock buffers behind it until it is within
  the tolerance of the latest.
- ``flow/hold.tcl`` repairs hold in a session of its own for each corner,
  after the tree, with the cap set to 30%.
- ``flow/place.tcl`` buffers every port (``buffer_ports``, then one by one
  for clock inputs and inputs under case analysis).
- ``constraints/shift.sdc`` bounds the reset inputs with ``set_max_delay
  -ignore_clock_latency`` and drops their hold check, as in func.

4 Figures
=========

The table gives the figures before (pd-01, extracted wires) and after.
Slack is the flow's own report on extracted wires with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Figure
     - pd-01
     - pd-02
     - Limit
   * - clk_core insertion, max / mean (ps)
     - 385.5 / 348.7
     - 393.9 / 370.1
     - 350
   * - clk_div2 insertion, max / mean (ps)
     - 511.3 / 478.8
     - 457.8 / 434.6
     - 420
   * - clk_div4 insertion, max / mean (ps)
     - 368.2 / 358.8
     - 330.2 / 327.8
     - 420
   * - skew clk_core to clk_div2 (ps)
     - +205.4
     - +76.8
     - 80
   * - skew clk_div2 to clk_core (ps)
     - -121.6
     - -79.9
     - 80
   * - skew clk_div2 to clk_div4 (ps)
     - -142.5
     - -109.8
     - 80
   * - skew clk_div4 to clk_div2 (ps)
     - +143.5
     - +111.0
     - 80
   * - skew within clk_core (ps)
     - +82.7
     - -40.5
     - 80
   * - hold buffers
     - about 12,800
     - 7,707
     -
   * - setup / hold WNS, flow (ps)
     - not on wires
     - +50.2 / +8.3
     - 0
   * - cells (own count, no fill or taps), SLVT share
     - 81,227, 5.5%
     - 76,218, 5.1%
     - 35%

The clk_core insertion rose by the port buffer on ``clk_core`` (34 ps, an
RVT BUFx4) and by the buffers that hold the west taps back to the east
ones. Clock pairs passed at both corners.

Sign-off, for the groups named above:

.. code-block:: text

   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 39 pins over; worst scan_in_gate_1/B 1.223 ns (at most 0.32)
         fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0] ...
   FAIL  slack        33 of 36 items passed
         fail hold/shift/SS: -0.34554 ns, mac_data[448] to u_datapath.u_ingress.in_data[448]/D;
              597 of 37000 endpoints miss
         fail hold/shift/FF: -0.24867 ns, 973 of 37000 endpoints miss

The slew failures are all on the ``scan_mode`` net, which repair passed
over because func holds it constant. The ``scan_out`` ports are constant in
func, so ``buffer_ports`` left them out. In shift the tester ports were timed
against the clock edge at the pin, 350 ps ahead of the registers, and
the divided trees there lose their divider, which left 36 ps of hold at
paths from clk_div2 and clk_div4 registers into clk_core ones. The reset
inputs no longer appear. Func slack passed at all three corners.

5 Not checked
=============

Routing, the decks, power, crossings and equivalence were not run on this
layout.
