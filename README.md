# Brecon-RXD

Brecon-RXD is the cut-through VXLAN and Geneve receive and decapsulation block for one 400GbE port. It takes the
MAC's 512-bit stream at one beat per clk_core cycle, parses the outer and inner headers from the first three beats,
checks the outer FCS and the inner IPv4 and TCP or UDP checksums inline, looks each flow up in a set-associative flow
cache at one lookup every two cycles, applies its counters and token-bucket meter, strips the outer headers and sends
the inner frame east with its queue and flow metadata, 22 clk_core cycles after the first outer beat. A frame whose
tail turns out bad leaves with its error flag set, and every table update that it made is reverted. The block is
closed flat in ASAP7 at 1.0625 GHz with three related clocks, two modes (func and shift), 20 SRAMs at `WAYS` = 3
and about 70,200 placed cells. Its derivative `brecon_rxd_w4` is the same RTL at the planned `WAYS` = 4, with 22
SRAMs, a die of 297.00 um by 150.66 um and about 71,600 placed cells, signed off at the same targets in a
configuration of its own. The two are alternatives for the chip: their views carry the same cell name.

![Layout of brecon_rxd](runs/img/layout.png)

![Layout of the four-way derivative brecon_rxd_w4](runs/img/layout-w4.png)

## Targets and results

The first table gives each target of the block against the figure measured by the named run. Runs are recorded in
`runs/`. rel-1.7 is the release build of release 1.7, made by `make signoff` from a fresh clone of commit 1f7093d
with an empty build folder, which built and signed off both configurations (record `runs/rel-1.7.rst`). Figures of
earlier releases come from their runs (rel-1.3 to rel-1.6, records in `runs/`). The second table gives the
derivative's targets.

| target | limit | measured | run |
|---|---|---|---|
| lookups per microsecond | at least 531 | 531 | bench workload, rel-1.7 |
| latency, first beat in to first beat out | at most 26 cycles | 22 | bench workload, rel-1.7 |
| register access, worst reg_ack wait | at most 40 clk_reg cycles | 17 (new flows), 6 (bad frames) | bench review2, rel-1.7 |
| setup slack, slow corner, func and shift | at least +25 ps (release 1.3) | +96.0 ps and +506.7 ps, estimate | sign-off slack and goals, rel-1.7 |
| setup slack, all modes and corners | at least 0 | +96.0 ps (func, slow corner), estimate | sign-off slack, rel-1.7 |
| hold slack, all modes and corners | at least 0 | +2.6 ps (func and shift, fast corner), estimate | sign-off slack, rel-1.7 |
| line and branch coverage | at least 90 % | 99.55 % and 99.27 % | sign-off coverage, rel-1.7 |
| mutants caught, all and control | at least 85 % and 70 % | 93.3 % and 95 % | sign-off mutants, rel-1.7 |
| planted revert faults, each failing its named run (release 1.5) | 5 of 5 | 5 of 5 | sign-off faults, rel-1.7 |
| CI on an idle machine, both configurations | at most 20 minutes | 12.8 minutes, 17 of 17 steps | `.ci/run`, ci17b |
| router violations | 0 | 0 | sign-off routing, rel-1.7 |
| DRC | 0 | 0 | sign-off drc, rel-1.7 |
| IR drop | at most 3 % | 0.75 % | sign-off ir, rel-1.7 |
| clock-pin slew, typical corner | at most 60 ps | 33.5 ps | sign-off clocks, rel-1.7 |
| die area | 39,500 to 40,700 um2 | 40,529 um2 | sign-off goals, rel-1.7 |
| die, core and pins equal to rel-1.3's (release 1.4) | equal | equal; abstract LEF equal byte for byte | own abstract check, rel-1.7 |
| power, sustained workload | at most 73.04 mW (release 1.4) | 72.323 mW (release 1.6: 71.694) | sign-off power and goals, rel-1.7 |
| leakage | at most 2.80 mW (release 1.3) | 2.752 mW (release 1.6: 2.737) | sign-off power and goals, rel-1.7 |
| power at line rate, both bursts | at most 152.18 mW (release 1.4) | 150.516 mW (release 1.6: 149.965) | `make power-bursts`, rel-1.7 |
| clk_core insertion, SRAM pins among the sinks | at most 350 ps | 322.1 ps | own clock check, rel-1.7 |
| clk_div2 and clk_div4 insertion | at most 420 ps | 368.4 ps and 323.6 ps | own clock check, rel-1.7 |
| SRAM clock pins ahead of their flops | 25 to 75 ps, each 5 ps inside (release 1.6) | 36.6 to 51.8 ps (clk_core), 33.5 to 65.7 ps (clk_div2), estimate | own clock check, rel-1.7 |
| skew at flops that exchange data, within and between clocks | at most 80 ps | 73.9 ps worst | own clock check, rel-1.7 |
| clock pairs, setup and hold, both modes and corners | at least 0 | all met, estimate | own clock-pair check, rel-1.7 |
| every SRAM clock pin on its own gate with the macro's enable | 32 pins | 32, 0 failed | own macro gate check, rel-1.7 |
| gate enables, macro read data, meter read-modify-write | at least 0 | all met, both modes and corners, estimate | own gate timing, rel-1.7 |
| SLVT share | at most 35 % | 6.1 % | own check, rel-1.7 |
| placed cells | at most 70,500 (release 1.3) | 70,244 | sign-off placement and goals, rel-1.7 |
| setup repair cells | at most 3,000 (release 1.3) | 1,832 | `make setup-repair-cells`, rel-1.7 |
| hold buffers | at most 6,500 (release 1.1) | 3,802 | `make cell-classes`, rel-1.7 |
| hand-off model against flat timing | every arc within 5 ps | 1.6 ps worst | own hand-off read-back, rel-1.7 |
| final netlist proved against the RTL by the equivalence tool | recorded (release 1.3) | no answer, on rel-1.3, rel-1.4 and on both rel-1.7 layouts (record rel-1.7, section 8) | `make equivalence-final`, run eqf-1.7 |

The table gives the targets of the derivative `brecon_rxd_w4` (Brecon-RXD specification, section 20) against the
figures of rel-1.7, whose derivative layout equals trial w4g stage for stage (record `runs/rel-1.7.rst`). The function
targets are the block's, met by the same runs at four ways.

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks, goals 9 of 9 | sign-off, rel-1.7 |
| lookups per microsecond, latency | at least 531, at most 26 cycles | 531, 22 cycles | bench workload, rel-1.7 |
| die area | 44,100 to 45,500 um2 | 44,746 um2 (297.00 x 150.66 um) | sign-off goals, rel-1.7 |
| setup slack, slow corner, func and shift | at least +25 ps | +75.2 ps and +544.0 ps, estimate | sign-off slack and goals, rel-1.7 |
| hold slack, all modes and corners | at least 0 | +2.9 ps (func and shift, fast corner), estimate | sign-off slack, rel-1.7 |
| placed cells | at most 72,560 | 71,566 | sign-off placement and goals, rel-1.7 |
| setup repair cells | at most 3,000 | 263 | `make setup-repair-cells`, rel-1.7 |
| hold buffers | at most 6,500 | 4,265 | `make cell-classes`, rel-1.7 |
| power, sustained workload | at most 76.9 mW | 74.423 mW | sign-off power and goals, rel-1.7 |
| leakage | at most 3.05 mW | 3.026 mW | sign-off power and goals, rel-1.7 |
| power at line rate, both bursts | at most 160.5 mW | 155.267 mW | `make power-bursts`, rel-1.7 |
| IR drop | at most 3 % | 0.73 % | sign-off ir, rel-1.7 |
| clk_core insertion, SRAM pins among the sinks | at most 350 ps | 327.1 ps | own clock check, rel-1.7 |
| clk_div2 and clk_div4 insertion | at most 420 ps | 381.7 ps and 328.1 ps | own clock check, rel-1.7 |
| SRAM clock pins ahead of their flops | 25 to 75 ps, each 5 ps inside | 41.9 to 52.3 ps (clk_core), 40.4 to 68.0 ps (clk_div2), estimate | own clock check, rel-1.7 |
| skew at flops that exchange data | at most 80 ps | 65.0 ps worst | own clock check, rel-1.7 |
| SLVT share | at most 35 % | 8.8 % | own check, rel-1.7 |
| every SRAM clock pin on its own gate | 34 pins | 34, 0 failed | own macro gate check, rel-1.7 |
| scan shift through every chain, four-state outputs, gate timing, clock pairs, floorplan, abstract, hand-off read-back | pass | all pass, estimate for gate timing and clock pairs | own checks, rel-1.7 |
| line and branch coverage, mutants all and control | at least 90 %, 85 % and 70 % | 99.55 % and 99.27 %, 93.3 % and 90 % (mutant 108 survives at four ways alone) | sign-off coverage and mutants, rel-1.7 |

