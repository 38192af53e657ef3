#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
listed=0
mkdir -p build/ci
rm -f build/ci/*.result

# A step that fails passes only where signoff/pending lists its key, and the
# run keeps going after a miss.
step() {
  local key=$1
  shift
  local log=build/ci/$key.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS    $key ($((SECONDS - start)) s)"
  elif grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    listed=$((listed + 1))
    echo "LISTED  $key ($((SECONDS - start)) s): $(grep "^$key[[:space:]]" signoff/pending | head -1 | cut -c1-160)"
  else
    failed=$((failed + 1))
    echo "FAIL    $key ($((SECONDS - start)) s), see $log"
    tail -n 15 "$log" | sed 's/^/        /'
  fi
}

# A step in the background writes its lines to build/ci/KEY.result, which
# are counted once every background step has ended.
background() {
  local key=$1
  ( step "$@" ) > "build/ci/$key.result" &
}

# DISK
# Room for every layout of the run, checked first so that a full disk shows
# as one plain miss and not as write errors in later steps.
step disk-space bash scripts/disk_space.sh 20 build

# KIT UPDATE
# The grade's configurations name the update's extraction rules at every
# corner, so they are written before any step in the background reads them.
step kit-update make kit-update

# The derivative's sources are patched once here, before the steps in the
# background that read them.
step w4-src make w4-src

# W = 4 DERIVATIVE
# Its function checks on the patched RTL, model and bench, its probes, bench
# and lane unit checks with their bad inputs, and both levels through
# detailed routing with the router's DRC count and the floorplan checks, in
# four chains beside the rest.
w4_function() {
  step function-prescreen_w4 signoff run signoff/prescreen_w4.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/prescreen_w4.function
  step function-lane_w4 signoff run signoff/lane_w4.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/lane_w4.function
}
w4_function > build/ci/w4_function.result &

w4_checks() {
  step budget-probe-w4 make budget-probe-w4
  step gap-probe-w4 make gap-probe-w4
  step gap-probe-w4-bad make gap-probe-w4-bad
  step lane-unit-w4 make lane-unit-w4
  step lane-unit-w4-mutants make lane-unit-w4-mutants
  step proofs-w4 make proofs-w4
  step proof-covers-w4 make proof-covers-w4
  step w4-bench-bad make w4-bench-bad W4_BENCH_JOBS=2
  step w4-stream-bad make w4-stream-bad W4_BENCH_JOBS=2
}
w4_checks > build/ci/w4_checks.result &

w4_bad_inputs() {
  step w4-reach-bad make w4-reach-bad W4_BENCH_JOBS=2
  step w4-credit-mutant make w4-credit-mutant W4_BENCH_JOBS=2
}
w4_bad_inputs > build/ci/w4_bad_inputs.result &

w4_layout() {
  step flow-lane_w4 make lane_w4-final lane_w4-views
  step router-drc-lane_w4 python3 -B scripts/router_drc.py build/lane_w4/orfs/reports/asap7/lane/base/5_route_drc.rpt
  step floorplan-lane_w4 make check-floorplan-lane_w4
  step flow-prescreen_w4 make prescreen_w4-final
  step router-drc-prescreen_w4 python3 -B scripts/router_drc.py build/prescreen_w4/reports/asap7/prescreen/base/5_route_drc.rpt
  step floorplan-prescreen_w4 make check-floorplan-prescreen_w4
  step floorplan-w4-test make check-floorplan-w4-test
  step handoff-w4 make handoff-w4
}
w4_layout > build/ci/w4_layout.result &

# FUNCTION
# The mutant copy and the proofs run on one or two threads beside the
# testbench runs.
background lane-unit-mutants make lane-unit-mutants
background proofs make proofs
background top-credit-mutant make top-credit-mutant
# Revision 2's function checks on its patched RTL, model and bench, on four
# threads beside the rest.
rev2_function() {
  step rev2-src make rev2-src
  step function-prescreen_1500_rev2 signoff run signoff/prescreen_1500_rev2.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/prescreen_1500_rev2.function
  step function-lane_1500_rev2 signoff run signoff/lane_1500_rev2.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/lane_1500_rev2.function
  step rev2-bench-bad make rev2-bench-bad
  step lane-unit-rev2 make lane-unit-rev2
  step lane-unit-rev2-bad make lane-unit-rev2-bad
}
rev2_function > build/ci/rev2_function.result &
step function-prescreen signoff run signoff/prescreen.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/prescreen.function
step function-lane signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/lane.function
step cycle-budget make budget-probe

# 1.5 GHZ GRADE
# Both levels through detailed routing and the router's DRC count, beside
# release 1.0's layouts.
grade() {
  step flow-lane_1500 make lane_1500-final lane_1500-views
  step router-drc-lane_1500 python3 -B scripts/router_drc.py build/lane_1500/orfs/reports/asap7/lane/base/5_route_drc.rpt
  step flow-prescreen_1500 make prescreen_1500-final
  step router-drc-prescreen_1500 python3 -B scripts/router_drc.py build/prescreen_1500/reports/asap7/prescreen/base/5_route_drc.rpt
  # Revision 2's metal-only change on both, with its own checks.
  step eco-rev2 make rev2
  step rev2-applied make build/rev2/lane/applied.txt build/rev2/prescreen/applied.txt
  step rev2-checks-test make rev2-checks-test
  step router-drc-lane_1500_rev2 python3 -B scripts/router_drc.py build/rev2/lane/route_drc.rpt
  step router-drc-prescreen_1500_rev2 python3 -B scripts/router_drc.py build/rev2/prescreen/route_drc.rpt
}
grade > build/ci/grade.result &

# LANE LAYOUT
step flow-lane make lane-final lane-views
step router-drc-lane python3 -B scripts/router_drc.py build/lane/orfs/reports/asap7/lane/base/5_route_drc.rpt
step early-lane signoff run signoff/lane.toml --early build/lane/lane_placed.def --out build/signoff/lane.early
step floorplan-lane make check-floorplan-lane
step layout-lane signoff run signoff/lane.toml --only lock,constrained,sdc,exceptions,macros,placement,grid,routing,slack -j 8 --out build/signoff/lane.layout
step equivalence-lane make check-equivalence-lane

# TOP LAYOUT
step flow-prescreen make prescreen-final
step router-drc-prescreen python3 -B scripts/router_drc.py build/prescreen/reports/asap7/prescreen/base/5_route_drc.rpt
step early-prescreen signoff run signoff/prescreen.toml --early build/prescreen/placed.def --out build/signoff/prescreen.early
step floorplan-prescreen make check-floorplan-prescreen
step layout-prescreen signoff run signoff/prescreen.toml --only lock,constrained,sdc,exceptions,macros,placement,grid,routing,slack -j 8 --out build/signoff/prescreen.layout
step equivalence-prescreen make check-equivalence-prescreen


# BACKGROUND STEPS
wait
for result in build/ci/*.result; do
  cat "$result"
  passed=$((passed + $(grep -c '^PASS ' "$result")))
  listed=$((listed + $(grep -c '^LISTED ' "$result")))
  failed=$((failed + $(grep -c '^FAIL ' "$result")))
done

echo "ci: $passed passed, $failed failed, $listed listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
