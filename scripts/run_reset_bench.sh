#!/usr/bin/env bash
# Build and run the port reset bench
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${BENCH_WORK:-build/reset_bench}
period_ns=${PERIOD_NS:-0.75}
verilate=${VERILATE:?run the bench through make, which takes the simulator from tools/tools.mk}
rtl_files=${BENCH_RTL:-$(ls rtl/*.sv)}
ram_models=${BENCH_RAM_MODELS:-tb/models/fakeram_256x128.sv}
iterations=${*:-12 16}

mkdir -p "$work/logs"
passed=0
failed=0

for n in $iterations; do
  name=cordic_$n
  obj="$work/${name}_obj"

  # Build with the top's parameter
  echo "building reset_port_tb with CORDIC_ITERATIONS $n in $work"
  start=$(date +%s)
  if ! $verilate --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
      --x-initial unique --top-module reset_port_tb -GCORDIC_ITERATIONS=$n -Mdir "$obj" -o reset_port_tb \
      -f tb/models.f $ram_models $rtl_files -f tb/reset_port_bench.f > "$work/logs/${name}_build.log" 2>&1; then
    grep -E "%Error" "$work/logs/${name}_build.log" | head -20
    echo "build failed, see $work/logs/${name}_build.log"
    failed=$(( failed + 1 ))
    continue
  fi
  echo "built in $(( $(date +%s) - start )) s"

  # Run
  log="$work/logs/$name.log"
  t0=$(date +%s%N)
  "$obj/reset_port_tb" +period_ns=$period_ns > "$log" 2>&1
  ms=$(( ($(date +%s%N) - t0) / 1000000 ))
  summary=$(grep '^summary' "$log" | tail -n 1)
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    passed=$(( passed + 1 ))
    printf '%-10s PASS  %6.2f s  %s\n' "$name" "$(echo "$ms / 1000" | bc -l)" "$summary"
  else
    failed=$(( failed + 1 ))
    printf '%-10s FAIL  %6.2f s  %s\n' "$name" "$(echo "$ms / 1000" | bc -l)" "$summary"
    grep -m 3 "ERROR" "$log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
