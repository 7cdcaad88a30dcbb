#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# eqcheck_job.sh   Writes the eqcheck job for a netlist against the RTL
# ------------------------------------------------------------------------------
# Usage: eqcheck_job.sh WORK_DIR NETLIST STAGES_DIR LIBERTY...
# WORK_DIR must be a real folder: eqcheck refuses paths through links and
# inputs in its own working folder, so all inputs go one level below it.

set -euo pipefail

work=$1
netlist=$2
stages=$3
shift 3

mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

libs=""
for lib in "$@"; do
    libs="$libs, '$lib'"
done

# Both clock inputs are listed. The scan controls are held at 0, which is
# func: the chains and the scan_mode gates on scan_in and scan_out then carry
# nothing, and control_rule is off because several clocks are involved.
# EQ_JOB_FORM=final pairs the registers one to one and lets a paired
# register take a copy of its clock gate, as the layout's gate copies need;
# the first ticks go unseen, so that the gates' latches settle.
extra=""
if [ "${EQ_JOB_FORM:-}" = final ]; then
    extra="registers: paired
cloned_gates: allow
settle_ticks: 4"
fi

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'brecon_rxd'
verilog_design2_top: 'brecon_rxd'
liberty_files: [${libs#, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'scan_clk']
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
${extra}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML
