#!/bin/bash
# workload run of the testbench for every seed in tests/cases/workload_seeds.txt, in Verilator as sign-off runs it
set -euo pipefail
cd "$(dirname "$0")/.."

out=${SEEDS_OUT:-build/seeds}
jobs=${SEEDS_JOBS:-4}
seeds=${SEEDS_FILE:-tests/cases/workload_seeds.txt}
period_ns=$(python3 -c 'import json; print(json.load(open("designs/rtr_slice.json"))["clocks"][0]["period_ns"])')
mkdir -p "$out/logs"

# build once
rtl=$(scripts/design_files.py designs/rtr_slice.json)
packages=$(echo "$rtl" | grep '_pkg\.sv$')
others=$(echo "$rtl" | grep -v '_pkg\.sv$')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" \
  --Mdir "$out/obj" --top-module rtr_tb -o bench -Itb -Irtl \
  $packages tb/rtr_fault_pkg.sv tb/rtr_tb_pkg.sv tb/rtr_ref_model.sv tb/rtr_scoreboard.sv \
  tb/rtr_kit_cells.sv models/fakeram7_64x256.sv models/fakeram7_64x28.sv $others \
  $(grep -v -e '_pkg\.sv$' -e 'rtr_ref_model' -e 'rtr_scoreboard' tb/bench.f) > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; exit 1; }

# one run per seed
grep -v '^\s*$' "$seeds" | xargs -P "$jobs" -I{} sh -c \
  "'$out/obj/bench' +verilator+seed+1 +test=workload +seed={} +period_ns=$period_ns > '$out/logs/seed_{}.log' 2>&1 || true"

# a seed without both figures or without a pass counts as failed
for seed in $(grep -v '^\s*$' "$seeds"); do
  log="$out/logs/seed_$seed.log"
  rate=$(awk '/^FIGURE port_flits_per_1000_cycles/ { print $3 }' "$log")
  low=$(awk '/^FIGURE rx_ready_low_cycles/ { print $3 }' "$log")
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ -z "$rate" ] || [ -z "$low" ] || [ "$verdict" != "BENCH PASS" ]; then
    echo "seed $seed: failed (${verdict:-no verdict}), see $log"
  else
    echo "seed $seed: port_flits_per_1000_cycles $rate, rx_ready low $low"
  fi
done | tee "$out/seeds.txt"
status=0
grep -q ': failed' "$out/seeds.txt" && status=1

awk '/port_flits_per_1000_cycles/ {
       rate = $4 + 0; sub(",", "", $4); count += 1; total += rate; low_total += $7
       if (count == 1 || rate < least) { least = rate; least_seed = $2 }
       if (rate < 888) below += 1
     }
     /: failed/ { failed += 1 }
     END {
       if (count == 0) { print "summary: no seed passed"; exit 1 }
       sub(":", "", least_seed)
       printf "summary: %d seeds passed, %d failed; slowest port at least %.1f (seed %s), mean %.2f, %d below 888; rx_ready low in %d cycles in all\n",
              count, failed, least, least_seed, total / count, below, low_total
     }' "$out/seeds.txt" | tee -a "$out/seeds.txt"
exit "$status"
