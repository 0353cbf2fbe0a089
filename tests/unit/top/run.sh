#!/bin/sh
# lints the top and runs its unit testbenches; BUILD_DIR holds the builds and the generated cases
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/unit/top}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_CELL="$CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v"
MODELS="$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $GATE_CELL"
BUILD="verilator --binary --timing -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --assert"
HERE=tests/unit/top
mkdir -p "$BUILD_DIR"
cd "$ROOT"

pass() {
  grep -q "BENCH PASS" "$1" || { tail -20 "$1"; echo "FAIL: $1"; exit 1; }
  echo "pass: $(basename "$1" .log)"
}

# lint of the whole design at the four sizes; the RTL takes the timescale that the kit's cell models set
for entries in 16 8 32 13; do
  verilator --lint-only -Wall --timescale 1ns/1ps -DFUNCTIONAL -GCLAIM_ENTRIES=$entries $HERE/lint.vlt \
    tests/unit/ctrl/lint.vlt --top-module fornax_feb rtl/*.sv $MODELS > "$BUILD_DIR/lint_$entries.log" 2>&1 \
    || { cat "$BUILD_DIR/lint_$entries.log"; exit 1; }
done
echo "pass: lint"

# claim table against the reference model
for entries in 16 8 32 13; do
  $BUILD -GCLAIM_ENTRIES=$entries --top-module claim_table_tb --Mdir "$BUILD_DIR/claim_$entries" \
    -o claim_table_tb rtl/feb_claim_table.sv rtl/feb_clock_gate.sv $GATE_CELL $HERE/claim_table_tb.sv \
    > "$BUILD_DIR/claim_$entries.build" 2>&1 \
    || { tail -20 "$BUILD_DIR/claim_$entries.build"; exit 1; }
done
for run in "16 1 1 3" "16 2 0 1" "16 3 2 5" "8 4 1 3" "8 7 15 15" "32 5 3 6" "32 6 0 0" "13 8 1 3" "13 9 2 4"; do
  set -- $run
  python3 $HERE/claim_cases.py --entries $1 --seed $2 --claim-tol $3 --track-tol $4 \
    "$BUILD_DIR/claim_cases_$2.txt" > /dev/null
  "$BUILD_DIR/claim_$1/claim_table_tb" +cases="$BUILD_DIR/claim_cases_$2.txt" > "$BUILD_DIR/claim_seed$2.log"
  pass "$BUILD_DIR/claim_seed$2.log"
done

# ring writer with the ring and the claim table
for entries in 16 8 32 13; do
  $BUILD -GCLAIM_ENTRIES=$entries --top-module ring_writer_tb --Mdir "$BUILD_DIR/writer_$entries" \
    -o ring_writer_tb rtl/feb_ring_writer.sv rtl/feb_ring.sv rtl/feb_claim_table.sv rtl/feb_sram_2p.sv \
    rtl/feb_clock_gate.sv $MODELS \
    $HERE/ring_writer_tb.sv > "$BUILD_DIR/writer_$entries.build" 2>&1 \
    || { tail -20 "$BUILD_DIR/writer_$entries.build"; exit 1; }
  "$BUILD_DIR/writer_$entries/ring_writer_tb" > "$BUILD_DIR/writer_$entries.log"
  pass "$BUILD_DIR/writer_$entries.log"
done

# the whole block on the model's cases
$BUILD --top-module top_smoke_tb --Mdir "$BUILD_DIR/smoke" -o top_smoke_tb rtl/*.sv $MODELS \
  $HERE/top_smoke_tb.sv > "$BUILD_DIR/smoke.build" 2>&1 || { tail -20 "$BUILD_DIR/smoke.build"; exit 1; }
python3 $HERE/burst_case.py "$BUILD_DIR/burst" > /dev/null
for name in missing_up malformed workload collide_down strong_late early_release claim_expiry half_bin slot_order; do
  "$BUILD_DIR/smoke/top_smoke_tb" +case=tests/cases/$name > "$BUILD_DIR/smoke_$name.log"
  pass "$BUILD_DIR/smoke_$name.log"
done
"$BUILD_DIR/smoke/top_smoke_tb" +case=tests/cases/early_release +ready=3 +gaps=40 > "$BUILD_DIR/smoke_stalls.log"
pass "$BUILD_DIR/smoke_stalls.log"
"$BUILD_DIR/smoke/top_smoke_tb" +case="$BUILD_DIR/burst" +hold=250000 > "$BUILD_DIR/smoke_burst.log"
pass "$BUILD_DIR/smoke_burst.log"
"$BUILD_DIR/smoke/top_smoke_tb" +case=tests/cases/workload +bist=9000 > "$BUILD_DIR/smoke_bist.log"
pass "$BUILD_DIR/smoke_bist.log"
