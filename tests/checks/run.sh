#!/bin/sh
# usage: make check-negative, which gives this script LAYOUT and the libraries
set -u
cd "$(dirname "$0")/../.." || exit 2
if [ -z "${LAYOUT:-}" ]; then
  exec make -s --no-print-directory check-negative
fi

work=build/checks/tests
slice=build/rid_slice
top=build/bochnia_rid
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

# expect_pass NAME PATTERN COMMAND...: the command must exit zero and print PATTERN
expect_pass() {
  name=$1 pattern=$2
  shift 2
  "$@" > "$work/$name.out" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -q -E "$pattern" "$work/$name.out"; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $code, no line matching '$pattern' ($work/$name.out)"
    failed=$((failed + 1))
  fi
}

mutate() {
  MUTATION=$1 DESIGN_DB=$2 OUT_DB=$3 $LAYOUT -log "$work/$1.mutate.log" tests/checks/mutate.tcl > /dev/null 2>&1 \
    || echo "mutation $1 failed ($work/$1.mutate.log)"
}

targets() {
  DESIGN_DB=$2 LEVEL=$1 STAGE=$3 $LAYOUT -log "$work/targets.$$.log" flow/checks/targets.tcl
}

shares() {
  DESIGN_DB=$2 LEVEL=$1 $LAYOUT -log "$work/shares.$$.log" flow/checks/shares.tcl
}

# floorplan and scan targets
for database in $slice/floorplan.odb $slice/place.odb $top/place.odb; do
  [ -f "$database" ] || { echo "FAIL setup: $database is missing"; failed=$((failed + 1)); }
done

mutate pin_north $slice/place.odb $work/pin_north.odb
expect pin_north 'FAIL slice pin_sides: .*str_valid' targets slice $work/pin_north.odb place

mutate chain_cut $slice/place.odb $work/chain_cut.odb
expect chain_cut 'FAIL slice scan_chains: .*(cut|in no chain)' targets slice $work/chain_cut.odb place

mutate branch_cross $slice/place.odb $work/branch_cross.odb
expect branch_cross 'FAIL slice scan_chains: .*without a lockup latch' targets slice $work/branch_cross.odb place

mutate macro_turned $slice/place.odb $work/macro_turned.odb
expect macro_turned 'FAIL slice macro_orientation: .* is R90' targets slice $work/macro_turned.odb place

mutate cell_in_halo $slice/place.odb $work/cell_in_halo.odb
expect cell_in_halo 'FAIL slice keep_outs: .* [1-9][0-9]* cells inside' targets slice $work/cell_in_halo.odb place

mutate half_cells $slice/floorplan.odb $work/half_cells.odb
expect utilization_low 'FAIL slice utilization_start' targets slice $work/half_cells.odb floorplan

mutate order_swapped $top/place.odb $work/order_swapped.odb
expect order_swapped 'FAIL top pin_sides: .*q_\* is not wholly east' targets top $work/order_swapped.odb place

mutate wide_channel $top/place.odb $work/wide_channel.odb
expect wide_channel 'FAIL top channel_widths: .*14\.' targets top $work/wide_channel.odb place

mutate raw_clock $top/place.odb $work/raw_clock.odb
expect raw_clock 'FAIL top scan_chains: .*outside group 0' targets top $work/raw_clock.odb place

mutate clear_tied $top/place.odb $work/clear_tied.odb
expect clear_tied 'FAIL top scan_chains: .*1 flops without scan' targets top $work/clear_tied.odb place

# routing layers in a copy of the flow scripts
mkdir -p "$work/tree"
cp -r flow "$work/tree/"
sed -i 's/set_routing_layers -signal M2-M5/set_routing_layers -signal M2-M6/' "$work/tree/flow/slice/route.tcl"
database=$(pwd)/$slice/place.odb
expect layers_setting 'FAIL slice routing_layers: .*route.tcl routes signal nets on M2-M6' \
  sh -c "cd $work/tree && DESIGN_DB=$database LEVEL=slice STAGE=place $LAYOUT -log targets.log flow/checks/targets.tcl"

# shares
mutate slvt_swap $slice/place.odb $work/slvt_swap.odb
expect slvt_share 'FAIL slice slvt_share' shares slice $work/slvt_swap.odb
mutate hold_buffers $slice/place.odb $work/hold_buffers.odb
expect hold_share 'FAIL slice hold_share' shares slice $work/hold_buffers.odb

# flow-report gate on a level folder made up from the placed database and written reports
gate_folder() {
  folder=$work/$1
  mkdir -p "$folder"
  shift
  for stage in "$@"; do
    ln -sf "$(pwd)/$slice/place.odb" "$folder/$stage.odb"
  done
  for mode in func capture shift; do
    printf 'mode %s\nworst slack max -5.0\nworst slack min 3.0\n' "$mode" > "$folder/$last_stage.$mode.rpt"
  done
}
gate() {
  SDC_PATTERN=${SDC_PATTERN:-constraints/rid_slice.MODE.sdc} flow/checks/gate.sh slice "$@"
}

last_stage=place
gate_folder gate_place place
printf 'slice_place_unrouted    [not routed]  placed only, not routed yet\n' > "$work/pending.short"
expect gate_unlisted 'FAIL slice_place_setup: func -5.0 ps' gate "$work/gate_place" "$work/pending.short" "$work/gate_place/out"

