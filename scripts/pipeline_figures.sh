#!/usr/bin/env bash
# ============================================================================
# pipeline_figures.sh : pipeline figures at both speed grades
# ============================================================================
set -u
cd "$(dirname "$0")/.."

out=build/figures
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"

seconds_since() {
  awk -v from="$1" -v now="$EPOCHREALTIME" 'BEGIN { printf "%.1f", now - from }'
}
extra=()
suffix=""

# Optional file of extra plusargs, # for comments. Its runs are logged
# under its own name, so the plain runs' logs are kept.
if (($# > 0)); then
  [[ -r $1 ]] || { echo "pipeline_figures: cannot read $1"; exit 2; }
  read -r -a extra <<< "$(grep -v '^[[:space:]]*#' "$1" | tr '\n' ' ')"
  suffix="_$(basename "$1" .txt)"
fi

mkdir -p "$out"

# The kit's pad models declare the pad inout, which Verilator refuses on a
# chip input, so plain functional pads are written here.
cat > "$out/pads.sv" <<'EOF'
module sg13g2_IOPadIn (output wire p2c, input wire pad);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadOut30mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
EOF

# Build
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)
start=$EPOCHREALTIME
if ! verilator --binary --timing --timescale 1ns/1ps -O3 -Wno-fatal -Wno-lint -Wno-style \
     -Wno-SPECIFYIGN -Wno-ZERODLY -DFUNCTIONAL --top-module pipeline_figures_tb \
     --Mdir "$out/obj" -o figures_tb -j 4 \
     "$out/pads.sv" "${models[@]}" "${rtl[@]}" tb/pipeline_figures_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "pipeline_figures: build failed"
  exit 1
fi
echo "build $(seconds_since "$start") s"

# Runs, one a speed grade
status=0
for period in 8.503 7.5; do
  log="$out/figures_$period$suffix.txt"
  start=$EPOCHREALTIME
  "$out/obj/figures_tb" +period_ns=$period "${extra[@]}" > "$log" 2>&1
  code=$?
  seconds=$(seconds_since "$start")
  if ((code == 0)) && grep -qx "FIGURES PASS" "$log" && ! grep -qx "FIGURES FAIL" "$log"; then
    result=PASS
  else
    result=FAIL
    status=1
  fi
  grep -E "^(FIGURE|FIFO bounds|ERROR)" "$log"
  echo "$result  period $period ns  $seconds s  $log"
done
exit $status
