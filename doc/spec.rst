==============================
Brecon-RXD specification
==============================

1 Overview
==========

Brecon-RXD receives the 512-bit stream of one 400GbE port from the MAC, recognises VXLAN and Geneve frames, looks each
flow up in a set-associative flow cache, applies its counters and token-bucket meter, strips the outer headers and sends
the inner frame east with its queue, flow, tenant, class and color. Frames pass cut-through at a fixed latency of 22
clk_core cycles. A frame whose tail shows a bad outer FCS, a bad inner checksum or a wrong length leaves with dec_err set,
and every table update that it made is reverted. The block is built in ASAP7 and closed flat at 1.0625 GHz. The top
module is ``brecon_rxd`` with the parameter ``WAYS`` (3 to 5, default 3), which sets the number of flow-cache ways and of
per-way counter SRAMs.

The integration of the block into the chip is described in the Brecon-RXD integration notes.

1.1 Block diagram
-----------------

The data path runs west to east in clk_core. The lookup runs in clk_div2 beside it, and the register port in clk_div4.

::

    mac_ --> rxd_ingress --> latency buffer (8 x 64x64) --> rxd_shifter --> dec_
    (west)      |  rxd_parser, rxd_fcs, rxd_csum                 ^            (east)
                |  request A (E3), B (E5), verdict (E(T+12))     | result (E18)
                v                                                |
             rxd_lookup --> rxd_action --> rxd_commit -----------+
             tenant table,  meters,        undo records
             flow cache,    queue pick          |
             pending-insert table               v
                   |          rxd_counters (clk_core, per-way SRAMs)
                   v
               rxd_learn --> rxd_regs --> reg_ (north, clk_reg)

1.2 Units
---------

Each unit is one module in its own file. The following table gives the clock and function of each.

========================  ================  ====================================================================
unit                      clock             function
========================  ================  ====================================================================
rxd_clocks                clk_core          dividers, scan clock muxes, forwarded clk_reg, reset synchronizers
rxd_ingress               clk_core          input register, frame tracking, seq, latency-buffer write
rxd_parser                clk_core          outer and inner headers from the first three beats, class, byte count
rxd_fcs                   clk_core          CRC-32 of the outer frame, 512 bits a cycle
rxd_csum                  clk_core          inner IPv4 header checksum, inner TCP and UDP checksum
rxd_lookup                clk_div2          tenant table, hash, flow-cache compare, victim, pending inserts
rxd_action                clk_div2          meter read-modify-write, queue pick, counter requests
rxd_counters              clk_core          per-way counter read-modify-write in two slots
rxd_commit                clk_div2          undo records, verdicts in seq order, reverts
rxd_learn                 clk_div2          learn queue, released to software after commit
rxd_regs                  clk_div4          register port and table access through the owning units
rxd_core_regs             clk_core          CONFIG, EXC_QUEUE and the clk_core statistics
rxd_shifter               clk_core          latency-buffer read, header strip, metadata and error flag
========================  ================  ====================================================================

The top ``brecon_rxd`` instantiates ``rxd_clocks`` (u_clocks), ``rxd_datapath`` (u_datapath, every clk_core unit of the
data path, the latency buffer and the seq-indexed result table) and ``rxd_tables`` (u_tables, every lookup unit, the
registers and their SRAMs). SRAMs, clock gates, clock muxes and synchronizers are instantiated only through the wrappers
``rxd_ram_256x128``, ``rxd_ram_256x64``, ``rxd_rf_128x64``, ``rxd_rf_64x64``, ``rxd_clock_gate``, ``rxd_clock_mux`` and
``rxd_sync``.

1.3 Ports
---------

The ports fall into the groups below. Every port, its timing and every register are given in the Brecon-RXD interface
document, section 1 and section 5.

==========  ========================  ==================  ==============================================================
group       edge                      clock               ports
==========  ========================  ==================  ==============================================================
mac\_       west                      clk_core            mac_valid, mac_sop, mac_eop, mac_err, mac_empty[5:0],
                                                          mac_data[511:0]
dec\_       east                      clk_core            dec_valid, dec_sop, dec_eop, dec_err, dec_empty[5:0],
                                                          dec_data[511:0], dec_queue[7:0], dec_flow[11:0],
                                                          dec_tenant[11:0], dec_class[3:0], dec_color[1:0]
reg\_       north, east half          clk_reg at the pin  reg_req, reg_we, reg_addr[15:0], reg_wdata[31:0], reg_ack,
                                                          reg_rdata[31:0], reg_irq
clocks      northeast corner, north                       clk_core and scan_clk in, clk_reg out
rst\_       northeast corner          asynchronous        rst_core_n, rst_div2_n, rst_div4_n
scan\_      north and south           scan_clk            scan_mode, scan_en, scan_in[15:0], scan_out[15:0]
==========  ========================  ==================  ==============================================================

2 Frame format
==============

Byte i of a beat is data[8i+7:8i], and byte 0 is first on the wire. Header fields are big-endian across consecutive
bytes. A frame on mac\_ carries its 4-byte FCS and is 64 to 9,600 bytes long. The MAC may also send runts of 1 to 63
bytes, which are class 9. A frame shorter than 4 bytes has a bad FCS. mac_empty gives the unused bytes at the top of the
eop beat and is 0 on other beats, and mac_err is sampled on the eop beat only. Frames may follow each other with no idle
cycle, and a 1-beat frame has sop and eop in the same beat.

The MAC starts at most 24 frames in any 64 clk_core cycles (the input envelope). This is the 400G rate of minimum-size
encapsulated frames (114 bytes, 373 Mpps or 22.5 frames in 64 cycles) with a small burst allowance. There is no
back-pressure on the east side.

dec\_ uses the same conventions. The metadata (dec_queue, dec_flow, dec_tenant, dec_class, dec_color) is valid on the sop
beat and zero on other beats, dec_err is valid on the eop beat and zero on other beats, and every dec\_ output is zero
while dec_valid is low.

3 Frame classes
===============

Every frame leaves with one class in dec_class. The table gives the classes, what is sent east and whether a lookup is
made.

====  ==================================================  ==============================  =======================
code  class                                               east output                     lookup
====  ==================================================  ==============================  =======================
0     VXLAN, looked up                                    inner frame                     yes
1     Geneve, looked up                                   inner frame                     yes
8     plain (not IPv4/IPv6 UDP to the VXLAN or Geneve     whole outer frame with FCS      no
      port)
9     malformed or unsupported outer header; from         unchanged                       no
      release 1.2 also Geneve with the O or C bit set
10    fragmented outer or inner IPv4                      unchanged                       inner only: request,
                                                                                          no updates
11    inner header unsupported                            unchanged                       request, no updates
12    unknown VNI                                         unchanged                       request, no updates
13    tables not ready                                    unchanged                       no updates
====  ==================================================  ==============================  =======================

Exception frames (8 to 13) get dec_queue = EXC_QUEUE, dec_flow = 12'h7FF, dec_tenant = 0 and dec_color = 0. Class 13
is given only to a frame that sent a lookup request (section 5.3), when its result has not arrived by the time the
shifter needs it. This is the case for every such frame while the initialisation pass runs or the clk_div2 domain is in
reset. Other frames keep their class.

4 Parser rules
==============

4.1 Outer headers
-----------------

The outer header is parsed as follows:

* destination and source MAC (12 bytes), then up to two VLAN tags (TPID 0x8100 or 0x88A8), then the ethertype. A third
  tag makes the frame plain.
* Ethertype 0x0800 is IPv4. IHL other than 5 is class 9. Protocol 17 with MF set or a non-zero offset is class 10.
  A protocol other than 17 is plain. IHL is checked before the protocol and the fragment fields.
* Ethertype 0x86DD is IPv6 with a 40-byte header. Next header 17 is UDP, and any other value is plain.
* Any other ethertype is plain.
* A UDP destination port equal to CONFIG.vxlan_port is VXLAN. Otherwise a port equal to CONFIG.geneve_port is Geneve.
  Otherwise the frame is plain.
* VXLAN (8 bytes) must have the I flag (0x08 in byte 0), else class 9.
* Geneve must have version 0 and protocol type 0x6558, else class 9. An option length over 8 (32 bytes) is class 11.
  Options are skipped.
