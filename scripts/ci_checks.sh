#!/usr/bin/env bash
# landing checks: the model, sign-off of the sources, both levels through global placement,
# equivalence of the lane's netlist, the floorplan and scan targets, and early sign-off
set -u
cd "$(dirname "$0")/.."

export PYTHONDONTWRITEBYTECODE=1
cores=4

# the installed tools
make --no-print-directory check-tools || { echo "0 passed, 1 failed"; exit 1; }

mkdir -p build/ci
passed=0
failed=0
summary=()

# step NAME COMMAND...: runs one step, logs it under build/ci and counts it
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    summary+=("PASS  $name  $((SECONDS - start)) s")
    tail -3 "$log"
  else
    failed=$((failed + 1))
    summary+=("FAIL  $name  $((SECONDS - start)) s  (build/ci/$name.log)")
    tail -25 "$log"
  fi
}

# sign-off of the sources; OPEN and PARTIAL exit 0, FAIL and ERROR do not
source_checks=lock,design,bench
step model python3 -m pytest -q model
step designs python3 scripts/make_designs.py --check
step lane-bench signoff run signoff/feb_lane.toml -j $cores --only $source_checks --out build/ci/feb_lane.bench
step top-bench signoff run signoff/fornax_feb.toml -j $cores --only $source_checks --out build/ci/fornax_feb.bench
# coverage of each level by the top's bench, from RTL freeze on
step lane-coverage signoff run signoff/feb_lane.toml -j $cores --only coverage --out build/ci/feb_lane.coverage
step top-coverage signoff run signoff/fornax_feb.toml -j $cores --only coverage --out build/ci/fornax_feb.coverage
# mutants of the whole RTL, lanes included, through the top's bench
step top-mutants signoff run signoff/fornax_feb.toml -j 6 --only mutants --out build/ci/fornax_feb.mutants

# the lane through global placement, its constraints and macros there, and its netlist against the RTL
step lane-place make NUM_CORES=$cores place-lane
step lane-checks make NUM_CORES=$cores check-lane
step lane-equivalence make NUM_CORES=$cores equivalence-lane
step lane-floorplan python3 scripts/check_floorplan.py lane build/feb_lane/place/feb_lane.def

# the top through global placement, on the lane's views
step top-place make NUM_CORES=$cores place-top
step top-floorplan python3 scripts/check_floorplan.py top build/fornax_feb/place/fornax_feb.def \
  --lef build/feb_lane/views/feb_lane.lef
step power-sources python3 scripts/power_sources.py --check

# constraints of every level before routing
step lane-early signoff run signoff/feb_lane.toml -j $cores --early build/feb_lane/place/feb_lane.def \
  --out build/ci/feb_lane.early
step top-early signoff run signoff/fornax_feb.toml -j $cores --early build/fornax_feb/place/fornax_feb.def \
  --out build/ci/fornax_feb.early

printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
