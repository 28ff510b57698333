#!/bin/bash
# runs the workload and the core reset run of the testbench in the four-state simulator, or the runs given as arguments
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/poppy
mkdir -p "$out"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
period_ns=$(python3 -c 'import json; print(json.load(open("designs/rtr_slice.json"))["clocks"][0]["period_ns"])')

{
  scripts/design_files.py designs/rtr_slice.json
  echo models/fakeram7_64x256.sv
  echo models/fakeram7_64x28.sv
  cat tb/bench.f
} > "$out/files.f"

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload reset_core)
fi

failed=0
for run in "${runs[@]}"; do
  log="$out/$run.log"
  status=0
  poppy sim -f "$out/files.f" -v "$cells" -nospecify --timescale 1ns/1ps --top rtr_tb --seed 1 \
    "+test=$run" +seed=1 "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    echo "$run: failed (exit $status, ${verdict:-no verdict}), see $log"
    failed=1
  else
    echo "$run: passed"
  fi
done
exit "$failed"
