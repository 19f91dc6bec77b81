#!/usr/bin/env bash
# Build and run the top-level testbench runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${BENCH_WORK:-build/tb}
period_ns=${PERIOD_NS:-0.75}
only=${1:-}
verilate=${VERILATE:?run the benches through make, which takes the simulator from tools/tools.mk}
rtl_files=${BENCH_RTL:-$(ls rtl/*.sv)}
fill_engine=${FILL_ENGINE_SOURCE:-rtl/fill_engine.sv}
tile_cache=${TILE_CACHE_SOURCE:-rtl/tile_cache.sv}
tb=${BENCH_TB:-tb}
ram_models=${BENCH_RAM_MODELS:-tb/models/fakeram_256x128.sv}

runs=(
  "+test=workload +seed=1"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=seam +seed=1"
  "+test=pole +seed=1"
  "+test=chroma +seed=1"
  "+test=axi_error +seed=1"
  "+test=apb +seed=1"
  "+test=reset_core +seed=1"
  "+test=reset_apb +seed=1"
  "+test=reset_both +seed=1"
  "+test=lru +seed=1"
  "+test=decode_error +seed=1"
  "+test=decode_error_reset +seed=1"
  "+test=lru +seed=8 +vectors=tb/cases/slot_pairs.hex +fills=tb/cases/slot_pairs_fills.hex"
)

# Add the runs of BENCH_EXTRA_RUNS, entries separated by semicolons
IFS=';' read -r -a extra_runs <<< "${BENCH_EXTRA_RUNS:-}"
for entry in "${extra_runs[@]}"; do
  read -r -a words <<< "$entry"
  if [ ${#words[@]} -gt 0 ]; then
    runs+=("${words[*]}")
  fi
done

mkdir -p "$work/logs"

passed=0
failed=0
total_ms=0

# Build and run the top-level bench, unless only the tile cache bench is asked for
if [ "$only" != "tile_cache" ]; then
  # Build
  echo "building parnaiba_erc_tb in $work"
  start=$(date +%s)
  if ! $verilate --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
      --x-initial unique --top-module parnaiba_erc_tb -Mdir "$work/obj" -o parnaiba_erc_tb \
      -f "$tb/models.f" $ram_models $rtl_files -f "$tb/bench.f" > "$work/logs/build.log" 2>&1; then
    grep -E "%Error" "$work/logs/build.log" | head -20
    echo "build failed, see $work/logs/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"

  # Run each entry from the project root
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s#[^=,]*/##g')
    if [ -n "$only" ] && [[ "$name" != *"$only"* ]]; then
      continue
    fi
    log="$work/logs/$(echo "$name" | tr '=,' '_-').log"
    # Start the reset_both run from a random state, as the gate-level runs do
    extra=""
    if [[ "$run" == *reset_both* ]]; then
      extra="+verilator+rand+reset+2 +verilator+seed+7"
    fi
    t0=$(date +%s%N)
    "$work/obj/parnaiba_erc_tb" $run $extra ${BENCH_PLUSARGS:-} +period_ns=$period_ns > "$log" 2>&1
    t1=$(date +%s%N)
    ms=$(( (t1 - t0) / 1000000 ))
    total_ms=$(( total_ms + ms ))
    last=$(grep -v '^- ' "$log" | tail -n 1)
    figure=$(grep '^FIGURE' "$log" | tr '\n' ' ')
    # The pause checker is bound into the fill engine, so a build without it would pass silently
    if ! grep -q "^read issue pause check in " "$log"; then
      echo "ERROR the read issue pause checker did not run" >> "$log"
      last="no pause checker"
    fi
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      passed=$(( passed + 1 ))
      printf '%-28s PASS  %6.2f s  %s\n' "$name" "$(echo "$ms / 1000" | bc -l)" "$figure"
    else
      failed=$(( failed + 1 ))
      printf '%-28s FAIL  %6.2f s  %s\n' "$name" "$(echo "$ms / 1000" | bc -l)" "$figure"
      grep -m 3 "ERROR" "$log" | sed 's/^/    /'
    fi
  done

fi

# Tile cache testbench
if [ -z "$only" ] || [[ "tile_cache" == *"$only"* ]]; then
  echo "building tile_cache_tb"
  # Take the tile cache from TILE_CACHE_SOURCE in a copy of the file list
  sed "s#^rtl/tile_cache\.sv\$#$tile_cache#" "$tb/tile_cache_bench.f" > "$work/tile_cache_bench.f"
  if ! grep -qxF "$tile_cache" "$work/tile_cache_bench.f"; then
    echo "no rtl/tile_cache.sv line in $tb/tile_cache_bench.f"
    exit 1
  fi
  if $verilate --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tile_cache_tb \
      -Mdir "$work/tile_cache_obj" -o tile_cache_tb -f "$work/tile_cache_bench.f" "$fill_engine" \
      > "$work/logs/tile_cache_build.log" 2>&1; then
    log="$work/logs/tile_cache.log"
    t0=$(date +%s%N)
    "$work/tile_cache_obj/tile_cache_tb" +period_ns=$period_ns > "$log" 2>&1
    ms=$(( ($(date +%s%N) - t0) / 1000000 ))
    # Leave the per-bank clock lines to the log
    figure=$(grep '^FIGURE' "$log" | grep -v '^FIGURE bank_clock [0-9]' | tr '\n' ' ')
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
      passed=$(( passed + 1 ))
      printf '%-28s PASS  %6.2f s  %s\n' "tile_cache" "$(echo "$ms / 1000" | bc -l)" "$figure"
    else
      failed=$(( failed + 1 ))
      printf '%-28s FAIL  %6.2f s  %s\n' "tile_cache" "$(echo "$ms / 1000" | bc -l)" "$figure"
      grep -m 3 "ERROR" "$log" | sed 's/^/    /'
    fi
  else
    failed=$(( failed + 1 ))
    echo "tile_cache build failed, see $work/logs/tile_cache_build.log"
  fi
fi

printf 'runs took %.1f s\n' "$(echo "$total_ms / 1000" | bc -l)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