Figures marked estimate rest on the SRAM views (fakeram_256x128, fakeram_256x64, fakeregfile_128x64 and
fakeregfile_64x64), which are characterised at the typical corner alone (tt_1.0_25.0). Synthesis and the layout flow read the same view at
the slow and at the fast corner, and the constraints derate it by 10% each way. The block's worst setup path (+96.0 ps in rel-1.7)
runs from the read pin of one counter macro to the write pin of another, and the SRAM lead window is set about the
typical view's hold requirement, so these slacks and leads are estimates.

The clock-pair reports, with the worst setup and hold slack of each clock pair and direction in both modes at both
corners, are `runs/clock-pairs-rel-1.7.rst` for the block and `runs/clock-pairs-w4-rel-1.7.rst` for the derivative, and
their slacks are estimates in the same way. The power tables by macro and clock pin, by unit and by gate are
`runs/power-rel-1.7.rst` for the block and `runs/power-w4-rel-1.7.rst` for the derivative. The placed cells by class are
in the integration notes, section 10.

## Testbench confirmation

The testbench runs of the release sign-off confirm the latency bound and the revert behavior. Each run compares every
frame out with the reference model, and at its end compares the flow lines, counters, statistics and learn records of
the sets in use, and the meter tokens where it uses meters. It prints how many comparisons of each kind it made, and a
comparison call that compares nothing fails the run. The table gives the runs that confirm the revert, with rel-1.7's
counts.

| behavior | run | figure in rel-1.7 |
|---|---|---|
| latency at most 26 cycles without contention | workload | 22 cycles, 636 of 636 frames checked |
| revert of counters, tokens, the insert and the learn record | errors | 238 of 238 frames, then 45 flow lines, 45 counters, 1 meter word, 13 statistics and 19 learn records compared |
| revert of an insert into a full set | review1, case 1 (a bad 24-beat insert displaces a flow with a large count) | 220 of 220 frames, 159 flow lines and counters, 8 meter words |
| reverts under a stream of bad frames, register wait | review2 | 870 of 870 frames, 321 flow lines and counters, reg_ack wait at most 17 clk_reg cycles (6 under the bad stream) |
| each revert fault planted in the RTL is caught | errors, meters | 5 of 5 faults fail their named run (sign-off faults) |

## Release 1.7

Release 1.7 is commit 1f7093d, whose `make signoff` from a fresh clone with an empty build folder made the figures of
rel-1.7 (record `runs/rel-1.7.rst`); the commits after it add records and documents. It mends nine faults of the
register port, the resets, the tables and the parser in the RTL, each with a case in the testbench that fails on the
release 1.6 RTL (record, section 2), and lays both configurations out anew. What changed:

