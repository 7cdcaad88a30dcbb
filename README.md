# Brecon-RXD

Brecon-RXD is the cut-through VXLAN and Geneve receive and decapsulation block for one 400GbE port. It takes the
MAC's 512-bit stream at one beat per clk_core cycle, parses the outer and inner headers from the first three beats,
checks the outer FCS and the inner IPv4 and TCP or UDP checksums inline, looks each flow up in a set-associative flow
cache at one lookup every two cycles, applies its counters and token-bucket meter, strips the outer headers and sends
the inner frame east with its queue and flow metadata, 22 clk_core cycles after the first outer beat. A frame whose
tail turns out bad leaves with its error flag set, and every table update that it made is reverted. The block is
closed flat in ASAP7 at 1.0625 GHz with three related clocks, two modes (func and shift), 20 SRAMs at `WAYS` = 3
and about 73,000 placed cells.

![Layout of brecon_rxd](runs/img/layout.png)

## Targets and results

The table gives each target of the specification against the figure measured by the named run. Runs are recorded in
`runs/`. rel-1.2 is the release layout, the release 1.2 ECO on the rebuilt rel-1.1 layout, built by `make signoff` from
a fresh clone of commit 5e79d84 with an empty build folder; so_rel12 is the full sign-off run of its ECO configuration
(`signoff/brecon_rxd_eco.toml`), whose figures stand in `runs/signoff.csv` beside those of so_rel11. The own checks ran
in the same command (record `runs/rel-1.2.rst`).

| target | limit | measured | run |
|---|---|---|---|
| lookups per microsecond | at least 531 | 531 | bench workload, so_rel12 |
| latency, first beat in to first beat out | at most 26 cycles | 22 | bench workload, so_rel12 |
| register access, worst reg_ack wait | at most 40 clk_reg cycles | 17 (new flows), 6 (bad frames) | bench review2, so_rel11 |
| setup slack, all modes and corners | at least 0 (+25 ps at the slow corner for release 1.2) | +96.4 ps | sign-off slack, so_rel12 |
| hold slack, all modes and corners | at least 0 | +1.2 ps | sign-off slack, so_rel12 |
| line and branch coverage | at least 90 % | 99.7 % and 99.3 % | sign-off coverage, so_rel12 (patched RTL) |
| mutants caught, all and control | at least 85 % and 70 % | 93.3 % and 95 % | sign-off mutants, so_rel12 (patched RTL) |
| router violations | 0 | 0 | sign-off routing, so_rel12 |
| DRC | 0 | 0 | sign-off drc, so_rel12 |
| IR drop | at most 3 % | 1.85 % | sign-off ir, so_rel12 |
| clock-pin slew, typical corner | at most 60 ps | 41.6 ps | sign-off clocks, so_rel12 |
| die area (outline fixed at RTL freeze) | 39,500 to 40,700 um2 | 40,613 um2 | sign-off goals, so_rel12 |
| power, sustained workload | within 0.5 % of so_rel11's 140.54 mW (release 1.2) | 140.549 mW, ratio 1.00003 | sign-off power and goals, so_rel12 |
| leakage | within 0.5 % of so_rel11's 2.745 mW (release 1.2) | 2.7452 mW, ratio 1.00001 | sign-off power and goals, so_rel12 |
| clk_core insertion | at most 350 ps | 344.5 ps | own clock check, rel-1.2 |
| clk_div2 and clk_div4 insertion | at most 420 ps | 373.2 ps and 329.9 ps | own clock check, rel-1.2 |
| skew within and between clocks | at most 80 ps | 55.6 ps worst | own clock check, rel-1.2 |
| clock pairs, setup and hold, both modes and corners | at least 0 | all met | own clock-pair check, rel-1.2 |
| SLVT share | at most 35 % | 6.3 % | own check, rel-1.2 |
| placed cells | about 50,000 (WAYS 3 to 5); at most 76,000 for release 1.1 | 73,074 at WAYS = 3, the nearest | sign-off placement, so_rel12 |
| hold buffers | at most 6,500 (release 1.1) | 4,794 | `make cell-classes`, rel-1.2 |
| hand-off model against flat timing | every arc within 5 ps | 1.8 ps worst | own hand-off read-back, rel-1.2 |
| ECO cells added and moved (release 1.2) | at most 100, none moved | 37 added, 34 removed, 0 moved, 0 resized | sign-off frozen and goals, so_rel12 |
| ECO nets rerouted (release 1.2) | at most 300 | 249 | sign-off frozen and goals, so_rel12 |
| clock tree and clock wiring (release 1.2) | unchanged | clock tree 0 changes; 1,804 clock nets equal | sign-off frozen, so_rel12; own clock wiring check, rel-1.2 |
| ECO netlist proved against the patched RTL (release 1.2) | proved by the equivalence tool | no answer: pending (see release 1.2) | `make eco-equivalence-final`, rel-1.2 |

