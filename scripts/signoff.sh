#!/usr/bin/env bash
# Builds and signs off the four releases, each with the project's own checks, one line per check
# and a tally. Release 2.0 builds and signs off beside releases 1.0 to 1.2, whose files it does not
# read, and release 1.0 beside releases 1.1 and 1.2 once their layouts are built. Every check runs,
# whatever the ones before gave.
set -u

cd "$(dirname "$0")/.."
jobs=${JOBS:-8}
grade_jobs=${GRADE_JOBS:-6}
log=build/signoff/own
mkdir -p "$log"
rm -f "$log"/*.result

# One line for each check in its release's result file, read back for the tally.
record() {
  local release=$1 name=$2 status=$3
  if [ "$status" -eq 0 ]; then
    echo "PASS $name" >>"$log/$release.result"
  else
    echo "FAIL $name (see $log/$name.log)" >>"$log/$release.result"
  fi
}

step() {
  local release=$1 name=$2
  shift 2
  "$@" >"$log/$name.log" 2>&1
  record "$release" "$name" $?
}

# One release: its name, configuration, sign-off threads, hand-off target, then its own checks.
release() {
  local name=$1 config=$2 threads=$3 handoff=$4
  shift 4

  # Sign-off holds the committed abstract and timing models to the ones built here, so they come first.
  step "$name" "$name-handoff" make --no-print-directory "$handoff"

  # OPEN, with every miss on the pending list, exits 0 and counts as a pass here; the verdict
  # line says whether the design is signed off.
  ${SIGNOFF:-signoff} run "$config" -j "$threads" --out "build/signoff/$(basename "$config" .toml)" ${SIGNOFF_ARGS:-} \
    >"$log/$name-signoff.log" 2>&1
  record "$name" "$name-signoff" $?
  grep "^SIGNOFF " "$log/$name-signoff.log" >"$log/$name.verdict" || echo "no sign-off verdict for $name" >"$log/$name.verdict"

  for target in "$@"; do
    step "$name" "$name-$target" make --no-print-directory "$target"
  done
}

# RELEASE 2.0
# The 1 GHz grade, from synthesis to its GDS, then its sign-off and own checks.
(
  step 2.0 2.0-build make --no-print-directory 1g-gds
  release 2.0 signoff/mysore_vlpi_1g.toml "$grade_jobs" 1g-handoff 1g-check-floorplan 1g-check-floorplan-routed \
    1g-check-targets 1g-scan-flush 1g-four-state 1g-hit-latency 1g-clock-gating 1g-ir-map 1g-leakage
) &
grade=$!

# RELEASES 1.0 TO 1.2
# One build of the three layouts, then release 1.0 beside releases 1.1 and 1.2, which follow each
# other because release 1.2's leakage check reads release 1.1's sign-off activity.
step 1.0 1.0-build make --no-print-directory gds eco vt

# The IR maps of releases 1.0 to 1.2 stay in the build folder; the committed one is release 2.0's.
release 1.0 signoff/mysore_vlpi.toml "$jobs" handoff check-floorplan check-targets scan-flush four-state ir-map-1.0 &
first=$!
release 1.1 signoff/mysore_vlpi_eco.toml "$jobs" eco-handoff eco-check-floorplan eco-check-targets eco-scan-flush \
  eco-four-state ir-map-1.1

# The leakage check reads the workload activity of both releases' sign-off runs.
release 1.2 signoff/mysore_vlpi_vt.toml "$jobs" vt-handoff vt-check-floorplan vt-check-targets vt-scan-flush \
  vt-four-state vt-ir-map vt-leakage
wait $first $grade

# TALLY
echo
cat "$log"/{1.0,1.1,1.2,2.0}.verdict 2>/dev/null
cat "$log"/{1.0,1.1,1.2,2.0}.result
passed=$(cat "$log"/*.result | grep -c '^PASS')
failed=$(cat "$log"/*.result | grep -vc '^PASS')
echo "$passed passed, $failed failed"
test "$failed" -eq 0