- The register port raises reg_ack only while reg_req is held and never at the edge at which the clk_div4 domain
  enters reset, a LEARN_0 read frees its record only with its ack, and the dividers stop during power-on only once
  both divided domains are in reset. A 64-bit table read leaves TBL_DATA2 and 3, a meter access with index[7] set is
  unmapped, and CONFIG, EXC_QUEUE and the clk_core statistics do not wait for the initialisation pass. An outer IP
  length over 16,383 bytes is a length error, REVERTS counts a frame whose meter tokens alone were reverted, and a
  tenant-table access no longer steers the line that a reverted insert writes back.
- The reference model is the lock's, and `tb/brecon_rxd_tests.svh` holds the new cases in the existing runs. The
  reference logs of the seven runs that changed are renewed (`tb/reference/README.rst`).
- The block keeps its flow. Its checksum tables are release 1.7's (`make check-sums` in CI, `make check-stages` in
  `make signoff`), and its abstract LEF and port constraints equal release 1.6's byte for byte.
- The derivative's tree step tries slower SRAM feeds on an early net, and its setup repair at placement and after the
  tree changes the cells of failing paths alone (`flow/brecon_rxd_w4.tcl`). Without them its first layout stopped on an
  SRAM lead of 24.5 ps and then placed 74,388 cells with 4,995 setup repair cells (record, section 3).
- The setup repair bound is an own check of its own (`make setup-repair-cells`), so an open row for it leaves every
  other bound of `make cell-classes` judged.

In rel-1.7 both configurations are SIGNOFF PASS (29 checks each, goals 9 of 9) and every own check of both passed
but one case: `make setup-repair-cells-case` did not fail on the derivative, since its bound of 1,000 lay above the
derivative's 263 setup repair cells, and `make signoff` ended with status 2. The case now bounds the count at 0
(commit 3a5cdcc), and run on rel-1.7's databases it failed as expected on both. Nothing is open in `tb/pending` for
either configuration; its rows are the testbench's evaluation order and the register port's outputs at a true
power-up. Mutant 108 of the derivative survives, as its mutant 107 did in release 1.6. No script or patch of an earlier ECO or metal change stands outside the build: every flow script runs in
`make`. CI ran 17 of 17 steps in 18 minutes from a fresh clone of 1f7093d beside the release run (ci17a), and in
12.8 minutes from a fresh clone of 06c02cd with nothing else running (ci17b).

## Release 1.6

Release 1.6 is commit 119faab, whose `make signoff` from a fresh clone with an empty build folder made the figures of
rel-1.6 (record `runs/rel-1.6.rst`); the commits after it add records and documents. It adds the derivative
`brecon_rxd_w4`, the block at the planned `WAYS` = 4, as a configuration of its own, and leaves the block as
released. What changed:

- WAYS has one source in each configuration, the define `RXD_WAYS` of its design description (`design.json`, 3;
  `design_w4.json`, 4), which every build takes. Make reads it there and refuses it on its command line. A probe in
  `make test`, the four-state check and the scan simulation each compare the WAYS they built with the description's,
  and `make check-srams` counts 2 x WAYS + 14 SRAMs in each synthesized netlist against the configuration's 20 or 22.
- The block cannot drift: CI holds its netlist and globally placed DEF to release 1.5's SHA-256 (`make check-sums`),
  and `make signoff` its placed, tree, routed, ECO and final DEFs (`make check-stages`). rel-1.6 rebuilt all of them
  equal, and its views equal rel-1.5's but the GDS's date stamps.
- The derivative has its own outline (297.00 um by 150.66 um from its synthesis at 53 %), pins (the block's, at the
  same share of each longer edge) and abstract table, and settings (`flow/brecon_rxd_w4.tcl`) that the block's stages
  do not read: SRAM leads aimed by kind of macro, and eleven feeds on a clk_div2 tree net (run w4-01 stopped without
  it). The clock-tree check holds both configurations to 30 to 70 ps of SRAM lead.
- `make signoff` lays out both configurations side by side and signs off the block, then the derivative. An own check
  that fails stands as open where `tb/pending` lists it. `tb/pending` is now the one list of open items, since the
  lock holds it.

