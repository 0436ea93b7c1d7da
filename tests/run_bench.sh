#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_OUT:-$root/build/bench}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
period=0.714
mkdir -p "$out"
cd "$root" || exit 2

# rtl sources, packages first, then the kit models of the cells that rtl/cells names
rtl_list=$out/rtl.f
: > "$rtl_list"
for file in rtl/slice/*_pkg.sv rtl/mem/*_pkg.sv rtl/top/*_pkg.sv rtl/cells/*_pkg.sv; do
  [ -f "$file" ] && echo "$file" >> "$rtl_list"
done
for file in rtl/slice/*.sv rtl/mem/*.sv rtl/top/*.sv rtl/cells/*.sv sim/macros/*.v; do
  case "$file" in *_pkg.sv) continue ;; esac
  [ -f "$file" ] && echo "$file" >> "$rtl_list"
done
for cell in $(cat rtl/cells/*.sv 2>/dev/null | grep -o '[A-Za-z0-9]*_ASAP7_75t_R' | sort -u); do
  grep -l "^module $cell\b" "$kit"/asap7sc7p5t_*.v | head -n 1
done | sort -u >> "$rtl_list"

passed=0
failed=0

build() {
  name=$1
  top=$2
  bench=$3
  dir=$out/$name
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      --timescale 1ns/1ps --top-module "$top" -Mdir "$dir/obj" -o "$dir/V$top" \
      -f tests/bench.f -f "$rtl_list" "$bench" > "$dir/build.log" 2>&1; then
    echo "FAIL $name build (see $dir/build.log)"
    grep '%Error' "$dir/build.log" | head -n 5
    failed=$((failed + 1))
    return 1
  fi
  return 0
}

run() {
  name=$1
  top=$2
  shift 2
  label=$(echo "$*" | sed 's/^+//; s/ +/,/g')
  log=$out/$name/$(echo "$label" | tr '=,' '_-').log
  start=$(date +%s.%N)
  timeout 120 "$out/$name/V$top" "$@" "+period_ns=$period" > "$log" 2>&1
  code=$?
  finish=$(date +%s.%N)
  seconds=$(echo "$finish - $start" | bc)
  bench_seconds=$(echo "$bench_seconds + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-8s %-22s %6.2f s  %s\n' "$name" "$label" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf 'FAIL %-8s %-22s %6.2f s  %s(%s)\n' "$name" "$label" "$seconds" "$figures" "$log"
    grep 'ERROR\|%Error' "$log" | head -n 3 | sed 's/^/     /'
  fi
}

total() {
  printf '     %-8s all runs %6.2f s\n' "$1" "$bench_seconds"
}

bench_seconds=0
if build slice rid_slice_tb tb/rid_slice_tb.sv; then
  for test in workload sparse query backtoback swap bankfull errors reset modes; do
    run slice rid_slice_tb "+test=$test"
  done
  run slice rid_slice_tb +test=random +seed=1
  run slice rid_slice_tb +test=random +seed=2
  run slice rid_slice_tb +test=shiftfill
  total slice
fi

bench_seconds=0
if build top bochnia_rid_tb tb/bochnia_rid_tb.sv; then
  for test in workload sparse query reset portreset modes; do
    run top bochnia_rid_tb "+test=$test"
  done
  run top bochnia_rid_tb +test=random +seed=1
  run top bochnia_rid_tb +test=random +seed=2
  run top bochnia_rid_tb +test=stagger
  run top bochnia_rid_tb +test=stagger +seed=3
  total top
fi

bench_seconds=0
if build stagger rid_stagger_tb tests/shift/rid_stagger_tb.sv; then
  run stagger rid_stagger_tb +test=sweep
  run stagger rid_stagger_tb +test=modes
  total stagger
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
