#!/bin/sh
# usage: make own-negative, which gives this script LAYOUT, the libraries and the trial's netlists
set -u
cd "$(dirname "$0")/../.." || exit 2
if [ -z "${LAYOUT:-}" ]; then
  exec make -s --no-print-directory own-negative
fi

work=build/own_checks/tests
mkdir -p "$work"
passed=0
failed=0
slices="u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5"

for file in "$SLICE_NETLIST" "$SLICE_SPEF" "$TOP_NETLIST" "$TOP_SPEF"; do
  [ -f "$file" ] || { echo "FAIL setup: $file is missing; run make flat-timing-trial first"; exit 1; }
done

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

# flat SCRIPT LOG SETTINGS...: a session on the trial's inputs at SS, with SETTINGS overriding them
flat() {
  script=$1 log=$2
  shift 2
  env LIB_FILES="$SS_LIBS" DESIGN=bochnia_rid CORNER=SS MODE=func SDC=constraints/bochnia_rid.func.sdc \
    TOP_NETLIST="$TOP_NETLIST" TOP_SPEF="$TOP_SPEF" SLICE_NETLIST="$SLICE_NETLIST" SLICE_SPEF="$SLICE_SPEF" \
    SLICE_INSTANCES="$slices" REPORT="$work/$log.rpt" "$@" $LAYOUT -log "$work/$log.log" "$script" > /dev/null 2>&1
  status=$?
  grep -E '^(PASS|FAIL|flat_timing|stagger) ' "$work/$log.log"
  return $status
}

# flat timing
expect flat_spef_missing 'FAIL flat_timing func SS inputs: .*none.spef is missing' \
  flat flow/checks/flat_timing.tcl flat_spef_missing SLICE_SPEF=$work/none.spef
expect flat_corner_unknown 'FAIL flat_timing func TT inputs: CORNER is TT' \
  flat flow/checks/flat_timing.tcl flat_corner_unknown CORNER=TT
expect flat_slice_unlinked 'FAIL flat_timing func SS inputs: u_slice0 has no cells inside' \
  flat flow/checks/flat_timing.tcl flat_slice_unlinked SLICE_NETLIST="$TOP_NETLIST"
expect flat_spef_foreign 'FAIL flat_timing func SS inputs: reading .* into u_slice0' \
  flat flow/checks/flat_timing.tcl flat_spef_foreign SLICE_SPEF="$TOP_SPEF"
expect flat_spef_one_net 'FAIL flat_timing func SS parasitics: [1-9][0-9]* drivers with loads unannotated' \
  flat flow/checks/flat_timing.tcl flat_spef_one_net SLICE_SPEF=tests/cases/flat_timing/one_net.spef

# stagger
expect stagger_no_groups 'FAIL stagger SS inputs: .* defines no clock shift_g0' \
  flat flow/checks/stagger.tcl stagger_no_groups
expect stagger_late 'FAIL stagger SS shift_g1: .* [1-9][0-9]* of [0-9]+ flops outside 2250 to 2750 ps' \
  flat flow/checks/stagger.tcl stagger_late SDC=tests/cases/stagger/late_group1.sdc

# top SCRIPT LOG SETTINGS...: a session on the trial's top alone, the slices read from their Liberty view
top() {
  script=$1 log=$2
  shift 2
  env LIB_FILES="$TOP_LIBS" DESIGN=bochnia_rid CORNER=SS SDC=constraints/bochnia_rid.func.sdc CLOCK=clk \
    PORTS='str* wp* q_*' PORT_PCT=5 PORT_PS=30 SLEW_PS=60 TOP_NETLIST="$TOP_NETLIST" TOP_SPEF="$TOP_SPEF" \
    "$@" $LAYOUT -log "$work/$log.log" "$script" > /dev/null 2>&1
  status=$?
  grep -E '^(PASS|FAIL|port_clocks) ' "$work/$log.log"
  return $status
}

# port registers' clock arrival and clock-pin slew
expect port_clocks_no_ports 'FAIL port_clocks SS inputs: no port matches nothing_\*' \
  top flow/checks/port_clocks.tcl port_clocks_no_ports PORTS='nothing_*'
expect port_clocks_tight 'FAIL port_clocks SS port_registers: [1-9][0-9]* of [0-9]+ port registers of clk more than 1.0 ps' \
  top flow/checks/port_clocks.tcl port_clocks_tight PORT_PCT=0 PORT_PS=1
expect port_clocks_slew 'FAIL port_clocks TT clock_slew: [1-9][0-9]* register clock pins over 1 ps' \
  top flow/checks/port_clocks.tcl port_clocks_slew CORNER=TT SLEW_PS=1

# estimate of the top's wires
expect estimate_no_database 'FAIL estimate: .*none.odb could not be read' \
  env LIB_FILES="$TOP_LIBS" DESIGN_DB=$work/none.odb PLATFORM_DIR="$PLATFORM_DIR" ESTIMATE=placement \
  OUT_SPEF=$work/none_estimate.spef $LAYOUT -log $work/estimate_no_database.log flow/checks/estimate_spef.tcl

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