The block is signed off: SIGNOFF PASS (29 checks) and every own check passed. The derivative of release 1.6 is not
signed off. The sign-off command passed it (29 checks), but it misses one target of its own checks: its setup repair
cells are 3,005 against 3,000, which four trials from separate causes did not bring under (record
`runs/pd-18-derivative.rst`), so the miss stands in `tb/pending`. Its mutant 107 survives, which the locked testbench cannot
answer in this release. The cycle-count difference between the two simulators was traced to the locked testbench:
several random draws within one expression, which the two simulators evaluate in different orders (`tb/pending`,
`make bench-order`). CI runs both configurations in full: the testbench in both simulators, the sign-off's function, coverage and mutants checks, the flow to global placement with its proof and early sign-off, the floorplan, abstract and SRAM-count checks with their cases, the four-state check, and the block's checksums, 17 steps in 7.0 minutes on an idle machine at commit 7522bfe (ci16b).

## Release 1.5

Release 1.5 is commit 3599755, whose `make signoff` from a fresh clone with an empty build folder made the figures
above (run rel-1.5, record `runs/rel-1.5.rst`); the commits after it add records and documents. Only the testbench
changed. The RTL, the model, the constraints, the limits and the flow are release 1.4's, and synthesis and every
layout stage gave release 1.4's files, checksum for checksum. What changed:

- Each testbench run has an initial block of its own, which Verilator splits into small functions, where one block
  held all twelve runs as one function of 222,295 lines. The sign-off's bench, mutation and coverage builds now take
  about a minute each instead of about 26 (record rel-1.5, section 3).
- Each run prints, before its closing line, how many comparisons of each kind it made (frames, flow lines, counters,
  meter tokens, statistics, learn records), and a call of an end-of-run comparison that compares nothing fails its
  run. `make test` compares every run's log with the release 1.4 testbench's, line for line, and runs the bench's
  failing cases, one of which empties the errors run's final list of sets.
- Five planted faults (`tests/cases/*.patch`), each a small bug in the revert of a bad frame's updates, are in the
  sign-off's fault table, and each fails its named run at its end-of-run comparison. `tests/fault_bench.sh` plants one
  in a build of either testbench: all five fail the same runs with the same messages under release 1.4's testbench
  and under this one.

The sign-off verdict of rel-1.5 is SIGNOFF PASS: 29 checks passed, the faults check now among them, with every goal
met and nothing pending, and every own check passes. CI runs the same steps as in release 1.4 and took 5.5 minutes on an
idle machine (ci15b; 30.9 minutes at the release 1.4 sources in ci15a), and 6.5 minutes with the sign-off's bench,
mutation and coverage checks run a second time beside the others, as a second configuration's would (ci15c, with
`CI_SECOND_CONFIG=1`). At commit ce712a8 it passed 7 of 7 steps in 250 s (ci15d).

## Release 1.4

Release 1.4 is commit 30cbe76, whose `make signoff` from a fresh clone with an empty build folder gave the figures
of run rel-1.4 (record `runs/rel-1.4.rst`), which rel-1.5 repeats; the commits after it add records and documents. The RTL, testbench,
model, constraints and limits are release 1.3's, and the function is release 1.3's cycle for cycle. What changed:

- The floorplan reads the die, the core and every pin from a table of rel-1.3's final layout (`flow/abstract.tsv`),
  so the abstract that the chip holds does not move with synthesis. `make check-abstract` compares a DEF with it, in CI
  on the placed DEF and in `make signoff` on the final DEF, and `make check-abstract-case` shows it failing on one
  moved pin and on one pin put on another layer. The abstract LEF of rel-1.4 equals rel-1.3's byte for byte.
- scan_en, which both modes hold constant, gets a tree planned at placement for slew and load alone and held against
  repair, and the gate copies' test enables join its nearest leaf in the tree step (Brecon-RXD specification,
  section 15). It takes 329 cells where repair gave it 981 in rel-1.3 (record `runs/pd-17-trees.rst`, with the table
  of buffers by net that `make buffer-table` writes).
