#!/usr/bin/env bash
# landing checks: the model, sign-off of the sources, the bench's checkers, both levels through
# global placement, equivalence of the lane's netlist, the floorplan and scan targets, and early
# sign-off
set -u
cd "$(dirname "$0")/.."

export PYTHONDONTWRITEBYTECODE=1

# the installed tools
make --no-print-directory check-tools || { echo "0 passed, 1 failed"; exit 1; }

# cores
# The flow gets a quarter and the mutants the rest. The other source runs take one core each and
# are left out of the sum: each spends most of its time building its model on one core, as the
# mutants' run does, and has little left to run when the mutants start theirs.
cores=$(nproc)
flow_cores=$((cores / 4 > 2 ? cores / 4 : 2))
mutant_cores=$((cores - flow_cores))
source_cores=1

mkdir -p build/ci
rm -rf build/ci/results
mkdir -p build/ci/results

# step NAME COMMAND...: runs one step, logs it under build/ci and leaves its verdict in build/ci/results
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  local verdict=PASS
  local lines=3
  echo "== $name: $*"
  "$@" >"$log" 2>&1 || { verdict=FAIL; lines=25; }
  local seconds=$((SECONDS - start))
  echo "$verdict $seconds" >"build/ci/results/$name"
  # one printf, so that steps that end together keep their lines apart
  printf '%s\n' "-- $name: $verdict, $seconds s" "$(tail -$lines "$log")"
}

# the model and the sign-off of the sources, side by side; OPEN and PARTIAL exit 0, FAIL and
# ERROR do not
source_checks=lock,design,bench
step model python3 -m pytest -q model &
step designs python3 scripts/make_designs.py --check &
step lane-bench signoff run signoff/feb_lane.toml -j $source_cores --only $source_checks \
  --out build/ci/feb_lane.bench &
step top-bench signoff run signoff/fornax_feb.toml -j $source_cores --only $source_checks \
  --out build/ci/fornax_feb.bench &
# coverage of each level by the top's bench, from RTL freeze on
step lane-coverage signoff run signoff/feb_lane.toml -j $source_cores --only coverage \
  --out build/ci/feb_lane.coverage &
step top-coverage signoff run signoff/fornax_feb.toml -j $source_cores --only coverage \
  --out build/ci/fornax_feb.coverage &
# the bench's checkers bound inside the lanes, for the mutants that no port shows
step assertions make --no-print-directory check-assertions ASSERT_THREADS=$source_cores \
  ASSERT_OUT=build/ci/assertions &
# the units' own benches, one script after another
step unit-benches bash -c 'for unit in ctrl lane top; do BUILD_DIR=build/ci/unit/$unit bash tests/unit/$unit/run.sh || exit 1; done' &
# mutants of the whole RTL, lanes included, through the top's bench
step top-mutants signoff run signoff/fornax_feb.toml -j $mutant_cores --only mutants \
  --out build/ci/fornax_feb.mutants &

# the flow, beside the sign-off runs
# Its make calls run one at a time, because two at once would write the same stamps, and the top's
# placement builds the lane's later stages in the lane's folder.
{
  # the lane through global placement, its constraints and macros there, and its netlist against the RTL
  step lane-place make NUM_CORES=$flow_cores place-lane
  # constraints of the lane before routing; this reads only the placed DEF, so it runs on one core
  # beside the rest of the flow
  step lane-early signoff run signoff/feb_lane.toml -j 1 --early build/feb_lane/place/feb_lane.def \
    --out build/ci/feb_lane.early &
  step lane-checks make NUM_CORES=$flow_cores check-lane
  step lane-equivalence make NUM_CORES=$flow_cores equivalence-lane
  step lane-floorplan python3 scripts/check_floorplan.py lane build/feb_lane/place/feb_lane.def

  # the top through global placement, on the lane's views
  step top-place make NUM_CORES=$flow_cores place-top

  # what reads the placed levels, side by side
  step top-floorplan python3 scripts/check_floorplan.py top build/fornax_feb/place/fornax_feb.def \
    --lef build/feb_lane/views/feb_lane.lef &
  step power-sources python3 scripts/power_sources.py --check &
  # constraints of the top before routing
  step top-early signoff run signoff/fornax_feb.toml -j $flow_cores \
    --early build/fornax_feb/place/fornax_feb.def --out build/ci/fornax_feb.early &
  wait
} &

wait

# summary, in this order with any step not listed last; a step that left no verdict fails
steps=(model designs lane-bench top-bench lane-coverage top-coverage assertions unit-benches top-mutants lane-place
  lane-checks lane-equivalence lane-floorplan top-place top-floorplan power-sources lane-early top-early)
for result in build/ci/results/*; do
  [ -f "$result" ] || continue
  name=$(basename "$result")
  [[ " ${steps[*]} " == *" $name "* ]] || steps+=("$name")
done
passed=0
failed=0
for name in "${steps[@]}"; do
  if [ ! -f "build/ci/results/$name" ]; then
    failed=$((failed + 1))
    echo "FAIL  $name  no verdict  (build/ci/$name.log)"
    continue
  fi
  read -r verdict seconds <"build/ci/results/$name"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
    echo "PASS  $name  $seconds s"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  $seconds s  (build/ci/$name.log)"
  fi
done
echo "all steps: $SECONDS s on $cores cores"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
