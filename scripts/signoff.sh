#!/usr/bin/env bash
# Builds and signs off the nine releases, each with the project's own checks, one line per check
# and a tally. Releases 2.0 to 3.4 build and sign off beside releases 1.0 to 1.2, whose files they
# do not read. Every check runs, whatever the ones before gave. RUN_NAME names the run in the IR
# maps of releases 3.0 to 3.4.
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

# One release's hand-off views. Sign-off holds the committed abstract and timing models to the ones
# built here, so they come before its sign-off.
handoff() {
  local name=$1 target=$2
  step "$name" "$name-handoff" make --no-print-directory "$target"
}

# One release's sign-off: its name, configuration and threads. OPEN, with every miss on the pending
# list, exits 0 and counts as a pass here; the verdict line says whether the design is signed off.
signoff_run() {
  local name=$1 config=$2 threads=$3
  ${SIGNOFF:-signoff} run "$config" -j "$threads" --out "build/signoff/$(basename "$config" .toml)" ${SIGNOFF_ARGS:-} \
    >"$log/$name-signoff.log" 2>&1
  record "$name" "$name-signoff" $?
  grep "^SIGNOFF " "$log/$name-signoff.log" >"$log/$name.verdict" || echo "no sign-off verdict for $name" >"$log/$name.verdict"
}

# One release's own checks, one after the other.
checks() {
  local name=$1
  shift
  for target in "$@"; do
    step "$name" "$name-$target" make --no-print-directory "$target"
  done
}

# PATCHED COPIES
# The release 1.1 copy and the copies of releases 2.0 to 3.4 are written once, ahead of the chains
# that read them, since two chains writing one copy at once broke its patches.
step 2.0 sources make --no-print-directory eco-sources 1g-sources compact-sources spare-sources fix-sources clear-sources banks-sources

