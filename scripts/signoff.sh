#!/usr/bin/env bash
# Runs the whole sign-off of release 1.0, the release 1.1 ECO and the release 1.2 swap on the built
# layouts, each with the project's own checks, one line per check and a tally. Every check runs, whatever the
# ones before gave.
set -u

cd "$(dirname "$0")/.."
jobs=${JOBS:-8}
log=build/signoff/own
mkdir -p "$log"

passed=0
failed=0
lines=()
verdicts=()

record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    lines+=("PASS $name")
    passed=$((passed + 1))
  else
    lines+=("FAIL $name (see $log/$name.log)")
    failed=$((failed + 1))
  fi
}

# One release: its name, configuration, hand-off target, then its own checks.
release() {
  local name=$1 config=$2 handoff=$3
  shift 3

  # Sign-off holds the committed abstract and timing models to the ones built here, so they come first.
  make --no-print-directory "$handoff" >"$log/$name-handoff.log" 2>&1
  record "$name-handoff" $?

  # OPEN, with every miss on the pending list, exits 0 and counts as a pass here; the verdict
  # line says whether the design is signed off.
  ${SIGNOFF:-signoff} run "$config" -j "$jobs" --out "build/signoff/$(basename "$config" .toml)" ${SIGNOFF_ARGS:-} 2>&1 \
    | tee "$log/$name-signoff.log"
  record "$name-signoff" "${PIPESTATUS[0]}"
  verdicts+=("$(grep "^SIGNOFF " "$log/$name-signoff.log" || echo "no sign-off verdict for $name")")

  for target in "$@"; do
    make --no-print-directory "$target" >"$log/$name-$target.log" 2>&1
    record "$name-$target" $?
  done
}

# RELEASE 1.0
# Its IR map stays in the build folder; the committed one is release 1.1's.
release 1.0 signoff/mysore_vlpi.toml handoff check-floorplan check-targets scan-flush four-state ir-map-1.0

# RELEASE 1.1
release 1.1 signoff/mysore_vlpi_eco.toml eco-handoff eco-check-floorplan eco-check-targets eco-scan-flush \
  eco-four-state eco-ir-map

# RELEASE 1.2
# The leakage check reads the workload activity of both releases' sign-off runs.
release 1.2 signoff/mysore_vlpi_vt.toml vt-handoff vt-check-floorplan vt-check-targets vt-scan-flush \
  vt-four-state vt-ir-map vt-leakage

# TALLY
echo
printf '%s\n' "${verdicts[@]}"
printf '%s\n' "${lines[@]}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
