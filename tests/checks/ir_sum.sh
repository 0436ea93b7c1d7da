#!/bin/sh
# usage: make ir-sum-cases
set -u
cd "$(dirname "$0")/../.." || exit 2
cases=tests/cases/ir_sum
work=build/own_checks/tests
mkdir -p "$work"
passed=0
failed=0

# case NAME EXIT PATTERN ARGUMENTS...: ir_sum.py must exit with EXIT and print every line of PATTERN
case_of() {
  name=$1 expected=$2 patterns=$3
  shift 3
  python3 flow/checks/ir_sum.py "$@" > "$work/ir_sum.$name.out" 2>&1
  code=$?
  missing=$(printf '%s\n' "$patterns" | while IFS= read -r pattern; do
    grep -q -F -- "$pattern" "$work/ir_sum.$name.out" || echo "$pattern"
  done)
  if [ $code -eq "$expected" ] && [ -z "$missing" ]; then
    echo "ok   ir_sum $name"
    passed=$((passed + 1))
  else
    echo "FAIL ir_sum $name: exit $code (expected $expected), missing '$missing' ($work/ir_sum.$name.out)"
    failed=$((failed + 1))
  fi
}

case_of within 0 "PASS ir_sum dense VDD top: 1.400% (9.80 mV)
PASS ir_sum dense VDD sum: 1.700% at u_slice0 (top 1.200% at the pins of u_slice0, slice 0.500%)
PASS ir_sum dense VSS sum: 1.400% at u_slice4 (top 0.800% at the pins of u_slice4, slice 0.600%)
ir_sum: 6 passed, 0 failed" \
  --configuration dense $cases/top_good $cases/slice

case_of at_limits 0 "PASS ir_sum edge VDD top: 1.600% (11.20 mV)
PASS ir_sum edge VDD slice: 0.800% (5.60 mV)
PASS ir_sum edge VDD sum: 2.400% at u_slice0" \
  --configuration edge $cases/top_edge $cases/slice_edge

case_of over 1 "FAIL ir_sum shift VDD top: 1.800% (12.60 mV)
PASS ir_sum shift VDD sum: 2.300% at u_slice2
FAIL ir_sum shift VSS top: 1.900% (13.30 mV)
FAIL ir_sum shift VSS sum: 2.500% at u_slice5 (top 1.900% at the pins of u_slice5, slice 0.600%)
ir_sum: 3 passed, 3 failed" \
  --configuration shift $cases/top_over $cases/slice

case_of top_missing 1 "FAIL ir_sum shift inputs: $cases/top_none/VDD.log is missing
PASS ir_sum dense VDD sum: 1.700%" \
  --configuration dense $cases/top_good $cases/slice --configuration shift $cases/top_none $cases/slice

case_of unread_log 1 "FAIL ir_sum dense inputs: $cases/top_unread/VDD.log has no line for worst" \
  --configuration dense $cases/top_unread $cases/slice

case_of slice_pin_missing 1 "FAIL ir_sum dense inputs: $cases/top_short/VDD.voltage.csv has no VDD pin of u_slice3" \
  --configuration dense $cases/top_short $cases/slice

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
