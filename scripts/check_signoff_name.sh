#!/usr/bin/env bash
# Checks how a makefile names a make signoff run in the IR maps of releases 3.0 to 3.4, from the
# commands that make prints without running them (make -n): without RUN_NAME the run is named
# signoff- and the commit's short hash (signoff-local outside a git checkout), with RUN_NAME it
# takes that name, with RUN_NAME empty it stops at its guard, and each release's IR map target
# still stops without RUN_NAME, since it titles the map with the name of the sign-off run whose
# report it reads. Prints one line per case and exits 1 if any case fails.
# Usage: scripts/check_signoff_name.sh [MAKEFILE]
set -u

cd "$(dirname "$0")/.."
mk=${1:-Makefile}
hash=$(git rev-parse --short=7 HEAD 2>/dev/null) || hash=""
default=signoff-${hash:-local}
failed=0

# case NAME EXPECTED_TEXT COMMAND...: the printed commands must hold EXPECTED_TEXT.
case_() {
  local name=$1 expected=$2
  shift 2
  local out
  out=$("$@" 2>&1)
  if grep -qF -- "$expected" <<<"$out"; then
    echo "PASS $name"
  else
    echo "FAIL $name: no line holds '$expected'"
    grep -E 'RUN_NAME|test -n' <<<"$out" | head -n 3 | sed 's/^/    /'
    failed=1
  fi
}

case_ "signoff without RUN_NAME runs as $default" "RUN_NAME=$default scripts/signoff.sh" \
  env -u RUN_NAME -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make --no-print-directory -n -f "$mk" signoff
case_ "signoff with RUN_NAME=given-name runs as given-name" "RUN_NAME=given-name scripts/signoff.sh" \
  env -u RUN_NAME -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make --no-print-directory -n -f "$mk" signoff RUN_NAME=given-name
case_ "signoff with RUN_NAME empty stops" 'test -n "" || { echo "make signoff: name the run' \
  env -u RUN_NAME -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make --no-print-directory -n -f "$mk" signoff RUN_NAME=
for target in compact-ir-map spare-ir-map fix-ir-map clear-ir-map banks-ir-map; do
  case_ "$target without RUN_NAME stops" "test -n \"\" || { echo \"$target: name the sign-off run" \
    env -u RUN_NAME -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make --no-print-directory -n -f "$mk" "$target"
done
exit $failed
