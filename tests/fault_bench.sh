#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# fault_bench.sh   Planted RTL fault against one testbench run
# ------------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: [TB_SRC=dir] [JOBS=n] [FAULT_BUILD=dir] [DEFINES='RXD_WAYS=4'] tests/fault_bench.sh PATCH [RUN [PATTERN]] | none RUN..."
patch_file=${1:?$usage}
tb_src=${TB_SRC:-tb}
jobs=${JOBS:-2}
period=${PERIOD_NS:-0.941}
limit=${RUN_LIMIT:-3600}

# ------------------------------------------------------------------------------
# Case
# ------------------------------------------------------------------------------

# A patch names its run and the CHECK FAILED text that must catch it in its
# leading lines. The word none builds the RTL as it is, which must pass every
# run named.
if [ "$patch_file" = none ]; then
  name=unpatched
  shift
  runs=("$@")
  [ ${#runs[@]} -gt 0 ] || { echo "$usage"; exit 2; }
else
  [ -f "$patch_file" ] || { echo "ERROR  no patch $patch_file"; exit 2; }
  name=$(basename "$patch_file" .patch)
  run=${2:-$(sed -n 's/^Run: *//p' "$patch_file" | head -n 1)}
  pattern=${3:-$(sed -n 's/^Caught by: *//p' "$patch_file" | head -n 1)}
  if [ -z "$run" ] || [ -z "$pattern" ]; then
    echo "ERROR  $patch_file has no Run or Caught by line"
    exit 2
  fi
  runs=("$run")
fi

for file in rxd_tb_pkg.sv brecon_rxd_tb.sv brecon_rxd_tests.svh; do
  [ -f "$tb_src/$file" ] || { echo "ERROR  no $tb_src/$file"; exit 2; }
done

work=${FAULT_BUILD:-build/faults}/$name
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

if [ "$patch_file" != none ]; then
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$work" < "$patch_file" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log"
    echo "ERROR  $name: patch does not apply"
    exit 2
  fi
fi

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

echo "fault $name, run ${runs[*]}, testbench $tb_src"

start=$SECONDS
defines=()
for define in ${DEFINES:-}; do defines+=("-D$define"); done
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style "${defines[@]}" \
     -j "$jobs" --output-split 3000 -CFLAGS -O0 --top-module brecon_rxd_tb -Mdir "$work/verilator" -I"$tb_src" \
     "$work"/rtl/*.sv tb/cells/*.v tb/macros/*.v \
     model/rxd_model_pkg.sv "$tb_src/rxd_tb_pkg.sv" "$tb_src/brecon_rxd_tb.sv" > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "ERROR  $name: build failed ($work/build.log)"
  exit 2
fi
echo "build $((SECONDS - start)) s"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A crash, a time-out or a run without the closing line of the bench, as the
# testbench make include reads it, catches nothing.
failed=0
for run in "${runs[@]}"; do
  log=$work/$run.log
  start=$SECONDS
  timeout "$limit" "$work/verilator/Vbrecon_rxd_tb" +test="$run" +period_ns="$period" > "$log" 2>&1
  status=$?
  closing=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  checks=$(grep -c 'CHECK FAILED' "$log")
  echo "run $run $((SECONDS - start)) s, exit status $status, CHECK FAILED lines $checks, closing line: $closing"
  grep -m 3 'CHECK FAILED' "$log" | sed 's/^/  /'

  # Unpatched RTL
  if [ "$patch_file" = none ]; then
    if [ "$status" -eq 0 ] && [ "$closing" = "BENCH PASS" ]; then
      echo "PASS  unpatched RTL passes $run"
    else
      echo "FAIL  unpatched RTL does not pass $run ($log)"
      failed=1
    fi
    continue
  fi

  # Planted fault
  matched=$(grep 'CHECK FAILED' "$log" | grep -cE -- "$pattern")
  echo "CHECK FAILED lines matching '$pattern': $matched, others: $((checks - matched))"
  if [ "$status" -ne 0 ] || [ "$closing" != "BENCH FAIL" ]; then
    echo "NOT CAUGHT  $name: $run did not end with BENCH FAIL ($log)"
    failed=1
  elif [ "$matched" -eq 0 ]; then
    echo "NOT CAUGHT  $name: $run failed, but not at the expected check ($log)"
    failed=1
  else
    echo "CAUGHT  $name by $run"
  fi
done
exit $failed
