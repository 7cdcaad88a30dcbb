===========================
Brecon-RXD interface
===========================

1 Ports
=======

1.1 Port list
-------------

The top module is ``brecon_rxd`` with the parameter ``WAYS`` (3 to 5, default 3). Every port is a scalar or a packed
vector. The table gives every port with its direction, width, timing reference and die edge.

==================  ====  =====  =====================  =======================  ==========================================
port                dir   width  clock                  edge                     function
==================  ====  =====  =====================  =======================  ==========================================
clk_core            in    1                             northeast corner         core clock, 941 ps
scan_clk            in    1                             northeast corner         scan shift clock, 10 ns
clk_reg             out   1      forwarded clk_div4     north, east half         register port clock
rst_core_n          in    1      asynchronous           northeast corner         clk_core domain reset, low active
rst_div2_n          in    1      asynchronous           northeast corner         clk_div2 domain reset, low active
rst_div4_n          in    1      asynchronous           northeast corner         clk_div4 domain reset, low active
scan_mode           in    1      static                 north, near NE corner    1 selects scan_clk on every tree
scan_en             in    1      scan_clk               north, near NE corner    scan shift enable
scan_in             in    16     scan_clk               south                    chain inputs
scan_out            out   16     scan_clk               south                    chain outputs, 0 while scan_mode = 0
mac_valid           in    1      clk_core               west                     beat valid
mac_sop             in    1      clk_core               west                     first beat of a frame
mac_eop             in    1      clk_core               west                     last beat of a frame
mac_err             in    1      clk_core               west                     MAC error, eop beat only
mac_empty           in    6      clk_core               west                     unused top bytes of the eop beat
mac_data            in    512    clk_core               west                     beat data, byte 0 first on the wire
dec_valid           out   1      clk_core               east                     beat valid
dec_sop             out   1      clk_core               east                     first beat of a frame
dec_eop             out   1      clk_core               east                     last beat of a frame
dec_err             out   1      clk_core               east                     bad verdict, eop beat only
dec_empty           out   6      clk_core               east                     unused top bytes of the eop beat
dec_data            out   512    clk_core               east                     beat data
dec_queue           out   8      clk_core               east                     host queue, sop beat only
dec_flow            out   12     clk_core               east                     flow line, sop beat only
dec_tenant          out   12     clk_core               east                     tenant, sop beat only
dec_class           out   4      clk_core               east                     frame class, sop beat only
dec_color           out   2      clk_core               east                     meter color, sop beat only
reg_req             in    1      clk_reg at the pin     north, east half         access request
reg_we              in    1      clk_reg at the pin     north, east half         1 for a write
reg_addr            in    16     clk_reg at the pin     north                    byte address, [1:0] = 0
reg_wdata           in    32     clk_reg at the pin     north                    write data
reg_ack             out   1      clk_reg at the pin     north                    access complete
reg_rdata           out   32     clk_reg at the pin     north                    read data in the ack cycle, else 0
reg_irq             out   1      clk_reg at the pin     north                    OR(STATUS & IRQ_MASK)
==================  ====  =====  =====================  =======================  ==========================================

1.2 Port timing
---------------

The timing at the ports is given at the slow corner in the table. Delays are external, relative to the clock edge at the
reference.

=================================  ===========  ===========  =================================
ports                              max delay    min delay    reference
=================================  ===========  ===========  =================================
mac\_ inputs                       400 ps       40 ps        clk_core
dec\_ outputs                      470 ps       30 ps        clk_core
reg_req, reg_we, reg_addr,         1.5 ns       0 ns         clk_reg at its pin
reg_wdata
reg_ack, reg_rdata, reg_irq        1.7 ns       0 ns         clk_reg at its pin
rst_*_n                            941 ps                    asynchronous, to the synchronizers
=================================  ===========  ===========  =================================

2 Stream protocol
=================

2.1 Input
---------

