#!/usr/bin/env bash
# Four-state simulation from an unknown start
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

simulator=${SIMULATOR:-tools/simulate.sh}
work=${XPROP_WORK:-build/verif2/xprop}
limit=${XPROP_TIMEOUT:-1800}
mkdir -p "$work"

# List the sources, the bench last
rtl_files=${XPROP_RTL:-$(ls rtl/*.sv)}
tb=${BENCH_TB:-tb}
{
  ls "$root/$tb"/models/*.sv
  for file in $rtl_files; do
    realpath "$file"
  done
  echo "$root/$tb/xprop_tb.sv"
} > "$work/files.f"

# Run the bench, every register starting unknown
echo "xprop: simulating $(echo $rtl_files | wc -w) RTL files from an unknown state"
log="$work/simulation.log"
timeout "$limit" $simulator xprop_tb "$work/files.f" 2>&1 | tee "$log" | grep -E "^(first|cycle|programming|pass|ERROR|[0-9]+ )"
status=${PIPESTATUS[0]}

verdict=$(grep -E "^XPROP (PASS|FAIL)" "$log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$verdict" != "XPROP PASS" ]; then
  [ -z "$verdict" ] && echo "xprop: the simulation did not finish (status $status), see $log"
  echo "XPROP FAIL"
  exit 1
fi
echo "XPROP PASS"
