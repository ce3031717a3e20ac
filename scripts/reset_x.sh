#!/bin/bash
set -euo pipefail

netlist=$1
work=$2
mkdir -p "$work"

models=${CELL_MODELS:-$work/models}
[[ -s $models/cells.v ]] || scripts/cell_models.sh "$models"

# Icarus can't parse the edge path in the SRAM model's specify block, which it
# would not use anyway, so it reads a copy without the block.
sed '/^ *specify/,/^ *endspecify/d' "$PLATFORM_DIR/verilog/fakeram_256x128.v" > "$work/fakeram_256x128.v"

# Icarus keeps four states, so a register that no reset reaches shows as X.
iverilog -g2012 -o "$work/reset_x" -s reset_x_tb "$work/fakeram_256x128.v" \
  "$models/cells.v" "$models/clock_gates.v" "$netlist" scripts/reset_x_tb.sv \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "RESET FAIL the simulation did not build"; exit 1; }
vvp -n "$work/reset_x" | grep -v '^warning: ce_in' | tee "$work/run.log"
grep -q '^RESET PASS' "$work/run.log" && ! grep -q '^RESET FAIL' "$work/run.log"
