==============================
Brecon-RXD integration notes
==============================

1 Block
=======

Brecon-RXD is a hard block, closed flat in ASAP7 at 1.0625 GHz, that decapsulates the receive stream of one 400GbE
port. The chip carries two instances, one for each port. The data enters at the west edge from the MAC and leaves at the
east edge toward the host queues, 22 clk_core cycles later. The ports, their protocol and the registers are given in the
Brecon-RXD interface, and the design in the Brecon-RXD specification.

The table gives the outline and contents of the block as laid out in rel-1.4, the release 1.4 layout built from source
(section 14), with the figures of its sign-off (rel-1.4). Release 1.5 rebuilt the same layout (section 15).

=====================  ==================================================================================
item                   figure
=====================  ==================================================================================
outline                282.69 um by 143.37 um, 40,529 um2
core                   278.37 um by 139.05 um, 38,707 um2, 2.16 um inside the outline on every side
signal layers          M1 to M7
supply pins            VDD and VSS straps on M8 and M9
SRAM macros            20, at WAYS = 3, 10,627 um2
placed cells           70,370 of 12,511 um2, without fill, decap, taps and macros (section 10)
utilisation            60.3% of the core, by the placed cells, taps and macros
clocks                 clk_core (941 ps) in, clk_reg (3764 ps) out, scan_clk (10 ns) in for shift
=====================  ==================================================================================

2 Pins
======

2.1 Pin map
-----------

Every signal pin is a shape of 24 nm by 84 nm on the outline, on M4 on the west and east edges and on M5 on the north
and south edges. The table gives each group of pins with its edge, layer, count and span, measured from the southwest
corner of the outline. Release 1.4 keeps the outline and every pin of release 1.3 exactly (section 14). Release 1.3 kept
each group on its edge and layer, but its outline is 0.054 um narrower and 0.27 um lower than release 1.2's and most
pins moved along their edge (section 13).

===============================  ======  ======  =====  ==============================================
pins                             edge    layer   count  span
===============================  ======  ======  =====  ==============================================
mac\_, every port                west    M4      522    y 67.1 to 132.0 um
dec\_, every port                east    M4      560    y 64.1 to 141.5 um
reg\_, every port, and clk_reg   north   M5      85     x 141.4 to 159.0 um, clk_reg at 152.7 um
clock, resets and scan control   north   M5      7      x 270.7 to 271.3 um
scan_out                         south   M5      16     x 173.6 to 175.4 um
scan_in                          south   M5      16     x 1.1 to 281.6 um
VDD, VSS                         top     M8, M9  2      straps over the core (section 7.1)
===============================  ======  ======  =====  ==============================================

The seven pins at the northeast corner lie from west to east in the order clk_core, rst_core_n, rst_div2_n,
rst_div4_n, scan_clk, scan_en and scan_mode. The pins on each edge are counted in the table.

=======  ===========
edge     signal pins
=======  ===========
west     522
east     560
north    92
south    32
total    1,206
=======  ===========

2.2 Drive and load
------------------

Both modes time every input as driven by a BUFx4_ASAP7_75t_R and every output into 10 fF. Every switching port has a
buffer of its own inside the block next to the pin. The chip should place its driver or receiver close to each pin, so
that the wire it adds stays small against those figures.

3 Clocks
========

3.1 Clock entry
---------------

clk_core (941 ps) enters on the north edge, 12 um from the northeast corner. Inside, a strong buffer and the clk_core
scan clock mux drive a trunk on M6 and M7 to the crossing band and an H-tree with four taps. Two divider registers
beside the muxes make clk_div2 and clk_div4, with rising edges on clk_core rising edges, and each divided clock runs on
a trunk of its own to the middle of its registers. The divided clocks leave the block only as clk_reg. scan_clk (10 ns)
enters beside clk_core and drives all three trees through the muxes while scan_mode is high.

The MAC that drives mac\_ and the receiver of dec\_ must run on the same clk_core as the block, since both interfaces
are synchronous to it. The two instances exchange no signal, so the clk_core of one instance needs no balance with that
of the other.

3.2 Insertion and skew
----------------------

The block's constraints count the mac\_ input delays and the dec\_ output delays from the mean clk_core arrival at the
registers on port paths, as the sign-off does. The chip must therefore deliver clk_core to the launching registers of
the MAC and to the capturing registers of the receiver as late as that mean arrival, counted from the block's clk_core
pin, at every corner. Any difference comes out of the 400 ps input and 470 ps output budgets of the Brecon-RXD
interface, section 1.2.

The table gives the insertion of each clock at the slow corner, from the clk_core pin (scan_clk from its own pin). The
latest and average figures come from the project's own clock check on extracted wires (rel-1.4); since release 1.3 the
SRAM clock pins count among the sinks of their clock. The mean arrival and the spread of the registers on port paths
about it come from the sign-off's clocks check (rel-1.4).

================  ==========  ==========  ==========  ============  =============  ==========
clock             latest      average     limit       mean arrival  port spread    limit
================  ==========  ==========  ==========  ============  =============  ==========
clk_core          337.6 ps    311.2 ps    350 ps      308.6 ps      26.9 ps        47.1 ps
clk_div2          395.6 ps    360.4 ps    420 ps      340.8 ps      no port
clk_div4          335.8 ps    329.3 ps    420 ps      312.9 ps      2.3 ps         188.2 ps
scan_clk, shift                                       330.1 ps      57.3 ps        500 ps
================  ==========  ==========  ==========  ============  =============  ==========