A beat is transferred in every clk_core cycle in which mac_valid is high. mac_valid is high from the mac_sop beat to
the mac_eop beat, and frames may follow with no idle cycle. A 1-beat frame has mac_sop and mac_eop in the same beat.
mac_empty is the number of unused bytes at the top of the eop beat (0 to 63) and is 0 on other beats. mac_err is sampled
on the eop beat only. Byte i of a beat is mac_data[8i+7:8i], byte 0 is first on the wire, and header fields are
big-endian. A frame includes its 4-byte FCS and is 64 to 9,600 bytes. The MAC may also send runts of 1 to 63 bytes,
which are class 9. A frame shorter than 4 bytes has a bad FCS. The block takes every beat and has no back-pressure. The
MAC starts at most 24 frames in any 64 clk_core cycles.

While the clk_core domain is in reset, no beat is accepted. A frame whose sop comes before the end of a clk_core reset
(Brecon-RXD specification, section 13.1) is dropped whole, and the first frame sent after the reset is the first whose
sop comes after it.

2.2 Output
----------

Output beat j of a frame is sent in the clk_core cycle after edge E(22+j), where E0 is the edge that sampled the frame's
sop beat, so the receiver samples it at E(23+j). Two output frames never overlap. dec_valid is high on every output beat. The metadata is valid on the sop
beat and zero on other beats. dec_err is valid on the eop beat and zero on other beats. Bytes above dec_empty in the eop
beat are undefined. Every dec\_ output is zero while dec_valid is low.

A frame of class 0 or 1 is sent without its outer headers and outer FCS, starting at the inner destination MAC, and its
length is the outer length less the inner L2 offset and 4. A frame of any other class is sent unchanged, FCS included.

3 Metadata encodings
====================

3.1 Class
---------

dec_class takes the values in the table. Codes 2 to 7 and 14 and 15 are never sent.

=====  =======================================================================================================
code   meaning
=====  =======================================================================================================
0      VXLAN, looked up, inner frame sent
1      Geneve, looked up, inner frame sent
8      plain, sent unchanged
9      malformed or unsupported outer header (runt, eop inside the headers, outer IHL != 5, VXLAN I flag clear,
       Geneve version != 0 or protocol != 0x6558; from release 1.2 also Geneve with the O bit or the C bit set,
       0x80 or 0x40 of Geneve byte 1, "Geneve: Generic Network Virtualization Encapsulation", IETF, section 3.4)
10     fragmented outer IPv4 (protocol 17) or inner IPv4
11     inner header unsupported (inner ethertype after at most one tag not IPv4 or IPv6, inner IHL != 5,
       Geneve options over 32 bytes)
12     unknown VNI
13     tables not ready, given only to a frame that sent a lookup request (initialisation pass, clk_div2 reset,
       or result missing)
=====  =======================================================================================================

3.2 Other fields
----------------

The remaining metadata fields are encoded as follows.

===========  =========================================================================================================
field        encoding
===========  =========================================================================================================
dec_queue    classes 0 and 1: (queue base + (qsel & ((1 << queue log2) - 1))) mod 256; classes 8 to 13: EXC_QUEUE
dec_flow     {hit, way[2:0], set[7:0]}. Line or pending hit: hit = 1. Accepted insert: hit = 0 with the new line.
             Dropped insert, frame with no counter update, and classes 8 to 13: 12'h7FF.
dec_tenant   classes 0 and 1: the tenant of the matching tenant-table entry; classes 8 to 13: 0
dec_color    0 no meter (action bit 15 clear, or classes 8 to 13), 1 green, 2 red; 3 is never sent
dec_err      classes 0 and 1: bad FCS, mac_err, bad inner IPv4 header checksum, bad TCP or UDP checksum (UDP 0 not
             checked) or length error; classes 8 to 13: bad FCS or mac_err only
===========  =========================================================================================================

4 Register port
===============

4.1 Protocol
------------

The register port runs on clk_reg, a copy of clk_div4 driven by the block. Inputs are sampled and outputs launched at
the rising edge of clk_reg at its pin. The requester sets reg_req with reg_we, reg_addr and reg_wdata and holds them
stable until the cycle in which reg_ack is high. That cycle completes the access. reg_rdata carries the read data in that
cycle and is 0 in every other cycle and for writes. reg_req may stay high from the following cycle with the next access.
reg_ack is raised only while reg_req is held, and never while the clk_div4 domain is in reset.

A cycle-by-cycle view of two reads is given below. Cycle n is the clk_reg cycle after edge n.

