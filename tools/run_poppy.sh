#!/bin/bash
# runs the workload and the core reset run of the testbench in the four-state simulator, or the runs given as arguments.
# a run is a test of rtr_tb, or bench:test for another bench of the same top (rtr_cover_tb:links).
set -euo pipefail
cd "$(dirname "$0")/.."

out=${POPPY_OUT:-build/poppy}
mkdir -p "$out"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
period_ns=$(python3 -c 'import json; print(json.load(open("designs/rtr_slice.json"))["clocks"][0]["period_ns"])')

{
  scripts/design_files.py designs/rtr_slice.json
  echo models/fakeram7_64x256.sv
  echo models/fakeram7_64x28.sv
  cat tb/bench.f
  echo tb/rtr_cover_tb.sv
} > "$out/files.f"

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload reset_core)
fi

failed=0
for run in "${runs[@]}"; do
  top=rtr_tb
  test=$run
  if [[ $run == *:* ]]; then
    top=${run%%:*}
    test=${run#*:}
  fi
  log="$out/${run/:/.}.log"
  status=0
  poppy sim -f "$out/files.f" -v "$cells" -nospecify --timescale 1ns/1ps --top "$top" --seed 1 \
    "+test=$test" +seed=1 "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    echo "$run: failed (exit $status, ${verdict:-no verdict}), see $log"
    failed=1
  else
    echo "$run: passed"
  fi
done
exit "$failed"
