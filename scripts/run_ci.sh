#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
verdicts=build/ci/verdicts
mkdir -p "${verdicts}"

# Run one named step and count it
step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=${SECONDS}
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAILED in $((SECONDS - start)) s"
  fi
}

# Require exit 0 and the partial verdict, the best that a limited sign-off run gives
signoff_partial() {
  local name=$1
  shift
  signoff run "$@" -j 8 2>&1 | tee "${verdicts}/${name}.log"
  local status=${PIPESTATUS[0]}
  [ "${status}" -eq 0 ] && [[ "$(tail -n 1 "${verdicts}/${name}.log")" == "SIGNOFF PARTIAL"* ]]
}

# Wait for the builds started beside the function steps, and show how they ended
wait_builds() {
  wait "${builds}"
  local status=$?
  tail -n 5 build/ci/builds.log
  return "${status}"
}

# Build the tile and both fast levels in the background while the function
# steps simulate, since the flow steps below only read what these make
mkdir -p build/ci
make --no-print-directory collide_tile-abstract metal-sources collide_tile_fast-place collide_tile_fast-abstract \
  abacus_lbm_fast-synth n6-sources abacus_lbm_n6-synth > build/ci/builds.log 2>&1 &
builds=$!

# Steps of CI
step top_function signoff_partial top_function signoff/abacus_lbm.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
step tile_function signoff_partial tile_function signoff/collide_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_tile
step builds wait_builds
step tile_flow make --no-print-directory ci-flow
step tile_spares make --no-print-directory spare-check-placed spare-check-placed-fault
step tile_equivalence make --no-print-directory ci-equivalence
step tile_early signoff_partial tile_early signoff/collide_tile.toml --early build/collide_tile/3_place.def --out build/signoff/ci_tile_early
step top_synthesis make --no-print-directory collide_tile-abstract abacus_lbm-synth
step top_early signoff_partial top_early signoff/abacus_lbm.toml --early build/abacus_lbm/1_synth.v --out build/signoff/ci_top_early
step tile_floorplan make --no-print-directory collide_tile-check
step metal_function make --no-print-directory metal-sources metal-bench-short
step metal_list make --no-print-directory metal-list-check metal-list-check-fault
step fast_tile_flow make --no-print-directory collide_tile_fast-place
step fast_tile_early signoff_partial fast_tile_early signoff/collide_tile_fast.toml --early build/collide_tile_fast/3_place.def --out build/signoff/ci_fast_tile_early
step fast_top_synthesis make --no-print-directory collide_tile_fast-abstract abacus_lbm_fast-synth
step n6_function signoff_partial n6_function signoff/abacus_lbm_n6.toml --only lock,design --out build/signoff/ci_n6
step n6_early signoff_partial n6_early signoff/abacus_lbm_n6.toml --early build/abacus_lbm_n6/1_synth.v --out build/signoff/ci_n6_early
step fast_top_early signoff_partial fast_top_early signoff/abacus_lbm_fast.toml --early build/abacus_lbm_fast/1_synth.v --out build/signoff/ci_fast_top_early

if [ "${failed}" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
