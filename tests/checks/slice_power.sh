#!/bin/sh
# usage: make slice-power-cases; slice_power.py on a hand-written shift report, good and broken one way each
set -u
cd "$(dirname "$0")/../.." || exit 2
cases=tests/cases/slice_power
work=${WORK:-build/own_checks/tests/slice_power}
mkdir -p "$work"
passed=0
failed=0
earlier="# an earlier figure
[power]
macro_mw.rid_slice = 1.0"

# case NAME EXIT PATTERN REPORT [OPTIONS]: slice_power.py must exit with EXIT and print PATTERN, and a failing run
# must leave the earlier file as it was
case_of() {
  name=$1 expected=$2 pattern=$3 report=$4
  shift 4
  out=$work/$name.power.toml
  printf '%s\n' "$earlier" > "$out"
  python3 flow/checks/slice_power.py --macro rid_slice "$@" "$report" "$out" > "$work/$name.out" 2>&1
  code=$?
  kept=yes
  [ $expected -eq 0 ] || [ "$(cat "$out")" = "$earlier" ] || kept=no
  if [ $code -eq "$expected" ] && [ $kept = yes ] && grep -q -F -- "$pattern" "$work/$name.out"; then
    echo "ok   slice_power $name"
    passed=$((passed + 1))
  else
    echo "FAIL slice_power $name: exit $code (expected $expected), earlier file kept: $kept, no line '$pattern' ($work/$name.out)"
    failed=$((failed + 1))
  fi
}

# broken copies of the good report, one change each
sed '/"power_mw"/d' $cases/report.json > $work/no_figure.json
sed '/"power": {/d' $cases/report.json > $work/no_power_check.json
sed '/"power": {/s/"pass"/"fail"/' $cases/report.json > $work/power_failed.json
sed 's/"power_mw": 11.33627/"power_mw": 0/' $cases/report.json > $work/zero_power.json
sed 's/"top": "rid_slice"/"top": "bochnia_rid"/' $cases/report.json > $work/other_design.json
sed "s/[0-9a-f]\{64\}/$(printf %064d 0)/" $cases/report.json > $work/other_layout.json
head -c 200 $cases/report.json > $work/cut.json

layout="--layout $cases/final.def"
case_of good 0 "PASS slice_power rid_slice: 11.3363 mW" $cases/report.json --name rid_slice-shift $layout
if grep -q -x -F "macro_mw.rid_slice = 11.3363" "$work/good.power.toml"; then
  echo "ok   slice_power good_file"
  passed=$((passed + 1))
else
  echo "FAIL slice_power good_file: $work/good.power.toml does not give macro_mw.rid_slice = 11.3363"
  failed=$((failed + 1))
fi

case_of missing 1 "$work/none.json is missing" $work/none.json $layout
case_of cut 1 "$work/cut.json cannot be read" $work/cut.json $layout
case_of no_figure 1 "$work/no_figure.json has no power_mw figure" $work/no_figure.json $layout
case_of no_power_check 1 "$work/no_power_check.json has no power check" $work/no_power_check.json $layout
case_of power_failed 1 "has the power check at 'fail'" $work/power_failed.json $layout
case_of zero_power 1 "gives power_mw as 0" $work/zero_power.json $layout
case_of other_design 1 "is a run of 'bochnia_rid', not of rid_slice" $work/other_design.json $layout
case_of other_configuration 1 "is a run of the configuration 'rid_slice-shift', not of rid_slice" \
  $cases/report.json --name rid_slice $layout
case_of other_layout 1 "was run on another $cases/final.def" $work/other_layout.json $layout
case_of unlisted_layout 1 "does not list $cases/report.json among its inputs" $cases/report.json --layout $cases/report.json

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
