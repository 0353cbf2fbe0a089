#!/bin/sh
# lints the control units and runs their unit testbenches, from zeros and from a random start
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/unit/ctrl}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE="rtl/feb_clock_gate.sv $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v"
HERE=tests/unit/ctrl
mkdir -p "$BUILD_DIR"
cd "$ROOT"

# the kit's cell models set a timescale, so the RTL is given the same
for unit in feb_ahb_port feb_core_regs feb_tap feb_mbist; do
  verilator --lint-only -Wall --timescale 1ns/1ps $HERE/lint.vlt --top-module $unit rtl/$unit.sv rtl/feb_sync.sv \
    rtl/feb_reset_sync.sv $GATE \
    > "$BUILD_DIR/lint_$unit.log" 2>&1 || { cat "$BUILD_DIR/lint_$unit.log"; exit 1; }
done
echo "lint clean"

build() {
  bench=$1
  shift
  verilator --binary --timing -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --assert \
    --x-assign unique --x-initial unique -I$HERE --top-module $bench --Mdir "$BUILD_DIR/$bench" -o $bench \
    "$@" $HERE/$bench.sv > "$BUILD_DIR/$bench.log" 2>&1 || { tail -40 "$BUILD_DIR/$bench.log"; exit 1; }
}

check() {
  bench=$1
  shift
  "$BUILD_DIR/$bench/$bench" "$@" > "$BUILD_DIR/$bench.out" 2>&1 || true
  if grep -q "^BENCH PASS" "$BUILD_DIR/$bench.out" && ! grep -q "ERROR\|Assertion failed" "$BUILD_DIR/$bench.out"; then
    echo "$bench $*: pass ($(grep -m1 checks "$BUILD_DIR/$bench.out"))"
  else
    grep "ERROR\|FAIL\|Assertion" "$BUILD_DIR/$bench.out" | head -20
    echo "$bench $*: FAIL"
    status=1
  fi
}

build tb_ahb_regs rtl/feb_sync.sv rtl/feb_reset_sync.sv rtl/feb_core_regs.sv rtl/feb_ahb_port.sv $GATE
build tb_tap rtl/feb_sync.sv rtl/feb_tap.sv
build tb_mbist "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  rtl/feb_sram_1p.sv rtl/feb_sram_2p.sv rtl/feb_sync.sv rtl/feb_reset_sync.sv rtl/feb_mbist.sv rtl/feb_tap.sv $GATE \
  $HERE/tb_lane_bist_stub.sv

status=0
for bench in tb_ahb_regs tb_tap tb_mbist; do
  check $bench
  check $bench +verilator+rand+reset+2 +verilator+seed+7
done

# the crossings at a core clock slower than the bus clock and than TCK, and at a bus clock of 60 ns
check tb_ahb_regs +clk_half=25
check tb_ahb_regs +hclk_half=30
check tb_tap +clk_half=30
exit $status
