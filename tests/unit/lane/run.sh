#!/bin/sh
# builds and runs the lane unit testbench; BUILD_DIR holds the build and the vectors
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/unit/lane}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$BUILD_DIR"
python3 "$ROOT/tests/unit/lane/lane_vectors.py" "$BUILD_DIR/vectors.txt"
cd "$ROOT"
verilator --binary --timing -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module feb_lane_tb --Mdir "$BUILD_DIR/obj" -o feb_lane_tb \
  "$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" rtl/feb_clock_gate.sv \
  rtl/feb_sram_1p.sv rtl/feb_sine_rom.sv rtl/feb_chirp_gen.sv rtl/feb_cmul.sv rtl/feb_butterfly.sv \
  rtl/feb_fft_seq.sv rtl/feb_win_load.sv rtl/feb_peak_search.sv rtl/feb_interp.sv rtl/feb_fit.sv \
  rtl/feb_lane_ctrl.sv rtl/feb_lane_bist.sv rtl/feb_lane.sv tests/unit/lane/feb_lane_tb.sv > "$BUILD_DIR/build.log" 2>&1 \
  || { tail -40 "$BUILD_DIR/build.log"; exit 1; }

# the bench ends with $finish on a failure too, so its verdict line decides
check() {
  log=$BUILD_DIR/$1.log
  shift
  "$BUILD_DIR/obj/feb_lane_tb" +vectors="$BUILD_DIR/vectors.txt" +extra="$BUILD_DIR" "$@" > "$log" 2>&1 \
    && grep -q "^BENCH PASS" "$log" || { grep "ERROR\|FAIL\|Assertion" "$log" | head -20; echo "FAIL: $log"; exit 1; }
  echo "pass: $(basename "$log" .log) ($(grep "^BENCH PASS\|^FIGURE" "$log" | tr '\n' ' ' | sed 's/ $//'))"
}

check lane "$@"
check lane_bist +test=bist "$@"
