#!/bin/bash
set -euo pipefail

models=$1
mkdir -p "$(dirname "$models")"
work=$(mktemp -d "$models.XXXXXX")

# Yosys writes each cell's function from the slow Liberty. It leaves out the
# clock gate, whose latch is written here, and the cells without function.
libraries=()
for lib in $LIB_SLOW; do
  [[ $lib == *fakeram* ]] && continue
  plain=$work/$(basename "${lib%.gz}")
  if [[ $lib == *.gz ]]; then gzip -dc "$lib" > "$plain"; else cp "$lib" "$plain"; fi
  libraries+=("$plain")
done
TMPDIR=/tmp yosys -q -l "$work/models.log" \
  -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells.v"

: > "$work/clock_gates.v"
for cell in $(grep -ho 'cell *(ICG[A-Za-z0-9_]*)' "${libraries[@]}" | sed 's/cell *(//; s/)//' | sort -u); do
  sed -i "/^module $cell(/,/^endmodule/d" "$work/cells.v"
  cat >> "$work/clock_gates.v" <<MODEL
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL
done

for flavor in L R SL; do
  for cell in TAPCELL_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor \
      DECAPx1_ASAP7_75t_$flavor DECAPx2_ASAP7_75t_$flavor DECAPx4_ASAP7_75t_$flavor \
      DECAPx6_ASAP7_75t_$flavor DECAPx10_ASAP7_75t_$flavor; do
    grep -q "^module $cell(" "$work/cells.v" || echo "module $cell; endmodule" >> "$work/clock_gates.v"
  done
done
rm "${libraries[@]}"

# Written aside and moved in whole, so that a reader never sees half a set.
rm -rf "$models"
mv -T "$work" "$models"