::

   cycle        0       1       2       3 ...   k       k+1
   reg_req      1       1       1       1       1       1 (next access)
   reg_addr     A       A       A       A       A       B
   reg_ack      0       0       0       0       1       0
   reg_rdata    0       0       0       0       data A  0

The earliest ack is in the cycle after the first cycle of the access, and an access to a register of the clk_div4 domain
is acknowledged within two cycles. An access that crosses to clk_core or clk_div2 takes longer, and a table access also waits for a free slot of its table. Under the input
envelope every access is acknowledged within 40 cycles, of which at most 32 are the wait for a flow-cache slot (64
clk_div2 cycles) and the rest the crossings and the SRAM access. An access waits with no ack while its target domain is
in reset or, for a target in clk_div2 or the counter tables, while the initialisation pass runs. Registers of the clk_div4
domain never wait.

Unmapped addresses read 0 and ignore writes, and are acknowledged. Addresses are byte addresses of 32-bit words, and
reg_addr[1:0] must be 0.

When rst_div4_n falls, alone or at power-on, the requester drops the access in flight, ignores reg_ack and starts no
access until rst_div4_n rises (section 6.3). An access whose reg_ack was high before rst_div4_n fell is complete. An
access cut by rst_div4_n before its ack gets no reg_ack. clk_reg stops during power-on, so at power-up reg_ack,
reg_rdata and reg_irq can keep the state in which their flops came up until the first clk_reg edge after power-on,
which resets them.

4.2 Epoch
---------

Every request that crosses to clk_core or clk_div2 carries a one-bit epoch that flips at each rst_div4_n. A response with
an old epoch is discarded. After rst_div4_n, no new request is sent to a domain until that domain shows that it has
finished or discarded the earlier one, so two rst_div4_n pulses during one access can never let a stale response answer
a later access.

5 Register map
==============

5.1 Registers
-------------

The registers are listed in the table. Reset values apply at power-on and at a reset of the register's domain.

=============  ==================  =====================  ======  ========================================================
address        name                access                 domain  fields and reset value
=============  ==================  =====================  ======  ========================================================
0x0000         ID                  RO                     div4    0x52584431
0x0004         STATUS              W1C [2:0], RO others   div4    [0] clk_core domain was reset, [1] clk_div2 domain was
                                                                  reset, [2] clk_div4 domain was reset (all set by power-on),
                                                                  [3] initialisation pass running, [4] a released learn
                                                                  record is waiting
0x0008         IRQ_MASK            RW                     div4    [4:0] enables for STATUS[4:0], reset 0x07
0x000C         CONFIG              RW                     core    [15:0] VXLAN UDP port, reset 4789; [31:16] Geneve UDP
                                                                  port, reset 6081
0x0010         EXC_QUEUE           RW                     core    [7:0] queue of classes 8 to 13, reset 0
0x0014         WAYS                RO                     div4    number of flow-cache ways (WAYS)
0x0100         FRAMES_IN           RO                     core    every frame, at its last output beat
0x0104         FRAMES_LOOKUP       RO                     core    frames of final class 0 or 1
0x0108         FRAMES_EXCEPTION    RO                     core    frames of final class 8 or above
0x010C         ERR_FCS             RO                     core    frames with bad FCS or mac_err
0x0110         ERR_IP_CSUM         RO                     core    frames of final class 0 or 1 with a bad inner IPv4
                                                                  header checksum
0x0114         ERR_L4_CSUM         RO                     core    frames of final class 0 or 1 with a bad inner TCP or
                                                                  UDP checksum
0x0118         ERR_LENGTH          RO                     core    frames of final class 0 or 1 with a length error
0x0120         HITS                RO                     div2    line and pending hits with a counter update
0x0124         MISSES              RO                     div2    misses with and without an accepted insert
0x0128         INSERTS             RO                     div2    accepted inserts
0x012C         INSERT_DROPS        RO                     div2    dropped inserts
0x0130         REVERTS             RO                     div2    frames reverted at commit
0x0134         UNKNOWN_VNI         RO                     div2    frames of class 12
0x0138         UPDATE_DROPS        RO                     div2    frames with no counter update because the slot-B queue
                                                                  was at its threshold
