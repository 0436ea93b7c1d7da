#!/bin/sh
# the landing checks: function, flow at full size, early sign-off, targets, equivalence
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
out=build/ci
mkdir -p "$out"
threads=${THREADS:-4}
passed=0
failed=0

step() {
  name=$1
  limit=$2
  shift 2
  log=$out/$name.log
  start=$(date +%s)
  timeout "$limit" "$@" > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  if [ $code -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name (${seconds} s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $code, ${seconds} s, $log)"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

# function at both levels
step lock 120 signoff lock
step slice_function 2400 signoff run signoff/rid_slice.toml -j "$threads" --only lock,design,bench,coverage,mutants --out build/signoff/ci_slice_function
step top_function 2400 signoff run signoff/bochnia_rid.toml -j "$threads" --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function
step benches 1200 sh tests/run_bench.sh
step four_state 600 sh tools/four_state.sh

# flow at full size, as far as each level goes
step slice_flow 3600 make THREADS="$threads" ci-slice
step top_flow 14400 make THREADS="$threads" ci-top

# constraints and taps on the placed databases
step slice_early 1800 signoff run signoff/rid_slice.toml -j "$threads" --early build/rid_slice/place.def --out build/signoff/ci_slice_early
step top_early 3600 signoff run signoff/bochnia_rid.toml -j "$threads" --early build/bochnia_rid/place.def --out build/signoff/ci_top_early

# floorplan, scan and flow settings against the targets
step slice_targets 600 make check-slice
step top_targets 600 make check-top

# equivalence of the last netlist with the RTL
step slice_equivalence 3600 make eq-slice
step slice_shift 1200 make shift-slice
step top_equivalence 3600 make eq-top

# the checks above, each on a bad input
step check_negatives 1200 make check-negative
step shift_negatives 1200 make shift-negative
step bench_negatives 1200 sh tests/checks/bench_negative.sh
step ir_sum_cases 300 make ir-sum-cases
step sdc_terms_cases 300 make sdc-terms-cases
step gate_cases 300 make gate-cases
step slice_power_cases 300 make slice-power-cases

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
