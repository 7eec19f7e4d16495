#!/usr/bin/env bash
# Runs every CI step, prints one line a step and exits non-zero if any failed.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-32s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    printf 'FAIL  %-32s %5d s  (%s)\n' "$name" $((SECONDS - start)) "$logs/$name.log"
    tail -n 15 "$logs/$name.log" | sed 's/^/      /'
  fi
}

# A sign-off run passes only when its last line gives a verdict that is not FAIL or ERROR.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  tail -n 12 "$log"
  [ $status -eq 0 ] && tail -n 1 "$log" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# UNIT TESTS AND CHECK CASES
step unit make --no-print-directory unit THREADS="$threads"
step dispatch-proofs make --no-print-directory dispatch-proofs
step model-test make --no-print-directory model-test THREADS="$threads"
step check-cases make --no-print-directory check-cases

# FUNCTION AND COVERAGE AT EVERY LEVEL
# The three levels and the saturating slice run side by side, each on a
# share of the threads, and are reported in a fixed order once all have
# ended. The saturating slice's coverage and mutants are left to sign-off.
step eco-sources make --no-print-directory eco-sources
level_threads=$(( threads / 3 > 0 ? threads / 3 : 1 ))
levels="reduce_top reduce_slice reduce_frontend reduce_slice_sat"
for level in $levels; do
  rm -f "$logs/function-$level.status"
  checks=lock,design,bench,coverage,mutants
  [ "$level" = reduce_slice_sat ] && checks=lock,design,bench
  (
    start=$SECONDS
    signoff_step "$logs/function-$level.signoff" "signoff/$level.toml" \
      --only "$checks" -j "$level_threads" \
      --out "build/signoff/ci-function-$level" > "$logs/function-$level.log" 2>&1
    echo "$? $((SECONDS - start))" > "$logs/function-$level.status"
  ) &
done
wait
for level in $levels; do
  read -r status seconds < "$logs/function-$level.status" || status=1
  if [ "${status:-1}" -eq 0 ]; then
    passed=$((passed + 1))
    printf 'PASS  %-32s %5d s\n' "function-$level" "${seconds:-0}"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-32s %5d s  (%s)\n' "function-$level" "${seconds:-0}" "$logs/function-$level.log"
    tail -n 15 "$logs/function-$level.log" | sed 's/^/      /'
  fi
done

# THE 1.1 GHZ GRADE
# Its files must be what the generator writes from the 1.0 GHz grade's, and
# each of its configurations must pass the lock and design checks. Its bench,
# coverage and mutants are those of the 1.0 GHz grade, which run above on the
# same RTL and bench, and its layout is left to sign-off.
step fast-grade-files python3 scripts/fast_grade.py --check
fast_levels="reduce_slice_fast reduce_frontend_fast reduce_top_fast reduce_slice_sat_fast reduce_top_sat_fast"
for level in $fast_levels; do
  rm -f "$logs/design-$level.status"
  (
    start=$SECONDS
    signoff_step "$logs/design-$level.signoff" "signoff/$level.toml" --only lock,design -j 1 \
      --out "build/signoff/ci-design-$level" > "$logs/design-$level.log" 2>&1
    echo "$? $((SECONDS - start))" > "$logs/design-$level.status"
  ) &
done
wait
for level in $fast_levels; do
  read -r status seconds < "$logs/design-$level.status" || status=1
  if [ "${status:-1}" -eq 0 ]; then
    passed=$((passed + 1))
    printf 'PASS  %-32s %5d s\n' "design-$level" "${seconds:-0}"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-32s %5d s  (%s)\n' "design-$level" "${seconds:-0}" "$logs/design-$level.log"
    tail -n 15 "$logs/design-$level.log" | sed 's/^/      /'
  fi
done

# SLICE THROUGH GLOBAL PLACEMENT, THEN EQUIVALENCE
step flow-slice make --no-print-directory ci-flow FLOW_THREADS="$threads"
# The floorplan check reads the globally placed slice, the last stage CI builds.
mkdir -p build/ci-placed/reduce_slice
cp -f build/flow/reduce_slice/results/asap7/reduce_slice/base/3_3_place_gp.def \
  build/ci-placed/reduce_slice/placed.def 2>/dev/null
step floorplan-slice make --no-print-directory check-floorplan-reduce_slice \
  CHECK_BUILD=build/ci-placed
step synth-levels make --no-print-directory synth-reduce_frontend synth-reduce_top

# EARLY SIGN-OFF AT EVERY LEVEL
step early-reduce_slice signoff_step "$logs/early-reduce_slice.signoff" \
  signoff/reduce_slice.toml --early build/ci-placed/reduce_slice/placed.def -j "$threads" --out build/signoff/ci-early-reduce_slice
for level in reduce_frontend reduce_top; do
  step "early-$level" signoff_step "$logs/early-$level.signoff" \
    "signoff/$level.toml" --early "build/flow/$level/synth.v" -j "$threads" --out "build/signoff/ci-early-$level"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
