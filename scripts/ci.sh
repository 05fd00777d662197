#!/usr/bin/env bash
# Runs the landing checks side by side and prints one line per check and a tally.
set -u

cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci

passed=0
failed=0
declare -A result

run() {
  local name=$1
  shift
  if "$@" >"$log/$name.log" 2>&1; then
    echo "PASS $name" >"$log/$name.status"
  else
    echo "FAIL $name (see $log/$name.log)" >"$log/$name.status"
  fi
}

# FUNCTION AND FLOW IN PARALLEL
run bench make bench &
bench_job=$!
run throughput make throughput &
throughput_job=$!
run eco-bench make eco-bench-ci &
eco_bench_job=$!
run vt-lock make vt-lock &
vt_lock_job=$!
run flow make place &
flow_job=$!
wait $flow_job

# CHECKS ON THE PLACED DESIGN
if grep -q '^PASS' "$log/flow.status"; then
  run equiv make equiv &
  eq_job=$!
  run early make early &
  early_job=$!
  run floorplan make check-floorplan &
  floorplan_job=$!
  wait $eq_job $early_job $floorplan_job
else
  for name in equiv early floorplan; do
    echo "FAIL $name (flow did not reach global placement)" >"$log/$name.status"
  done
fi
wait $bench_job $throughput_job $eco_bench_job $vt_lock_job

# TALLY
for name in bench throughput eco-bench vt-lock flow equiv early floorplan; do
  line=$(cat "$log/$name.status" 2>/dev/null || echo "FAIL $name (no status)")
  echo "$line"
  case $line in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
for name in bench throughput eco-bench vt-lock flow equiv early floorplan; do
  if ! grep -q '^PASS' "$log/$name.status" 2>/dev/null; then
    echo "---- tail of $name"
    tail -n 25 "$log/$name.log" 2>/dev/null
  fi
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
