#!/bin/sh
# usage: make sdc-terms-cases; sdc_terms.py on hand-written constraints, good and broken one way each
set -u
cd "$(dirname "$0")/../.." || exit 2
cases=tests/cases/sdc_terms
work=build/own_checks/tests/sdc_terms
mkdir -p "$work"
passed=0
failed=0
limits=signoff/bochnia_rid.limits.toml

# case NAME EXIT PATTERN EFFECTIVE SOURCE: sdc_terms.py on func mode must exit with EXIT and print PATTERN
case_of() {
  name=$1 expected=$2 pattern=$3 effective=$4 source=$5
  python3 flow/checks/sdc_terms.py --limits $limits --source "$source" "func=$effective" > "$work/$name.out" 2>&1
  code=$?
  if [ $code -eq "$expected" ] && grep -q -F -- "$pattern" "$work/$name.out"; then
    echo "ok   sdc_terms $name"
    passed=$((passed + 1))
  else
    echo "FAIL sdc_terms $name: exit $code (expected $expected), no line '$pattern' ($work/$name.out)"
    failed=$((failed + 1))
  fi
}

# broken copies of the good files, one change each
sed 's/-period 0.714000/-period 0.800000/' $cases/good.sdc > $work/slow_clock.sdc
sed 's/-late 1.050000/-late 1.020000/' $cases/good.sdc > $work/loose_derate.sdc
sed 's/^set_clock_uncertainty -setup 0.020000/set_clock_uncertainty -setup 0.010000/' $cases/good.sdc > $work/small_uncertainty.sdc
sed 's/^set_input_delay 0.285000/set_input_delay 0.200000/' $cases/good.sdc > $work/short_budget.sdc
grep -v 'q_rsp_valid.*-min\|-min.*q_rsp_valid' $cases/good.sdc > $work/no_min.sdc
grep -v '^#' $cases/good_source.sdc > $work/bare_exception.sdc

case_of good 0 "sdc_terms: 8 passed, 0 failed" $cases/good.sdc $cases/good_source.sdc
case_of slow_clock 1 "FAIL sdc_terms func clock clk period: 0.8 ns against at most 0.714 ns" $work/slow_clock.sdc $cases/good_source.sdc
case_of loose_derate 1 "FAIL sdc_terms func derate cell_delay: early 0.95, late 1.02" $work/loose_derate.sdc $cases/good_source.sdc
case_of small_uncertainty 1 "FAIL sdc_terms func clock clk uncertainty: setup 0.01" $work/small_uncertainty.sdc $cases/good_source.sdc
case_of short_budget 1 "FAIL sdc_terms func ports str*: 0 of 1 ports within their budget; first miss str0_data[0]: -min 0.0 -max 0.2" $work/short_budget.sdc $cases/good_source.sdc
case_of no_min 1 "FAIL sdc_terms func ports q_*: 0 of 1 ports within their budget; first miss q_rsp_valid: no -min delay" $work/no_min.sdc $cases/good_source.sdc
case_of bare_exception 1 "FAIL sdc_terms reasons $work/bare_exception.sdc: 0 of 2 exceptions with a comment" $cases/good.sdc $work/bare_exception.sdc
case_of no_file 1 "FAIL sdc_terms inputs: $work/none.sdc: No such file or directory" $work/none.sdc $cases/good_source.sdc

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
