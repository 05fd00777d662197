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

# PATCHED COPIES AND SRAM VIEWS
# The release 1.1 copy, the copies of releases 2.0 to 3.4 and the SRAM views are written once,
# ahead of the jobs that read them.
run sources make eco-sources 1g-sources compact-sources spare-sources fix-sources clear-sources banks-sources sram-views

# RUN NAME OF THE FULL SIGN-OFF
# make signoff's default name and the IR map targets' guards, from the commands make prints.
run signoff-name make check-signoff-name

# FUNCTION AND FLOW IN PARALLEL
run bench make bench &
bench_job=$!
run throughput make throughput &
throughput_job=$!
run eco-bench make eco-bench-ci &
eco_bench_job=$!
run vt-lock make vt-lock &
vt_lock_job=$!
run 1g-lock make 1g-lock &
g1_lock_job=$!
run hit-latency make hit-latency &
hit_job=$!
run compact-lock make compact-lock &
c3_lock_job=$!
run spare-lock make spare-lock &
s31_lock_job=$!
run fix-lock make fix-lock &
s32_lock_job=$!
run fix-bench make fix-bench &
s32_bench_job=$!
run fix-mended make fix-before-after &
s32_mended_job=$!
run fix-throughput make fix-throughput &
s32_rates_job=$!
run fix-hit-latency make fix-hit-latency &
s32_hit_job=$!
run clear-lock make clear-lock &
s33_lock_job=$!
run clear-bench make clear-bench &
s33_bench_job=$!
run clear-mended make clear-before-after &
s33_mended_job=$!
run clear-throughput make clear-throughput &
s33_rates_job=$!
run clear-hit-latency make clear-hit-latency &
s33_hit_job=$!
run banks-lock make banks-lock &
s34_lock_job=$!
run banks-bench make banks-bench &
s34_bench_job=$!
run banks-mended make banks-before-after &
s34_mended_job=$!
run banks-throughput make banks-throughput &
s34_rates_job=$!
run banks-hit-latency make banks-hit-latency &
s34_hit_job=$!

# LAYOUTS AND THEIR CHECKS
# Each layout runs through global placement and then its own checks, in a chain of its own, and
# the seven chains run side by side, since each check waits only for its own layout.

# CHECKS ON THE PLACED DESIGN
(
run flow make place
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
) &
flow_chain=$!

# CHECKS ON THE PLACED 1 GHZ GRADE
(
run 1g-flow make 1g-place
if grep -q '^PASS' "$log/1g-flow.status"; then
  run 1g-equiv make 1g-equiv &
  g1_eq_job=$!
  run 1g-early make 1g-early &
  g1_early_job=$!
  run 1g-floorplan make 1g-check-floorplan &
  g1_floorplan_job=$!
  wait $g1_eq_job $g1_early_job $g1_floorplan_job
else
  for name in 1g-equiv 1g-early 1g-floorplan; do
    echo "FAIL $name (the grade's flow did not reach global placement)" >"$log/$name.status"
  done
fi
) &
g1_chain=$!

# CHECKS ON THE PLACED COMPACT OUTLINE
(
run compact-flow make compact-place
if grep -q '^PASS' "$log/compact-flow.status"; then
  run compact-equiv make compact-equiv &
  c3_eq_job=$!
  run compact-early make compact-early &
  c3_early_job=$!
  run compact-floorplan make compact-check-floorplan-cases &
  c3_floorplan_job=$!
  wait $c3_eq_job $c3_early_job $c3_floorplan_job
else
  for name in compact-equiv compact-early compact-floorplan; do
    echo "FAIL $name (the compact outline's flow did not reach global placement)" >"$log/$name.status"
  done
fi
) &
c3_chain=$!

# CHECKS ON THE PLACED SPARE RELEASE
# Release 3.1 must take release 3.0's netlist byte for byte, and its spare groups must pass the
# spare check after the check has failed its four bad copies.
(
run spare-flow make spare-place
if grep -q '^PASS' "$log/spare-flow.status"; then
  run spare-netlist make spare-same-netlist &
  s31_netlist_job=$!
  run spare-equiv make spare-equiv &
  s31_eq_job=$!
  run spare-early make spare-early &
  s31_early_job=$!
  run spare-floorplan make spare-check-floorplan-cases &
  s31_floorplan_job=$!
  run spare-spares make spare-check-spares &
  s31_spares_job=$!
  wait $s31_netlist_job $s31_eq_job $s31_early_job $s31_floorplan_job $s31_spares_job
else
  for name in spare-netlist spare-equiv spare-early spare-floorplan spare-spares; do
    echo "FAIL $name (release 3.1's flow did not reach global placement)" >"$log/$name.status"
  done
fi
) &
s31_chain=$!