# RELEASES 2.0 TO 3.4
# The 1 GHz grade, the compact outline, its spare release and the three mended releases, each from
# synthesis to its GDS and hand-off views side by side. Their sign-offs run one after the other
# beside those of releases 1.0 to 1.2, and each one's own checks beside the next step. The
# metal-only dry run on release 3.1 comes last.
(
  (
    step 2.0 2.0-build make --no-print-directory 1g-gds
    handoff 2.0 1g-handoff
  ) &
  first=$!
  (
    step 3.1 3.1-build make --no-print-directory spare-gds
    handoff 3.1 spare-handoff
  ) &
  second=$!
  (
    step 3.2 3.2-build make --no-print-directory fix-gds
    handoff 3.2 fix-handoff
  ) &
  third=$!
  (
    step 3.3 3.3-build make --no-print-directory clear-gds
    handoff 3.3 clear-handoff
  ) &
  fourth=$!
  (
    step 3.4 3.4-build make --no-print-directory banks-gds
    handoff 3.4 banks-handoff
  ) &
  sixth=$!
  step 3.0 3.0-build make --no-print-directory compact-gds
  handoff 3.0 compact-handoff
  wait $first $second $third $fourth $sixth
  signoff_run 2.0 signoff/mysore_vlpi_1g.toml "$grade_jobs"
  checks 2.0 1g-check-floorplan 1g-check-floorplan-routed 1g-check-targets 1g-scan-flush 1g-four-state 1g-hit-latency \
    1g-clock-gating 1g-ir-map 1g-leakage &
  first=$!
  signoff_run 3.0 signoff/mysore_vlpi_compact.toml "$grade_jobs"
  checks 3.0 compact-check-floorplan compact-check-floorplan-cases compact-check-floorplan-routed compact-check-targets compact-check-targets-cases \
    compact-scan-flush compact-four-state compact-hit-latency compact-clock-gating compact-site-drop compact-sram-margin \
    compact-ir-map &
  second=$!
  signoff_run 3.1 signoff/mysore_vlpi_spare.toml "$grade_jobs"
  checks 3.1 spare-same-netlist spare-check-floorplan spare-check-floorplan-cases spare-check-floorplan-routed \
    spare-check-spares spare-check-spares-cts spare-check-spares-routed spare-check-targets spare-check-targets-cases \
    spare-scan-flush spare-four-state spare-hit-latency spare-clock-gating spare-same-sources spare-site-drop \
    spare-sram-margin spare-ir-map spare-views &
  third=$!
  signoff_run 3.2 signoff/mysore_vlpi_fix.toml "$grade_jobs"
  wait $third
  checks 3.2 fix-check-floorplan fix-check-floorplan-cases fix-check-floorplan-routed \
    fix-check-spares fix-check-spares-cts fix-check-spares-routed fix-check-targets fix-check-targets-cases \
    fix-scan-flush fix-four-state fix-hit-latency fix-before-after fix-throughput fix-clock-gating fix-same-sources fix-site-drop \
    fix-sram-margin fix-ir-map fix-views &
  fourth=$!
  signoff_run 3.3 signoff/mysore_vlpi_clear.toml "$grade_jobs"
  wait $fourth
  checks 3.3 clear-check-floorplan clear-check-floorplan-cases clear-check-floorplan-routed \
    clear-check-spares clear-check-spares-cts clear-check-spares-routed clear-check-targets clear-check-targets-cases \
    clear-scan-flush clear-four-state clear-hit-latency clear-before-after clear-throughput clear-clock-gating clear-same-sources \
    clear-site-drop clear-sram-margin clear-ir-map clear-views &
  fifth=$!
  signoff_run 3.4 signoff/mysore_vlpi_banks.toml "$grade_jobs"
  wait $fifth
  checks 3.4 banks-check-floorplan banks-check-floorplan-cases banks-check-floorplan-routed \
    banks-check-spares banks-check-spares-cts banks-check-spares-routed banks-check-targets banks-check-targets-cases \
    banks-scan-flush banks-four-state banks-hit-latency banks-before-after banks-throughput banks-clock-gating banks-same-sources \
    banks-site-drop banks-sram-margin banks-ir-map banks-views &
  fifth=$!
  DRY_THREADS=6 checks 3.1 spare-dry-run spare-dry-run-signoff spare-dry-run-moved-cell spare-dry-run-windows
  wait $first $second $fifth
) &
grade=$!

# RELEASES 1.0 TO 1.2
# One build of the three layouts and their hand-off views side by side. Sign-off then runs one
# release at a time beside release 2.0's, since three at once ran out of memory, and each release's
# own checks run beside the next one's sign-off. Release 1.2's leakage check reads the workload
# activity of release 1.1's sign-off run and its own.
step 1.0 1.0-build make --no-print-directory gds eco vt
handoff 1.0 handoff &
first=$!
handoff 1.1 eco-handoff &
second=$!
handoff 1.2 vt-handoff
wait $first $second

# The IR maps of releases 1.0 to 1.2 stay in the build folder; the committed one is release 2.0's.
signoff_run 1.0 signoff/mysore_vlpi.toml "$jobs"
checks 1.0 check-floorplan check-targets scan-flush four-state ir-map-1.0 &
first=$!
signoff_run 1.1 signoff/mysore_vlpi_eco.toml "$jobs"
checks 1.1 eco-check-floorplan eco-check-targets eco-scan-flush eco-four-state ir-map-1.1 &
second=$!
signoff_run 1.2 signoff/mysore_vlpi_vt.toml "$jobs"
checks 1.2 vt-check-floorplan vt-check-targets vt-scan-flush vt-four-state vt-ir-map vt-leakage
wait $first $second $grade

# TALLY
echo
cat "$log"/{1.0,1.1,1.2,2.0,3.0,3.1,3.2,3.3,3.4}.verdict 2>/dev/null
cat "$log"/{1.0,1.1,1.2,2.0,3.0,3.1,3.2,3.3,3.4}.result
passed=$(cat "$log"/*.result | grep -c '^PASS')
failed=$(cat "$log"/*.result | grep -vc '^PASS')
echo "$passed passed, $failed failed"
test "$failed" -eq 0
