==============================
Brecon-RXD integration notes
==============================

1 Block
=======

Brecon-RXD is a hard block, closed flat in ASAP7, that decapsulates the receive stream of one 400GbE port. The DPU
carries two copies, one per port. The outline is 2:1, about 274 um by 137 um, long from west to east. The figure is
fixed by the first synthesis and placement and is then given in the abstract. The data enters at the west edge from the
MAC and leaves at the east edge toward the host queues. The ports and registers are given in the Brecon-RXD interface
document.

2 Clocks
========

2.1 Clock relation
------------------

clk_core (941 ps) is taken from the chip spine at the northeast corner. The MAC that drives mac\_ and the receiver of
dec\_ must run on the same clk_core, since both interfaces are synchronous to it. clk_div2 and clk_div4 are made inside
the block by two divider registers, with rising edges on clk_core rising edges, and are not brought out except as clk_reg.

clk_reg is clk_div4 forwarded through a buffer to the north edge. The register requester must run on clk_reg as received
at the pin. The register port is timed at the pins against clk_reg, so the chip needs no balance between clk_reg and its
own clocks beyond the requester's own tree.

scan_clk (10 ns) is used in shift only. It drives all three trees through the block's clock muxes while scan_mode is
high.

2.2 Insertion and budgets
-------------------------

The table gives the clock figures that the chip timing must assume at the slow corner. Insertion is counted from the
clk_core port.

=================================  ==================================================================
item                               figure
=================================  ==================================================================
clk_core insertion                 at most 350 ps (planned 340 ps), mac\_ and dec\_ registers on early
                                   taps at about 265 ps
clk_div2 and clk_div4 insertion    at most 420 ps, equal to clk_core at crossing flops within 80 ps
setup uncertainty                  3% of each period
hold uncertainty                   10 ps
mac\_ input delay                  400 ps max, 40 ps min, to clk_core
dec\_ output delay                 470 ps max, 30 ps min, to clk_core
=================================  ==================================================================

The east receiver sees dec\_ data launched from registers on early taps, so its own clock should be balanced to the
early-tap figure, not to the main tap. The early-tap figures are confirmed by the first clock-tree run and are then given
in the Liberty view.

3 Resets and power-on
=====================

3.1 Inputs
----------

rst_core_n, rst_div2_n and rst_div4_n are asynchronous and active low. Each is synchronized inside by two clk_core
flops, so clk_core must run while any reset is asserted and released. Each input must be held low for at least 8
clk_core cycles. The inputs are timed to their synchronizers at one clk_core period and need no alignment to each other.

3.2 Power-on order
------------------

The following order must be used at power-on:

1. Start clk_core.
2. Assert all three reset inputs together for at least 8 clk_core cycles. The dividers are cleared only while all three
   are asserted.
3. Release the reset inputs in any order. Every domain stays in reset for 32 clk_core cycles after the first release.
4. Wait for STATUS[3] to read 0. The initialisation pass takes 256 clk_div2 cycles (about 482 ns) once all three domains
   are out of reset, and clears the flow cache, the undo records and the counters.
5. Write the tenant table and the meters, which the pass after power-on has cleared. Then write CONFIG and EXC_QUEUE if they
   differ from their reset values.
6. Clear STATUS[2:0] by writing 0x7.

Frames sent before the pass has ended leave with class 13.

3.3 Lone resets
---------------

Each reset input may be asserted alone at any time. The other domains keep running, and the clocks never stop. A lone
rst_core_n loses the frames in flight and clears the configuration in clk_core, so CONFIG and EXC_QUEUE must be written
again afterwards. A lone rst_div2_n gives class 13 until the pass has ended and keeps the tenant table and the meters. A
lone rst_div4_n discards the register accesses in flight. Each reset sets its STATUS bit and, with the reset value of
IRQ_MASK, raises reg_irq.

4 Register port
===============

The register port is a request and acknowledge port with a 16-bit byte address and 32-bit data, on clk_reg (3764 ps).
The requester's outputs (reg_req, reg_we, reg_addr, reg_wdata) must arrive within 1.5 ns of the clk_reg edge at the
pin and must not change before it (0 ns minimum). The block's outputs (reg_ack, reg_rdata, reg_irq) are valid 1.7 ns
before the next clk_reg edge at the pin and hold until the edge. reg_irq is a level.

5 Scan
======

The block has full scan in 16 chains, each within one clock tree. The table gives the scan ports and their use.

===========  ==============================================================================================
port         use
===========  ==============================================================================================
scan_mode    Static. 0 in functional mode. 1 in test, where scan_clk drives all three trees.
scan_en      1 while shifting. Also the test enable of every clock gate.
scan_in      16 chain inputs on the south edge, ignored while scan_mode is 0.
scan_out     16 chain outputs on the south edge, 0 while scan_mode is 0.
scan_clk     10 ns. The tester side of shift is timed at 4 ns each way.
===========  ==============================================================================================

The block is delivered with constraints for two modes. In func, scan_mode is 0 and scan_clk is not timed. In shift,
scan_mode and scan_en are 1 and only scan_clk is defined.

6 Pins
======

The pins are placed on the sides given in the table.

=======================================================  ===================================
pins                                                     side
=======================================================  ===================================
mac\_ (522 pins)                                         west
dec\_ (560 pins)                                         east
reg\_ and clk_reg                                        north, east half
clk_core, scan_clk, rst_core_n, rst_div2_n, rst_div4_n   northeast corner
scan_mode, scan_en                                       north, near the northeast corner
scan_in, scan_out                                        south
VDD, VSS                                                 M8 and M9 straps over the whole block
=======================================================  ===================================

Signal routing inside the block uses M1 to M7. The chip may route over the block on M8 and above only where it does not
touch the supply straps.

7 Power
=======

The supply pins are the M8 and M9 straps of the block's grid, which the chip grid joins from above. The block's static
IR drop is held to 3% per rail (18.9 mV at 0.63 V) from those straps to its cells. This is the block's share only, and
the chip grid's drop down to the straps adds to it, so the chip must budget its own share separately. The macro power
used for the block's check is 3 mW for each of the ten 64x64 register files and 1.5 mW for every other macro, 48 mW of
macros at WAYS = 4.

8 Hand-off views
================

The block is handed over with the views in the table. Figures that rest on the typical-only SRAM views are estimates and
are marked so.

=================  ========================================================================================
view               contents
=================  ========================================================================================
GDS                merged layout with the SRAM macros
LEF                abstract with pins, the outline, obstructions on M1 to M7 and the supply straps
Liberty            timing model of the ports at the slow and fast corners, in func
netlist            final Verilog netlist of brecon_rxd with scan stitched
SPEF               extracted parasitics of the routed block
SDC                constraints for func and for shift
clock-pair report  worst setup and hold slack for each clock pair and direction at both corners
=================  ========================================================================================

The Makefile builds every view from the routed database. Whether sign-off has passed is stated in the README.