The mean arrivals at the other corners are given in the table (rel-1.4).

================  ==========  ==========  ==========
clock             slow        typical     fast
================  ==========  ==========  ==========
clk_core          308.6 ps    245.9 ps    213.5 ps
clk_div2          340.8 ps    263.0 ps    222.4 ps
clk_div4          312.9 ps    241.6 ps    204.3 ps
scan_clk, shift   330.1 ps    256.0 ps    216.3 ps
================  ==========  ==========  ==========

Skew between registers that exchange data, within and between the three clocks, is at most 72.4 ps against the limit of
80 ps (own clock check, rel-1.4), after the skew stage of the layout flow (Brecon-RXD specification, section 14.2). The
SRAM clock pins lead the flops of their clock by 32.5 to 68.9 ps (estimate) on purpose, within their window of 25 to
75 ps, and are left out of the skew. All of this lies inside the block, and the chip needs no budget for it. The clock
slew at the 18,503 register clock pins is at most 38.7 ps at the typical corner against the limit of 60 ps (rel-1.4).

The SRAM leads, here and in section 16.3, are estimates. The views of fakeram_256x128, fakeram_256x64,
fakeregfile_128x64 and fakeregfile_64x64 are characterised at tt_1.0_25.0 only, and synthesis and the layout flow read
the same view at the slow and at the fast corner, which the constraints derate by 10% each way. The lead window is set
about the typical view's hold requirement. The setup and hold slacks of paths at the macros rest on the same views.

No clock limit is missed on rel-1.4. The clk_core insertion lies 12.4 ps under its limit (24.5 ps in rel-1.3), and
the mean arrivals moved by up to 8.8 ps from release 1.3 (clk_div2 349.6 ps to 340.8 ps at the slow corner), which
changes the port timing of the model (section 9).

3.3 Forwarded clk_reg
---------------------

clk_reg is taken from a leaf of the clk_div4 tree through the block's forwarding buffer, the port buffer and three delay
buffers to the north edge (rel-1.4, as in release 1.2). The delay buffers hold it back in shift, where clk_reg carries scan_clk and must
leave after the registers that it times. The register port is timed at the pins against clk_reg (section 5), so the
requester runs on clk_reg as received at the pin and needs no balance with clk_core. clk_reg is timed into 10 fF like
every output, and the chip must buffer it right at the pin for a larger load.

Where the chip relates clk_reg to its own clocks, it takes the insertion from the clk_core pin to the clk_reg pin from
the timing model, which carries it as an arc from clk_core to clk_reg. The table gives each arc, early to late, of the
hand-off model of rel-1.4 and of flat timing of its layout, from the hand-off read-back (section 9.2).

=======  =======  ===================  ===================  ==========
corner   edge     model                flat timing          run
=======  =======  ===================  ===================  ==========
slow     rise     398.1 to 456.7 ps    398.0 to 457.9 ps    rel-1.4
slow     fall     422.2 to 487.0 ps    422.1 to 488.1 ps    rel-1.4
fast     rise     246.2 to 280.8 ps    246.2 to 281.2 ps    rel-1.4
fast     fall     252.6 to 290.7 ps    252.5 to 291.1 ps    rel-1.4
=======  =======  ===================  ===================  ==========

4 Resets and power-on
=====================

4.1 Inputs
----------

rst_core_n, rst_div2_n and rst_div4_n are asynchronous and active low. Each is synchronized into clk_core by two flops,
for the power-on detection and the clk_core reset, so clk_core must run while any reset is asserted and released.
rst_div2_n and rst_div4_n are also synchronized by two flops of their own clock (clk_div2, clk_div4) and registered once
more there. Power-on holds every domain in reset from the third clk_core edge after the inputs fall, through each
domain's own reset flop. The dividers stop during power-on once both divided domains are in reset, and restart when it
ends, so the first divided edge after power-on is a reset edge. Each input must be held low for at least 8 clk_core cycles. The inputs are timed to their
synchronizers at one clk_core period and need no alignment to each other.

A domain enters reset at the third edge of its own clock after its input falls (clk_reg for clk_div4). It leaves reset 10
clk_core cycles after rst_core_n rises, at the sixth clk_div2 edge after rst_div2_n rises and at the fourth clk_reg edge
after rst_div4_n rises.

4.2 Power-on order
------------------

The following order must be used at power-on:

1. Start clk_core.
2. Assert all three reset inputs together for at least 8 clk_core cycles. The dividers stop only while all three are
   asserted, once both divided domains are in reset.
3. Release the reset inputs in any order. Every domain stays in reset for 32 clk_core cycles after the first release.
4. Wait for STATUS[3] to read 0. The initialisation pass takes 256 clk_div2 cycles (about 482 ns) once all three domains
   are out of reset, and clears the flow cache, the undo records and the counters.
5. Write the tenant table and the meters, which the pass after power-on has cleared. Then write CONFIG and EXC_QUEUE if
   they differ from their reset values.
6. Clear STATUS[2:0] by writing 0x7.

Frames that send a lookup request before the pass has ended leave with class 13, and other frames keep their class.
The two instances have resets of their own and may be brought up together or apart.

4.3 Lone resets
---------------

