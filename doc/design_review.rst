==========================
Brecon-RXD design review
==========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the requirements and the plan. A second review
of the plan, made by reading and with nothing run, gave cases SR-1 to SR-6, each tested here on the design as it
stands. OW-1 is a weakness found afterwards. Findings MC-1 to MC-6 come from the Murphi models of
the lookup and commit protocol (Brecon-RXD specification, section 19). The table gives every finding with its failing
case, its severity, the fix or the reason for none, and the testbench run or layout run that covers it. Testbench runs
are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - The VNI and the 5-tuple hash were registered three clk_core cycles apart, so a 2-beat frame behind a 3-beat
       frame met the other clk_div2 phase and paired its tenant with the earlier frame's hash.
     - high
     - Part A at E3 and part B at E5, each held two cycles, so they land in consecutive clk_div2 cycles. The tenant
       joins the set index by XOR. Latency redrawn at the worse phase.
     - review1: alternating 2- and 3-beat frames in both phases
   * - DR-2
     - Four 2-beat frames of a new flow read the flow cache before the first insert was written, so all four missed,
       inserted into several ways and counted on the old victim.
     - high
     - Pending-insert table compared in the hit stage. A match is a pending hit on the entry's way. The insert
       restarts the line's counter.
     - review1: bursts of 2-beat frames of new flows; learn
   * - DR-3
     - A bad first frame of a new flow inserted a line, a good frame of the flow hit it, and the revert then cleared
       the line and lost the good frame's counts.
     - high
     - The entry records its latest user. The line is restored only when every user was bad.
     - review1: bad first frame then good frames; errors
   * - DR-4
     - A bound of about 14 beats for suppressing updates was wrong. A bad 10-beat frame kept its tokens and insert with
       no undo record.
     - medium
     - Every update is made, recorded and reverted. The earliest verdict reaches clk_div2 at E15, after every update
       is decided, so the suppression bound of each update is zero beats.
     - review1: bad tails at 2, 3, 4 and 13 beats in both phases; errors
   * - DR-5
     - Back-to-back 1-beat plain frames gave a verdict every clk_core cycle against one commit per clk_div2 cycle.
     - medium
     - Only frames that send a VNI request (at least 2 beats, known by E3) get a seq, an undo record and a commit
       place.
     - review1: back-to-back 1-beat plain frames between tunnel frames
   * - DR-6
     - A padded 58-byte plain TCP frame failed the length rule.
     - medium
     - The length check applies to classes 0 and 1 only.
     - review1: padded 64-byte plain frames; mixed
   * - DR-7
     - A lone rst_core_n stopped the dividers and froze the other domains.
     - high
     - The divider counter is cleared only while all three synchronized resets are asserted.
     - reset_core, reset_div2, reset_div4; review2: lone rst_div4_n with frames checked exactly
   * - DR-8
     - A flood of new flows at line rate starved register accesses ranked below inserts.
     - medium
     - Slot priority is frame lookup, revert write, register access, insert. The input envelope leaves at least 8 free
       slots in 32, which bounds every wait to 64 clk_div2 cycles (Brecon-RXD specification, section 8.3).
     - review2: flood at the envelope with register reads, worst reg_ack wait asserted; regs
   * - DR-9
     - The initialisation pass could clear counters while rxd_counters was still in reset, and a stale counter read
       could answer after a lone rst_div4_n.
     - medium
     - The pass starts once all three domains are out of reset. Register requests carry an epoch.
     - review2: rst_div2_n released before rst_core_n; reset_div4 with a counter read outstanding
   * - DR-10
     - The latency buffer did not fit in two columns beside 84-um flow-cache macros.
     - high
     - One row of four facing pairs against the north edge, about 105 um by 28 um.
     - floorplan check on every layout, pd-01 to pd-08 (macros, orientation, keep-outs)
   * - DR-11
     - The clock insertion figures did not add up (400 ps against 350 ps on clk_core).
     - high
     - Insertion counted from the port. clk_core tree at most 300 ps after its mux, divided trees shorter by the
       divider and mux delay from Liberty.
     - own clock-tree check, pd-01 to pd-08: clk_core insertion still misses 350 ps, listed as open
   * - DR-12
     - A trunk fed from the corner gave 125 to 155 ps between west and east taps.
     - high
     - One wire to the middle of the crossing band, then an H-tree with equal taps.
     - own clock-tree check, pd-03b and later: every skew within and between the clocks passes
   * - DR-13
     - Hold buffers on 2,738 SRAM inputs and scan hold fixes were under-budgeted by a factor of five.
     - medium
     - SRAM clock pins about 50 ps early. FCS at 10,000 cells. Budget recomputed at the first synthesis.
     - pd-01 and later: hold buffers counted in the table of runs (about 9,000 to 20,000 in func and shift)
   * - SR-1
     - A reverted insert must bring back a valid flow that it displaced, with its counter.
     - high
     - The entry keeps the old line and rxd_counters keeps the old counter by entry. When every user was bad the
       line is written back and RESTORE puts the counter back.
     - review1: full set, bad 24-beat insert over a flow with a large count
   * - SR-2
     - A frame hitting a line just chosen as a victim corrupted the new flow's counter.
     - high
     - Lines held by an entry or in flight are neither hits nor victims.
     - review1: full set, hit on a line chosen as victim, both orders
   * - SR-3
     - A full learn queue left an inserted flow that software was never told about.
     - medium
     - An insert is accepted only with a learn reservation. Otherwise it is dropped and retried by the next frame.
     - review2: flood that fills the learn queue, dropped flows learned by their next frames; learn
   * - SR-4
     - The east output registers must meet a 470 ps output delay after a 340 ps tree.
     - medium
     - The dec\_ output and mac\_ input registers sit on early taps, about 265 ps (Brecon-RXD specification, section 14.3).
     - sign-off slack on the routed layout, pd-05 and pd-08: the dec\_ outputs meet setup at every corner
   * - SR-5
     - An unknown VNI is found after the frame got its seq.
     - medium
     - The frame keeps its seq and commit place, makes no updates and still sends its verdict.
     - review1: unknown VNI followed by known ones, with reverts after it
   * - SR-6
     - Two rst_div4_n pulses during one waiting access let a stale response answer a later access.
     - medium
     - rxd_regs sends no new request to a domain until that domain has finished or discarded the earlier one.
     - review2: two rst_div4_n pulses during one waiting counter read
   * - MC-1
     - An entry freed at its reverting commit lets the next miss take the same entry and way before the revert write
       and RESTORE are made. The saved counter is overwritten and the stale line is saved as the old line.
     - high
     - A reverting entry holds its line until its revert write and RESTORE are made. A way with a DEC, RESTORE or
       flow-cache write still queued is not a victim.
     - review3: bad insert into a free way, then a miss of another flow in the next lookup slot
   * - MC-2
     - An insert write made at the edge at which the entry's last user commits bad is taken as not written, so the
       new line stays with the old counter. A pending hit at the edge at which an entry ends is lost.
     - high
     - Commit treats an insert write made at its own edge as written. A pending hit at the edge of an entry's end
       keeps the entry open.
     - review3: bad insert whose write waits until its commit; pending hit at the edge of a late insert write
   * - MC-3
     - A frame of a flow displaced by a pending insert misses. With a free victim it inserts the flow a second time,
       and the revert then leaves the flow in two ways.
     - high
     - A frame whose digest equals the old line of a live entry is dropped as an insert drop.
     - review3: full set, bad insert, frames of the displaced flow before its commit
   * - MC-4
     - Good frames of the displaced flow dropped under MC-3 are not counted if the insert is later reverted.
     - low
     - None in this design. The loss is at most the frames of one flow inside one pending window, and REVERTS and
       INSERT_DROPS show it.
     - review3: as MC-3, INSERT_DROPS checked
   * - MC-5
     - A late learn release named its record by entry index and marked the record of the entry's next insert.
     - medium
     - Records are named by their own index, which the entry keeps.
     - review3: good insert ending while the same entry is taken by a new insert; learn
   * - MC-6
     - Bad frames of one flow keep slot A on one way while their DECs queue in slot B, and the slot-B queue grows
       without bound.
     - high
     - 32-entry slot-B queue. Frames make no counter update while it holds 8 or more requests, and count in
       UPDATE_DROPS.
     - review3: burst of bad frames of one flow at the envelope; errors
   * - OW-1
     - A register counter access waited in slot B of rxd_counters while DECs and RESTOREs kept arriving and overtook
       it. A sustained stream of bad frames on its way held it until the stream ended.
     - medium
     - rxd_commit holds the slot-B queue head for one clk_div2 cycle in which slot A leaves the way of a waiting
       counter access free, and the access runs in that cycle. The wait is at most 27 clk_div2 cycles and the queue
       bound is unchanged (Brecon-RXD specification, section 10).
     - review2: 240 bad frames on way 0 at the envelope against counter reads of way 0, worst reg_ack wait asserted
       (6 clk_reg cycles against 40); model pipeline with REG_HOLD

