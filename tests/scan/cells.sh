#!/bin/sh
set -eu

out=$1
here=$(cd "$(dirname "$0")" && pwd)
liberty="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
mkdir -p "$out"

# typical Liberty of every threshold voltage
files=""
for vt in RVT LVT SLVT SRAM; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
               SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    file="$liberty/asap7sc7p5t_$group"
    [ -f "$file" ] || { echo "cells: $file is missing"; exit 1; }
    files="$files $file"
  done
done

# Unused wires are purged because Icarus spends minutes removing them from
# four slices.
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "read_liberty -ignore_miss_func $files; opt -purge; write_verilog -noattr $out/liberty.v"

# Flop outputs change 1 ns after the edge, because the clock tree has no delay
# here and a flop behind more buffers would otherwise take its neighbour's new
# value. Yosys leaves the clock gates out, so the project's own model stands
# in for every clock gate that the log names.
{
  echo '`timescale 1ns/1ps'
  sed 's/ <= / <= #1 /' "$out/liberty.v"
  for gate in $(sed -n 's/^Ignoring cell \(ICG[^ ]*\) .*/\1/p' "$out/yosys.log"); do
    sed "s/ICGx1_ASAP7_75t_R/$gate/" "$here/ICGx1_ASAP7_75t_R.v"
  done
} > "$out/cells.v"

grep -q 'QN <= #1 ' "$out/cells.v" || { echo "cells: no flop model was given its delay"; exit 1; }
grep -q '^module ICGx1_ASAP7_75t_R ' "$out/cells.v" || { echo "cells: the clock gate has no model"; exit 1; }