printf 'slice_place_setup    [func -5.0 ps, capture -5.0 ps, shift -5.0 ps]  -5.0 ps in every mode before the clock tree\nslice_place_unrouted    [not routed]  placed only, not routed yet\n' > "$work/pending.full"
expect_pass gate_listed 'PENDING slice_place_setup' gate "$work/gate_place" "$work/pending.full" "$work/gate_place/out"

cat "$work/pending.full" > "$work/pending.stale"
printf 'slice_place_hold    [func -0.5 ps]  0.5 ps short\n' >> "$work/pending.stale"
expect gate_stale_row 'FAIL slice_place_hold: passes, but signoff/pending still lists it' \
  gate "$work/gate_place" "$work/pending.stale" "$work/gate_place/out"

printf 'slice_place_setup\nslice_place_unrouted    [not routed]  placed only, not routed yet\n' > "$work/pending.bare"
expect gate_bare_row 'FAIL slice_place_setup: .*listed without a figure and reason' \
  gate "$work/gate_place" "$work/pending.bare" "$work/gate_place/out"

rm "$work/gate_place/place.shift.rpt"
expect gate_missing_report 'FAIL slice_place_setup: .*place.shift.rpt is missing' \
  gate "$work/gate_place" "$work/pending.full" "$work/gate_place/out"
printf 'worst slack max -5.0\n' > "$work/gate_place/place.shift.rpt"
expect gate_unparsed_report 'FAIL slice_place_hold: no worst slack line' \
  gate "$work/gate_place" "$work/pending.full" "$work/gate_place/out"
printf 'mode shift\nworst slack max -5.0\nworst slack min 3.0\n' > "$work/gate_place/place.shift.rpt"

for mode in func capture shift; do
  printf 'set slice_mode %s\nsource constraints/rid_slice.sdc\nset_false_path -to [get_ports no_such_port]\n' "$mode" > "$work/unmatched.$mode.sdc"
  printf 'create_clock -name clk -period 714 [get_ports clk]\n' > "$work/bare.$mode.sdc"
done
SDC_PATTERN=$work/unmatched.MODE.sdc expect gate_unmatched 'FAIL slice_place_unmatched: .*no_such_port' \
  gate "$work/gate_place" "$work/pending.full" "$work/gate_place/out"
SDC_PATTERN=$work/bare.MODE.sdc expect gate_unconstrained 'FAIL slice_place_unconstrained: .*func [0-9]+' \
  gate "$work/gate_place" "$work/pending.full" "$work/gate_place/out"

mkdir -p "$work/gate_supply"
mutate supply_open $slice/place.odb $work/gate_supply/place.odb
for mode in func capture shift; do
  printf 'worst slack max 1.0\nworst slack min 3.0\n' > "$work/gate_supply/place.$mode.rpt"
done
expect gate_supply 'FAIL slice_place_supply: all 1 ' gate "$work/gate_supply" "$work/pending.full" "$work/gate_supply/out"

last_stage=route
gate_folder gate_route place cts groute route
printf 'violation type: Short\n\tsrcs: net:a net:b\nviolation type: Short\n\tsrcs: net:c net:d\n' > "$work/gate_route/route.drc.rpt"
printf 'violation type: Horizontal congestion\n\tcomment: capacity:12 usage:15 congestion:3\n' > "$work/gate_route/congestion.rpt"
expect gate_drc 'FAIL slice_route_drc: 2 violations' gate "$work/gate_route" "$work/pending.full" "$work/gate_route/out"
expect gate_overflow 'FAIL slice_groute_overflow: 3 tracks' gate "$work/gate_route" "$work/pending.full" "$work/gate_route/out"
expect gate_unrouted 'FAIL slice_route_unrouted: all [0-9]+' gate "$work/gate_route" "$work/pending.full" "$work/gate_route/out"

# inputs that are missing are failures, and nothing is rebuilt
expect missing_database 'is missing; run the layout flow first' make -s --no-print-directory check-slice CHECK_SLICE_DIR=$work/nothing
expect missing_netlist 'eq: FAIL rid_slice: .* is missing' \
  tools/eq_run.sh "$work/eq_missing" rid_slice $slice/synth.files "$work/nothing.v" build/checks/eq/rid_slice/stages "" clk LANES=12 "" no 60

# equivalence of a netlist with one gate changed
if [ -f build/checks/eq/rid_slice/stages/ladder.txt ] && [ -f $slice/synth.v ]; then
  line=$(grep -n -m 1 '^  AND2x2_ASAP7_75t_R ' $slice/synth.v | cut -d: -f1)
  sed "${line}s/AND2x2_ASAP7_75t_R/OR2x2_ASAP7_75t_R/" $slice/synth.v > "$work/changed.v"
  expect eq_changed_gate 'eq: FAIL rid_slice changed.v (differs|undecided)' \
    tools/eq_run.sh "$work/eq_changed" rid_slice $slice/synth.files "$work/changed.v" build/checks/eq/rid_slice/stages \
    "$EQ_LIBS" clk LANES=12 "" no 600
else
  echo "FAIL eq_changed_gate: no synthesis stages; run make eq-slice first"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