0x0200         LEARN_0             RO, read pops          div2    [31] valid, [26:24] way, [23:16] set, [11:0] tenant
0x0204         LEARN_1             RO                     div4    fold[31:0] of the last popped record
0x0208         LEARN_2             RO                     div4    fold[63:32] of the last popped record
0x0400         TBL_CMD             W                      owner   [31] write, [27:24] table, [22:20] way or bank,
                                                                  [7:0] index
0x0410         TBL_DATA0           RW                     div4    word bits [31:0]
0x0414         TBL_DATA1           RW                     div4    word bits [63:32]
0x0418         TBL_DATA2           RW                     div4    word bits [95:64]
0x041C         TBL_DATA3           RW                     div4    word bits [127:96]
=============  ==================  =====================  ======  ========================================================

The statistics are 32 bits, wrap, and reset to 0. The clk_core statistics are cleared by a clk_core reset and the
clk_div2 statistics by a clk_div2 reset. TBL_DATA0 to 3 and LEARN_1 and 2 reset to 0 with the clk_div4 domain. STATUS
bits [2:0] are set by their domain's reset and cleared by writing 1. A lone rst_div4_n sets STATUS[2] and keeps [1:0].
A set event at the same edge as a clearing write wins. reg_irq is OR(STATUS[4:0] & IRQ_MASK[4:0]). Reserved bits read
0. TBL_CMD reads 0, and a read of it starts no table access.

5.2 Table access
----------------

A write of TBL_CMD makes one access to the table word that it names and is acknowledged after the access has been made in
a free slot of that table. A read leaves the word in TBL_DATA0 to 3, and a write stores the word from them. The table
field selects the table as given below. A way or bank beyond the table's size, or a table code not listed, is an unmapped
access (acknowledged, no effect, TBL_DATA unchanged).

=====  ====================  =========  =========  ======================================================
table  memory                way/bank   index      word in TBL_DATA
=====  ====================  =========  =========  ======================================================
0      flow cache            way        set        128 bits in DATA0 to 3, layout as in the specification
1      counters              way        set        word [31:0] in DATA0 and word [63:32] in DATA1
2      tenant table          0 or 1     index      word [31:0] in DATA0 and word [63:32] in DATA1
3      meters                bank       row        word [31:0] in DATA0 and word [63:32] in DATA1
=====  ====================  =========  =========  ======================================================

For 64-bit tables, DATA2 and DATA3 are ignored on writes and left unchanged on reads. Meter m is bank m[0] at row
m[7:1], so the meter row is index[6:0], and a meter access with index[7] set is unmapped.

5.3 Learn records
-----------------

A read of LEARN_0 pops the head of the learn queue when the head is a released record, returns it with bit 31 set and
loads its fold into LEARN_1 and LEARN_2. Discarded records at the head are skipped. When the head is reserved or the queue
is empty, the read returns 0 and LEARN_1 and LEARN_2 keep their values. STATUS[4] is set while a released record stands at
the head. A read pops its record only if its reg_ack is high before rst_div4_n falls, and a read cut by rst_div4_n
before its ack leaves the record at the head.

6 Requests that meet
====================

6.1 Tables and counters
-----------------------

The table gives the outcome wherever two requests meet on one address or resource. Where the order is free, both
outcomes are allowed and the testbench must accept either.

=============================================  ===================================================================
case                                           outcome
=============================================  ===================================================================
Register write to a flow line in the slot of   The frame's lookup has the slot. The register write is made in a
a frame's lookup                               later free slot, so that frame and earlier ones see the old line.
Register write to a flow line that a frame is  Register accesses rank above insert writes, so a register write made
inserting, insert not yet written              while the insert waits is overwritten by the insert write.
Register write to a line after its insert      The register write stands if the entry is confirmed. If every user
write, entry still pending                     of the entry is bad, the revert write restores the old line over it.
                                               Frames of the new flow keep hitting the entry until it ends.
Register read of a flow line named by a new    The line can still be the old one until the insert write is made,
learn record                                   at most 64 clk_div2 cycles after the release.
Counter read during a frame's INC, RESTART,    The 64-bit line is returned from before or after the update, never
DEC or RESTORE                                 torn. Which one is free.
Counter write during frame updates             Slot A updates and the write are ordered by their clk_div2 cycle.
                                               Updates before the write are overwritten, later ones count on the
                                               written value. A later RESTORE of a pending insert overwrites it.