# CHECKS ON THE PLACED MENDED RELEASE
# As for release 3.1 but for the netlist comparison, since the mended RTL gives a netlist of its own.
(
run fix-flow make fix-place
if grep -q '^PASS' "$log/fix-flow.status"; then
  run fix-equiv make fix-equiv &
  s32_eq_job=$!
  run fix-early make fix-early &
  s32_early_job=$!
  run fix-floorplan make fix-check-floorplan-cases &
  s32_floorplan_job=$!
  run fix-spares make fix-check-spares &
  s32_spares_job=$!
  wait $s32_eq_job $s32_early_job $s32_floorplan_job $s32_spares_job
else
  for name in fix-equiv fix-early fix-floorplan fix-spares; do
    echo "FAIL $name (release 3.2's flow did not reach global placement)" >"$log/$name.status"
  done
fi
) &
s32_chain=$!

# CHECKS ON THE PLACED RELEASE 3.3
# As for release 3.2.
(
run clear-flow make clear-place
if grep -q '^PASS' "$log/clear-flow.status"; then
  run clear-equiv make clear-equiv &
  s33_eq_job=$!
  run clear-early make clear-early &
  s33_early_job=$!
  run clear-floorplan make clear-check-floorplan-cases &
  s33_floorplan_job=$!
  run clear-spares make clear-check-spares &
  s33_spares_job=$!
  wait $s33_eq_job $s33_early_job $s33_floorplan_job $s33_spares_job
else
  for name in clear-equiv clear-early clear-floorplan clear-spares; do
    echo "FAIL $name (release 3.3's flow did not reach global placement)" >"$log/$name.status"
  done
fi
) &
s33_chain=$!

# CHECKS ON THE PLACED RELEASE 3.4
# As for release 3.2.
(
run banks-flow make banks-place
if grep -q '^PASS' "$log/banks-flow.status"; then
  run banks-equiv make banks-equiv &
  s34_eq_job=$!
  run banks-early make banks-early &
  s34_early_job=$!
  run banks-floorplan make banks-check-floorplan-cases &
  s34_floorplan_job=$!
  run banks-spares make banks-check-spares &
  s34_spares_job=$!
  wait $s34_eq_job $s34_early_job $s34_floorplan_job $s34_spares_job
else
  for name in banks-equiv banks-early banks-floorplan banks-spares; do
    echo "FAIL $name (release 3.4's flow did not reach global placement)" >"$log/$name.status"
  done
fi
) &
s34_chain=$!
wait $flow_chain $g1_chain $c3_chain $s31_chain $s32_chain $s33_chain $s34_chain
wait $bench_job $throughput_job $eco_bench_job $vt_lock_job $g1_lock_job $c3_lock_job $s31_lock_job $s32_lock_job \
  $s32_bench_job $s32_mended_job $s32_rates_job $s32_hit_job $s33_lock_job $s33_bench_job $s33_mended_job $s33_rates_job \
  $s33_hit_job $s34_lock_job $s34_bench_job $s34_mended_job $s34_rates_job $s34_hit_job $hit_job

# TALLY
checks="sources signoff-name bench throughput eco-bench vt-lock 1g-lock hit-latency flow equiv early floorplan 1g-flow 1g-equiv 1g-early 1g-floorplan compact-lock
  compact-flow compact-equiv compact-early compact-floorplan spare-lock spare-flow spare-netlist spare-equiv spare-early spare-floorplan
  spare-spares fix-lock fix-bench fix-mended fix-throughput fix-hit-latency fix-flow fix-equiv fix-early fix-floorplan fix-spares
  clear-lock clear-bench clear-mended clear-throughput clear-hit-latency clear-flow clear-equiv clear-early clear-floorplan
  clear-spares banks-lock banks-bench banks-mended banks-throughput banks-hit-latency banks-flow banks-equiv banks-early
  banks-floorplan banks-spares"
for name in $checks; do
  line=$(cat "$log/$name.status" 2>/dev/null || echo "FAIL $name (no status)")
  echo "$line"
  case $line in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
for name in $checks; do
  if ! grep -q '^PASS' "$log/$name.status" 2>/dev/null; then
    echo "---- tail of $name"
    tail -n 25 "$log/$name.log" 2>/dev/null
  fi
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
