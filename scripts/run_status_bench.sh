#!/usr/bin/env bash
# Build and run the STATUS benches
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${BENCH_WORK:-build/status}
period_ns=${PERIOD_NS:-0.75}
verilate=${VERILATE:?run the benches through make, which takes the simulator from tools/tools.mk}
rtl_files=${BENCH_RTL:-$(ls rtl/*.sv)}
ram_models=${BENCH_RAM_MODELS:-tb/models/fakeram_256x128.sv}
runs=${*:-done axi_error unit}
config_regs=$(printf '%s\n' $rtl_files | grep '/config_regs\.sv$')

mkdir -p "$work/logs"
passed=0
failed=0

# Build the top-level bench for its runs, and the unit bench, once each
build() {
  local top=$1
  shift
  echo "building $top in $work"
  if ! $verilate --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
      --x-initial unique --top-module "$top" -Mdir "$work/${top}_obj" -o "$top" "$@" \
      > "$work/logs/${top}_build.log" 2>&1; then
    grep -E "%Error" "$work/logs/${top}_build.log" | head -20
    echo "build failed, see $work/logs/${top}_build.log"
    return 1
  fi
}

built_top=0
built_unit=0
for run in $runs; do
  if [ "$run" = unit ]; then
    if [ $built_unit = 0 ]; then
      build config_regs_tb "$config_regs" tb/config_regs_tb.sv || { echo "0 passed, 1 failed"; exit 1; }
      built_unit=1
    fi
    binary="$work/config_regs_tb_obj/config_regs_tb"
    args=""
  else
    if [ $built_top = 0 ]; then
      build status_tb -f tb/models.f $ram_models $rtl_files tb/axi_read_fabric.sv tb/status_tb.sv \
        || { echo "0 passed, 1 failed"; exit 1; }
      built_top=1
    fi
    binary="$work/status_tb_obj/status_tb"
    args="+test=$run"
  fi

  # Run from the project root, which the case file's path is relative to
  log="$work/logs/$run.log"
  t0=$(date +%s%N)
  "$binary" $args ${STATUS_PLUSARGS:-} +period_ns=$period_ns > "$log" 2>&1
  ms=$(( ($(date +%s%N) - t0) / 1000000 ))
  figure=$(grep -E "met in the same cycle|passes( ended)?, STATUS" "$log" | tail -n 1)
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    passed=$(( passed + 1 ))
    printf '%-12s PASS  %7.2f s  %s\n' "$run" "$(echo "$ms / 1000" | bc -l)" "$figure"
  else
    failed=$(( failed + 1 ))
    printf '%-12s FAIL  %7.2f s  %s\n' "$run" "$(echo "$ms / 1000" | bc -l)" "$figure"
    grep -m 3 "ERROR" "$log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
