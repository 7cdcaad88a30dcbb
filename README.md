# Brecon-RXD

Brecon-RXD is the cut-through VXLAN and Geneve receive and decapsulation block for one 400GbE port. It takes the
MAC's 512-bit stream at one beat per clk_core cycle, parses the outer and inner headers from the first three beats,
checks the outer FCS and the inner IPv4 and TCP or UDP checksums inline, looks each flow up in a set-associative flow
cache at one lookup every two cycles, applies its counters and token-bucket meter, strips the outer headers and sends
the inner frame east with its queue and flow metadata, 22 clk_core cycles after the first outer beat. A frame whose
tail turns out bad leaves with its error flag set, and every table update that it made is reverted. The block is
closed flat in ASAP7 at 1.0625 GHz with three related clocks, two modes (func and shift), 20 SRAMs at `WAYS` = 3
and about 83,000 placed cells.

![Layout of brecon_rxd](runs/img/layout.png)

## Targets and results

The table gives each target of the specification against the figure measured by the named run. Runs are recorded in
`runs/`. rel-1.0 is the release layout, built by `make signoff` from a fresh clone of commit 7990541 with an empty
build folder, and so_rel1 is the full sign-off run within it, whose figures stand in `runs/signoff.csv`. The own
checks ran in the same command (record `runs/rel-1.0.rst`).

| target | limit | measured | run |
|---|---|---|---|
| lookups per microsecond | at least 531 | 531 | bench workload, so_rel1 |
| latency, first beat in to first beat out | at most 26 cycles | 22 | bench workload, so_rel1 |
| register access, worst reg_ack wait | at most 40 clk_reg cycles | 17 (new flows), 6 (bad frames) | bench review2, so_rel1 |
| setup slack, all modes and corners | at least 0 | +33.7 ps | sign-off slack, so_rel1 |
| hold slack, all modes and corners | at least 0 | +8.0 ps | sign-off slack, so_rel1 |
| line and branch coverage | at least 90 % | 99.7 % and 99.3 % | sign-off coverage, so_rel1 |
| mutants caught, all and control | at least 85 % and 70 % | 93.3 % and 95 % | sign-off mutants, so_rel1 |
| router violations | 0 | 0 | sign-off routing, so_rel1 |
| DRC | 0 | 0 | sign-off drc, so_rel1 |
| IR drop | at most 3 % | 1.85 % | sign-off ir, so_rel1 |
| clock-pin slew, typical corner | at most 60 ps | 41.7 ps | sign-off clocks, so_rel1 |
| die area (outline fixed at RTL freeze) | 39,500 to 40,700 um2 | 40,613 um2 | sign-off goals, so_rel1 |
| power, sustained workload | | 140.8 mW | sign-off power, so_rel1 |
| clk_core insertion | at most 350 ps | 330.9 ps | own clock check, rel-1.0 |
| clk_div2 and clk_div4 insertion | at most 420 ps | 367.5 ps and 331.1 ps | own clock check, rel-1.0 |
| skew within and between clocks | at most 80 ps | 58.2 ps worst | own clock check, rel-1.0 |
| clock pairs, setup and hold, both modes and corners | at least 0 | all met | own clock-pair check, rel-1.0 |
| SLVT share | at most 35 % | 5.4 % | own check, rel-1.0 |
| placed cells | about 50,000 (WAYS 3 to 5) | 82,687 at WAYS = 3, the nearest | sign-off placement, so_rel1 |

The clock-pair report, with the worst setup and hold slack of each clock pair and direction in both modes at both
corners, is `runs/clock-pairs-rel-1.0.rst`. The placed cells by class (logic, scan, clock tree, hold, repair, tie)
are in the integration notes, section 10, and in `runs/rel-1.0.rst`.

## Testbench confirmation

The testbench runs of the release sign-off confirm the latency bound and the revert behavior. Each run compares every
frame out with the reference model. The revert runs below also compare the flow lines, counters and statistics with it,
and errors and review1 the meter's tokens too.

| behavior | run | figure in so_rel1 |
|---|---|---|
| latency at most 26 cycles without contention | workload | 22 cycles, 636 of 636 frames checked |
| revert of counters, tokens and the insert | errors | 234 of 234 frames checked, then every set, the meter's tokens and the statistics |
| revert of an insert into a full set | review1, case 1 (a bad 24-beat insert displaces a flow with a large count) | 220 of 220 frames checked |
| reverts under a stream of bad frames, register wait | review2 | 870 of 870 frames checked, reg_ack wait at most 17 clk_reg cycles |

## Release 1.0

Release 1.0 is commit 7990541 with its records and documents. Every figure above comes from the rel-1.0 run of that
commit. The sign-off command ended SIGNOFF PASS with 28 checks passed. Closed since the previous release candidate
(pd-12): both clock insertion limits (clk_core 401.9 to 330.9 ps, clk_div2 428.2 to 367.5 ps), the hold margin that the
ECO aims at is what the sign-off sees (8.04 against 8.0 ps), the hold buffers fell from 18,627 to 13,562, and OW-1 is
fixed in the RTL (the bad-stream case of review2 waits 6 clk_reg cycles where it waited 136). The hand-off views are
built by `make handoff` and read back by `make check-handoff`.

One item stays open in `signoff/pending`: the hand-off read-back fails on one arc, where the Liberty model gives
mac_sop a setup requirement of 60.0 ps at the slow corner against 52.9 ps in flat timing (tolerance 5 ps), so the model
is pessimistic there. The layout tool, which writes the model, times one AO33x2 arc of that path 10.3 ps slower than
OpenSTA, which the sign-off uses.

## Status

RTL freeze was declared at commit 7711bd6. The RTL changed once after it, at commit 7226c61, to fix OW-1, with the
failing testbench run named in the commit. Coverage and the mutation check meet the sign-off's bars and run in CI.
Three mutants of the mutation check survive; each is shown to change nothing at the ports or registers in the design
review, section 2. Where the sign-off command checks nothing (scan chains, clock insertion and skew, clock-pair slack,
four-state outputs, floorplan, hand-off views), the project's own checks in `checks/` stand in, run by `make signoff`.
The block is closed flat, so the sign-off command's own timing is its flat timing.

## Use

The test command is

    make test

which builds the RTL with the testbench and runs all twelve testbench runs in Verilator and in the four-state
simulator. Other targets: `make synth`, `make place`, `make layout` (clock tree, routing, GDS and picture),
`make signoff` (every stage from the sources, then the sign-off command, the project's own checks and the hand-off
views; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), `make handoff` (GDS, netlists, SDC, LEF, Liberty and SPEF
of the final layout) and `make check-handoff`, `make cell-classes`, `make hold-count`, `make model`
(the Murphi models, outside CI; needs the Debian package rumur), `make flow-ci` (the CI subset of the flow).
Stages rerun when the content of their inputs changes. The build folder is `build/`.

The project needs these tools, as installed on the build machine: the sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS counts), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions, OpenROAD, Verilator, Yosys, KLayout and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; the top is `brecon_rxd` |
| `tb/`, `model/` | self-checking testbench, reference model, macro models, Murphi models |
| `constraints/` | `func.sdc` and `shift.sdc`, in ps and fF |
| `flow/` | one Tcl script per layout stage (OpenROAD commands) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `checks/` | the project's own checks: floorplan, clock tree, clock pairs, SLVT share, scan shift, four-state, hand-off read-back, cell classes |
| `signoff/` | sign-off configuration, the locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each decisive run |
| `tests/cases/` | inputs and generators for the checks' failing cases |