- The tree step hangs an SRAM again, with more nets each round, until its pins come near an aim of 43 ps, for up to
  six rounds; the feeds are BUFx12f, and a gate copy drives up to 20 registers (specification, section 14.2).

The sign-off verdict of rel-1.4 is SIGNOFF PASS: 28 checks passed, with every goal of the configuration met (placed
cells 70,370 against 70,500, workload power 71.694 mW against 73.04, leakage 2.737 mW, setup +83.5 ps and +502.6 ps at
the slow corner, estimates), and nothing pending. Every own check passes, and the line-rate power is 149.965 mW
against 152.18. The SRAM leads keep about 7 ps (estimate) to either edge of their window, and the proof of the final
netlist by the equivalence tool gave no answer on rel-1.4, as on rel-1.3, so it stays out of `make signoff` (record
rel-1.4, section 9).

CI ran 7 of 7 steps at the release 1.4 sources in about 31 minutes on an idle machine (ci15a), bound by the sign-off's
builds of the testbench, which release 1.5 brought to about a minute each.

## Release 1.3

Release 1.3 is commit ab3faae (run rel-1.3, record `runs/rel-1.3.rst`). Its function is release 1.2's, cycle for
cycle, and its ports, registers and ID are unchanged. What changed:

- Release 1.2's patches are the source (`rtl/`, `model/`, `tb/`); its ECO configuration, stages and faulty patches left
  the build, and CI runs one configuration.
- Every SRAM clock pin has a clock gate of its own, enabled by the enable that the macro samples at that edge, and the
  statistics counts and register-port request staging of the clk_core and clk_div2 register units sit behind gates on
  their existing enables (Brecon-RXD specification, section 15). The kit's memory views charge each clock pin at every
  edge it sees, which was 72.9 mW of release 1.2's 140.5 mW; the gates take 67.7 mW of it away.
- The tree step places each SRAM gate at its pin and hangs the gates of a macro, through a feed buffer of its own, on
  the register-tree net that keeps the pins 25 to 75 ps ahead of their flops (specification, section 14.2). A skew
  stage on the routed layout delays the clock nets of crossing registers more than 75 ps apart.
- The placer keeps none of its own repair, and setup repair aims at margins taken from the per-endpoint spread of each
  stage against the sign-off (record pd-16 setup): setup repair cells fell from 6,034 to 2,365.

Its sign-off verdict was SIGNOFF OPEN on the placed cells alone (70,827 against 70,500), which release 1.4 closed.

To build release 1.3, check out commit ab3faae and follow its README. To build release 1.2, check out commit 5e79d84
and follow its README: `make signoff` there rebuilds release 1.1, checks it against the checksums of its integration
notes and applies the ECO. Release 1.1 is commit 364ddd7 and release 1.0 commit 7990541, each built the same way.

## Release 1.2 and earlier

Release 1.2 (commit 5e79d84, run rel-1.2, sign-off so_rel12, record `runs/rel-1.2.rst`) made a Geneve frame with the
O or C bit of its header's second byte class 9 (Brecon-RXD specification, sections 3 and 4.1), as an ECO on the release
1.1 layout: 37 cells added, 34 removed, none moved, SIGNOFF PASS, with the proof of its final netlist pending. Release
1.1 (commit 364ddd7, run rel-1.1, record `runs/rel-1.1.rst`) traced the hold buffers of release 1.0 to their causes
and cut them from 13,559 to 4,794. Release 1.0 is commit 7990541 (run rel-1.0, sign-off so_rel1, record
`runs/rel-1.0.rst`).

## Status

