#!/usr/bin/env bash
# Build and run the top-level back-pressure runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${BENCH_WORK:-build/stream_stall}
period_ns=${PERIOD_NS:-0.75}
only=${1:-}
verilate=${VERILATE:?run the bench through make, which takes the simulator from tools/tools.mk}
rtl_files=${BENCH_RTL:-$(ls rtl/*.sv)}
ram_models=${BENCH_RAM_MODELS:-tb/models/fakeram_256x128.sv}

runs=(
  "+test=toggle +seed=1"
  "+test=long_low +seed=1"
  "+test=axi_stall +seed=1"
)

mkdir -p "$work/logs"

# Build
echo "building stream_stall_tb in $work"
start=$(date +%s)
if ! $verilate --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
    --x-initial unique --top-module stream_stall_tb -Mdir "$work/obj" -o stream_stall_tb \
    -f tb/models.f $ram_models $rtl_files -f tb/stream_stall_bench.f > "$work/logs/build.log" 2>&1; then
  grep -E "%Error" "$work/logs/build.log" | head -20
  echo "build failed, see $work/logs/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run each entry from the project root
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  if [ -n "$only" ] && [[ "$name" != *"$only"* ]]; then
    continue
  fi
  log="$work/logs/$(echo "$name" | tr '=,' '_-').log"
  t0=$(date +%s%N)
  "$work/obj/stream_stall_tb" $run +period_ns=$period_ns > "$log" 2>&1
  ms=$(( ($(date +%s%N) - t0) / 1000000 ))
  figure=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    passed=$(( passed + 1 ))
    printf '%-24s PASS  %6.2f s  %s\n' "$name" "$(echo "$ms / 1000" | bc -l)" "$figure"
  else
    failed=$(( failed + 1 ))
    printf '%-24s FAIL  %6.2f s  %s\n' "$name" "$(echo "$ms / 1000" | bc -l)" "$figure"
    grep -m 3 "ERROR" "$log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