Each reset input may be asserted alone at any time. The other domains keep running, and the clocks never stop. A lone
rst_core_n loses the frames in flight and clears the configuration in clk_core, so CONFIG and EXC_QUEUE must be written
again afterwards. A lone rst_div2_n gives class 13 to the frames that send a lookup request until the pass has ended,
empties the learn queue and keeps the tenant table and the meters. A lone rst_div4_n discards the register accesses in
flight. Each reset sets its STATUS bit and, with the reset value of IRQ_MASK, raises reg_irq.

5 Register port
===============

The register port is a request and acknowledge port with a 16-bit byte address and 32-bit data, on clk_reg (3764 ps).
The requester's outputs (reg_req, reg_we, reg_addr, reg_wdata) must arrive within 1.5 ns of the clk_reg edge at the
pin and must not change before it (0 ns minimum). The block's outputs (reg_ack, reg_rdata, reg_irq) are valid 1.7 ns
before the next clk_reg edge at the pin and hold until the edge. reg_irq is a level.

6 Scan
======

The block has full scan in 16 chains, each within one clock tree, stitched by location after the first global
placement. Chain n runs from scan_in[n] to scan_out[n], and both ends are gated by scan_mode. The table gives the scan
ports and their use.

===========  ==============================================================================================
port         use
===========  ==============================================================================================
scan_mode    Static. 0 in functional mode. 1 in test, where scan_clk drives all three trees.
scan_en      1 while shifting. Also the test enable of every clock gate. Hold it steady for at least 1 ns
             before a capture edge: it reaches its last pin 778 ps after the port at the slow corner
             (tree step, rel-1.4).
scan_in      16 chain inputs on the south edge, ignored while scan_mode is 0.
scan_out     16 chain outputs on the south edge, 0 while scan_mode is 0.
scan_clk     10 ns. The tester side of shift is timed at 4 ns each way.
===========  ==============================================================================================

The tester's 4 ns count from the mean scan_clk arrival at the registers, 330.1 ps at the slow corner (rel-1.4). The
table gives the chains of rel-1.4, from the stitch lines of its placement log; they have the lengths of release 1.2's.

=========  ==========  ===============
chains     tree        flops each
=========  ==========  ===============
0 to 8     clk_core    1,168
9          clk_core    1,160
10 to 13   clk_div2    1,257
14         clk_div2    1,256
15         clk_div4    545
=========  ==========  ===============

The 16 chains hold 18,501 flops, and a load of the longest takes 1,257 scan_clk cycles (12.6 us). The project's scan
shift check passed on all 16 chains of rel-1.4, each with the length of the table, in a run of 1,513 scan_clk cycles.
The two instances may share scan_clk, scan_mode and scan_en. Their chains are separate, and the chip may run them as 32
chains or join them in pairs.

The block is delivered with constraints for two modes. In func, scan_mode is 0 and scan_clk is not timed. In shift,
scan_mode and scan_en are 1 and only scan_clk is defined.

7 Supply and power
==================

7.1 Supply pins
---------------

The supply pins are the M8 and M9 straps of the block's grid, which the chip's own M8 and M9 straps join by overlap
(section 8.3). Below them, the grid runs from M1 and M2 rails through M5 and M6 straps at 4.32 um to an M7, M8 and M9
mesh at 10.8 um, and the macros join it through M5 straps over their M4 pins. The table gives the straps of rel-1.3
and rel-1.4, which are equal, measured from the southwest corner of the outline to the lower or left edge of the first
strap. They lie where release 1.2's did, in the same number; only their ends follow the smaller core of release 1.3.

=====  =====  ==========  =======  ========  ============  ======  ======================
net    layer  direction   width    pitch     first strap   straps  extent
=====  =====  ==========  =======  ========  ============  ======  ======================
VSS    M9     vertical    1.6 um   10.8 um   x 6.76 um     26      y 2.15 to 141.22 um
VDD    M9     vertical    1.6 um   10.8 um   x 9.96 um     25      y 2.15 to 141.22 um
VSS    M8     horizontal  1.6 um   10.8 um   y 4.06 um     13      x 2.16 to 280.53 um
VDD    M8     horizontal  1.6 um   10.8 um   y 7.26 um     13      x 2.16 to 280.53 um
=====  =====  ==========  =======  ========  ============  ======  ======================

7.2 Static drop
---------------

The block is held to a static drop of 3% of the supply on each rail, from its M9 straps to its cells (Brecon-RXD
specification, section 17). This is the block's share of the chip's budget only. The sign-off of rel-1.4 measured the
drops in the table, with every M9 strap taken as an ideal source and the power of section 7.3.

=====  =======  ==============  ===================================================================
net    drop     share of 0.7 V  worst point
=====  =======  ==============  ===================================================================
VDD    6.1 mV   0.88%           clk_core leaf buffer clkbuf_leaf_66_clk_core_tap_0_1, at (94.8, 119.6) um
VSS    6.1 mV   0.86%           clk_core leaf buffer clkbuf_leaf_66_clk_core_tap_0_1, at (94.8, 119.3) um
=====  =======  ==============  ===================================================================

