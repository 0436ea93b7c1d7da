#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${FOUR_STATE_OUT:-$root/build/four_state}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
seed=${1:-1}
mkdir -p "$out"
cd "$root" || exit 2

list=$out/files.f
: > "$list"
for file in rtl/slice/*_pkg.sv rtl/mem/*_pkg.sv rtl/top/*_pkg.sv rtl/cells/*_pkg.sv; do
  [ -f "$file" ] && echo "$root/$file" >> "$list"
done
for file in rtl/slice/*.sv rtl/mem/*.sv rtl/top/*.sv rtl/cells/*.sv sim/macros/*.v; do
  case "$file" in *_pkg.sv) continue ;; esac
  [ -f "$file" ] && echo "$root/$file" >> "$list"
done
for cell in $(cat rtl/cells/*.sv 2>/dev/null | grep -o '[A-Za-z0-9]*_ASAP7_75t_R' | sort -u); do
  grep -l "^module $cell\b" "$kit"/asap7sc7p5t_*.v | head -n 1
done | sort -u >> "$list"
echo "$root/tests/four_state/rid_four_state_tb.sv" >> "$list"

poppy sim -f "$list" --top rid_four_state_tb --seed "$seed" --timescale 1ns/1ps --threads 4 > "$out/sim.log" 2>&1
code=$?
tail -n 5 "$out/sim.log"
if [ $code -ne 0 ]; then
  echo "four-state: FAIL (exit $code, $out/sim.log)"
  exit 1
fi
echo "four-state: PASS"