OW-1 was found by reading the RTL against the specification and confirmed by a run of its own, bad_stream, which failed
in Verilator and in the simulator. A counter read of way 0, issued while 240 bad frames on way 0 arrived at the input
envelope, waited 136 clk_reg cycles, where the Brecon-RXD interface, section 4.1, allows 40. A probe of rxd_counters and
rxd_commit on that run (not kept in the repository) showed where the time went. The access was pending for 263 clk_div2
cycles. Of these, 134 carried a DEC or RESTORE in slot B and the other 128 an INC or RESTART in slot A on way 0, so no
cycle was free. The slot-B queue held 0 to 9 requests, and each of the 18 cycles in which it was empty was taken by slot
A. The access ran in the first clk_div2 cycle after the last DEC of the stream, so the wait grew with the stream.

rxd_counters now flags a waiting counter access to rxd_commit, which registers the flag and the access's way in
clk_div2. At the first edge at which the slot A request leaves that way free, the head of the slot-B queue waits for one
cycle and the access runs in it. The cycle is given once per access. DECs and RESTOREs still run in arrival order, a
read still sees a whole line, and the queue bound of 28 requests counts no pop above the stop threshold, so the held
cycles cannot raise it. The case of the bad_stream run is now part of the review2 run, which keeps the number of runs
at twelve. The table gives the worst reg_ack wait of the case before and after the fix.