The register wait figures come from so_rel11 and the released bench; so_rel12 ran the same review2 run on the patched
RTL and passed it. The clock-pair report, with the worst setup and hold slack of each clock pair and direction in both
modes at both corners, is `runs/clock-pairs-rel-1.2.rst`. The placed cells by class (logic, scan, clock tree, hold,
repair, tie) are in the integration notes, section 10.

## Testbench confirmation

The testbench runs of the release sign-off confirm the latency bound and the revert behavior. Each run compares every
frame out with the reference model. The revert runs below also compare the flow lines, counters and statistics with it,
and errors and review1 the meter's tokens too.

| behavior | run | figure in so_rel11 |
|---|---|---|
| latency at most 26 cycles without contention | workload | 22 cycles, 636 of 636 frames checked |
| revert of counters, tokens and the insert | errors | 234 of 234 frames checked, then every set, the meter's tokens and the statistics |
| revert of an insert into a full set | review1, case 1 (a bad 24-beat insert displaces a flow with a large count) | 220 of 220 frames checked |
| reverts under a stream of bad frames, register wait | review2 | 870 of 870 frames checked, reg_ack wait at most 17 clk_reg cycles |

## Release 1.2

Release 1.2 is commit 5e79d84, whose `make signoff` from a fresh clone with an empty build folder made the figures
above (run rel-1.2, sign-off so_rel12, record `runs/rel-1.2.rst`); the commits after it add its records and documents,
and `make eco-paths` (commit 9a3616f), which reported the changed path's slack on the release build. Release 1.2 makes a
Geneve frame with the O or C bit of its header's second byte class 9 (Brecon-RXD specification, sections 3 and 4.1;
Brecon-RXD interface, section 3.1), as "Geneve: Generic Network Virtualization Encapsulation" (IETF), section 3.4, asks
of an endpoint that parses no options. It is an ECO on the release 1.1 layout:

- The released RTL, model, testbench and constraints stay as they are and equal the lock. The change is a set of
  patches in `eco/` that make applies to copies in the build folder (RTL, model, and the testbench's geneve_oc cases,
  which run inside review3 to keep twelve runs). The patched testbench fails on the released RTL (`make eco-test-frozen`),
  and two faulty RTL patches in `tests/faults/` fail it (`make eco-test-faulty`).
- `make signoff` rebuilds release 1.1, checks its final DEF and netlist against the SHA-256 checksums of the integration
  notes, section 11 (`make check-base`; `make check-base-case` and a changed finish stage show it failing), runs the
  released configuration's sign-off and own checks, then the ECO stages (`make eco-layout`: synthesis of the patched
  RTL, the difference with each reused net proved, placement on free sites with every cell locked, routing of the
  changed nets with all others held, splice, fill), the ECO configuration's sign-off and every own check on the ECO's
  layout (`make eco-checks`, `make eco-paths`). The stages are described in the Brecon-RXD release 1.2 ECO plan.
- In rel-1.2 both configurations end SIGNOFF PASS (28 and 29 checks). The ECO adds 37 cells, removes 34, moves and
  resizes none and reroutes 249 nets; the clock tree and the wiring of all 1,804 clock nets are unchanged. Setup is
  +96.4 ps, hold +1.2 ps, and power and leakage lie within 0.01 % of rel-1.1. Every own check passes on the ECO's
  layout, and the hand-off views, clock-pair report and layout picture are renewed from it.
- The findings of the release 1.2 review, with the four faults of the plan's earlier review, stand in the Brecon-RXD
  design review, section 3, each with the check that covers it.

`signoff/pending` lists one own item: the equivalence tool gives no answer on the ECO's final netlist against the
patched RTL, in eight job forms, since it pairs no register behind the clock tree's 1,121 gate copies. In its place
stand the sign-off's equiv and rtl checks on that netlist, and the tool's proof of the patched synthesis against the
patched RTL (`make eco-equivalence`) and its failure against the released RTL (`make eco-equivalence-frozen`). `make
signoff` ends with exit 1 for that item alone. The ECO brings in 37 cells where a change by hand would need about 15,
no repair stage is written (the sign-off found nothing that the change broke), and the clk_core insertion stays 5.5 ps
under its limit.

