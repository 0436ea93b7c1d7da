#!/bin/sh
# usage: tools/shift_sim.sh slice|top NETLIST [OUT]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
level=${1:-}
netlist=${2:-}
out=${3:-build/shift/$level}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${THREADS:-4}
limit=${TIME_LIMIT:-7200}

fail() {
  echo "shift $level: FAIL, $*"
  exit 1
}

case $level in
  slice)
    top=rid_slice
    report=${REPORT:-build/rid_slice/scan_chains.rpt}
    inputs="$netlist $report"
    ;;
  top)
    top=bochnia_rid
    report=${REPORT:-build/bochnia_rid/scan_chains.rpt}
    slice_netlist=${SLICE_NETLIST:-build/rid_slice/final.v}
    slice_report=${SLICE_REPORT:-build/rid_slice/scan_chains.rpt}
    inputs="$netlist $report $slice_netlist $slice_report"
    ;;
  *)
    echo "usage: tools/shift_sim.sh slice|top NETLIST [OUT]"
    exit 2
    ;;
esac
[ -n "$netlist" ] || fail "no netlist given"
for file in $inputs sim/macros/fakeregfile_128x64.v sim/macros/fakeram_256x128.v tests/shift/rid_chain_tb.sv \
  "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$kit"/empty.v; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$out/inputs"

# the inputs are copied first, so that a rebuild in the level folder cannot change them during the run
netlist_source=$netlist
cp "$netlist" "$out/inputs/netlist.v" && cp "$report" "$out/inputs/chains.rpt" || fail "cannot copy the inputs"
netlist=$out/inputs/netlist.v
report=$out/inputs/chains.rpt
if [ "$level" = top ]; then
  cp "$slice_netlist" "$out/inputs/slice.v" && cp "$slice_report" "$out/inputs/slice_chains.rpt" || fail "cannot copy the inputs"
  slice_netlist=$out/inputs/slice.v
  slice_report=$out/inputs/slice_chains.rpt
fi

# the kit has RVT models only, so the LVT and SLVT cells get renamed copies of the same functions
cells=$out/cells
mkdir -p "$cells"
for file in "$kit"/asap7sc7p5t_*.v "$kit"/empty.v; do
  name=$(basename "$file" .v)
  cp "$file" "$cells/$name.v"
  for vt in L SL; do
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$file" \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$cells/${name}_$vt.v"
  done
done

# chain table: lengths from the reports, inversion and port registers from the netlist
rm -f "$out/chains.txt"
if [ "$level" = top ]; then
  python3 tests/shift/chain_table.py --netlist "$netlist" --top $top --report "$report" \
    --slice-netlist "$slice_netlist" --slice-report "$slice_report" --registers 2 --out "$out/chains.txt" \
    > "$out/trace.log" 2>&1
else
  python3 tests/shift/chain_table.py --netlist "$netlist" --top $top --report "$report" --out "$out/chains.txt" \
    > "$out/trace.log" 2>&1
fi
trace=$?
cat "$out/trace.log"
grep -q '^PASS trace' "$out/trace.log" || trace=1
[ -s "$out/chains.txt" ] || fail "no chain table ($out/trace.log)"

list=$out/files.f
ls "$cells"/*.v > "$list"
echo "$root/sim/macros/fakeregfile_128x64.v" >> "$list"
echo "$root/sim/macros/fakeram_256x128.v" >> "$list"
[ "$level" = top ] && readlink -f "$slice_netlist" >> "$list"
readlink -f "$netlist" >> "$list"
echo "$root/tests/shift/rid_chain_tb.sv" >> "$list"
define=""
[ "$level" = top ] && define="-DSHIFT_TOP"
plusargs="+chains=$(readlink -f "$out/chains.txt") ${PLUSARGS:-}"
log=$out/sim.log
usage=$out/usage.log

echo "shift $level: $netlist_source"
/usr/bin/time -f '%e s, %M kB' -o "$usage" timeout "$limit" \
  poppy sim -f "$list" --top rid_chain_tb $define -nospecify --timescale 1ns/1ps --threads "$threads" $plusargs \
  > "$log" 2>&1
code=$?
echo "run: $(tail -n 1 "$usage")"

grep -E '^(PASS|FAIL) (chain|group)|^ERROR|^scan_clk edges' "$log" | head -n 120
grep -E '^SHIFT ' "$log"
if [ $code -ne 0 ]; then
  tail -n 20 "$log"
  fail "the simulation stopped with exit $code ($log)"
fi
grep -q '^SHIFT PASS' "$log" || fail "no passing end line ($log)"
[ $trace -eq 0 ] || fail "the netlist's chains differ from the reports ($out/trace.log)"
echo "shift $level: PASS"
