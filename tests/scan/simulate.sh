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

# SCAN_RUN=hold runs two copies in functional mode with opposite scan inputs instead of the shift.
run=${SCAN_RUN:-shift}
case $run in
  shift) vvp_file=$work/scan.vvp; compile_log=$work/compile.log; run_log=$work/run.log ;;
  hold) vvp_file=$work/hold.vvp; compile_log=$work/hold_compile.log; run_log=$work/hold.log; define="$define -DSCAN_HOLD" ;;
  *) echo "scan: unknown run $run"; exit 1 ;;
esac

start=$(date +%s)
iverilog -g2012 $define -s scan_tb -o "$vvp_file" \
  "$root/tests/scan/scan_tb.sv" "$cells" "$root"/rtl/macros/*.sv "$@" > "$compile_log" 2>&1 || {
  grep -i error "$compile_log" | head -20
  echo "scan: Icarus could not compile the $level netlist"
  exit 1
}
compiled=$(date +%s)
vvp -n "$vvp_file" +chains="$table" > "$run_log" 2>&1 || true
finished=$(date +%s)

grep "^SCAN" "$run_log" || true
echo "scan: $run run, compile $((compiled - start)) s, simulation $((finished - compiled)) s"
chains=$(wc -l < "$table")
passed=$(grep -c "^SCAN chain .* PASS$" "$run_log" || true)
grep -q "^SCAN PASS" "$run_log" && [ "$passed" -eq "$chains" ]