==============  ==========  =============  ====================  ===================================
RTL             bad frames  counter reads  worst reg_ack wait    run
==============  ==========  =============  ====================  ===================================
before the fix  240         1              136 clk_reg cycles    bad_stream
before the fix  240         1              136 clk_reg cycles    review2
before the fix  480         1              296 clk_reg cycles    review2 with a stream of 480 frames
with the fix    240         8              6 clk_reg cycles      review2
with the fix    480         18             6 clk_reg cycles      review2 with a stream of 480 frames
==============  ==========  =============  ====================  ===================================

The runs with 480 frames change only the length of the stream and are not kept. The wait no longer grows with the
stream. A probe of rxd_commit and rxd_counters on the review2 run with the fix (not kept in the repository) counted 338
counter accesses and 338 given cycles. Eight of these cycles held back a queue head that would otherwise have run, the
queue held at most 9 requests, and no access was pending for more than 4 clk_core cycles. The pipeline model checks the
held cycle as a wait of the slot-B head at any edge at which it could run, once until the queue next empties, and finds
no error (Brecon-RXD specification, section 19).

2 Mutants left standing
=======================

The sign-off's mutation check passes its bars with three mutants left standing, whose equivalence proofs did not finish.
Each was traced through the RTL against the specification, and a probe bound into the design for all twelve bench runs
(not kept in the repository) stopped at every cycle in which the mutant would act differently. None of the three can
change what is seen at the ports or registers, so no test is written for them. The table gives each one.

.. list-table::
   :header-rows: 1

   * - Place and change
     - Effect
     - Why it cannot be seen
   * - rxd_counters, ``div2_first`` held at 1 in the save enable of a RESTART
     - The saved counter is taken in both clk_core cycles of the clk_div2 cycle
     - The counter RAMs take no read in that cycle, so their data, way and index are unchanged, and the second copy
       equals the first (756 double saves in the runs, none different)
   * - rxd_action, idle slot-A operation 1 in place of 0
     - An increment goes out in every idle clk_div2 cycle
     - ``hit_way`` is 7 whenever no hit is valid, and no counter RAM or register access has way 7
   * - rxd_action, ``flush`` ignored for ``res_valid``
     - One stage-6 result goes to the shifter in the first clk_div2 cycle of a core reset
     - The shifter holds its result table invalid through the reset of at least 8 cycles, and the next result of that
       seq overwrites the entry before it becomes valid (seen once in reset_core)

3 Release 1.2 review
====================