Two reverts of one line (bad frames of one     Each DEC is applied once, in commit order. A revert write of one
flow)                                          line is never queued twice, because a reverting entry holds its line
                                               and a line with a queued write is not chosen as a victim.
Two meter reverts of one meter                 Each adds the frame's bytes in its own free cycle, capped at
                                               burst x 64. Colors already sent are not changed. A later
                                               frame's read-modify-write of that meter may come before or
                                               after the revert. Which one is free.
Meter write during a frame's read-modify-      The register write is made at an edge with no frame write. A frame
write                                          read at the same edge takes the written value. The write is thus
                                               ordered between two read-modify-writes, never inside one.
Meter read during a read-modify-write          The word before or after the update is returned, never one from
                                               inside it.
Tenant-table write while frames look it up     Frames whose tenant read precedes the write's slot get the old entry,
                                               later ones the new.
Miss while a way or an entry is released       A way stops being held, in flight or queued up to 16 clk_core
                                               cycles, and an entry ends up to 32 clk_core cycles, after the
                                               commit, write, DEC or RESTORE that the Brecon-RXD specification,
                                               section 9, names. A miss in that time may see the state before or
                                               after, so its victim, dec_flow and INSERT_DROPS may follow either.
                                               Which one is free.
Table write during the initialisation pass     The access waits with no ack until the pass ends, so the pass never
                                               clears a word written by software.
Table access while its domain is in reset      The access waits with no ack until the reset and any pass that
                                               follows have ended.
=============================================  ===================================================================

6.2 Learn queue and statistics
------------------------------

The table gives the outcomes for the learn queue, the statistics and the configuration.

=============================================  ===================================================================
case                                           outcome
=============================================  ===================================================================
LEARN_0 read while the head record's frame     The head is reserved, so the read returns 0 and later records wait.
is uncommitted
LEARN_0 read at the edge at which the head is  The read sees the head before the edge and returns 0. The record
released                                       is popped by the next read.
Release of a record and an insert drop for a   Independent. The full queue drops the insert, and the flow learns on
full queue at the same edge                    a later frame.
Statistic read during its increment            The value before or after the increment. Which one is free.
CONFIG write while frames are parsed           Frames whose UDP header is parsed after the write lands use the new
                                               ports. A frame in the parser at that time may use either.
EXC_QUEUE write while exception frames leave   A frame uses the value at its sop output beat or the value before.
                                               Which one is free.
STATUS write of 1 at the edge of a domain      The bit stays set.
reset, or while it lasts
Miss at a full learn queue while a LEARN_0     The read frees its record's place at the first clk_div2 edge after
read pops                                      the clk_reg edge that raises its reg_ack, and each discarded record
                                               behind it one clk_div2 edge later. A miss whose hit stage is
                                               registered at or before that edge drops its insert.
=============================================  ===================================================================

6.3 First access after a reset
------------------------------

An access may start in the first clk_reg cycle after a reset input rises. It waits with no ack while its target domain
is still in reset, and a reset ends when its domain leaves reset (Brecon-RXD specification, section 13.1). The outcome
for each reset is given in the table.

============  ============================================================================================
reset         first access
============  ============================================================================================
rst_div4_n    Accepted. A clk_div4 register read requested in the first clk_reg cycle after rst_div4_n rises
              is acknowledged in cycle 5 of the access (cycle 0 being its first, as in section 4.1), or in
              cycle 6 where the rise meets the synchronizer late, with its reset value where it has one. A
              crossing access waits until the target shows that it has finished or discarded any access sent
              before the reset. A table write cut by the reset may or may not have been made, so the
              requester reads the word back to know. STATUS[2] is set.
rst_core_n    A clk_core register (CONFIG, EXC_QUEUE, clk_core statistics) is acknowledged with its reset
              value. Tables and clk_div2 registers wait until the initialisation pass has ended.
rst_div2_n    clk_div2 registers and every table wait until the pass has ended. clk_core and clk_div4 registers
              are answered at once.
power-on      Power-on ends when the first reset input is released. Every domain is then held for 32 more
              clk_core cycles, and each also until its own input is released. clk_div4 registers are then
              answered. Tables and clk_div2 registers wait for the pass.
============  ============================================================================================