The chip's own drop from its bumps to the straps of each instance adds to this. The chip budgets against the block's 3%
share, not against the lower figure measured, so a chip held to 5% (the sign-off's default bar for a design) may add at
most 2% at the straps.

7.3 Power
---------

The sign-off's power check takes its activity from the testbench's workload run (test=workload), simulated without cell
delays on the final netlist with clk_core at 941 ps. That run annotated every one of the 298,688 pins of rel-1.4. It
loads the tenant table and a metered tenant, sets up 36 flows and then sends two bursts of 300 minimum frames back to
back, one lookup every two cycles, above the input envelope, with new flows among them. Power is averaged over the whole
run of 15.9 us at the typical corner, warm-up and drains included, so it lies below the power of the bursts alone. The
SRAM power is taken from their Liberty views and the configuration's figures (3 mW for each of the ten 64x64 register
files and 1.5 mW for every other macro), so the macro figure is an estimate. Glitch power is not counted. The table
gives the power of rel-1.4 by group at the typical corner, beside release 1.3's (rel-1.3) and release 1.2's (lr-1.2,
equal to so_rel12).

================  ===========  ===========  ===========
group             rel-1.2      rel-1.3      rel-1.4
================  ===========  ===========  ===========
SRAM macros       120.6 mW     52.8 mW      52.8 mW
sequential        10.2 mW      9.6 mW       9.6 mW
clock             8.6 mW       8.7 mW       8.1 mW
combinational     1.2 mW       1.1 mW       1.1 mW
total             140.5 mW     72.3 mW      71.7 mW
================  ===========  ===========  ===========

Leakage is 2.74 mW of the total. The SRAM clock gates take the edges at which a macro is not accessed off its clock
pins (section 13). Over the two bursts of the workload alone, at line rate, the block draws 149.965 mW (150.674 mW in
release 1.3 and 164.0 mW in release 1.2; record rel-1.4, section 7), which is the figure for a port that is kept busy.
On the workload each instance draws about 102 mA at 0.7 V, and the two instances take about 143 mW together; at line
rate about 214 mA and 300 mW.

8 Two instances
===============

8.1 Orientation
---------------

The two instances are identical. They are one master, brecon_rxd, with one set of views (section 9), placed twice. Both
are placed in R0, so that the mac\_ pins face west toward the MACs and the dec\_ pins east toward the host queues. Both
must have the same orientation, because a flip reverses the order of VDD and VSS within each 10.8 um pitch on the
flipped layer, and one chip grid could then not meet both. A rotation would turn the M9 straps across the chip's.

8.2 Spacing and halo
--------------------

The block keeps 2.16 um between its core and its outline on every side, and its abstract blocks M1 to M7 over the whole
outline. Chip cells may therefore be placed right up to the outline with no further halo. Every edge has pins, which the
chip reaches on M4 from the west and east and on M5 from the north and south, so the chip must leave routing room in
front of each edge.

The instances are stacked north to south with the same x origin. Side by side, the dec\_ pins of one would face the
mac\_ pins of the other, which belong to another port. The table gives what each edge faces.

=======  ==========================================  ==========================================
edge     lower instance                              upper instance
=======  ==========================================  ==========================================
north    channel: register port, clock entry,        outside: register port, clock entry,
         resets and scan control (92 pins)           resets and scan control
south    outside: scan_in and scan_out               channel: scan_in and scan_out (32 pins)
west     mac\_, toward the MAC of its port           mac\_, toward the MAC of its port
east     dec\_, toward the host queues               dec\_, toward the host queues
=======  ==========================================  ==========================================

The channel carries the 124 nets of its two edges toward its ends. At half use of the M4 and M6 tracks (pitch 48 nm and
64 nm, 18.2 tracks per um together) they need 6.8 um. The channel is therefore 7.83 um wide, the least that puts the two
origins 151.2 um apart, which is 14 times the strap pitch of section 8.3 (7.56 um for release 1.2's outline, 0.27 um
taller).

8.3 Power grid alignment
------------------------

The chip joins each instance by drawing its own M8 and M9 straps of the same net, width and pitch over the block's. With
the instance's origin at (X, Y), the chip's M9 straps therefore lie at X + 6.76 um (VSS) and X + 9.96 um (VDD), and its
M8 straps at Y + 4.06 um (VSS) and Y + 7.26 um (VDD), each plus multiples of 10.8 um. Two instances in R0 whose origins
differ by multiples of 10.8 um in x and y meet one chip grid. The chip may route signals over the block on M8 and M9
only in the 6.0 um between strap pairs, never across the straps.

9 Hand-off views
================

9.1 Views
---------

``make handoff`` builds the views from the routed database, with a manifest that gives the size and SHA-256 checksum of
each. The table gives the views.

=================  ====================================  ===========================================================
view               file                                  contents
=================  ====================================  ===========================================================
GDS                brecon_rxd.gds                        merged layout with the SRAM macros
abstract           brecon_rxd.lef                        outline, pins on their edge and layer, VDD and VSS straps on
                                                         M8 and M9, one obstruction over the outline on each of M1
                                                         to M7
netlist            brecon_rxd.v                          final netlist with scan stitched, without fill, decap and
                                                         taps (ties kept)
netlist for LVS    brecon_rxd_lvs.v                      the same with every physical cell and the supply
                                                         connections
constraints        brecon_rxd_func.sdc,                  each mode's constraints at the ports, with the divided
                   brecon_rxd_shift.sdc                  clocks inside left out and clk_reg taken back to clk_core
timing model       brecon_rxd_slow.lib,                  the ports in func at each corner, with the arc from
                   brecon_rxd_fast.lib                   clk_core to clk_reg added and the block's 5% derates on
                                                         every clock-to-output arc
parasitics         brecon_rxd_slow.spef,                 extraction of the routed block at each corner
                   brecon_rxd_fast.spef
