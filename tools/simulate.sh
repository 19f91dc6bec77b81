#!/usr/bin/env bash
# Four-state simulation
set -eu

mode=rtl
seed=1
threads=${SIMULATION_THREADS:-4}
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) mode=netlist; shift ;;
    --seed) seed=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 2 ]; then
  echo "usage: simulate.sh [--netlist] [--seed N] TOP FILE_LIST [+PLUSARG ...]" >&2
  exit 2
fi
top=$1
list=$2
shift 2

options=(--threads "$threads" --build-threads "$threads" --seed "$seed" --top "$top" -f "$list")

# Run cell models without their specify blocks, because the netlist carries no delays
if [ "$mode" = netlist ]; then
  options+=(-nospecify -notimingchecks)
fi

exec poppy sim "${options[@]}" "$@"
