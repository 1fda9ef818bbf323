#!/bin/sh
# Builds a copy of a hand-off folder with five faults for the load checks:
# slice pin pb_deq_valid renamed in the LEF, the first net of the top's slow
# SPEF dropped, core_clk at a tenth of its period in the block's SDC, a load
# on a port that the block lacks in the same SDC, and the latest clock
# insertion of the block's slow view set to 1 ps.
set -e
good=$1
bad=$2

rm -rf "$bad"
mkdir -p "$bad"
for view in "$good"/*; do
  ln -s "$view" "$bad/$(basename "$view")"
done

rm "$bad/esch_slice.lef"
sed 's/^\(\s*\)\(PIN\|END\) pb_deq_valid$/\1\2 pb_deq_valid_renamed/' "$good/esch_slice.lef" > "$bad/esch_slice.lef"
grep -q 'PIN pb_deq_valid_renamed' "$bad/esch_slice.lef"

rm "$bad/esch_slow.spef"
awk '/^\*D_NET/ { nets++ } nets == 1 { next } { print }' \
  "$good/esch_slow.spef" > "$bad/esch_slow.spef"
test "$(grep -c '^\*D_NET' "$bad/esch_slow.spef")" -eq "$(( $(grep -c '^\*D_NET' "$good/esch_slow.spef") - 1 ))"

rm "$bad/esch.func.sdc"
awk '/^create_clock -name core_clk/ { for (i = 1; i <= NF; i++) if ($(i - 1) == "-period") $i = $i / 10 } { print }' \
  "$good/esch.func.sdc" > "$bad/esch.func.sdc"
echo 'set_load -pin_load 5.0 [get_ports {pb0_deq_valid_renamed}]' >> "$bad/esch.func.sdc"
grep '^create_clock -name core_clk' "$bad/esch.func.sdc"

rm "$bad/esch_slow.lib"
awk '/timing_type : max_clock_tree_path/ { late = 1 } late && /values\(/ { sub(/values\("[-0-9.]+"\)/, "values(\"1.0\")"); late = 0 } { print }' \
  "$good/esch_slow.lib" > "$bad/esch_slow.lib"
grep -A3 'max_clock_tree_path' "$bad/esch_slow.lib" | grep -q 'values("1.0")'