manifest           manifest.txt                          size and checksum of each view
=================  ====================================  ===========================================================

The table gives the size of each view of rel-1.4 and the first 16 digits of its SHA-256 checksum, taken from the views
that ``make signoff`` wrote on the release build. The constraints equal release 1.2's and 1.3's, and the abstract
equals release 1.3's byte for byte.

======================  ===========  =================================================
file                    bytes        SHA-256, first 16
======================  ===========  =================================================
brecon_rxd.gds          119,497,960  763518425022d49a
brecon_rxd.lef              191,440  211aebafab78777c
brecon_rxd.v             10,562,891  616b586cc8db797b
brecon_rxd_lvs.v         19,656,730  f6094d840c337c0c
brecon_rxd_func.sdc         350,872  be90ceaf08024975
brecon_rxd_shift.sdc        357,833  5178f406f229a890
brecon_rxd_slow.lib       3,258,500  07129606a5c407ef
brecon_rxd_fast.lib       3,151,182  0815736449620db9
brecon_rxd_slow.spef    123,265,170  257c17b51d1f4590
brecon_rxd_fast.spef    123,265,458  bae3a9a3b091dddb
======================  ===========  =================================================

The port constraints count the port delays from the clk_core pin, so with the timing model the chip times mac\_ and
dec\_ from its clk_core at the block's pin, and the block's insertion lies inside the arcs.

9.2 Checks
----------

``make check-handoff`` reads every view back. The timing model and the abstract are read into the open timer as two
instances of one master (rx0 and rx1, sharing clk_core and scan_clk), and each port's figures are compared with flat
timing of the final layout with the hand-off parasitics at the same corner. The table gives the check of each view.

=================  ================================================================================================
view               check
=================  ================================================================================================
abstract           every port on its edge and layer, VDD and VSS on M8 and M9 alone, obstructions over the outline
                   on M1 to M7
timing model       every port present, and in both instances each input's setup and hold requirement, each output's
                   clock-to-output (late and early) and the clk_reg insertion within 5 ps of flat timing
parasitics         read by flat timing, the reference of the comparison
netlist            read and linked with as many instances as the layout less fill, decap and taps, func
                   constraints read on it
netlist for LVS    read and linked with as many instances as the layout, shift constraints read on it
constraints        func defines clk_core and clk_reg, shift defines scan_clk
GDS                top cell brecon_rxd, extent within the outline
=================  ================================================================================================

The tolerance of 5 ps is half the 10 ps hold uncertainty of the constraints, so an error within it leaves the chip at
least half that margin. ``make check-handoff-case`` shows that the comparison fails on a copy of the slow model without
the setup arc of mac_sop. DRC and LVS of the layout are the sign-off's own checks, which passed on rel-1.4.

9.3 Model against flat timing
-----------------------------

The table gives the largest difference between the model and flat timing for each figure, over both instances and
every port of the group, from the hand-off read-back of rel-1.4.

=========================================  =====  =================  =================
figure                                     ports  slow               fast
=========================================  =====  =================  =================
mac\_ setup requirement                    522    0.1 ps             0.1 ps
mac\_ hold requirement                     522    0.9 ps             0.2 ps
dec\_ clock-to-output, late                560    0.8 ps             0.2 ps
dec\_ clock-to-output, early               560    0.4 ps             0.2 ps
reg\_ input setup requirement              50     0.1 ps             0.1 ps
reg\_ input hold requirement               50     1.3 ps             0.4 ps
reg\_ clock-to-output, late                34     1.3 ps             0.2 ps
reg\_ clock-to-output, early               34     0.5 ps             0.2 ps
rst_*_n setup requirement                  3      0.0 ps             0.1 ps
clk_reg insertion, rise, late and early    1      1.2 ps             0.4 ps
clk_reg insertion, fall, late and early    1      1.1 ps             0.4 ps
=========================================  =====  =================  =================

The read-back passed on every arc of rel-1.4. The largest difference is 1.3 ps, on the reg\_ input hold requirement
and the late reg\_ clock-to-output at the slow corner, against the tolerance of 5 ps. mac_sop, whose setup arc failed
the read-back of rel-1.0 by 7.0 ps, has a setup requirement of 58.3 ps in the model and 58.2 ps in flat timing at the
slow corner, and of -14.6 and -14.5 ps at the fast corner (67.2, 67.4, -16.6 and -16.5 ps in rel-1.3). Every other view
passed its check (rel-1.4).

10 Size
=======

``make cell-classes`` counts the placed cells of a database by class. The clock tree is found by tracing from the clock
pins through buffers, muxes and the clock pins of gates up to the register and SRAM clock pins, the planned scan_en tree
by the names that placement gives it, and the hold buffers by the names that hold repair and the ECO give them. The
total equals the sign-off's placed-cell count, which leaves out fill, decap, taps and macros (70,370 on rel-1.4 in
both). The table gives the classes of rel-1.2, rel-1.3 and rel-1.4; those of rel-1.0 and rel-1.1 are in the
Brecon-RXD specification, section 18.2.

===============  =======  =======  =======  =====================================================================
class            rel-1.2  rel-1.3  rel-1.4  contents in rel-1.4
===============  =======  =======  =======  =====================================================================
logic            40,311   40,217   39,876   cells of synthesis, with the clock gates (the 32 SRAM gates and the
                                            register gates of release 1.3 among them), muxes and dividers
