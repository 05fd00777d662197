#!/usr/bin/env bash
# Runs the whole sign-off and the project's own checks on the built layout, one line per check
# and a tally. Every check runs, whatever the ones before gave.
set -u

cd "$(dirname "$0")/.."
jobs=${JOBS:-8}
config=${CONFIG:-signoff/mysore_vlpi.toml}
out=build/signoff/mysore_vlpi
log=build/signoff/own
mkdir -p "$log"

passed=0
failed=0
lines=()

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

# HAND-OFF VIEWS
# Sign-off holds the committed abstract and timing models to the ones built here, so they come first.
make --no-print-directory handoff >"$log/handoff.log" 2>&1
record handoff $?

# SIGN-OFF
# OPEN, with every miss on the pending list, exits 0 and counts as a pass here; the verdict line
# below says whether the design is signed off.
${SIGNOFF:-signoff} run "$config" -j "$jobs" --out "$out" ${SIGNOFF_ARGS:-} 2>&1 | tee "$log/signoff.log"
record signoff "${PIPESTATUS[0]}"

# OWN CHECKS
for target in check-floorplan check-targets scan-flush four-state ir-map; do
  make --no-print-directory "$target" >"$log/$target.log" 2>&1
  record "$target" $?
done

# TALLY
echo
grep "^SIGNOFF " "$log/signoff.log" || echo "no sign-off verdict"
printf '%s\n' "${lines[@]}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
