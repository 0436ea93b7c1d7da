#!/bin/sh
# usage: make gate-cases; the gate's judgement on written stage reports and database figures, each case a
# routed top folder that differs from a within-bound one (tests/cases/gate/within) in one way; a stand-in
# gives the figures of the database sessions (tests/checks/gate_layout.sh), so no layout tool runs
set -u
cd "$(dirname "$0")/../.." || exit 2
cases=tests/cases/gate
work=${GATE_CASES_WORK:-build/own_checks/tests/gate}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# folder NAME: the within-bound folder with the files of case NAME over it, the databases older than the reports
folder() {
  dir=$work/$1
  mkdir -p "$dir"
  for stage in place cts groute route; do
    : > "$dir/$stage.odb"
  done
  cp $cases/within/* "$dir/"
  [ "$1" = within ] || cp $cases/$1/* "$dir/"
}

# case NAME FOLDER PENDING EXIT PATTERN...: the gate on FOLDER must exit with EXIT and print every PATTERN
case_of() {
  name=$1 dir=$work/$2 pending=$3 expected=$4
  shift 4
  GATE_CASE=$dir LAYOUT="sh tests/checks/gate_layout.sh" SDC_PATTERN=constraints/bochnia_rid.MODE.sdc \
    flow/checks/gate.sh top "$dir" "$pending" "$work/$name.gate" > "$work/$name.out" 2>&1
  code=$?
  missing=""
  for pattern in "$@"; do
    grep -q -F -- "$pattern" "$work/$name.out" || missing=$pattern
  done
  if [ $code -eq "$expected" ] && [ -z "$missing" ]; then
    echo "ok   gate $name"
    passed=$((passed + 1))
  else
    echo "FAIL gate $name: exit $code (expected $expected)${missing:+, no line '$missing'} ($work/$name.out)"
    failed=$((failed + 1))
  fi
}

for name in within setup setup_mode unconstrained unconstrained_name overflow supply drc g12; do
  folder $name
done

# a copy of the project's own rows with the figures that they list today, and copies changed one way each
pending=$cases/pending
sed 's/^top_route_setup  \[func -89\.1 ps\]  /top_route_setup  /' $pending > $work/no_bound.pending
sed 's/^top_route_setup  \[func -89\.1 ps\]  /top_route_setup  [func -89.1]  /' $pending > $work/bad_bound.pending
sed 's/^top_eco_hold  \[capture -72\.4 ps\]  /top_eco_hold  /' $pending > $work/unread_row.pending
{ cat $pending; printf 'top_route_drc  [1 violation]  one short left after detailed routing\n'; } > $work/drc.pending

case_of within within $pending 0 \
  "PENDING top_route_setup: func -52.0 ps, within the listed [func -89.1 ps]" \
  "PENDING top_route_hold: func -20.0 ps, capture -72.4 ps, shift -28.1 ps, within the listed [func -26.9 ps, capture -72.4 ps, shift -28.1 ps]" \
  "PENDING top_groute_overflow: 3353 tracks over 3 gcell edges, within the listed [3353 tracks over 2925 gcell edges]" \
  "PENDING top_route_unconstrained: func 2 (u_rst_ctrl.u_sync.meta\$_DFF_P_/D; u_stagger.u_rst_sync.meta\$_DFF_P_/D)" \
  "PENDING top_route_supply: all 2 (VDD has no pin; VSS has no pin), within the listed [2 faults: VDD has no pin; VSS has no pin]" \
  "gate top route: 4 passed, 5 pending, 0 failed"
case_of setup setup $pending 1 \
  "FAIL top_route_setup: func -412.0 ps, beyond the listed [func -89.1 ps]: func -412.0 ps, below the floor of -89.1 ps" \
  "gate top route: 4 passed, 4 pending, 1 failed"
case_of setup_mode setup_mode $pending 1 \
  "FAIL top_route_setup: func -52.0 ps, capture -3.0 ps, beyond the listed [func -89.1 ps]: capture -3.0 ps, where the row lists no capture miss"
case_of unconstrained unconstrained $pending 1 \
  "FAIL top_route_unconstrained: func 5431 (u_rst_ctrl.u_sync.meta\$_DFF_P_/D; u_stagger.u_rst_sync.meta\$_DFF_P_/D; str0_data[0]; wp0_ready; q_req_valid and 5426 more)" \
  "func 5431 endpoints against at most 2; not named in the row: str0_data[0], wp0_ready, q_req_valid, scan_in[3]" \
  "gate top route: 4 passed, 4 pending, 1 failed"
case_of unconstrained_name unconstrained_name $pending 1 \
  "FAIL top_route_unconstrained: func 2 (u_rst_ctrl.u_sync.meta\$_DFF_P_/D; u_rst_ctrl.u_sync.q\$_DFF_P_/D), capture 2 (" \
  ": not named in the row: u_rst_ctrl.u_sync.q\$_DFF_P_/D"
case_of overflow overflow $pending 1 \
  "FAIL top_groute_overflow: 90000 tracks over 3 gcell edges, beyond the listed [3353 tracks over 2925 gcell edges]: 90000 tracks against at most 3353" \
  "gate top route: 4 passed, 4 pending, 1 failed"
case_of supply supply $pending 1 \
  "FAIL top_route_supply: all 3 (VDD has no pin; VSS has no pin; u_slice3/VDD is open), beyond the listed [2 faults: VDD has no pin; VSS has no pin]: all 3 faults against at most 2; not named in the row: u_slice3/VDD is open"
case_of no_bound within $work/no_bound.pending 1 \
  "FAIL top_route_setup: func -52.0 ps (listed, but the row bounds nothing that the gate reads: no bound; the row must start with [MODE -SLACK ps, ...])"
case_of bad_bound within $work/bad_bound.pending 1 \
  "FAIL top_route_setup: func -52.0 ps (listed, but the row bounds nothing that the gate reads: the bound [func -89.1] is not [MODE -SLACK ps, ...]: func -89.1 is not MODE -SLACK ps)"
case_of unread_row within $work/unread_row.pending 1 \
  "FAIL top_eco_hold: the row in $work/unread_row.pending can not be read: no bound" \
  "gate top route: 4 passed, 5 pending, 1 failed"
case_of drc drc $work/drc.pending 1 \
  "FAIL top_route_drc: 2 violations, beyond the listed [1 violation]: 2 violations against at most 1"
case_of stale_row within $work/drc.pending 1 \
  "FAIL top_route_drc: passes, but signoff/pending still lists it"

# layout G12's route-stage timing (run 022), with the other figures of the within-bound folder, against the
# project's own rows: their bounds must not let that layout's setup miss through again
case_of g12 g12 signoff/pending 1 \
  "FAIL top_route_setup: func -188.6 ps, beyond the listed"

# the project's own rows, which a gate run at any stage may read
for level in slice top; do
  if flow/checks/gate.sh --rows $level signoff/pending > "$work/rows_$level.out" 2>&1 && grep -q " 0 failed$" "$work/rows_$level.out"; then
    echo "ok   gate rows_$level"
    passed=$((passed + 1))
  else
    echo "FAIL gate rows_$level: signoff/pending has $level rows that the gate can not read ($work/rows_$level.out)"
    sed 's/^/    /' "$work/rows_$level.out" | cut -c1-300
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