CI runs the ECO configuration's bench, coverage and mutants on the patched RTL; the released configuration's
coverage and mutants, whose RTL and testbench are locked, moved to `make signoff`, and CI keeps its lock, design and
bench checks. CI takes about 25 minutes on an idle machine (25.4 minutes at commit 378b4a5), over its aim of 20: the
Verilator builds of the ECO configuration's coverage and mutation checks take about 23 minutes each, side by side.
Moving the released configuration's bench out of CI as well left it at 25.5 minutes, so that bench stays in CI.

## Release 1.1

Release 1.1 is commit 364ddd7, whose `make signoff` from a fresh clone with an empty build folder made every figure
above (run rel-1.1, sign-off so_rel11, record `runs/rel-1.1.rst`); the commits after it add its records and documents.
The sign-off command ended SIGNOFF PASS with 28 checks passed, and every own check passed. The RTL is that of release
1.0. What changed, all in the layout flow and measured in the record `runs/pd-15-hold.rst`:

- The hold buffers of release 1.0 were traced to their causes term by term (`make hold-terms`). Most served scan hops
  and data paths that meet hold without them at sign-off, and were added to reach margins set before the ECO read the
  sign-off's parasitics. The margins now come from the measured spread between each step's view and the sign-off's
  (5 ps before routing, 8 ps on the shift tester inputs, 1 ps in the ECO), the kit's RVT hold buffers HB1xp67 to
  HB4xp67 serve hold repair, and the routing step, which times both corners in one session, no longer repairs hold.
  Hold buffers fell from 13,559 to 4,794 and placed cells from 82,687 to 73,071. Setup slack rose from +33.7 to
  +96.4 ps, power fell from 140.8 to 140.5 mW, and hold slack fell from +8.0 to +1.2 ps, towards the ECO's margin.
- Constant pins of one macro share a tie cell in groups of 16 (876 tie cells to 85).
- The sessions whose figures are held against the sign-off's time the inputs of a gate that share a net one by one,
  as the sign-off does. The hand-off model's mac_sop setup arc, 7.0 ps over its tolerance in release 1.0, now agrees
  with flat timing, and every arc of both corners lies within 1.8 ps.

Nothing is listed in `signoff/pending`. The clk_core insertion rose from 330.9 to 344.5 ps and lies 5.5 ps under its
limit, and the setup repair's 6,034 cells were not reduced (record pd-15 hold, sections 4 and 6).

Its figures stand in `runs/rel-1.1.rst` and `runs/clock-pairs-rel-1.1.rst`. Release 1.0 is commit 7990541 (run
rel-1.0, sign-off so_rel1, record `runs/rel-1.0.rst`).

## Status

RTL freeze was declared at commit 7711bd6. The RTL changed once after it, at commit 7226c61, to fix OW-1, with the
failing testbench run named in the commit. Release 1.2 changes the RTL only by the patch in `eco/`. Coverage and the mutation check meet the sign-off's
bars on the released and on the patched RTL; CI runs them on the patched RTL.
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
of the final layout) and `make check-handoff`, `make cell-classes`, `make hold-count`, `make hold-terms` (the terms of
the hold checks that the hold buffers serve), `make model`
(the Murphi models, outside CI; needs the Debian package rumur), `make flow-ci` (the CI subset of the flow). Release
1.2: `make eco-test` (all runs on the patched sources), `make eco-test-frozen`, `make eco-test-faulty`, `make
check-base`, `make eco-layout`, `make eco-checks`, `make eco-handoff`, `make eco-paths`, `make eco-equivalence`,
`make eco-equivalence-frozen`, `make eco-equivalence-final` and `make check-clock-wiring`.
Stages rerun when the content of their inputs changes. The build folder is `build/`.

The project needs these tools, as installed on the build machine: the sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS counts), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions, OpenROAD, Verilator, Yosys, KLayout and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`, with ABC (`yosys-abc`) for the ECO's difference, GNU patch and bc
(which CI installs when missing).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; the top is `brecon_rxd` |
| `tb/`, `model/` | self-checking testbench, reference model, macro models, Murphi models |
| `constraints/` | `func.sdc` and `shift.sdc`, in ps and fF |
| `flow/` | one Tcl script per layout stage (OpenROAD commands) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `checks/` | the project's own checks: floorplan, clock tree, clock pairs, SLVT share, scan shift, four-state, hand-off read-back, cell classes, base checksums, clock wiring |
| `eco/` | release 1.2: the RTL, model and testbench patches and the ECO's stages |
| `signoff/` | sign-off configuration, the locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each decisive run |
| `tests/cases/`, `tests/faults/` | inputs and generators for the checks' failing cases; faulty RTL patches that the release 1.2 bench must catch |