scan             18,571   18,571   18,571   18,501 scan flops, the scan gates and the scan_mode and scan port
                                            buffers
clock tree       1,669    1,877    1,723    buffers and inverters on clock nets (546, with the 20 SRAM feed
                                            buffers and the skew buffer) and gate copies (1,177)
planned trees    0        0        329      the scan_en tree: 277 leaves, 41 upper buffers and 11 repeaters
hold             4,794    4,243    4,128    buffers of hold repair after placement, the tree and routing, and of
                                            the layout flow's ECO
port buffers     1,147    1,145    1,162    buffers at the data and reset ports
repair           6,497    4,689    4,496    setup repair 2,398 (41 buffers, 21 inverters, 2,336 rebuilt cells),
                                            slew and load buffers 2,091, and 7 others
tie              85       85       85       tie cells, one for each group of up to 16 neighbouring constant macro
                                            pins (54) and 31 at the pins of cells
total            73,074   70,827   70,370   placed cells, as the sign-off counts them
taps             6,438    6,428    6,428    not counted
fill and decap   103,886  99,872   99,588   not counted
macros           20       20       20       not counted
===============  =======  =======  =======  =====================================================================

The block of rel-1.7 places 70,244 cells: logic 40,841, scan 18,588, clock tree 1,817, planned trees 328, hold
3,802, port buffers 1,112, repair 3,671 (1,832 of them setup repair) and ties 85 (record rel-1.7, section 4).

Release 1.4 meets the goal of 70,500 placed cells that release 1.3 missed by 327. scan_en, which repair had given 981
cells in rel-1.3, takes 329 in its planned tree, and the gate copies fell by 85 (Brecon-RXD README, release 1.4).

The flow's hold count by step (``make hold-count``) finds 4,131 hold buffers in rel-1.4 (4,246 in rel-1.3). The steps
timed in func added 3,125 of them (50 after placement, 74 after the tree, 2,910 in hold repair, 64 after routing and 27
in the ECO), and the steps timed in shift added 1,006 (935 in hold repair and 15 in the ECO at the fast corner, 56 in
hold repair at the slow corner). Three of the shift buffers are the delay buffers ahead of clk_reg, which drive a clock
and count in the clock tree here, so the hold class holds three buffers fewer.

11 Release 1.1 base
===================

This section belongs to the release 1.2 build (commit 5e79d84); release 1.3 is built from source and uses it no more.
Release 1.2 is an ECO on the release 1.1 layout, which make rebuilds from the release 1.1 build commit (364ddd7). Before
the ECO starts, ``make signoff`` compares the rebuilt final DEF and netlist with the SHA-256 checksums below, taken from
rel-1.1, and stops when either differs. The GDS is not compared, since the GDS writer puts the time of writing into it.

==================  ================================================================
file                SHA-256
==================  ================================================================
final.def           e8f04607727040cf9805577cdc7c95e10a381dffda069ffbdb7e440215a25ccb
final.v             ba3db1f436010aa2225b86f27d09768d248930edef9c41c5101ed3f7d0ddb471
==================  ================================================================

12 Release 1.2
==============

Release 1.2 changes one function. A frame that the port rules make Geneve, whose Geneve header has the O bit (0x80 of
its second byte) or the C bit (0x40 of that byte) set, is class 9: it leaves unchanged with ``dec_queue`` = EXC_QUEUE,
sends no lookup request, makes no table update and counts where other class 9 frames count (Brecon-RXD interface,
section 3.1, and Brecon-RXD specification, section 4.1). "Geneve: Generic Network Virtualization Encapsulation" (IETF),
section 3.4, bars a tunnel endpoint from forwarding the payload of a control packet, and one that does not parse the
options from forwarding a packet with critical options; the block parses none, so the host that reads EXC_QUEUE drops
such frames or parses their options. Latency, lookup rate, the other classes, the ports and the registers are those of
release 1.1. ID reads 0x52584431 in both releases, so software cannot tell them apart at the register port (Brecon-RXD
design review, section 3, RV-13).

