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
`runs/`, and the sign-off command's figures come from its report of that run.

| target | limit | measured | run |
|---|---|---|---|
| lookups per microsecond | at least 531 | 531 | bench workload, so_pd17 |
| latency, first beat in to first beat out | at most 26 cycles | 22 | bench workload, so_pd17 |
| setup slack, all modes and corners | at least 0 | +40.7 ps | sign-off slack, pd-08 (so_pd17) |
| hold slack, all modes and corners | at least 0 | +1.3 ps | sign-off slack, pd-08 (so_pd17) |
| line and branch coverage | at least 90 % | 99.7 % and 99.3 % | sign-off coverage, so_func |
| router violations | 0 | 0 | pd-08 |
| DRC | 0 | 1,267 (M7 width, V6 spacing in the grid) | sign-off drc, pd-08 (so_pd17) |
| IR drop | at most 3 % | 3.84 % VDD, 3.64 % VSS | sign-off ir, pd-08 (so_pd17) |
| clk_core insertion | at most 350 ps | 394.2 ps | own clock check, pd-08 |
| clk_div2 and clk_div4 insertion | at most 420 ps | 419.8 and 362.6 ps | own clock check, pd-08 |
| skew within and between clocks | at most 80 ps | 67.7 ps worst | own clock check, pd-08 |
| SLVT share | at most 35 % | 5.7 % | own check, pd-08 |

pd-08 is the layout that `make layout` builds from this commit (its final DEF and netlist were rebuilt from the committed
files with the same checksums).

## Status

Not signed off. The full sign-off run on pd-08 (so_pd17) ended SIGNOFF FAIL with 26 checks passed and drc, ir and
record failed; every miss stands in `signoff/pending` with its figure and cause. The clk_core insertion limit is missed
and is listed there too. RTL freeze is not declared. Where the sign-off command checks nothing (scan chains, clock
insertion and skew, four-state outputs, floorplan), the project's own checks in `checks/` stand in, run by `make signoff`.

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