RTL freeze was declared at commit 7711bd6. The RTL changed after it at commit 7226c61, to fix OW-1, with the failing
testbench run named in the commit, in release 1.2 by the Geneve O and C rule, and in release 1.3 by the macro and
register clock gates (commit d0fe969), which change no cycle at the ports. Release 1.5 changed the testbench alone, and every
run's log equals release 1.4's but for the new line of comparison counts. Release 1.6 made the top's WAYS parameter
default to the design description's define, which leaves the block's netlist as it was, and added the four-way
derivative. Release 1.7 changed the RTL to mend nine faults at the register port, the resets, the tables and the
parser, each with a case that fails on the release 1.6 RTL (record `runs/rel-1.7.rst`, section 2). Coverage and the mutation check meet the
sign-off's bars, and each planted revert fault fails its named run. Three mutants of the mutation check survive; each is shown to change nothing at the ports or
registers in the design review, section 2. Where the sign-off command checks nothing (scan chains, clock insertion,
SRAM lead and skew, clock-pair slack, the macro gates and their timing, four-state outputs, floorplan, the kept
abstract, cell classes and setup repair cells, line-rate power, hand-off views), the project's own checks in `checks/` and `make power-bursts` stand in, run by
`make signoff`. The block is closed flat, so the sign-off command's own timing is its flat timing.

## Use

The test command is

    make test

which builds the RTL with the testbench, runs all twelve testbench runs in Verilator and in the four-state simulator,
compares each run's log with the configuration's reference logs (`make check-bench-logs`, in `tb/reference/`, whose
README gives the source of each) and runs the bench's
failing cases (`make check-bench-cases`). A probe bound into the block checks in every run that the build elaborated
the WAYS of the configuration's design description. Every target takes `CONFIG=brecon_rxd_w4` for the derivative
(default `CONFIG=brecon_rxd`, the block), and builds in `build/CONFIG`; WAYS comes from the design description that
the configuration names (`design.json`, `design_w4.json`) and cannot be given to make. `make signoff` builds and signs
off both configurations, the block first. `make bench-order` shows the order in which each simulator makes several
calls within one expression (tb/pending). `tests/fault_bench.sh PATCH` plants one of the revert
faults of `tests/cases/` in a build of the testbench (`TB_SRC` names another testbench folder) and passes only when its
named run fails at the expected comparison. Other targets: `make synth`, `make place`, `make layout` (clock tree, routing, skew and hold ECO, GDS and
picture), `make signoff` (every stage from the sources, then the sign-off command, the project's own checks, the
hand-off views and the line-rate power; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), `make handoff` (GDS,
netlists, SDC, LEF, Liberty and SPEF of the final layout) and `make check-handoff`, `make check-macro-gates` and
`make check-macro-gates-case`, `make check-abstract` and `make check-abstract-case`, `make gate-timing`, `make
power-table`, `make power-bursts` and `make power-bursts-case`, `make cell-classes` and `make cell-classes-case`, `make setup-repair-cells` and
`make setup-repair-cells-case`, `make buffer-table` (slew and load buffers by the net they serve), `make hold-count`, `make hold-terms` (the terms
of the hold checks that the hold buffers serve), `make equivalence` (the CI flow's netlist against the RTL), `make
equivalence-final` (the final netlist, outside `make signoff`), `make model` (the Murphi models, outside CI; needs the
Debian package rumur), `make flow-ci` (the CI subset of the flow). Stages rerun when the content of their inputs
changes. The build folder is `build/`.

The project needs these tools, as installed on the build machine: the sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS counts), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions, OpenROAD, Verilator, Yosys, KLayout and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`, and bc (which CI installs when missing).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; the top is `brecon_rxd` |
| `tb/`, `model/` | self-checking testbench, reference model, macro models, Murphi models, the WAYS probe, and `tb/pending`, the one list of open items |
| `constraints/` | `func.sdc` and `shift.sdc`, in ps and fF |
| `flow/` | one Tcl script per layout stage (OpenROAD commands) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `checks/` | the project's own checks: floorplan, clock tree and SRAM lead, lead drift, clock pairs, SLVT share, macro gates, gate timing, power tables, scan shift, four-state, hand-off read-back, cell classes |
| `signoff/` | sign-off configurations of the block and the derivative, their burst windows and locked limits, and the block's checksum tables of release 1.7 |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each decisive run |
| `tests/` | the planted revert faults (`cases/*.patch`) and their script, and inputs and generators for the checks' failing cases |
