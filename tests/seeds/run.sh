#!/bin/sh
# Runs one_busy and one_frame over many seeds at the Rev A and Rev B periods
# and prints a table of verdicts. Exits non-zero when any run fails, times out
# or cannot be built. Not part of CI.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/tb/seeds"
jobs="${NUM_CORES:-3}"
seeds="${SEEDS:-50}"
runs="one_busy one_frame"
periods="1.111 1.0667"
mkdir -p "$work/logs"
cd "$root"

# sources in the order that design.json gives, the memory models, and the
# project's model of the clock gate cell
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') || {
  echo "seeds: design.json cannot be read"
  exit 1
}
verilator --binary --timing -Wno-fatal -j "$jobs" --top-module esch_tb -Mdir "$work/obj" \
  $files rtl/macros/*.sv tests/scan/ICGx1_ASAP7_75t_R.v -o esch_tb > "$work/build.log" 2>&1 || {
  grep "%Error" "$work/build.log" | head -20
  echo "seeds: the bench could not be built"
  exit 1
}

# one line per run: run, period, seed
rm -f "$work/logs/"*.log
for run in $runs; do
  for period in $periods; do
    seed=1
    while [ "$seed" -le "$seeds" ]; do
      echo "$run $period $seed"
      seed=$((seed + 1))
    done
  done
done | xargs -P "$jobs" -L 1 sh -c \
  'timeout 300 "$0/obj/esch_tb" +test="$1" +seed="$3" +period_ns="$2" > "$0/logs/$1.$2.$3.log" 2>&1' "$work"

printf "%-6s" "seed"
for run in $runs; do
  for period in $periods; do
    printf " %-18s" "$run/$period"
  done
done
printf "\n"
failed=0
total=0
seed=1
while [ "$seed" -le "$seeds" ]; do
  printf "%-6s" "$seed"
  for run in $runs; do
    for period in $periods; do
      log="$work/logs/$run.$period.$seed.log"
      total=$((total + 1))
      if [ -f "$log" ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        printf " %-18s" "PASS"
      else
        printf " %-18s" "FAIL"
        failed=$((failed + 1))
      fi
    done
  done
  printf "\n"
  seed=$((seed + 1))
done

echo "$((total - failed)) of $total runs pass, logs in $work/logs"
[ "$failed" -eq 0 ]
