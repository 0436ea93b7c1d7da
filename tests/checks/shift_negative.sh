#!/bin/sh
# usage: tests/checks/shift_negative.sh [SLICE_NETLIST [TOP_NETLIST]], with TOP_REPORT for the top's chain report
# the top case runs only when a top netlist is given, because it takes minutes
set -u
cd "$(dirname "$0")/../.." || exit 2

netlist=${1:-build/rid_slice/final.v}
top_netlist=${2:-}
report=build/rid_slice/scan_chains.rpt
top_report=${TOP_REPORT:-build/bochnia_rid/scan_chains.rpt}
work=build/shift/negative
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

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

for file in "$netlist" "$report"; do
  [ -f "$file" ] || { echo "FAIL setup: $file is missing"; exit 1; }
done

# the report's flop names carry Tcl escapes, the netlist's an escaped identifier
flop_of() {
  awk -v chain="$1" -v column="$2" '$1 == chain { split($0, ends, " / "); print ends[column] }' "${3:-$report}" \
    | sed 's/.*  //; s/\\//g'
}
pin_net() {
  awk -v name="\\\\$1 " -v pin=".$2(" 'index($0, name) { found = 1 } found && index($0, pin) {
    sub(".*[(]", ""); sub("[)].*", ""); print; exit }' "${3:-$netlist}"
}

# cut FLOP NETLIST COPY: the flop's scan input is left open
cut() {
  awk -v name="\\\\$1 " 'index($0, name) { found = 1 } found && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI()"); found = 0 } { print }' \
    "$2" > "$3"
  cmp -s "$2" "$3" && { echo "FAIL setup: $1 is not in $2"; exit 1; }
}

# chain 3 cut at its last flop
last=$(flop_of "scan_in[3]" 2)
[ -n "$last" ] || { echo "FAIL setup: no last flop of chain 3 in $report"; exit 1; }
cut "$last" "$netlist" "$work/cut.v"
expect chain_cut 'FAIL chain 3: .*wrong' tools/shift_sim.sh slice "$work/cut.v" "$work/cut"

# chain 1 without its first flop, which a buffer from its scan input bypasses, so it is one flop short
first=$(flop_of "scan_in[1]" 1)
input_net=$(pin_net "$first" SI)
output_net=$(pin_net "$first" QN)
[ -n "$input_net" ] && [ -n "$output_net" ] || { echo "FAIL setup: no nets around $first"; exit 1; }
awk -v name="\\\\$first " -v input="$input_net" -v output="$output_net" '
  index($0, name) { found = 1 }
  found && index($0, ".QN(" output ")") { sub(/\.QN\([^)]*\)/, ".QN(bypass_open)"); found = 0 }
  /^endmodule/ { print " BUFx2_ASAP7_75t_R bypass (.A(" input "), .Y(" output "));" }
  { print }' "$netlist" > "$work/bypass.v"
expect chain_bypass 'FAIL chain 1: .*wrong' tools/shift_sim.sh slice "$work/bypass.v" "$work/bypass"

# a report whose chain 4 is one flop longer than the netlist's
awk '$1 == "scan_in[4]" { sub(/ 2327 /, " 2328 ") } { print }' "$report" > "$work/long.rpt"
cmp -s "$report" "$work/long.rpt" && { echo "FAIL setup: chain 4 of $report is not 2327 flops"; exit 1; }
REPORT=$work/long.rpt expect report_length 'FAIL chain 4: .*wrong' tools/shift_sim.sh slice "$netlist" "$work/long"

# a report with a seventh chain
sed 's/^chains 6,/chains 7,/' "$report" > "$work/seven.rpt"
sed -n '/^scan_in\[5\]/p' "$report" | sed 's/scan_in\[5\] scan_out\[5\]/scan_in[6] scan_out[6]/' > "$work/row.rpt"
awk -v row="$(cat "$work/row.rpt")" '/^chains/ { print row } { print }' "$work/seven.rpt" > "$work/extra.rpt"
REPORT=$work/extra.rpt expect report_count 'reports list 7 chains' tools/shift_sim.sh slice "$netlist" "$work/extra"

expect missing_netlist 'is missing' tools/shift_sim.sh slice "$work/nothing.v" "$work/missing"

# the top's chain 2 cut at its last flop, in the run with the phase sweep
if [ -n "$top_netlist" ]; then
  last=$(flop_of 2 2 "$top_report")
  [ -n "$last" ] || { echo "FAIL setup: no last flop of chain 2 in $top_report"; exit 1; }
  cut "$last" "$top_netlist" "$work/top_cut.v"
  REPORT=$top_report SLICE_NETLIST=$netlist expect top_chain_cut 'FAIL chain 2: .*wrong' tools/shift_sim.sh top "$work/top_cut.v" "$work/top_cut"

  # the shift pulses of groups 1 and 2 swapped at their clock muxes, which leaves every chain intact
  group1=$(pin_net u_gmux1.u_nand_shift A "$top_netlist")
  group2=$(pin_net u_gmux2.u_nand_shift A "$top_netlist")
  [ -n "$group1" ] && [ -n "$group2" ] || { echo "FAIL setup: no shift inputs of u_gmux1 and u_gmux2"; exit 1; }
  awk -v one="$group1" -v two="$group2" '
    index($0, "\\u_gmux1.u_nand_shift ") { sub("[.]A[(]" one "[)]", ".A(" two ")") }
    index($0, "\\u_gmux2.u_nand_shift ") { sub("[.]A[(]" two "[)]", ".A(" one ")") }
    { print }' "$top_netlist" > "$work/top_swap.v"
  REPORT=$top_report SLICE_NETLIST=$netlist expect top_groups_swapped 'FAIL group [12]: ' tools/shift_sim.sh top "$work/top_swap.v" "$work/top_swap"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
