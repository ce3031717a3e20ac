#!/bin/sh
set -eu

cd "$(dirname "$0")/.."
root=$(pwd)
out=$root/build/throughput
limit=960
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p "$out"

# CELL MODELS
# The kit's fakeram model ORs a write into the row, so the macro gets a plain behavioural model here.
cat > "$out/cells.sv" <<'EOF'
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  logic [127:0] mem [256];
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end
endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enabled;
  always_latch begin
    if (!CLK) enabled = ENA | SE;
  end
  assign GCLK = CLK & enabled;
endmodule
EOF

# BUILD AND RUN AT EACH DEPTH
status=0
summary=""
for depth in 8 16 24; do
  folder=$out/depth$depth
  mkdir -p "$folder"
  sed "s/^  vps dut (/  vps #(.DESC_DEPTH($depth)) dut (/" tb/vps_tb.sv > "$folder/vps_tb.sv"
  if [ "$(grep -c "vps #(.DESC_DEPTH($depth)) dut (" "$folder/vps_tb.sv")" != 1 ]; then
    echo "throughput: the bench's dut instance was not found" >&2
    exit 1
  fi
  # shellcheck disable=SC2086
  # The bench's one large process compiles for many minutes at the default optimisation, so -O1.
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --x-initial unique --x-assign unique --top-module vps_tb -Itb -Irtl -j 4 \
      --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O1" \
      --Mdir "$folder/obj" -o bench "$out/cells.sv" $rtl "$folder/vps_tb.sv" > "$folder/build.log" 2>&1; then
    echo "throughput: DESC_DEPTH $depth does not build, see $folder/build.log" >&2
    exit 1
  fi
  for run in workload cases; do
    log=$folder/$run.log
    "$folder/obj/bench" +verilator+seed+1 +test=$run +seed=1 +period_ns=$period > "$log" 2>&1 || true
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    [ -n "$verdict" ] || verdict="no verdict"
    figure=$(sed -n 's/^FIGURE vpdu_cycles \([0-9]*\)$/\1/p' "$log" | tail -1)
    if [ "$run" = workload ]; then
      if [ -z "$figure" ]; then
        figure="none"
        status=1
      elif [ "$figure" -gt "$limit" ]; then
        status=1
      fi
    else
      figure="-"
    fi
    case "$verdict" in
      "BENCH PASS") ;;
      *) status=1 ;;
    esac
    summary="$summary$(printf '%-10s %-9s %-12s %s' "$depth" "$run" "$figure" "$verdict")
"
  done
done

printf '%-10s %-9s %-12s %s\n' DESC_DEPTH run vpdu_cycles verdict
printf '%s' "$summary"
if [ "$status" -ne 0 ]; then
  echo "throughput: FAIL (a run failed, or an average is over $limit cycles a VPDU)"
  exit 1
fi
echo "throughput: PASS (every average at most $limit cycles a VPDU)"
