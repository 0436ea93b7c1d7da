#!/bin/sh
# usage: tests/checks/bench_negative.sh
# the top bench's shift and scan port checks, each on RTL with one fault
set -u
cd "$(dirname "$0")/../.." || exit 2

work=build/checks/bench
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${THREADS:-4}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# rtl sources and the kit models of the cells that rtl/cells names
list=$work/rtl.f
: > "$list"
for file in rtl/slice/*.sv rtl/mem/*.sv rtl/top/*.sv rtl/cells/*.sv sim/macros/*.v; do
  [ -f "$file" ] && echo "$file" >> "$list"
done
for cell in $(cat rtl/cells/*.sv | grep -o '[A-Za-z0-9]*_ASAP7_75t_R' | sort -u); do
  grep -l "^module $cell\b" "$kit"/asap7sc7p5t_*.v | head -n 1
done | sort -u >> "$list"

# variant NAME FILE EDIT: the bench built on RTL whose FILE is changed by the sed script EDIT
variant() {
  dir=$PWD/$work/$1 file=$2 edit=$3
  mkdir -p "$dir"
  sed "$edit" "$file" > "$dir/$(basename "$file")"
  if cmp -s "$file" "$dir/$(basename "$file")"; then
    echo "FAIL setup: $1 leaves $file unchanged"
    exit 1
  fi
  sed "s|^$file\$|$dir/$(basename "$file")|" "$list" > "$dir/rtl.f"
  if ! verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      --timescale 1ns/1ps --top-module bochnia_rid_tb -Mdir "$dir/obj" -o "$dir/Vtb" \
      -f tests/bench.f -f "$dir/rtl.f" tb/bochnia_rid_tb.sv > "$dir/build.log" 2>&1; then
    echo "FAIL setup: $1 does not build ($dir/build.log)"
    tail -n 5 "$dir/build.log"
    df -h "$dir" | tail -n 1
    exit 1
  fi
}

# run NAME PLUSARGS...: fails unless the run's last line is BENCH PASS
run() {
  build=$work/$1
  shift
  timeout 120 "$build/Vtb" "$@" +period_ns=0.714 > "$build/last.log" 2>&1
  cat "$build/last.log"
  [ "$(grep -v '^- ' "$build/last.log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ]
}

# expect NAME PATTERN COMMAND...: the command must exit non-zero and print PATTERN
expect() {
  name=$1 pattern=$2
  shift 2
  "$@" > "$work/$name.out" 2>&1
  code=$?
  if [ $code -ne 0 ] && grep -q -E "$pattern" "$work/$name.out"; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $code, no line matching '$pattern' ($work/$name.out)"
    failed=$((failed + 1))
  fi
}

# group 0 pulses on every clk edge while the synchronized scan_clk is high
variant prev_low rtl/top/rid_stagger.sv 's/scan_clk_sync & ~scan_clk_prev/scan_clk_sync/'
expect stagger_extra_pulses 'ERROR .*top outputs changed at rising clk edge [0-9]+ after scan_clk rose' \
  run prev_low +test=stagger

# group 1 never pulses
variant group1_stopped rtl/top/rid_stagger.sv "/u_clk_inv (/,/);/ s/\.clk(clk)/.clk(1'b1)/"
expect stagger_group1_stopped 'ERROR .*watchdog' run group1_stopped +test=stagger

# scan_in[0] lost at its register, and scan_out loaded from the chains with scan_en low
variant scan_ports rtl/top/rid_scan_ports.sv \
  "s/chain_in <= scan_in;/chain_in <= {scan_in[41:1], 1'b0};/; s/scan_out <= scan_en ? chain_out : '0;/scan_out <= chain_out;/"
expect stagger_scan_bit 'ERROR .*scan_out\[5:0\] [01]+, scan_in\[5:0\] was' run scan_ports +test=stagger
expect modes_scan_out 'ERROR .*scan_out [0-9a-f]+ with scan_en low' run scan_ports +test=modes

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
