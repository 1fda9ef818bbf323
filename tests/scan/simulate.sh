#!/bin/sh
set -eu

[ $# -ge 5 ] || { echo "usage: simulate.sh slice|top WORK TABLE CELLS NETLIST..."; exit 1; }

level=$1
work=$2
table=$3
cells=$4
shift 4
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"

for file in "$table" "$cells" "$@"; do
  [ -s "$file" ] || { echo "scan: $file is missing or empty"; exit 1; }
done
define=""
[ "$level" = top ] && define="-DSCAN_TOP"

start=$(date +%s)
iverilog -g2012 $define -s scan_tb -o "$work/scan.vvp" \
  "$root/tests/scan/scan_tb.sv" "$cells" "$root"/rtl/macros/*.sv "$@" > "$work/compile.log" 2>&1 || {
  grep -i error "$work/compile.log" | head -20
  echo "scan: Icarus could not compile the $level netlist"
  exit 1
}
compiled=$(date +%s)
vvp -n "$work/scan.vvp" +chains="$table" > "$work/run.log" 2>&1 || true
finished=$(date +%s)

grep "^SCAN" "$work/run.log" || true
echo "scan: compile $((compiled - start)) s, shift $((finished - compiled)) s"
chains=$(wc -l < "$table")
passed=$(grep -c "^SCAN chain .* PASS$" "$work/run.log" || true)
grep -q "^SCAN PASS" "$work/run.log" && [ "$passed" -eq "$chains" ]