* From release 1.2, Geneve must also have the O bit (0x80 of byte 1, a control packet) and the C bit (0x40 of byte 1,
  critical options present) clear, else class 9. A tunnel endpoint must not forward the payload of a control packet,
  and one that does not parse the options must not forward a packet whose C bit is set ("Geneve: Generic Network
  Virtualization Encapsulation", IETF, section 3.4); the block parses no option, so both kinds reach the host unchanged.
  The check stands with the version and protocol-type checks: a frame that it makes class 9 is class 9 whatever its
  option length, and an outer IPv4 fragment (class 10) is never reached by it. The other six bits of byte 1 and byte 7
  of the Geneve header are ignored, and VXLAN's reserved bytes are ignored as before: a VXLAN frame with 0xC0 in byte 1
  is looked up. Such a frame leaves as class 9 frames do: unchanged, with dec_queue = EXC_QUEUE, no lookup request and
  no table update, counted in FRAMES_IN and FRAMES_EXCEPTION. Release 1.1 classified these frames by the later rules,
  so most of them were looked up. The block does not complete the endpoint's duty: the host that reads EXC_QUEUE must
  drop such a frame or parse its options.
* The VNI is bytes 4 to 6 of the tunnel header. The inner Ethernet header starts at the L4 offset plus 16 plus four
  times the Geneve option length (0 for VXLAN).

4.2 Inner headers
-----------------

The inner header holds the MACs, at most one VLAN tag (0x8100 or 0x88A8) and ethertype 0x0800 or 0x86DD, else class 11.
Inner IPv4 with IHL other than 5 is class 11, and with MF set or a non-zero offset class 10. As in the outer header, IHL
is checked before the protocol and the fragment fields. The protocol (IPv4) or next header (IPv6) is the 5-tuple
protocol. Ports are read for TCP (6) and UDP (17) and are 0 for any other protocol. A frame whose eop comes before the
last header byte that a rule needs is class 9. A header byte is present when its index is below the frame length, FCS
included. The UDP port rule needs the whole 8-byte outer UDP header.

The inner L2 offset (the bytes stripped) is 50 to 110, the inner L3 offset 64 to 128 and the inner L4 offset 84 to 168.
The ports end by byte 171, so every supported 5-tuple lies in the first three beats.

5 Pipeline and latency
======================

5.1 Fixed latency
-----------------

Edges are counted from E0, the clk_core edge that samples the sop beat into the input register. Outer beat j is written
to the latency buffer at E(j+1), at address (beat counter mod 64). Output beat j of the frame, inner or unchanged, is
loaded into the output register at E(22+j) and sampled by the receiver at E(23+j). The latency is therefore L = 22
cycles for every frame of every class, measured as (receiver sample edge) - E0 - 1, against the requirement of at most
26.

5.2 Lookup timing
-----------------

The request crosses to clk_div2 in two parts, each held for exactly two clk_core cycles, so that each is sampled by
exactly one clk_div2 edge and the two parts land on consecutive clk_div2 edges. At phase 1 the clk_div2 edges fall on odd
Ek, which is the worse case. The table gives the edge of each step at both phases.

===============================================================  ==========  ==========
step                                                             phase 1     phase 0
===============================================================  ==========  ==========
sop sampled                                                      E0          E0
part A (seq, VNI, bytes, kind) registered in clk_core            E3          E3
VNI captured by clk_div2                                         E5          E4
part B (seq, fold, lookup, class) registered in clk_core         E5          E5
tenant-table address latched, hash captured                      E7          E6
tenant compare registered                                        E9          E8
flow-cache address latched by every way                          E11         E10
hit stage registered (digest, pending-insert compare, victim)    E13         E12
meter read latched                                               E15         E14
meter write, color, queue and result registered                  E17         E16
result sampled by clk_core                                       E18         E17
result used by the shifter                                       E21         E21
first output beat loaded                                         E22         E22
===============================================================  ==========  ==========

The shifter has one cycle in hand at phase 1 and two at phase 0. The result returns with its seq and is kept in a
64-entry table by seq. A result that has not arrived by E21 gives class 13.

5.3 Request and result
----------------------

A frame sends a request when its outer headers make it VXLAN or Geneve, it is not class 9 or 10 on outer rules, and it
is at least 2 beats long. It is then given the next 6-bit seq at E3 and a place in the commit order, which it keeps
whatever is found later (an unknown VNI or a late exception). The table gives the fields of the request and the result.

==========  =========================  ===============================================================================
message     registered                 fields
==========  =========================  ===============================================================================
part A      clk_core, E3 to E5         valid, seq[5:0], vni[23:0], bytes[13:0], kind (0 VXLAN, 1 Geneve)
part B      clk_core, E5 to E7         valid, seq[5:0], fold[63:0], lookup, class (10 or 11 when lookup = 0)
result      clk_div2, E17 (phase 1)    valid, seq[5:0], class (0, 1, 10, 11, 12), hit, way[2:0], set[7:0],
                                       tenant[11:0], queue[7:0], color[1:0]
verdict     clk_core, E(T+12)          valid, seq[5:0], bad
==========  =========================  ===============================================================================

bytes is the outer L3 offset plus the outer IPv4 total length (or 40 plus the IPv6 payload length) plus 4, the frame length
that the outer IP length implies, kept to its low 14 bits. Counters and meters use it. lookup is 1 while the inner headers are supported, and a
frame with lookup = 0 makes no updates and takes its exception class. Every valid is held for exactly two clk_core
cycles, so each message is sampled by exactly one edge of the other clock.

5.4 Verdict
-----------

The verdict of every frame is registered in clk_core at exactly E(T+12), where T is the index of the eop beat. A frame
that sent a request also sends its verdict to commit (valid held two cycles, seq, bad). The verdict is bad when the FCS
is wrong or mac_err is set. For classes 0 and 1 it is also bad on a wrong inner IPv4 header checksum, a wrong TCP or UDP
checksum (a UDP checksum of 0 is not checked) or a length error. A length error is a frame length that differs from the
implied length, or an inner IP end beyond the frame's last byte before the FCS. No frame exceeds 9,600 bytes, so an
implied length above 16,383 bytes is always a length error, whatever its low 14 bits. dec_err on the last output beat is
the verdict for the frame's final class.

5.5 Suppression bound
---------------------

No update is ever suppressed. The shortest frame that sends a request has 2 beats (T = 1), so the earliest verdict is
registered at E13 and sampled by clk_div2 at E14 (phase 0) or E15 (phase 1). The counter request and the insert are
decided at the hit stage (E12 or E13) and the meter is read at E14 or E15, so every update is decided before or at the
edge that first sees the earliest verdict. Each update is therefore made, recorded in the undo record and reverted on a
bad verdict. The suppression bound is zero beats for the counter, the insert and the meter alike.

6 Hash, digest and queue
========================

The key is five 64-bit words. k0 and k1 are the high and low halves of the inner source address, k2 and k3 those of the
destination address, and k4 = {16'h0, ipver[7:0], proto[7:0], sport[15:0], dport[15:0]} with ipver 4 or 6. An IPv4
address is {96'b0, addr}. The lookup uses the following values:

* fold = k0 ^ rotl(k1, 13) ^ rotl(k2, 26) ^ rotl(k3, 39) ^ rotl(k4, 52), with rotl a 64-bit rotate left.
* set = XOR of the eight bytes of fold, XOR tenant[7:0].
* digest = {tenant[11:0], fold[63:0]} (76 bits).
* qsel = fold[39:32] ^ fold[47:40], and queue = (queue base + (qsel & ((1 << queue log2) - 1))) mod 256.
* tenant-table index = vni[7:0] ^ vni[15:8] ^ vni[23:16]. Way 0 wins when both ways match.

7 Memories
==========

7.1 Macros
----------

The block holds 14 + 2 x WAYS SRAMs (20 at the default WAYS = 3, 22 at WAYS = 4). The table gives each memory, its macro and its clock.

===================  ====================  ===========  ===========
memory               macro                 count        clock
===================  ====================  ===========  ===========
flow cache           fakeram_256x128       WAYS         clk_div2
per-way counters     fakeram_256x64        WAYS         clk_core
tenant table         fakeram_256x64        2            clk_div2
meters               fakeregfile_128x64    2            clk_div2
undo records         fakeregfile_64x64     2            clk_div2
latency buffer       fakeregfile_64x64     8            clk_core
===================  ====================  ===========  ===========

No SRAM is reset. A fakeram gives its read data after the edge that latched the read and holds it until the next read.
A fakeregfile registers its read data on rclk, and a read of the address written at the same edge returns the old word.

7.2 Fields
----------

The table gives the fields of each word.

==========================  =====  ==========================================================================
memory                      word   fields
==========================  =====  ==========================================================================
tenant table, 2 x 256       64     [63] valid, [62:39] vni, [38:27] tenant, [26:11] default action,
                                   [10:3] queue base, [2:0] queue log2
flow cache, WAYS x 256      128    [127] valid, [126:92] zero, [91:80] tenant, [79:16] fold, [15:0] action
counters, WAYS x 256        64     [63:40] packets, [39:0] bytes, both wrap
meters, 2 banks x 128       64     [63:52] rate (bytes per tick), [51:40] burst (64-byte units),
                                   [39:24] stamp (ticks), [23:0] tokens (bytes)
undo records, 64 x 128      128    flags (counter made, meter taken, pending-insert user), way, set,
                                   meter, bytes, pending-insert index
latency buffer, 8 x 64      64     one 64-bit lane of a beat
==========================  =====  ==========================================================================

Meter m is held in bank m[0] at row m[7:1]. In the action index, bit 15 enables the meter and bits 7:0 give the meter
number. The other bits are stored and returned but unused.

8 Lookup, insert and action
===========================

8.1 Hit stage
-------------

A frame with lookup = 1 and a tenant match is decided at the hit stage in the first of these cases that applies:

1. Pending hit. An active pending-insert entry has the frame's set and digest. The frame takes the entry's way and
   action, becomes the entry's latest user and increments the counter (INC). Its flags are counter made and
   pending-insert user.
2. Line hit. A line is valid, its digest equals the frame's, and its (set, way) is not held by a pending-insert entry.
   The frame increments the counter. When two ways match, the lowest way is taken.
3. Miss. A victim is chosen, and the insert is accepted only if a victim exists, an entry is free and a learn record can
   be reserved. An accepted insert allocates the entry (owner and latest user = seq, old line = the victim line as read
   by this lookup), reserves a learn record and issues RESTART, which sets the counter to one packet and the frame's bytes
   and saves the old counter by entry index. Otherwise the insert is dropped, INSERT_DROPS counts it, and the frame makes
   no counter update. A missing frame takes the tenant's default action, and the new line is
   {1, 35'b0, tenant, fold, default action}.

A line is held while a pending-insert entry names its (set, way). The victim is the lowest way whose line is invalid and
neither held nor in flight, or else the way at the round-robin pointer or the next one after it that is neither held nor
in flight. A way is also not a victim while a DEC, a RESTORE or a flow-cache write for its (set, way) is still queued
(section 19.3). The pointer is one for the block and moves to the way after the victim whenever it chose the victim of a
miss, also when the insert is then dropped. It stays when an invalid way is taken and when the frame is a displaced-flow
drop.

A frame whose digest equals the old line of a live pending-insert entry is an insert drop, called a displaced-flow drop.
Its flow was displaced by an insert that may still be reverted, and a second copy of the flow would otherwise be made
(section 19.3). An entry is live from its allocation until it ends (section 9), confirmed or not.

A frame that reaches the hit stage while the slot-B queue of rxd_commit holds 8 or more requests makes no counter
update and no insert (section 10). It takes the action of its line or the tenant's default action, is metered, leaves
with dec_flow = 12'h7FF and is counted in UPDATE_DROPS (section 12), not in INSERT_DROPS.

The hit stage sets dec_flow = {hit, way[2:0], set[7:0]} with hit = 1 for pending and line hits. An accepted insert gives
hit 0 with the new line's way and set, and a dropped insert gives 12'h7FF. dec_tenant is the tenant.

8.2 Pending-insert and in-flight tables
---------------------------------------

The pending-insert table in rxd_lookup has 8 entries of registers. Each holds valid, written, confirmed, set, way, tenant,
fold, action, latest user seq, old line and the index of its learn record. rxd_counters keeps one saved counter per entry index in clk_core registers.

The in-flight table has 16 entries indexed by seq[3:0]. Each holds valid, set and way for a frame whose counter update was
made and that has not committed. At most 12 frames are in flight, because commit follows E17 and a lookup comes at most
every second clk_core cycle.

An entry stays valid until its insert write is made or cancelled. A reverting entry also stays valid, holding its line,
until its revert write and its RESTORE have been made. While it reverts it takes no new users, so a frame of its flow
misses.

8.3 Flow-cache slots
--------------------

Every flow-cache way has one access per clk_div2 cycle. A frame takes its flow-cache slot when it reads the flow cache,
that is with lookup = 1 and a tenant match. The free slots go to revert writes first, then register accesses, then
insert writes. Revert writes and insert writes are each served oldest first.

Under the input envelope at most 24 lookups fall in any 32 clk_div2 cycles, so at least 8 slots in 32 are free. At most 8
flow-cache writes are queued at any time, because each entry has at most one write outstanding and a reverting entry is
not reused before its revert write. A revert write waits behind at most 7 others and is made within 8 free slots, which is
at most 32 clk_div2 cycles. A register access waits behind at most 8 revert writes, so it is made within 9 free slots,
which the envelope gives within 64 clk_div2 cycles. An insert write waits behind at most 7 older inserts and the 7
revert writes that those entries can add, 14 requests in all, and so is made within the 16 free slots of 64 clk_div2
cycles while at most one register table access falls in that time. Heavier table traffic only lengthens the time an entry
is held, which can raise INSERT_DROPS.

8.4 Meters
----------

For a frame whose action has bit 15 set, the meter is read and written in one clk_div2 cycle. The tick counter (16 bits)
advances every 64 clk_div2 cycles and is cleared by rst_div2_n. The update is computed as follows:

* elapsed = (now - stamp) mod 2^16
* fill = min(tokens + elapsed x rate, burst x 64)
* green if fill >= bytes: tokens = fill - bytes, color 1, flag meter taken
* red otherwise: tokens = fill, color 2
* stamp = now

A read that meets a write to the same meter at the same edge takes the written value. This bypass also covers the
revert's read and write. A frame with action bit 15 clear gets color 0. A dropped insert is still metered with the
tenant's default action.

9 Commit and revert
===================

Commit takes frames strictly in seq order, at most one per clk_div2 cycle. A frame commits at the third clk_div2 edge
after the edge that captures its verdict, or later while an earlier frame has not committed, its undo record is not yet
written (one clk_div2 cycle after E17) or the queue that its revert needs is full. A frame with lookup = 0 or an unknown
VNI commits with no flags. For a bad verdict the flagged updates are reverted as deltas:

* counter made: DEC(set, way, 1 packet, bytes). Later frames' increments stay.
* meter taken: tokens = min(tokens + bytes, burst x 64), stamp unchanged. Colors already sent are not changed.

For a pending-insert user, good or bad, the entry is then updated. A good verdict sets confirmed, and the first one
releases the learn record. When the committing frame is the entry's latest user, the entry ends:

* Confirmed: the line stays. The entry is freed, or once its insert write is made if it is still waiting.
* Not confirmed and written: the old line is written back (a revert write), RESTORE puts the saved counter back, and the
  learn record is discarded. The entry is freed when both have been made.
* Not confirmed and not written: the insert write is cancelled, RESTORE is still made, and the learn record is discarded.
  The entry is freed when RESTORE has been made.

An insert write made at the edge of the commit counts as written. A pending hit registered at the edge at which an entry
would end (the commit of its latest user, or the insert write of a confirmed entry) makes the hitting frame the latest
user, so the entry does not end. Every frame clears its in-flight entry at commit, and
REVERTS counts the frames reverted.

A reverted insert therefore clears or restores its line only when no good frame used it (DR-3), and a displaced valid flow
comes back with its counter when every user was bad (SR-1).

10 Counters
===========

rxd_counters runs in clk_core and takes two requests per clk_div2 cycle. Slot A carries INC and RESTART from rxd_action.
Slot B carries DEC and RESTORE from the slot-B queue of rxd_commit and register reads and writes from rxd_regs. A
read-modify-write of one way's SRAM takes both clk_core cycles of a clk_div2 cycle, the read in the first and the write
in the second. Slot A always runs. Slot B runs when slot A does not use the same way, and otherwise waits. Requests of
slot A run in arrival order, and so do the DECs and RESTOREs of slot B. A register access of slot B runs in a clk_div2
cycle in which no DEC or RESTORE is sent and slot A does not use its way, so a DEC or RESTORE that arrives after it can
still run before it. A register counter read returns the 64-bit line from before or after a concurrent update, never a
torn one.

rxd_commit gives every register counter access one such cycle. rxd_counters flags a waiting access, and rxd_commit
registers the flag and the access's way at its clk_div2 edge. At the first edge at which the slot A request issued there
leaves that way free, the head of the slot-B queue waits for one cycle, and the access runs in that cycle. The flag is
seen late and stays up for two edges after the access, so the cycle is given once and not again until the flag has
fallen. At most one register counter access waits at a time.

Under the input envelope slot A uses a way in at most 24 of any 32 clk_div2 cycles (section 8.3), so it leaves the
access's way free within 25 cycles. The access therefore runs within 27 clk_div2 cycles of its start: one cycle to
register the flag, at most 25 to the free cycle and the access's own cycle. This is 14 clk_reg cycles, well inside the
32 that the Brecon-RXD interface, section 4.1, allows for the wait of a table access within its reg_ack bound of 40. The
review2 run holds 240 bad frames on way 0 at the input envelope against counter reads of way 0 and measures a worst
reg_ack wait of 6 clk_reg cycles.

Slot B has a queue of 32 requests. One way's SRAM makes one read-modify-write per clk_div2 cycle, so a stream of bad
frames on one way asks for an INC and a DEC per frame, up to 48 updates in 32 cycles against 32. The hit stage therefore
stops counter updates while the queue holds 8 or more requests (section 8.1). Slot A then falls idle and slot B drains.
Which frames of such a stream reach the hit stage with 8 or more requests queued depends on the cycles of slot B and is
free. The counters end exact.
Above the threshold at most 12 DECs of frames in flight and 8 RESTOREs can still arrive, so the queue never holds more
than 28 requests. The bound counts no pop above the threshold, so the cycles given to register accesses cannot raise it.
Each only delays the drain by one clk_div2 cycle.

11 Learn records
================

rxd_learn is a 16-entry queue in clk_div2. Records are reserved in hit-stage order and are then released (a good commit)
or discarded (every user bad). Software pops only released records from the head. A discarded head is skipped, and a
reserved head blocks later records until it resolves. A record holds way, set, tenant and fold. The pending-insert entry
keeps the index of its record, and the release and discard name the record by that index. A release can precede the
insert write, so a table read of the line named by a new record can still return the old line for up to 64 clk_div2
cycles.

12 Statistics
=============

The clk_core statistics (FRAMES_IN, FRAMES_LOOKUP, FRAMES_EXCEPTION, ERR_FCS, ERR_IP_CSUM, ERR_L4_CSUM, ERR_LENGTH) count
at the frame's last output beat and are cleared by a clk_core reset. The clk_div2 statistics (HITS, MISSES, INSERTS,
INSERT_DROPS, REVERTS, UNKNOWN_VNI, UPDATE_DROPS) are cleared by a clk_div2 reset. All are 32 bits and wrap.

UPDATE_DROPS counts the frames that reach the hit stage while the slot-B queue holds 8 or more requests and therefore
make no counter update. Such a frame is counted in no other clk_div2 statistic, so INSERT_DROPS counts only dropped
inserts.

13 Resets
=========

13.1 Synchronizers and power-on
-------------------------------

Each raw reset is synchronized into clk_core by two flops, for the power-on detection and the clk_core reset.
rst_div2_n and rst_div4_n are also synchronized by two flops of their own clock (clk_div2, clk_div4) and registered once
more there. Power-on (por) is the state in which all three synchronized resets are asserted in clk_core. A stretch
signal holds every domain in reset from the third clk_core edge after the inputs fall until 32 clk_core cycles after
por ends, and reaches each divided domain through its own reset flop. The dividers stop during por once both divided
reset flops are set (eight clk_core cycles into por where they are unknown, as at the start of a simulation), so the
first divided edge after por is a reset edge, and they run otherwise, so a lone reset never stops a clock. While the
stretch signal is set, the register port completes no access. The domain resets are rst_core (clk_core), rst_div2 and
rst_div4 (their own clocks). They are synchronous and active high, and each lasts at least 8 clk_core cycles.

A domain enters reset at the third edge of its own clock after its input falls (clk_reg for clk_div4). It leaves reset 10
clk_core cycles after rst_core_n rises, at the sixth clk_div2 edge after rst_div2_n rises and at the fourth clk_reg edge
after rst_div4_n rises.

A domain in reset accepts nothing and sends nothing at its ports, and the other domains keep running. Each domain reset
sets its STATUS bit, which raises reg_irq while enabled.

13.2 Each domain alone
----------------------

The outcome of a lone reset of each domain is given in the table.

===========  ==============================================================================================
reset        outcome
===========  ==============================================================================================
rst_core_n   Frames in flight are lost, no partial frame is sent, and output resumes with the first frame whose
             sop comes after the reset ends. clk_div2 drops its frames in flight (commit queue, pending inserts,
             learn reservations), and the initialisation pass then runs. The clk_core statistics clear, and
             CONFIG and EXC_QUEUE return to their reset values.
rst_div2_n   Frames that send a lookup request during the reset and until the pass ends get class 13. The pass
             runs once all three domains are out of reset. The clk_div2 statistics clear, and the learn queue is
             emptied. The tenant table and meters keep their contents.
rst_div4_n   Register accesses in flight are discarded by the epoch, learn records stay, and frames are
             unaffected.
===========  ==============================================================================================

13.3 Initialisation pass
------------------------

After a reset of clk_core or clk_div2, once all three domains are out of reset, a pass of 256 clk_div2 cycles clears every
flow-cache line, every undo record and, through rxd_counters, every counter. STATUS[3] is set while it runs. The tenant
table and the meters are configuration, which software writes after power-on and which a lone reset keeps. The pass
that follows power-on (all three resets asserted together) also clears both tenant ways and both meter banks, so that
no lookup or meter ever reads an unwritten word.

14 Clocks
=========

14.1 Clocks and targets
-----------------------

clk_core enters at the northeast corner. Two divider registers make clk_div2 and clk_div4, with rising edges on clk_core
rising edges. Each clock then passes a clock mux that selects scan_clk when scan_mode is high, and the generated clocks
are defined on the mux outputs. clk_reg is clk_div4 forwarded to the north edge through a buffer. The table gives the
targets at the slow corner. Uncertainty is 3% of the period for setup and 10 ps for hold.

==================  ========  =================  ================  ==================
clock               period    setup uncertainty  hold uncertainty  insertion target
==================  ========  =================  ================  ==================
clk_core            941 ps    28.2 ps            10 ps             350 ps
clk_div2            1882 ps   56.5 ps            10 ps             420 ps
clk_div4, clk_reg   3764 ps   112.9 ps           10 ps             420 ps
scan_clk (shift)    10 ns     300 ps             10 ps
==================  ========  =================  ================  ==================

All paths among clk_core, clk_div2 and clk_div4 are timed at the default one clk_core period, with no false path. Each
crossing is register to register with no logic between, placed in the crossing band. No multicycle path is planned. One
added later names its RTL phase qualifier (div2_first) in its reason and has a testbench assertion on it.

14.2 Tree plan
--------------

Insertion is counted from the clk_core port. Skew is held to 80 ps within each clock and between functional clocks at
flops that exchange data. The divider register and the mux take 110 to 130 ps at the slow corner, taken from Liberty. The
clk_core tree is at most 300 ps after its mux (340 ps from the port), and the divided trees are about 220 ps after theirs,
so all three arrive together at crossing flops. One wire on M6 and M7 with double width and spacing runs from the corner
to the middle of the crossing band. From there an H-tree gives taps at equal distance, and the tree builder works below
the taps with the gated nets included. Each SRAM clock pin is driven by a clock gate of its own (section 15), placed
at the pin. The gates of one macro hang on the register tree of their clock through a feed buffer of the macro's own,
placed beside the tree buffer that it taps, so that the long wire to the macro is the feed's and the upper tree nets
carry one short stub each. Every pin of the macro must be clocked 25 to 75 ps ahead of the mean of its clock's flops on
the final layout, about the macros' 50 ps hold requirement, so that it needs no buffer chains. The tree step aims at
43 ps on its placement estimate, since a pin's lead moved by -8 to +23 ps from that estimate to the final layout
(trials of release 1.4) and every ps of lead is taken from the setup of the macro inputs. A macro whose pins land more
than 10 ps off the aim is hung again on another net, with more nets tried in each round, for up to six rounds, and a
pin outside the window stops the step. Each feed is a BUFx12f (the derivative may take a slower one, section 20.4).
The SRAM pins count in the insertion of their clock and are left out of the skew. Their input paths come from flops and have setup to
spare. The taps are balanced by their mean arrival, so registers at the two ends of a crossing can still lie further
apart: on the routed layout, the clock net of each register at the early end of a crossing pair more than 75 ps apart
gets a delay buffer at its driver, before hold is repaired.

14.3 Port registers
-------------------

The east output must meet a 470 ps output delay. The time left for the tree, the clock-to-output and the output buffer is
941 - 470 - 28 = 443 ps. A 340 ps tree would leave 103 ps, which is too little. The dec\_ output registers and the mac\_
input registers therefore sit on early taps of the clk_core tree at about 265 ps, which leaves 178 ps on the east side.
The early taps are 75 ps ahead of the main taps, within the 80 ps skew limit at flops that exchange data. On the west
side the early tap shortens any hold fix against the 40 ps minimum input delay, and setup still leaves at least 400 ps
for the path from the pin to the input register against the 400 ps maximum. These figures are the plan's rule and are
checked at the first clock-tree run.

15 Modes, scan and clock gating
===============================

The block has two modes. In func, scan_mode is 0, the functional clocks pass the muxes, and scan_in and scan_out carry no
path. In shift, scan_mode and scan_en are held high by case analysis and scan_clk drives all three trees. Flops are
replaced by scan flops after the floorplan and stitched by location after the first global placement into 16 chains,
each within one clock tree. scan_out is 0 in the RTL and is driven through an AND with scan_mode after stitching.

Clock gates (rxd_clock_gate around the kit ICG) are used where a wide register bank has a rare enable, such as the
latency-buffer read staging, the parser snapshot registers, the configuration registers, the statistics counts and the
register-port request staging. scan_en drives the test enable of every gate.

scan_en reaches every scan flop and the test enable of every clock gate and gate copy, about 20,000 pins. Both modes
hold it constant, so its buffers are planned for slew and load alone. Placement cuts its loads into compact groups of at
most 96 pins within 48 um, each driven by a buffer at its centre, groups those buffers twice more within 100 um, and
joins the top buffers by a chain of repeaters from the port buffer, no two more than 90 um apart. The tree is held
against repair. The tree step hangs the test enables of the gate copies, and of the gates that it moves, on the nearest
leaf, and stops if any pin of the tree exceeds 220 ps of slew on its estimate, 100 ps inside the library's limit. The
tester must hold scan_en steady for at least 1 ns before a capture edge, which covers the time from the port to its
last pin.

Every SRAM clock pin has a gate of its own inside the macro's wrapper. Its enable is the enable that the macro samples
at that edge, so an edge is removed only where the macro would do nothing, and the function is cycle-equal. The table
gives the gates. In shift, scan_en opens every gate.

==================  ===========  =========  ================  ==============================
macro               pin          clock      enable            gates
==================  ===========  =========  ================  ==============================
fakeram_256x128     clk          clk_div2   ce (fc_ce)        WAYS (flow cache)
fakeram_256x64      clk          clk_core   ce (cnt_ce)       WAYS (counters)
fakeram_256x64      clk          clk_div2   ce (tt_ce)        2 (tenant table)
fakeregfile_128x64  wclk, rclk   clk_div2   wen, ren          4 (meters, mt_wen and mt_ren)
fakeregfile_64x64   wclk, rclk   clk_div2   wen, ren          4 (undo records, ud_wen and ud_ren)
fakeregfile_64x64   wclk, rclk   clk_core   wen, ren          16 (latency buffer, lb_wen and lb_ren)
==================  ===========  =========  ================  ==============================

Each gate's enable is checked for clock-gating setup and hold at the gate, which is clocked about 100 ps ahead of the
flops of its clock (the lead and the gate's own delay). The undo records' read enable depends on their own read data
(through the commit stall), and the meters' read-modify-write passes from the read data through the gated read clock
to the write data of the same bank within one clk_div2 cycle.

16 Floorplan
============

16.1 Outline
------------

The outline is 2:1, long from west to east, so that the data edges are short. The table gives the area of the first
plan at WAYS = 4 and of the block as built at WAYS = 3. The standard cells of synthesis size the core, and the cells
placed in rel-1.1 are given below them.

===============================================  ==================  ==================
item                                             first plan          WAYS = 3
===============================================  ==================  ==================
flow cache, WAYS x 16.72 x 84 um                 5,618 um2           4,213 um2
counters and tenant, (WAYS + 2) x 16.72 x 42 um  4,213 um2           3,511 um2
meters, 2 x 8.36 x 33.6 um                       562 um2             562 um2
undo and latency buffer, 10 x 8.36 x 28 um       2,341 um2           2,341 um2
macros                                           12,734 um2          10,627 um2
standard cells of synthesis                      7,200 um2           9,727 um2
                                                 (55,500 cells)      (60,493, syn-02)
cells and macros of synthesis                    19,934 um2          20,354 um2
core at 53%                                      37,600 um2          38,404 um2
standard cells placed                                                12,534 um2
                                                                     (73,071, so_rel11)
===============================================  ==================  ==================

A 2:1 core of 37,600 um2 is 2h x h with h = 137 um, so the first plan's core is about 274 um by 137 um. The first
synthesis fixes the figure and sets WAYS. It gave 56,500 cells at WAYS = 3, 57,200 at 4 and 58,100 at 5 (runs syn-01 in
the run table), so WAYS is 3, nearest the 50,000 estimate. With the model-checked rules of section 19 the count rose to
60,500 at WAYS = 3, with 20,354 um2 of cells and macros together (run syn-02). Up to release 1.3 the floorplan script
sized the core from the synthesized area at 53% and rounded it to rows and sites, which gave a core of 278.4 um by
139.3 um (38,790 um2) in rel-1.0 and rel-1.1 and 278.37 um by 139.05 um in rel-1.3. From release 1.4 on, the die
(282.69 um by 143.37 um), the core and every pin are read from a table of rel-1.3's final layout, so that the chip keeps
the block's abstract whatever synthesis gives. The synthesized netlist of release 1.4 fills that core to 53.0% at the
start, as it did in rel-1.3. Placement then adds the scan, tree, hold and repair cells of section 18.2, which raise the count by
21% and the cell area by 29% (rel-1.1 against syn-02). In rel-1.1 the cells, taps and macros fill 60.2% of the core
(so_rel11).

16.2 Placement
--------------

The flow-cache macros are 84 um tall and set the height of the lookup row along the south edge. The latency buffer is one
row of four facing pairs against the north edge, 28 um tall. The crossing band between them is 137 - 84 - 28 = 25 um and
carries the data path between the front end and the shifter and the crossing flops.

::

   north   clk_reg, reg_* (east half)                  clk_core, rst_*, scan ctl (NE corner)
   +-------------------------------------------------------------------------------------+
   |mac_*| ingress,     | latency buffer, 4 facing pairs, 28 um  | shifter and   | dec_* |
   |     | parser, FCS, |----------------------------------------| output regs   |       |
   |west | checksum     | data path and crossing band, 25 um     |               | east  |
   |     | trees        |----------------------------------------|               |       |
   |     | (full        | lookup macros in facing pairs, 84 um:  | (full height) |       |
   |     |  height)     | flow cache, counters, tenant, meters,  |               |       |
   |     |              | undo, with their logic in the channels |               |       |
   +-------------------------------------------------------------------------------------+
   south   scan_in, scan_out

The macros stand in facing pairs with their pin edges toward a shared channel about 10 um wide that holds the way's
logic. A pair of 16.72 um macros with its channel is 43.4 um wide, and a latency-buffer pair of 8.36 um macros is 26.7 um,
so the four buffer pairs take about 107 um. The lookup row holds the flow-cache pairs, the counter SRAMs and tenant SRAMs
stacked two high, and the meter and undo register files stacked in the last pair, about 176 um in all. The front end
(about 23,000 cells) stands at full height against the west edge, about 41 um wide at 53%. The shifter and output
registers (about 7,000 cells) stand at full height against the east edge, about 13 um wide, with the 560 dec\_ pins on
137 um of edge. Signals cross the macros on M5 to M7. Signal routing uses M1 to M7.

17 Power
========

The grid has M1 and M2 rails, M5 and M6 straps at 4.32 um, M7 straps of 0.544 um at 10.8 um, and M8 and M9 straps of
1.6 um at 10.8 um that are the block's supply pins. Each layer joins the next one up, and macros join the grid through M5
straps over their M4 pins. The static drop limit is 3% per rail, which is 18.9 mV at 0.63 V. This is the
block's share of the chip's budget, since the drops of the levels add. The macro power used for the check is given in the
table. The latency buffer and the undo records share one macro, so all ten 64x64 copies are taken at 3 mW, the stricter
figure.

=====================  =======  ===========  ==========
macro                  count    power each   total
=====================  =======  ===========  ==========
fakeregfile_64x64      10       3.0 mW       30 mW
fakeregfile_128x64     2        1.5 mW       3 mW
fakeram_256x128        3        1.5 mW       4.5 mW
fakeram_256x64         5        1.5 mW       7.5 mW
=====================  =======  ===========  ==========

Beyond these figures, the kit's memory views charge 1.345 pJ to a clock pin at each edge it sees, whatever the enables,
which is 2.86 mW a pin at clk_core and 1.43 mW at clk_div2. Ungated, the 32 pins drew 72.9 mW of release 1.2's
140.5 mW on the workload run, and the macros are accessed in only 0 to 11 % of its cycles. The gates of section 15 take
those edges away. Power is judged in two ways, both on the final netlist with extracted parasitics, at the typical corner and
the signed-off period. The workload power is that of the whole workload run of the testbench, with at most 2.80 mW of leakage. The line-rate power is the energy of the workload's two bursts, each in a window from its first
beat in to its last beat out (4027.400 to 4612.400 ns and 4975.928 to 5560.928 ns of the run), added and divided by
the summed length of the windows. The idle time between the bursts, in which the gated macros are still, is left out of
it. Release 1.3 took the workload power to 72.319 mW and the line-rate power to 150.674 mW, against release 1.2's
140.549 mW and 164.015 mW. Release 1.4 may be at most 1 % above release 1.3 in both, that is 73.04 mW and 152.18 mW.

18 Timing budgets and sizes
===========================

18.1 Stage budget
-----------------

A clk_core stage has 941 ps. After 28 ps of setup uncertainty, about 45 ps of clock-to-output, about 25 ps of setup and
the 5% late derate on the remainder (about 40 ps), about 800 ps is left for logic. The SRAM clock-to-output is 218 ps in
the typical-only view and 240 ps with its 10% derate, so a path from an SRAM read has about 580 ps. The CRC and checksum
accumulators are one-cycle loops. The data's contribution is computed in earlier stages, so the loop holds only the
32-bit state matrix or the end-around add.

A clk_div2 stage has 1882 ps, and the meter read-modify-write uses one such stage, SRAM read included. Flops and clock
buffers are LVT. SLVT is used only on critical paths, at most 35% of cells, and RVT where slack allows.

18.2 Cell budget
----------------

The requirements estimate 50,000 placed cells, and WAYS is set to come nearest that figure. The first plan was 55,500
placed cells at WAYS = 4. It gave 49,500 to the units (FCS 10,000, ingress and parser 9,000, shifter and output 7,000,
lookup 5,500, action and counters 5,500, checksums 4,000, learn 3,000, registers 2,500, commit 2,000, and clocks, resets
and latency-buffer control 1,000) and 6,000 to repair and tree buffers. Synthesis gave more, because the pending-insert
table with its saved lines, the slot-B queue, the 64-entry result table of the shifter and the wide statistics make the
table side about 27,000 cells and the data path about 31,000 (runs syn-01 and syn-02). WAYS moves the total by only
about 700 cells a way, so it is set to 3. The layout then adds about 2.4 times the planned buffers (rel-1.1, against
about four times in rel-1.0), mostly for setup repair and for hold.

The table gives the planned placed cells at WAYS = 3 by class, with the counts of rel-1.0, rel-1.1, rel-1.3 and rel-1.4
(``make cell-classes``), whose totals are the sign-off's placed-cell counts (82,687 in so_rel1, 73,071 in so_rel11,
70,827 in rel-1.3 and 70,370 in rel-1.4). Release 1.3 aimed at 70,500 and missed it, and release 1.4 met it with the
planned scan_en tree of section 15 (Brecon-RXD README, release 1.4). Fill, decap, taps and the 20 macros are not
counted.

================================================  ===========  ==========  ==========  ==========  ==========
class                                             first plan   rel-1.0     rel-1.1     rel-1.3     rel-1.4
================================================  ===========  ==========  ==========  ==========  ==========
logic, with the clock gates and muxes                          40,675      40,308      40,217      39,876
scan flops, scan gates and scan buffers                        18,571      18,571      18,571      18,571
logic and scan together                           49,500       59,246      58,879      58,788      58,447
hold buffers                                                   13,559      4,794       4,243       4,128
setup and slew repair                                          6,244       6,497       4,689       4,496
planned scan_en tree                                           0           0           0           329
clock tree buffers and gate copies                             1,672       1,669       1,877       1,723
port buffers                                                   1,090       1,147       1,145       1,162
ties                                                           876         85          85          85
buffers and ties added by the layout together     6,000        23,441      14,192      12,039      11,923
total                                             55,500       82,687      73,071      70,827      70,370
================================================  ===========  ==========  ==========  ==========  ==========

The planned size is therefore about 70,500 placed cells. The sign-off's size check judges the synthesized netlist
alone, which held 60,383 cells without buffers and ties against its bar of 150,000 (so_rel1 and so_rel11).

18.3 Throughput
---------------

One lookup every clk_div2 cycle is 531.3 M/s at 1882 ps, above the 373 Mpps of minimum-size encapsulated frames at 400G.
Shorter frames (64-byte plain frames at 595 Mpps) take no lookup slot. The workload run prints FIGURE lookup_mps and
FIGURE latency_max_cycles.

19 Protocol models
==================

19.1 Models
-----------

The lookup and commit protocol is checked by two Murphi models, run by ``make model`` outside CI. Both use one
flow-cache set of two ways and three flows, so a valid line must be replaced, two pending-insert entries and two learn
records. They check ownership (a counter only ever counts frames of its own flow), data (once every frame has committed
and every queue has drained, the lines, counters and tokens equal those of a sequential run of the good frames alone),
order (commit in seq order) and deadlock (from every state the drained state can be reached).

* The message model follows three frames through the hit stage, the counter slots, the flow-cache write port, commit and
  the learn queue. Each message path is a FIFO, and the paths are delayed independently of each other. The hit stage,
  the pending-insert table and the learn reservation are registers shared by lookup and commit, as in the RTL. Slot A
  runs at E15 and commit comes at E19 at the earliest, so a frame's own INC or RESTART has always run when it commits. A
  message that its receiver does not expect in its present state is an error.
* The pipeline model steps one clk_div2 edge at a time with every table (flow-cache set, pending-insert table, in-flight
  table, counters with their saved copies, slot-B queue, revert writes, learn queue, meter) and only the stalls and
  bypasses of this specification. An unbounded stream of frames passes with at most three in flight. Frames of other sets
  take the flow-cache slot, a counter slot-A way and the meter read slot. The verdict of a frame is chosen when it
  commits, and a commit can be held back for any number of edges.

The table gives the sizes and the results of the runs with the rules of this specification.

==========================  ===================================================  ============  ========  ===========
model                       size                                                 states        time      result
==========================  ===================================================  ============  ========  ===========
messages                    3 frames, 3 flows, 2 ways, 2 entries, 2 learn        2,113,977     74 s      no error
                            records, packets modulo 3
pipeline, make model        3 frames in flight, 3 flows, 2 ways, 2 entries,      3,352,199     161 s     no error
                            2 learn records, 1 meter, packets modulo 2
pipeline, full              as above, with frames of lookup = 0 and frames of    21,704,972    629 s     no safety
                            other sets                                                                   error
pipeline, register holds    as make model, with the slot-B head held for one     9,186,440     567 s     no error
                            edge until the queue next empties (REG_HOLD)
==========================  ===================================================  ============  ========  ===========

The times are for two verifier threads. Each model is compiled from the generated C with -O2 -mcx16.

19.2 What the models leave out
------------------------------

Both models leave out byte counts, the tick and refill of the meter, the tenant table, register accesses other than as
busy slots or held cycles of the slot-B head, more than one set and resets. The message model has no meter. The pipeline
model counts packets modulo 2, gives every frame the same metered action with a burst of one token, and allows at most
two frames in a row at the flow-cache read.

The run of make model also leaves out frames with lookup = 0, frames of other sets and the cycles held for register
counter accesses, so that it finishes within five minutes. The full model has the first two (set NO_LOOKUP_FRAMES and
OTHER_SETS in the model). Its ownership, data, order and queue checks pass over every one of its 21,704,972 states, but
its deadlock check did not finish: it was stopped after about ten minutes with 8.2 million states still unproved, so
deadlock freedom is shown only without those frames.

With REG_HOLD set, the slot-B head of the pipeline model may wait at any edge at which it could run, once until the
queue next empties. This covers the one cycle that each register counter access takes from the queue (section 10), and
every check passes, deadlock included. The message model needs no such switch, because its slot-B path already takes
any delay.

19.3 Findings
-------------

The models found the six faults below in the rules as first written. Each is fixed in this specification and is listed in
the Brecon-RXD design review.

* MC-1 (pipeline model). A reverting entry was freed at its commit while its revert write and RESTORE still waited.
  The next miss took the same entry index and the same way. Its RESTART overwrote the saved counter before the RESTORE
  ran, and it saved the stale line as the old line. A reverting entry now holds its line until both are made, and a way
  with a queued DEC, RESTORE or flow-cache write is not a victim.
* MC-2 (pipeline model). Three requests can meet at one edge. An insert write made at the edge at which the entry's last
  user commits bad was taken as not written, so the new line stayed with the old counter. A pending hit at the edge of
  the commit of the latest user, or at the edge of the insert write of a confirmed entry, was lost, and the hitting
  frame later committed as a user of a freed entry. Commit now counts a write at its own edge as made, and a pending hit
  at the edge of an entry's end keeps the entry open.
* MC-3 (pipeline model). A frame of a flow displaced by a pending insert is neither a line hit (the line is held) nor a
  pending hit. With a free victim it inserted its flow again, and when the displacing insert was reverted the flow was
  cached in two ways. Such a frame is now an insert drop.
* MC-4 (pipeline model). Under MC-3 a good frame of the displaced flow is not counted, and if the displacing insert is
  then reverted the restored counter lacks it. This is accepted and is the one exception to the data property. It needs
  a full set, a miss over a valid flow and a frame of that flow within the entry's life. REVERTS and INSERT_DROPS show it.
* MC-6 (pipeline model). Slot B had no bound. Frames of one flow, every one bad, keep slot A on one way while their
  DECs queue behind it, and the queue grows without end. Counter updates now stop while the queue holds 8 or more
  requests (section 10).
* MC-5 (message model). A learn release named its record by entry index. When the release was late, the entry had been
  freed and taken by a new insert, and the release marked the new insert's record. Records are now named by their own
  index, which the entry keeps.

19.4 Decisions
--------------

The models needed these points decided, since the earlier rules left them open:

* A confirmed entry whose insert write still waits keeps taking pending hits. Without this a frame of the new flow
  missed and inserted the flow a second time.
* An entry that reverts takes no new users. A frame of its flow misses and may insert the flow into another way.
* When several lines match, the lowest way is the hit. The round-robin pointer moves to the way after the chosen victim.
* A dropped insert is still metered with the tenant's default action.
* The meter bypass covers the revert's read and write as well as the frames'.

19.5 Trace of MC-1
------------------

The trace is given one clk_div2 edge a line. Way 0 holds flow A at the start, and way 1 is free.

::

   edge 1   frame X of flow C is read
   edge 2   X misses and takes free way 1 with entry 0 (old line empty); frame Y of flow A is read
   edge 3   RESTART of X runs (saved counter 0 = empty); the insert write of entry 0 is made; Y hits way 0
   edge 4   a frame of another set is read
   edge 5   X commits bad: DEC and RESTORE go to slot B, the revert write is queued, entry 0 is freed;
            frame Z of flow B is read
   edge 6   DEC runs and the revert write is made; Z misses: way 0 is in flight (Y), so way 1 is the
            victim, with the line read before this edge (flow C) as its old line, in entry 0
   edge 7   RESTART of Z meets the saved counter of entry 0, whose RESTORE still waits behind slot A

19.6 Testbench cases from the models
------------------------------------

Each counterexample is a case of the review run:

* MC-1: a bad insert into a free way, then a miss of another flow in the same set in the next lookup slot, with frames of
  other sets keeping that way's counter slot busy. The restored line and both counters are checked.
* MC-2: a bad 2-beat insert whose insert write is held back by lookups until the cycle of its commit, which must leave
  the line as it was. A confirmed insert whose write is held back, with a frame of its flow at the edge of the write,
  which must count on the new line.
* MC-3 and MC-4: a full set, a bad frame of a new flow over flow F, then good frames of F before the bad frame commits.
  F must be in one way only, and INSERT_DROPS must count the frames of F.
* MC-6: a burst at the input envelope of bad frames of one flow. The slot-B queue must stay within its depth, frames
  above the threshold must leave with dec_flow = 12'h7FF and count in UPDATE_DROPS, and the counters must come back
  exactly.
* MC-5: a good insert that ends while a later insert of the same set allocates the same entry. Each learn record must be
  released or discarded with its own frame.

20 Four-way derivative
======================

20.1 Configuration
------------------

The derivative brecon_rxd_w4 is the block built at the planned WAYS = 4, for chips that want the fourth flow-cache way.
It is the same top module brecon_rxd from the same RTL, with WAYS set by the define RXD_WAYS of its own design
description, and it has the block's ports, clocks, modes, constraints and targets of timing. It holds 22 SRAMs: a
fourth flow-cache macro and a fourth counter macro join the twenty of section 7.1. Its views carry the cell name
brecon_rxd, so a chip takes either the block or the derivative, never both. The block itself is unchanged.

20.2 Outline
------------

The outline is sized as the block's first outline was, from the synthesized netlist at 53% and 2:1, in whole rows and
sites, with the block's core margin of 2.16 um. The table gives the figures of the WAYS = 4 synthesis (run w4-01) beside
the block's.

========================================  ==================  ==================
item                                      block, WAYS = 3     derivative, WAYS = 4
========================================  ==================  ==================
synthesized cells                         60,134              61,004
standard cells of synthesis               9,887.6 um2         9,979.3 um2
macros                                    10,627.2 um2        12,734.0 um2
cells and macros together                 20,514.8 um2        22,713.3 um2
core                                      278.37 x 139.05 um  292.68 x 146.34 um
rows and sites                            515 x 5,155         542 x 5,420
utilization at the start                  53.0%               53.0%
die                                       282.69 x 143.37 um  297.00 x 150.66 um
die area                                  40,530 um2          44,746 um2
========================================  ==================  ==================

The die lies inside the derivative's bounds of 44,100 to 45,500 um2. It neither grows to ease closure nor shrinks below
the starting utilization.

20.3 Placement
--------------

The plan of section 16.2 is kept, with the macros found by their masters and clocks as in the block. The lookup row
along the south edge gains the fourth flow-cache macro and the fourth counter macro. From west to east it holds two
facing pairs of flow-cache macros, a facing pair of counter columns stacked two high, the tenant column facing the undo
records, and the meter register files alone at the east end, facing east as in the block, since their pins drew router
violations against their supply pins when they faced west. The row spans 182.4 um (x = 57.3 to 239.7 um). The channels between facing pin edges are 10.0 um, and
back-to-back columns stand 2.2 um apart. The latency-buffer row keeps its four facing pairs against the north edge
(x = 91.8 to 205.2 um). The crossing band between the rows is 146.34 - 84 - 28 = 34.3 um high, against 27.1 um in the
block, and the front end and the shifter have 55.2 um each at the west and east ends of the lookup row.

The 1,206 signal pins keep the block's edges and order. Each pin stands at the share of its edge that it has in the
block, on the nearest track of its own phase (flow/abstract_derive.tcl), so mac\_ stays on the west edge, dec\_ on the
east edge, reg\_ and clk_reg on the east half of the north edge, the clocks, resets and scan controls in the last tenth
of the north edge toward the northeast corner, and scan_in and scan_out on the south edge. The chosen outline, pins and
supply pins are kept in a table of the derivative's own, written from its first placed layout (run w4-01), which its
floorplan reads and its abstract check holds it to.

20.4 Tree plan
--------------

The trees follow section 14.2. clk_core enters at the northeast corner, and the farthest sinks lie at the southwest
corner, 14.3 um further west and 7.3 um further south than in the block. The 21.6 um of wire at about 0.2 ps/um on the
placement estimate (section 14.2) add about 4 ps to the longest branch, so the insertion budgets are 342 ps for clk_core
against the 350 ps limit (337.6 ps in rel-1.5, 12.4 ps of margin), 400 ps for clk_div2 and 340 ps for clk_div4 against
420 ps, with the SRAM pins among the sinks.

The derivative has 34 SRAM clock pins: 20 on clk_core (16 latency-buffer pins and 4 counter pins) and 14 on clk_div2 (4
flow-cache, 2 tenant, 4 meter and 4 undo-record pins). Every final lead must lie at least 5 ps inside the 25 to 75 ps
window, so the clock-tree check holds both configurations to 30 to 70 ps. From the tree step's estimate to the final
layout the leads of rel-1.5 moved by the drifts of the table, by kind of macro (make check-layout against the tree
step's report of rel-1.5).

==================  ======  =================  ==========
kind                pins    drift, range       drift, mean
==================  ======  =================  ==========
latency buffer      16      -4.1 to +5.0 ps    +1.3 ps
counters            3       -3.1 to +1.4 ps    -0.5 ps
flow cache          3       +1.3 to +16.3 ps   +6.7 ps
meters              4       -1.3 to +3.3 ps    +1.0 ps
tenant table        2       +3.2 to +3.5 ps    +3.3 ps
undo records        4       +2.0 to +22.5 ps   +12.3 ps
==================  ======  =================  ==========

The derivative's tree step aims each kind's estimate at 47 ps less its mean drift, so that the final leads meet at
47 ps, and hangs a macro again when its pins land more than 7 ps off the aim. Its window test stops the step on the
lead expected after the mean drift. If every term stacked, an undo-record pin 7 ps under its aim with the smallest drift
of its kind (+2.0 ps) would land at 29.7 ps, 0.3 ps short of the check, so the final clock check, not the aim, judges
each pin. The block keeps its single aim of 43 ps.

The clk_div2 macros can hang only on the two tree nets of that clock that are driven by buffers alone, so their leads
fall on a coarse grid: in run w4-01 the later net gave 44 to 52 ps and the earlier one 76 ps on the estimate. The
derivative hangs its ten clk_div2 macros on these two nets and allows eleven feeds on a net. With the block's ten, a
macro already on the fuller net counted its own feed and could not be hung on it again, and the step stopped on a
meter pin 76.3 ps ahead (run w4-01).

A fall of a few ps in the clk_div2 flops' mean takes a far macro on the later net under the window (the second meter
bank at 24.5 ps in run cand-1.7a, 24.1 ps in w4-03). The derivative's tree step therefore tries slower feed buffers
(BUFx6f, BUFx4f, BUFx3, BUFx2) for a macro whose pins land ahead of their target on a net, and in rel-1.7 every
clk_div2 macro stands on clk_div2_trunk_buf through one. The slower feeds drive their long wires less well than the
step's estimate, so these pins gained 11 to 21 ps of lead from the estimate to the final layout (meters +17.5 ps,
undo records +20.5 ps, tenant table +11.3 ps on average, ``make lead-drift``), and their final leads are 55.1 to
68.0 ps (estimates, on the typical-only SRAM views), within 2 ps of the check's 70 ps.

20.5 Scan
---------

Flops are replaced and stitched as in section 15: 18,500 scan flops (two stay plain, as in the block) in 16 chains, each
within one clock tree, balanced over the derivative's flops.

20.6 Power
----------

The grid of section 17 covers the derivative's outline with the same layers and pitches, over 22 macros. The macro power
used for the drop check is that of section 17 with the two added macros.

=====================  =======  ===========  ==========
macro                  count    power each   total
=====================  =======  ===========  ==========
fakeregfile_64x64      10       3.0 mW       30 mW
fakeregfile_128x64     2        1.5 mW       3 mW
fakeram_256x128        4        1.5 mW       6 mW
fakeram_256x64         6        1.5 mW       9 mW
=====================  =======  ===========  ==========

The workload power may be at most release 1.4's 71.694 mW plus one flow-cache macro and one counter macro as release
1.4's power table gives them (1.796 and 1.881 mW), plus 2%, that is 76.9 mW, with at most 3.05 mW of leakage. The
line-rate power over the two bursts of section 17 may be at most 160.5 mW.

20.7 Cell budget
----------------

The derivative may place at most 72,560 cells: rel-1.4's 70,370, plus 1.2 times a way's 638 synthesized cells, plus 2%
(72,558, taken up). The WAYS = 4 synthesis of run w4-01 holds 870 cells more than the block's, not 638, which leaves
the repair and buffer classes about 300 cells less room than the formula assumed. The cap, and not the 6,500 hold
buffers, is the bound that binds: the planned total leaves about 790 cells. The table gives the planned classes
against rel-1.4's counts, with the setup repair cells at most 3,000 and the hold buffers at most 6,500, and the
derivative's counts in rel-1.6 (``make cell-classes``).

================================================  ==========  ==========  ==========
class                                             rel-1.4     derivative  rel-1.6
================================================  ==========  ==========  ==========
logic and scan together                           58,447      59,320      59,695
hold buffers                                      4,128       4,350       4,049
setup and slew repair                             4,496       4,700       4,869
planned scan_en tree                              329         340         340
clock tree buffers and gate copies                1,723       1,800       1,877
port buffers                                      1,162       1,170       1,137
ties                                              85          90          85
total                                             70,370      71,770      72,052
================================================  ==========  ==========  ==========

Of the 4,869 repair cells of rel-1.6, 3,005 are setup repair, five over the bound (record pd-18). The derivative meets
setup on ideal clocks before placement repair, so its repair at placement and after the tree changes the cells of
failing paths alone. Repairing every path took 4,995 setup repair cells and 74,388 placed cells with the release 1.7
RTL (run cand-1.7b). rel-1.7 places 71,566 cells: logic 42,894, scan 18,588, clock tree 1,814, planned tree 340, hold
buffers 4,265, port buffers 1,156, setup and slew repair 2,424 (263 of them setup repair) and ties 85.

20.8 Targets
------------

The derivative is signed off with its own limits (clocks, ports, uncertainty, routing to M7, IR drop of 3%, at least
531 lookups per microsecond, latency at most 26 cycles, die area of 44,100 to 45,500 um2) and these targets: setup at
least +25 ps at the slow corner in both modes, hold at least 0 in both modes at both corners, placed cells, power and
leakage as above, insertion within 350 and 420 ps with the SRAM pins among the sinks, SRAM leads within 30 to 70 ps,
skew at crossing flops within 80 ps, and SLVT within 35% of cells. Every own check of the block applies to it.
