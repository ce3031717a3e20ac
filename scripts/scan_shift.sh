#!/bin/bash
set -euo pipefail

netlist=$1
chains=$2
work=$3
mkdir -p "$work"

# CELL MODELS
models=${CELL_MODELS:-$work/models}
[[ -s $models/cells.v ]] || scripts/cell_models.sh "$models"

# CHAIN LENGTHS
lengths=()
for chain in 0 1 2 3; do
  length=$(awk -v chain="$chain" '$1 == "chain" && $2 == chain { print $6 }' "$chains")
  [[ -n $length ]] || { echo "SCAN FAIL $chains gives no length for chain $chain"; exit 1; }
  lengths+=("+length$chain=$length")
done

# SIMULATION
# The build depends on the netlist alone, so a later run with other chain
# lengths takes the same binary.
binary=$work/obj/scan_shift
if [[ ! -x $binary || $binary -ot $netlist || $binary -ot scripts/scan_shift_tb.sv ]]; then
  verilator --binary --timing -j "${NUM_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift "$PLATFORM_DIR/verilog/fakeram_256x128.v" \
    "$models/cells.v" "$models/clock_gates.v" "$netlist" scripts/scan_shift_tb.sv \
    > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "SCAN FAIL the simulation did not build"; exit 1; }
fi
"$binary" "${lengths[@]}" | tee "$work/run.log"
grep -q '^SCAN PASS' "$work/run.log" && ! grep -q '^SCAN FAIL' "$work/run.log"
