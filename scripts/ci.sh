#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:?THREADS must be set by the caller}
build=build/fec_analyzer
failed=()
passed=0

# Run one step, print it and keep going on failure
step() {
  local name=$1
  shift
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "ci: $name passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED in $((SECONDS - start)) s"
    failed+=("$name")
  fi
}

step tests python3 -m pytest -q tests
step function signoff run signoff/fec_analyzer.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci-function
step global-place make --no-print-directory global-place THREADS="$threads"
step check-floorplan make --no-print-directory check-floorplan THREADS="$threads" \
  PLACED_STAGE=global-place PLACED_DB=$build/global_place.odb
step early signoff run signoff/fec_analyzer.toml --early $build/global_place.odb -j "$threads" --out build/signoff/ci-early
step reset-xcheck scripts/reset_xcheck.sh
step formal make --no-print-directory formal

echo "ci: $passed passed, ${#failed[@]} failed"
if [ ${#failed[@]} -ne 0 ]; then
  echo "ci: failed steps: ${failed[*]}"
  exit 1
fi