Before the ECO of release 1.2 was written, the requirements, the specification change (Brecon-RXD specification,
sections 3 and 4.1) and the ECO plan (Brecon-RXD release 1.2 ECO plan) went to a reviewer who had no part in them. The
review read those documents, the RTL patch and the released parser, and ran a directed parser testbench of 129 frames
in an open simulator on the patched and the released parser (the patched parser passed every frame, and the released
parser failed the 79 frames that the change reclassifies). It ran no layout, timing or equivalence check, since the
layout stages did not exist then. Findings RV-1 to RV-14 come from that review. F-1 to F-4 are the four faults that an
earlier review of the plan found. The table gives each finding with its failing case, severity, the fix or the reason
for none, and the check or run that covers it. The ECO's checks and targets named here (check-base, the ECO
configuration, eco-test-frozen, the faulty patches, check-clock-wiring, eco-synth) belong to the release 1.2 build,
commit 5e79d84, and left the build in release 1.3, when the patches became the source.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F-1
     - The GDS writer puts the time of writing into the GDS, so a GDS checksum cannot show that the rebuilt release
       1.1 database equals the released one.
     - high
     - The rebuilt final DEF and netlist are compared with SHA-256 checksums of rel-1.1 (Brecon-RXD integration notes,
       section 11) before the ECO starts.
     - check-base; check-base-case (a netlist with one master changed fails)
   * - F-2
     - Copying the changed registers' whole fan-in cones adds about 160 cells, since it brings in the shared port
       comparators and offset multiplexers again, where the difference needs about 15.
     - high
     - The difference matches every node of the patched cone with a net of the routed netlist, each match proved,
       and brings in only the nodes that match none.
     - frozen check figure cells_added, goal of at most 100
   * - F-3
     - The first test list let an RTL patch pass that tests the whole flag byte, or that puts the O and C check ahead of
       the outer fragment check.
     - high
     - The run has frames with the other six bits of byte 1 all set (still looked up) and outer IPv4 fragments with O
       or C set (still class 10).
     - review3 (the geneve_oc cases); the two faulty patches, run against it, fail
   * - F-4
     - An ECO routed as the flow's own routing step rips up clock trunks and neighbouring nets, whatever their wire
       type.
     - high
     - The changed nets are routed in a scratch session in which every other net is special, with its wires as
       special wires, and their wiring is spliced into the ECO's DEF.
     - check-clock-wiring (every clock net's wiring and connections equal); check-clock-wiring-case; frozen check
       figure nets_rerouted, goal of at most 300
   * - RV-1
     - In the ECO configuration the key ``design`` stood under ``[vars]``, so it was read as a variable and the
       sign-off judged the released design description (its design check passed with 12 runs of the released bench).
     - high
     - ``design`` stands at the top of the configuration.
     - the ECO configuration's design check reads the patched copies
   * - RV-2
     - A thirteenth bench run (geneve_oc) fails the design check, which allows at most 12 runs.
     - high
     - The geneve_oc cases run inside review3, the run of design-review cases, and ``+test=geneve_oc`` stays for
       use alone.
     - the ECO configuration's design and bench checks
   * - RV-3
     - ``[frozen]`` keeps placement, which also counts removed cells, but ``except`` was empty. The fill taken out for
       new cells and the gates that drive nothing after the change (behind the hold buffer hold12889 at the input of
       ``p2_code[1]``) would fail it.
     - high
     - ``except`` lists the fill and decap names and each removed gate, with the reason.
     - frozen check of the ECO configuration
   * - RV-4
     - The plan cited checksums of the final DEF and netlist that no section of the integration notes held, and no
       rule compared them.
     - high
     - Section 11 of the integration notes holds them, and check-base compares them before the ECO starts.
     - check-base; check-base-case
   * - RV-5
     - The plan's layout stages had no make targets, and the own checks defaulted to the release database and the
       released RTL.
     - medium
     - Each stage is a make target with a content stamp, and the own checks take the ECO's database, netlist and
       patched RTL.
     - make signoff (eco-signoff)
   * - RV-6
     - CI ran nothing of release 1.2.
     - medium
     - CI makes the patched sources, runs every bench run on them in both simulators, the released RTL against the
       patched testbench (must fail), and the ECO configuration's design, bench, mutants and coverage.
     - CI
   * - RV-7
     - The release 1.1 layout is filled, so with every other cell locked the legalizer finds no free site.
     - medium
     - Fill and decap are taken out in a window around each new cell's start point, and the gaps are filled again
       after legalization.
     - the placement stage's log; the sign-off's placement check
   * - RV-8
     - The source copy and the ECO's synthesis reran on a new date alone, and the synthesis did not rerun on a new
       tool version or WAYS.
     - low
     - Both take content stamps, the synthesis with its version and WAYS.
     - make eco-synth twice: the second does nothing
   * - RV-9
     - ``eco-test-frozen`` took any failure as the expected one, a build error included.
     - low
     - It asks for a class mismatch on an O or C frame in the run's log.
     - eco-test-frozen
   * - RV-10
     - The cases lacked a shared VXLAN and Geneve port, an eop between byte 1 and the VNI end, runts, 63 option words
       and a core reset with an O frame in flight.
     - low
     - Added to the geneve_oc cases. Frames in flight at the core reset may be lost, as the released reset runs
       allow, and the frames after it are checked against the reference model.
     - review3
   * - RV-11
     - The specification said that release 1.1 looked these frames up, but it classified them by the later rules,
       so options over 32 bytes gave class 11.
     - low
     - Reworded (Brecon-RXD specification, section 4.1).
     - none, documentation
   * - RV-12
     - The block forwards a C frame to EXC_QUEUE and does not drop it, and the specification did not say who completes
       the endpoint's duty.
     - low
     - The specification says that the host that reads EXC_QUEUE must drop such a frame or parse its options.
     - none, documentation
   * - RV-13
     - Software cannot tell release 1.1 from release 1.2, since ID reads the same in both.
     - low
     - None. Release 1.2 changes no register, as its request asks. The integration notes say so.
     - none
   * - RV-14
     - The ECO plan named the equivalence tool by its product name.
     - low
     - Reworded.
     - none, documentation

4 Release 1.3 review
====================

Before the macro clock gates and the new clock tree step were committed, the requirements, the specification's
clocking change and the release 1.3 plan (macro clock gates, register gates, setup repair margins, targets) went to a
reviewer who had written neither. The review read the plan, the RTL with the draft gate wrappers, the macro models, the
clock tree step and its settings, the release 1.2 instance power report and activity, and ran a scratch testbench of
one gated register-file wrapper in both simulators (unknown enables, a read and a write of one address at one edge,
read data held while ren is low). It ran no layout or sign-off. Findings RV-15 to RV-22 come from that review. G-1 to
G-5 are the five faults that an earlier review of the plan found. The table gives each with its failing case, severity,
the fix or the reason for none, and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G-1
     - The clock tree step took every macro clock pin off the trees and hung each macro on a buffer of its own, so
       the new gates would drive nothing, the equivalence check would fail at the macro clock pins and the power
       would not move.
     - high
     - The step takes each gate, not its pin, off the trees, places it at its pin and hangs it on the tree net that
       keeps the lead. The gate drives its pin alone and is left as it is by the gate-copy and repair steps.
     - check-macro-gates; check-macro-gates-case (one pin ungated fails); the sign-off's equiv check
   * - G-2
     - Macro pins counted in the skew of their clock break the designed lead, which puts them about 50 ps ahead of
       their flops on purpose.
     - medium
     - The skew check leaves the macro pins out. They count in the insertion of their clock and have a window of
       their own.
     - the clock check's ``insertion sram`` and ``sram lead`` items
   * - G-3
     - One power window over both bursts counts the idle gap between them, in which the gated macros are still,
       and favours the gated design.
     - medium
     - The line-rate figure comes from one window a burst, the same in ns for both netlists.
     - power-bursts
   * - G-4
     - A repair margin taken from the spread alone aims at 0 ps at sign-off and moves the clk_core insertion.
     - medium
     - The margin is the +25 ps that the sign-off keeps less the spread, and the clk_core insertion stops a trial.
     - the sign-off's setup goal; the clock check's insertion item on every trial
   * - G-5
     - One configuration still has the two long Verilator builds of the coverage and mutation checks, so CI may stay
       over its aim.
     - low
     - CI is measured, and the README gives its time and what bounds it.
     - the CI time in the README
   * - RV-15
     - A macro gate could be hung on a buffer behind a register clock gate, and would then lose every edge at which
       that gate is closed.
     - high
     - A candidate net comes from the clock mux through buffers alone. The gate check traces each gate's clock to a
       mux through buffers alone.
     - check-macro-gates. No failing case with a gate behind a register gate was written; the one case moves a pin
       onto its gate's clock
   * - RV-16
     - The read and write gates of one register file, hung one at a time, could reach their pins up to 50 ps apart
       and shorten the meter read-modify-write.
     - medium
     - Both gates of a macro hang on one tree net, side by side.
     - the tree step's log; gate-timing (meter read-modify-write in both modes at both corners)
   * - RV-17
     - The lead is set and judged at the slow corner, but the macros' 50 ps input hold holds at the fast corner too.
     - medium
     - None in the tree step. The lead window is judged at the slow corner only.
     - the sign-off's hold check at the fast corner; hold cells counted by make cell-classes
   * - RV-18
     - The gates load the tree nets after the tap balance, and nothing read the tree again, so the flops and the
       clk_core insertion could move unseen.
     - high
     - The step reads the flops again after the gates are hung, hangs again a macro whose pins are off target, keeps
       the gates off the latest tap's tree and caps the gates on one clk_core net, and stops when a pin is outside
       the lead window.
     - the tree step's log; the clock check's insertion and lead items
   * - RV-19
     - The gate check passed with any number of pins and found them by their pin use.
     - medium
     - The check finds the pins by name and needs exactly 24 + 2 + 2 x WAYS of them. A duplicated enable cone fails it,
       which errs on the safe side.
     - check-macro-gates
   * - RV-20
     - A window fitted to the input beats of a burst leaves out the end of the burst's output and commit reads.
     - medium
     - Each window runs from the burst's first beat in to its last beat out.
     - power-bursts
   * - RV-21
     - The undo read enable depends on the undo macro's own read data, a path from the macro clock pin to a gate
       enable.
     - low
     - None needed in the RTL. The path is timed as a clock-gating check.
     - gate-timing (the undo read gates' enables); the sign-off's slack check
   * - RV-22
     - Repair margins taken from release 1.1's spread belong to a clock structure that no longer exists.
     - medium
     - The spread was measured per endpoint on release 1.1. It is not measured again on the release 1.3 layout.
     - record rel-1.3 (the sign-off's setup figure against the +25 ps goal)

5 Release 1.4 review
====================

Before the flow changes of release 1.4 were settled, the requirements, the specification's clocking, scan, floorplan and
power sections, the release 1.4 plan (area closure on release 1.3's abstract) and an outline of its implementation went
to a reviewer who had written neither. The review read the draft flow scripts, the constraints, the sign-off limits and
release 1.3's table of slew and load buffers by net, and ran short timing queries on release 1.3's saved layout
databases (a scan_en tree of the draft's shape placed in memory, the slew of the gate copies' enables, the hold state of
the SRAM gates). It ran no layout or sign-off. Findings RV-23 to RV-32 come from that review. G-6 to G-10 are the five
faults that an earlier review of the plan found. The table gives each with its failing case, severity, the fix or the
reason for none, and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G-6
     - A tree built after the repair that it should replace leaves that repair's buffers in place.
     - high
     - The scan_en tree is built at placement, ahead of repair_design, and held, so repair never buffers scan_en.
     - the table of buffers by kind of net (no slew or setup repair cell on scan_en, record rel-1.4)
   * - G-7
     - The gate copies add enable and test-enable loads after placement.
     - high
     - The test enables of the copies, and of the gates that the copy step moves, join the nearest scan_en leaf, and
       the tree step stops on a planned pin over 220 ps of slew. The enables are repaired by repair_design in the tree
       step, ahead of setup repair.
     - the tree step's slew item; the table of buffers by kind of net; the sign-off's electrical check
   * - G-8
     - A stop on the lead window leaves nothing to release.
     - medium
     - The tree step hangs a macro again, with more nets each round, for up to six rounds. Every trial's lowest lead is
       in the run table, and the fallback is release 1.3's flow with the pin table.
     - runs.csv (trials pd-17a to pd-17l); the clock check's lead items
   * - G-9
     - An RTL change moves an outline that is sized from synthesis.
     - high
     - Die, core and pins come from a table of rel-1.3's final layout. A check compares each DEF with it.
     - check-abstract in CI (placed DEF) and in make signoff (final DEF); check-abstract-case
   * - G-10
     - The cost of freezing the pins is not measured.
     - low
     - Release 1.4 changes no RTL, so its netlist is rel-1.3's and the table's pins are the pin placer's own choice for
       it. The trial with the pin placer's pins was therefore not run.
     - record rel-1.4 (the synthesized netlist equals rel-1.3's, SHA-256 9d164c1883dcfdaf)
   * - RV-23
     - One buffer at the centre of the scan_en tree, driving buffers 130 um away, read 464 ps of slew on the estimate
       against 320 ps, and the held tree can be repaired by nothing later.
     - high
     - Each level is bounded to 100 um, the top buffers hang on a chain of repeaters at most 90 um apart, and the tree
       step stops above 220 ps on its estimate.
     - the tree step's slew item; the sign-off's electrical check
   * - RV-24
     - Each gate copy joins its gate's enable net, which grows to 32 to 34 gate pins after placement, and 108 enable
       pins of release 1.3's tree step were over the slew limit during setup repair.
     - high
     - repair_design runs in the tree step before setup repair (105 buffers on 42 nets in pd-17d). The enable nets
       are not held.
     - the tree step's log; the table of buffers by kind of net (gate_enable row)
   * - RV-25
     - A lead margin judged on the tree step's estimate need not hold on the final layout, and the candidate nets may
       not reach a narrow band.
     - medium
     - The lead's change from the estimate to the final check was measured pin by pin (-8.3 to +23.2 ps over rel-1.3,
       pd-17g and pd-17j). The step aims at 43 ps, the rounds are bounded, and a pin outside the window stops it. The
       margin that is left (about 7 ps at either edge in pd-17j) is listed in the record.
     - the clock check's lead items; the tree step's log
   * - RV-26
     - Held functional trees stop setup repair from sizing or buffering them, and release 1.3's tree step put 134
       setup cells on select and enable trees.
     - medium
     - Only the scan_en tree is held, and no timed path runs through it. Functional nets stay with repair.
     - the table of buffers by kind of net
   * - RV-27
     - The ECO took the hold off every object on its guard list when it saved, including holds set by earlier steps.
     - low
     - The ECO now holds and frees only objects that were not held already.
     - the planned-tree class of make cell-classes, equal on the routed and the final layout
   * - RV-28
     - Larger buffers on switching nets could spend the 1 % of power that the plan allows.
     - medium
     - No functional tree is planned. The scan_en tree does not switch in the workload.
     - the sign-off's power goal (73.04 mW); make power-bursts (152.18 mW)
   * - RV-29
     - Planned buffers at group centres can land on macros and be carried tens of microns by legalization.
     - medium
     - Each planned buffer is moved off any macro and its halo before it is connected.
     - the tree step's slew item. The displacement itself is not reported
   * - RV-30
     - The abstract check left out the supply pins and had one case only.
     - low
     - The table and the check hold the supply pins, and a second case puts one pin on M5 in its place.
     - check-abstract; check-abstract-case (pin_moved, pin_layer)
   * - RV-31
     - No view times scan_en from its port to its last pin, which is the tester's wait before capture.
     - low
     - The tree step reports that time at the slow corner, and the specification (section 15) gives the tester's wait.
     - the tree step's log
   * - RV-32
     - The SRAM gates are held once the lead step ends, and their test enables cannot then be moved.
     - low
     - The tree is built at placement with the SRAM gates counted at their pins. Later steps leave their leaves.
     - the tree step completes (the database refuses the move with an error)

6 Release 1.5 review
====================

A review of the release 1.5 plan (a testbench that builds in minutes, with the RTL, the model, the constraints, the
limits and the layout kept) found one fault in its acceptance, RV-33. The table gives it with its failing case,
severity, fix and the checks that cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - RV-33
     - The end-of-run comparisons print nothing when they pass. A restructure that left the errors run's final list of
       flows empty would keep the frame counts, FIGURE lines, register waits, coverage and mutation draw unchanged,
       while the revert went unchecked.
     - high
     - Each run prints how many comparisons of each kind it made (frames, flow lines, counters, meter tokens,
       statistics, learn records), a comparison call that compares nothing fails its run, and each run's log must equal
       the release 1.4 testbench's line for line, its closing cycle count included. Five planted faults, one for each
       kind of end-of-run comparison, must each fail a named run.
     - make check-bench-logs and check-bench-cases (the errors run with an empty set list fails) in make test; the
       sign-off's faults check (five patches in tests/cases); record rel-1.5, sections 3 and 4

7 Release 1.6 review
====================

Two reviews of the release 1.6 plan (the four-way derivative brecon_rxd_w4) found five faults in it, G-11 to G-15, which
the plan took in before its work began. A review of the plan, the requirements and the specification's clocking, scan,
floorplan, power and derivative sections, by a reviewer who wrote neither, found RV-34 to RV-42. It ran beside the
derivative's first layout (run w4-01), whose tree step it read. The table gives each finding with its failing case,
severity, fix and the checks that cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G-11
     - With WAYS taken from several sources, a define that missed one build would leave that build at three ways while
       synthesis ran four. The locked testbench accepts 3 to 5, its reference logs are three-way, and a macro count that
       takes WAYS from make's own variable always agrees with synthesis, so every check would pass.
     - high
     - WAYS has one source, the define RXD_WAYS of each configuration's design description; make reads it there and
       refuses WAYS and the defines on its command line. Each simulation build outside the sign-off compares the WAYS
       that it elaborated with the description's.
     - the ways probe in make test and its two cases, make check-xprop-ways-case, the scan check's SRAM count and its
       case, make check-srams and its cases (CI and make signoff)
   * - G-12
     - The block's tree-step settings are read by every stage of both configurations, so a change made for the
       derivative would move the block's tree and later stages while its netlist checksum, CI and the abstract check
       stayed equal.
     - high
     - The derivative's settings stand in a file of its own that the block's stages do not read. The tree step takes a
       drift by kind only where a configuration gives one, and the block gives none. The block's netlist and globally
       placed DEF are held to release 1.5's in CI, and its five stage DEFs in make signoff.
     - make check-sums and check-stages with their cases (CI, make signoff)
   * - G-13
     - The SRAM lead's measured drift can carry a final lead from inside the tree step's band to 2.5 ps inside its
       window, and the clock-tree check passes anything within 25 to 75 ps.
     - medium
     - The clock-tree check holds both configurations to 30 to 70 ps. The derivative's tree step aims each kind of macro
       by its drift from release 1.5 (specification, section 20.4).
     - make check-layout and its lead case; record rel-1.6, drift by kind
   * - G-14
     - A CI fallback that dropped the derivative's mutants and coverage would drop the checks of its new behavior.
     - medium
     - CI runs both configurations' function, coverage and flow groups in full.
     - .ci/run
   * - G-15
     - The placed-cell goal was below its own formula (72,558), and both configurations' views carry one cell name.
     - low
     - The goal is 72,560. The integration notes state that the two view sets are alternatives, never placed in one
       chip database, and give each set's checksums.
     - the derivative's goals; integration notes, section 16
   * - RV-34
     - The undo records, aimed at 47 - 12.3 = 34.7 ps and accepted within 7 ps, could land at 29.7 ps with their smallest
       drift, 0.3 ps short of the clock check's 30 ps.
     - medium
     - The specification states the stacking case, and the final clock check judges every pin. The clk_div2 macros
       can hang on only two tree nets, so the aim sets which of the two a macro takes, not a lead to the picosecond.
     - make check-layout on the derivative (rel-1.6)
   * - RV-35
     - The tree step's stop test reads the expected lead with the mean drift against 25 to 75 ps, and the 7 ps tolerance
       did not converge in run w4-01, which stopped on a meter pin 76.3 ps ahead.
     - high
     - The stop came from the limit of ten feeds a net, which counted a macro's own feed; the derivative allows eleven.
       The stop test stays a coarse early stop, and the final clock check holds 30 to 70 ps.
     - runs w4-01 and w4-02; make check-layout
   * - RV-36
     - Drift by kind comes from one layout with two to four pins a kind, and the read and write pins of a register file
       share a feed, so the undo records' mean describes neither macro.
     - medium
     - The derivative's own drift is measured on its routed layout and recorded against release 1.5's.
     - record rel-1.6, drift by kind
   * - RV-37
     - Specification 20.3 put the undo and meter files in the last pair, while the floorplan pairs the tenant column with
       the undo records and leaves the meters alone at the east end.
     - low
     - Specification 20.3 corrected. The meters face east as in the block.
     - make gate-timing on the derivative (meter read-modify-write)
   * - RV-38
     - A derivative whose design description was overwritten by the block's would build at three ways and pass every
       guard that reads the description.
     - high
     - make check-srams also holds each configuration to the SRAM count that the specification gives it (20 and 22), a
       figure that does not come from the description.
     - make check-srams-case (srams_specified), CI
   * - RV-39
     - The block's stage comparison ran only when its table existed, and the derivative's settings and table were found
       by wildcard, so a missing file would pass silently.
     - high
     - The block's stage check is required by name, a missing table fails it, and make stops when a derivative's
       settings or abstract table is missing.
     - make signoff, make check-stages
   * - RV-40
     - The clock-tree check took its lead window from the flow settings, which the derivative's settings can change.
     - medium
     - The check holds its own bounds of 30 and 70 ps, and a case holds one SRAM pin back.
     - make check-layout-cases (sram_pin_delayed), in make signoff
   * - RV-41
     - The derivative's workload run is 3,360 cycles longer than the block's, at the end (more register reads), which
       lowers its whole-run average power against a goal taken from the block's. The burst windows were copied.
     - medium
     - The burst windows were read from the derivative's run and equal the block's. The whole-run figure stays the
       goal, as the plan states it; the line-rate power over the two bursts compares like with like.
     - make power-bursts on the derivative; record rel-1.6
   * - RV-42
     - The cell cap rests on 638 cells a way where synthesis added 870, which leaves about 790 cells over the plan.
     - medium
     - Specification 20.7 states that the cap, not the 6,500 hold buffers, binds. The count is recorded after each
       stage of the derivative's layouts.
     - the derivative's placed-cell goal; record rel-1.6