Release 1.2 is an ECO on the rel-1.1 layout. The ports, pins and pin order, the outline, the grid, the clock tree with
the wiring of every clock net, and the place of every cell of rel-1.1 except the 34 gates that the ECO removed and the
fill around its 37 new cells are those of rel-1.1 (the sign-off's frozen check and the own clock wiring check, rel-1.2).
The pin map, supply pins and the two instances' placement (sections 2, 7.1 and 8) therefore stand as they are. The
netlist, GDS, parasitics and timing models changed, so the chip takes every view of section 9 anew.

13 Release 1.3
==============

Release 1.3 keeps release 1.2's function cycle for cycle: the ports, their protocol and timing budgets, the registers
and ID (0x52584431) are those of release 1.2, so software cannot tell the two apart at the register port. It is a new
layout built from source, and the chip takes every view of section 9 anew. For the chip:

- The outline follows the synthesis at 53 % and is 282.69 um by 143.37 um, 0.054 um narrower and 0.27 um lower than
  release 1.2's. Each pin group stays on its edge and layer, in the order of section 2.1, but most pins moved along
  their edge (by about 9 um at the median). The supply straps lie where they did (section 7.1). Two stacked instances
  keep their origins 151.2 um apart, with a channel of 7.83 um (section 8.2).
- Every SRAM clock pin has a clock gate of its own, enabled by the macro's access enable, with scan_en on its test
  enable (Brecon-RXD specification, section 15). In shift, scan_en opens every gate, so scan and the macro's clock in
  test are as in release 1.2. The gates sit inside the block; the chip sees them only in the lower power of section
  7.3 and in the clock figures of section 3.2, where the SRAM pins now count in the insertion.
- The workload power fell from 140.5 mW to 72.3 mW, and the line-rate power from 164.0 mW to 150.674 mW (record
  rel-1.3, section 7), so two instances draw about 145 mW on the workload.
- The proof of the final netlist by the equivalence tool gave no answer (record rel-1.3, section 9); the sign-off's
  equiv and rtl checks passed on it.

14 Release 1.4
==============

Release 1.4 keeps release 1.3's function cycle for cycle, and its abstract exactly. The RTL, the ports, their protocol
and timing budgets, the registers and ID are release 1.3's. For the chip:

- The outline, the core, every signal pin and the supply straps are rel-1.3's, read from a table of its final layout,
  and the abstract LEF and both port constraint files are equal byte for byte (section 9.1). A chip that placed
  release 1.3 places release 1.4 unchanged, with the same channel and origins (section 8).
- The timing model, the netlists, the parasitics and the GDS are new (section 9.1). The mean clock arrivals moved by
  up to 8.8 ps (section 3.2) and the clk_reg insertion by up to 2.3 ps (section 3.3).
- scan_en is buffered inside the block by a tree of its own. The tester must hold scan_en steady for at least 1 ns
  before a capture edge (section 6).
- The workload power fell from 72.3 mW to 71.7 mW and the line-rate power is 149.965 mW (section 7.3). The static
  drop rose from 0.77 % to 0.88 % of the supply, within the block's 3 % (section 7.2).
- The proof of the final netlist by the equivalence tool gave no answer on rel-1.4, as on rel-1.3; the sign-off's
  equiv and rtl checks passed on it.

15 Release 1.5
==============

Release 1.5 changes the testbench alone. The RTL, the constraints and the layout are release 1.4's, and run rel-1.5
rebuilt every layout stage with release 1.4's checksums. For the chip, nothing changes: the abstract LEF, both port
constraint files, the netlists, the timing models and the parasitics of rel-1.5 equal rel-1.4's byte for byte, and the
GDS differs only in its date stamps. A chip that holds release 1.4 holds release 1.5 unchanged.

16 Four-way derivative
======================

16.1 What differs for the chip
------------------------------

Release 1.6 adds brecon_rxd_w4, the block at WAYS = 4, with a fourth flow-cache way and its counter SRAM, built from
the same RTL and signed off at the same targets (Brecon-RXD specification, section 20). It has the block's ports,
protocol, registers, clocks, modes, constraints and latency, and reads 4 from the WAYS register. The outline is larger,
so every pin, strap and figure of the layout differs from the block's. The figures below are those of rel-1.7.

The derivative's views carry the cell name brecon_rxd, as the block's do. The two view sets are alternatives: a chip
takes one of them, and the two are never placed in one chip database, where one cell name would stand for two
layouts. The checksums of section 16.6 tell the sets apart.

=====================  ===========================================  ===========================================
item                   block (rel-1.7)                              derivative (rel-1.7)
=====================  ===========================================  ===========================================
outline                282.69 um by 143.37 um, 40,529 um2           297.00 um by 150.66 um, 44,746 um2
core                   278.37 um by 139.05 um, 2.16 um inside       292.68 um by 146.34 um, 2.16 um inside
SRAM macros            20, 10,627 um2                               22, 12,734 um2
placed cells           70,244 of 12,485 um2                         71,566 of 12,551 um2
workload power         72.3 mW                                      74.4 mW
line-rate power        150.5 mW                                     155.3 mW
leakage                2.75 mW                                      3.03 mW
static drop, worst     0.75% (VSS)                                  0.73% (VDD)
=====================  ===========================================  ===========================================

16.2 Pins
---------

Every signal pin keeps the block's shape, layer and edge, and its order along that edge, at the same share of the
longer edge, on the nearest track of its phase. The table gives each group with its span, measured from the southwest
corner of the derivative's outline.

===============================  ======  ======  =====  ==============================================
pins                             edge    layer   count  span
===============================  ======  ======  =====  ==============================================
mac\_, every port                west    M4      522    y 70.5 to 138.7 um
dec\_, every port                east    M4      560    y 67.4 to 148.7 um
reg\_, every port, and clk_reg   north   M5      85     x 148.6 to 167.1 um, clk_reg at 160.5 um
clock, resets and scan control   north   M5      7      x 284.5 to 285.0 um
scan_out                         south   M5      16     x 182.4 to 184.3 um
scan_in                          south   M5      16     x 1.1 to 295.8 um
VDD, VSS                         top     M8, M9  2      straps over the core (section 16.4)
===============================  ======  ======  =====  ==============================================

The seven corner pins keep the block's order. The derivative's outline and pins are kept in
``flow/brecon_rxd_w4.abstract.tsv``, and its abstract check holds every layout of the derivative to it.

16.3 Clocks
-----------

clk_core enters at the northeast corner, as in the block. The derivative's insertion, with the SRAM clock pins among
the sinks, is 327.1 ps for clk_core, 381.7 ps for clk_div2 and 328.1 ps for clk_div4 (limits 350, 420 and 420 ps), the
SRAM clock pins lead their flops by 40.4 to 68.0 ps (window 25 to 75 ps, estimate, section 3.2), and the worst skew at
crossing flops is 65.0 ps (limit 80 ps), from the own clock check of rel-1.7. The port constraints and the clk_reg
forwarding are the block's.

16.4 Supply and power
---------------------

The grid has the block's layers, widths and pitches over the derivative's core. The table gives its M8 and M9 straps,
the supply pins, measured from the southwest corner of the outline to the lower or left edge of the first strap. The
first straps lie where the block's do.

=====  =====  ==========  =======  ========  ============  ======  ======================
net    layer  direction   width    pitch     first strap   straps  extent
=====  =====  ==========  =======  ========  ============  ======  ======================
VSS    M9     vertical    1.6 um   10.8 um   x 6.76 um     27      y 2.15 to 148.51 um
VDD    M9     vertical    1.6 um   10.8 um   x 9.96 um     27      y 2.15 to 149.26 um
VSS    M8     horizontal  1.6 um   10.8 um   y 4.06 um     14      x 2.16 to 294.84 um
VDD    M8     horizontal  1.6 um   10.8 um   y 7.26 um     14      x 2.16 to 294.84 um
=====  =====  ==========  =======  ========  ============  ======  ======================

The static drop of rel-1.7 is 5.1 mV (0.73%) on VDD and 5.0 mV (0.71%) on VSS, worst on VDD at the supply pins of the
latency-buffer macro u_datapath.g_buffer[5] at (172.1, 134.4) um, against the block's share of 3%. The workload power
is 74.4 mW, with 55.4 mW in the SRAM macros and 3.03 mW of leakage, and the line-rate power over the two bursts of
section 7.3 is 155.267 mW (rel-1.7). The derivative's workload run lasts 20,275 clk_core cycles against the block's
16,915, since its end-of-run comparisons read a fourth way over the register port, and the low activity of that tail
lowers its whole-run average; the line-rate figure compares the two at the same bursts.

16.5 Hand-off views
-------------------

``make handoff CONFIG=brecon_rxd_w4`` builds the derivative's views, and ``make check-handoff CONFIG=brecon_rxd_w4``
reads them back, as sections 9.1 and 9.2 give for the block. The read-back of rel-1.7 passed on every view, with the
model within 0.8 ps of flat timing on every arc at the slow corner and 0.4 ps at the fast one (tolerance 5 ps).

16.6 Checksums
--------------

The table gives the size and the first 16 digits of the SHA-256 checksum of each view of both sets, from the views
that ``make signoff`` wrote on the release build (rel-1.7). The GDS of each set differs from one build to the next in
its date stamps alone.

======================  ===========  ================  ===========  ================
file                    block bytes  block SHA-256     derivative   derivative
                                     first 16          bytes        SHA-256 first 16
======================  ===========  ================  ===========  ================
brecon_rxd.gds          117,789,896  692e9b75a41857eb  121,354,418  a40573d38067a996
brecon_rxd.lef              191,440  211aebafab78777c      190,138  742380326a28d1ba
brecon_rxd.v             10,572,471  8bd480b3bac3f24e   10,721,731  15c5fd9d1a4c1036
brecon_rxd_lvs.v         19,698,949  2d87b0a487d93fc2   20,296,626  2e83492fbdf22381
brecon_rxd_func.sdc         350,872  be90ceaf08024975      350,872  be90ceaf08024975
brecon_rxd_shift.sdc        357,833  5178f406f229a890      357,833  5178f406f229a890
brecon_rxd_slow.lib       3,243,383  6cf6b2d93ca60e89    3,084,408  510a7346e630596c
brecon_rxd_fast.lib       3,127,840  0541f8f875159190    3,002,560  642be85a4da12a04
brecon_rxd_slow.spef    121,366,289  ed999763a72f7056  125,246,220  7cc9e1dd33a24d87
brecon_rxd_fast.spef    121,366,601  49d475731ccc2889  125,246,396  a8cc1766b4a3edaa
======================  ===========  ================  ===========  ================

The port constraints are equal in both sets, since the ports and their timing are the block's. Every other view
differs, the abstract and the timing model above all, so a chip that changes from one set to the other takes all of
its views anew.

17 Release 1.7
==============

Release 1.7 mends nine faults at the register port, the resets, the tables and the parser. The ports, the registers,
the port constraints and the abstract are release 1.6's (section 9.1). For the chip:

- reg_ack is raised only while reg_req is held, and never in the edge at which the clk_div4 domain enters reset. An
  access whose reg_ack came before rst_div4_n fell is complete, and one cut before its ack gets none. A LEARN_0 read
  pops its record only with its ack (Brecon-RXD interface, sections 4.1 and 5.3).
- CONFIG, EXC_QUEUE and the clk_core statistics are answered during the initialisation pass. A 64-bit table read
  leaves TBL_DATA2 and 3, and a meter access with index[7] set is unmapped (interface, sections 5.2 and 6.3).
- At power-on the dividers stop once both divided domains are in reset, so the first divided edge after power-on
  resets them (section 4.1). Reset entry and exit edges are given in section 4.1.
- An outer IP length over 16,383 bytes is a length error, REVERTS counts a frame whose meter tokens alone were
  reverted, and a tenant-table access never changes the line that a reverted insert writes back.
- The abstract LEF and both port constraint files equal release 1.6's byte for byte. The netlists, the timing
  models, the parasitics and the GDS are new (section 16.6 gives their checksums).
