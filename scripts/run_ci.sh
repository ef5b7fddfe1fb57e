#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one named step and count it
step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAILED in $((SECONDS - start)) s"
  fi
}

# require a partial or better verdict from a limited sign-off run
signoff_partial() {
  local log
  log=$(mktemp)
  signoff run "$@" 2>&1 | tee "${log}"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(tail -n 1 "${log}")
  rm -f "${log}"
  [ "${status}" -eq 0 ] && [[ "${verdict}" == "SIGNOFF PARTIAL"* || "${verdict}" == "SIGNOFF PASS"* || "${verdict}" == "SIGNOFF OPEN"* ]]
}

step lock signoff lock
step top_function signoff_partial signoff/abacus_lbm.toml --only lock,design,bench,mutants --out build/signoff/ci_top
step tile_function signoff_partial signoff/collide_tile.toml --only lock,design,bench --out build/signoff/ci_tile
step tile_flow make ci-flow
step tile_equivalence make ci-equivalence
step tile_early signoff_partial signoff/collide_tile.toml --early build/collide_tile/3_place.def --out build/signoff/ci_tile_early
step top_early signoff_partial signoff/abacus_lbm.toml --early build/abacus_lbm/1_synth.v --out build/signoff/ci_top_early
step tile_floorplan make check-floorplan

if [ "${failed}" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
