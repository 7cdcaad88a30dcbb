# Brecon-RXD

Brecon-RXD is the cut-through VXLAN and Geneve receive and decapsulation block for one 400GbE port. It takes the
MAC's 512-bit stream at one beat per clk_core cycle, parses the outer and inner headers from the first three beats,
checks the outer FCS and the inner IPv4 and TCP or UDP checksums inline, looks each flow up in a set-associative flow
cache at one lookup every two cycles, applies its counters and token-bucket meter, strips the outer headers and sends
the inner frame east with its queue and flow metadata, 22 clk_core cycles after the first outer beat. A frame whose
tail turns out bad leaves with its error flag set, and every table update that it made is reverted. The block is
closed flat in ASAP7 at 1.0625 GHz with three related clocks, two modes (func and shift), 20 SRAMs at `WAYS` = 3
and about 88,000 placed cells.

![Layout of brecon_rxd](runs/img/layout.png)

## Targets and results

The table gives each target of the specification against the figure measured by the named run. Runs are recorded in
`runs/`, and the sign-off command's figures come from its report of that run. pd-12 is the layout that `make layout`
builds from commit 4c1853a (its final DEF and netlist were rebuilt from the committed files with the same checksums),
and so_pd12 is the full sign-off run on it, whose figures stand in `runs/signoff.csv`.

| target | limit | measured | run |
|---|---|---|---|
| lookups per microsecond | at least 531 | 531 | bench workload, so_pd12 |
| latency, first beat in to first beat out | at most 26 cycles | 22 | bench workload, so_pd12 |
| setup slack, all modes and corners | at least 0 | +44.6 ps | sign-off slack, so_pd12 |
| hold slack, all modes and corners | at least 0 | +0.6 ps | sign-off slack, so_pd12 |
| line and branch coverage | at least 90 % | 99.7 % and 99.3 % | sign-off coverage, so_pd12 |
| router violations | 0 | 0 | sign-off routing, so_pd12 |
| DRC | 0 | 0 | sign-off drc, so_pd12 |
| IR drop | at most 3 % | 1.85 % | sign-off ir, so_pd12 |
| clk_core insertion | at most 350 ps | 401.9 ps (missed) | own clock check, pd-12 |
| clk_div2 and clk_div4 insertion | at most 420 ps | 428.2 ps (missed) and 373.4 ps | own clock check, pd-12 |
| skew within and between clocks | at most 80 ps | 51.5 ps worst | own clock check, pd-12 |
| SLVT share | at most 35 % | 4.9 % | own check, pd-12 |
| placed cells | about 50,000 (WAYS 3 to 5) | 88,404 at WAYS = 3, the nearest | sign-off size, so_pd12 |

## Status

The full sign-off run on pd-12 (so_pd12) ended SIGNOFF PASS with 28 checks passed. Two targets that the sign-off
command does not measure are missed: the clk_core and clk_div2 insertion limits, by the project's own clock check. Both
stand in `signoff/pending` with their figures, the runs that tried them and their causes. Where the sign-off command
checks nothing (scan chains, clock insertion and skew, clock-pair slack, four-state outputs, floorplan), the project's
own checks in `checks/` stand in, run by `make signoff`. The block is closed flat, so the sign-off command's own timing
is its flat timing.

RTL freeze is declared at commit 7711bd6, the last change to `rtl/`. Coverage meets the sign-off's bars and runs in CI.
After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. Three
mutants of the sign-off's mutation check survive; each is shown to change nothing at the ports or registers in the
design review, section 2. One weakness of the design, OW-1 in the design review, is open.

## Use

The test command is

    make test

which builds the RTL with the testbench and runs all twelve testbench runs in Verilator and in the four-state
simulator. Other targets: `make synth`, `make place`, `make layout` (clock tree, routing, GDS and picture),
`make signoff` (every stage from the sources, then the sign-off command and the project's own checks), `make model`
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
| `checks/` | the project's own checks: floorplan, clock tree, clock pairs, SLVT share, scan shift, four-state |
| `signoff/` | sign-off configuration, the locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each decisive run |
| `tests/cases/` | inputs and generators for the checks' failing cases |
