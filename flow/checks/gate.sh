#!/bin/sh
# usage: flow/checks/gate.sh slice|top BUILD_DIR PENDING_FILE WORK_DIR
# LAYOUT holds the layout command line, and the environment the level's libraries and views
set -u

level=$1 dir=$2 pending=$3 work=$4
modes="func capture shift"
mkdir -p "$work"
results=$work/results
: > "$results"

if [ -z "${LAYOUT:-}" ]; then
  echo "gate $level: FAIL, no layout command in LAYOUT"
  exit 1
fi

stage=$(flow/checks/latest.sh "$dir" place cts groute route eco scan_eco)
if [ -z "$stage" ]; then
  echo "gate $level: FAIL, $dir/place.odb is missing; run the layout flow first"
  exit 1
fi
echo "gate $level: stage $stage ($dir/$stage.odb)"

# result KEY FIGURE: FIGURE is empty for a pass
result() {
  printf '%s\t%s\n' "$1" "$2" >> "$results"
}
broken() {
  printf '%s\t%s\n' "$1" "!$2" >> "$results"
}

# slack
setup_figure=""
hold_figure=""
for mode in $modes; do
  report=$dir/$stage.$mode.rpt
  if [ ! -f "$report" ]; then
    broken "${level}_${stage}_setup" "$report is missing"
    broken "${level}_${stage}_hold" "$report is missing"
    continue
  fi
  if [ "$report" -ot "$dir/$stage.odb" ]; then
    broken "${level}_${stage}_setup" "$report is older than its database"
    broken "${level}_${stage}_hold" "$report is older than its database"
    continue
  fi
  setup=$(awk '/^worst slack max /{print $4; exit}' "$report")
  hold=$(awk '/^worst slack min /{print $4; exit}' "$report")
  for pair in "setup:$setup" "hold:$hold"; do
    kind=${pair%%:*} value=${pair#*:}
    if ! echo "$value" | grep -q -E '^-?[0-9]+(\.[0-9]+)?$'; then
      broken "${level}_${stage}_$kind" "no worst slack line in $report"
    elif awk -v slack="$value" 'BEGIN { exit !(slack < 0) }'; then
      if [ "$kind" = setup ]; then setup_figure="$setup_figure $mode $value ps"; else hold_figure="$hold_figure $mode $value ps"; fi
    fi
  done
done
grep -q "^${level}_${stage}_setup	" "$results" || result "${level}_${stage}_setup" "${setup_figure# }"
grep -q "^${level}_${stage}_hold	" "$results" || result "${level}_${stage}_hold" "${hold_figure# }"

# router violations
if [ "$stage" = route ] || [ "$stage" = eco ] || [ "$stage" = scan_eco ]; then
  drc=$dir/$stage.drc.rpt
  input=$dir/groute.odb
  [ "$stage" = eco ] && input=$dir/route.odb
  [ "$stage" = scan_eco ] && input=$dir/eco.odb
  if [ ! -f "$drc" ]; then
    broken "${level}_${stage}_drc" "$drc is missing"
  elif [ "$drc" -ot "$input" ]; then
    broken "${level}_${stage}_drc" "$drc is older than $input, which the $stage stage read"
  else
    count=$(grep -c '^violation type:' "$drc")
    if [ "$count" -gt 0 ]; then result "${level}_${stage}_drc" "$count violations"; else result "${level}_${stage}_drc" ""; fi
  fi
fi

# global routing overflow
case $stage in
  groute|route|eco|scan_eco)
    congestion=$dir/congestion.rpt
    if [ ! -f "$congestion" ]; then
      broken "${level}_groute_overflow" "$congestion is missing"
    elif [ "$congestion" -ot "$dir/cts.odb" ]; then
      broken "${level}_groute_overflow" "$congestion is older than $dir/cts.odb"
    else
      overflow=$(grep -o 'congestion:[0-9]*' "$congestion" | awk -F: '{ sum += $2 } END { print sum + 0 }')
      edges=$(grep -c '^violation type:' "$congestion")
      if [ "$overflow" -gt 0 ]; then result "${level}_groute_overflow" "$overflow tracks over $edges gcell edges"; else result "${level}_groute_overflow" ""; fi
    fi
    ;;
esac

# figures from the database, a session for each mode
rm -f "$work"/*.figures
for mode in $modes; do
  sdc=$(echo "$SDC_PATTERN" | sed "s/MODE/$mode/")
  figures=$work/$mode.figures
  if ! STAGE=$stage MODE=$mode LEVEL=$level DESIGN_DB=$dir/$stage.odb FLOW_SDC=$sdc FIGURES=$figures \
      $LAYOUT -log "$work/$mode.log" flow/checks/gate.tcl > /dev/null 2>&1 || [ ! -s "$figures" ]; then
    broken "${level}_${stage}_unconstrained" "the $mode session failed ($work/$mode.log)"
    broken "${level}_${stage}_unmatched" "the $mode session failed ($work/$mode.log)"
    continue
  fi
done
for item in unmatched unconstrained macros supply unrouted; do
  key=${level}_${stage}_$item
  grep -q "^$key	" "$results" && continue
  if [ "$item" = unrouted ] && [ "$stage" != route ] && [ "$stage" != eco ] && [ "$stage" != scan_eco ]; then
    result "$key" "the level is not routed yet (stage $stage)"
    continue
  fi
  lines=$(cat "$work"/*.figures 2>/dev/null | awk -v item="$item" '$1 == item')
  if [ -z "$lines" ]; then
    broken "$key" "no figure from the database sessions"
    continue
  fi
  figure=$(echo "$lines" | awk '{
    gsub(/[{}]/, "")
    if ($3 + 0 > 0) {
      names = $0
      sub(/^[^ ]+ +[^ ]+ +[^ ]+ */, "", names)
      printf "%s%s %d (%s)", (shown++ ? ", " : ""), $2, $3, names
    }
  }')
  result "$key" "$figure"
done

# judgement against the pending list
passed=0 listed=0 failed=0
while IFS='	' read -r key figure; do
  row=""
  if [ -f "$pending" ]; then
    row=$(grep -E "^$key([[:space:]]|$)" "$pending" | head -n 1)
  fi
  reason=$(echo "$row" | sed -E "s/^$key[[:space:]]*//")
  case $figure in
    "")
      if [ -n "$row" ]; then
        echo "FAIL $key: passes, but signoff/pending still lists it"
        failed=$((failed + 1))
      else
        echo "PASS $key"
        passed=$((passed + 1))
      fi
      ;;
    !*)
      echo "FAIL $key: ${figure#!}"
      failed=$((failed + 1))
      ;;
    *)
      text=$figure
      if [ -n "$row" ] && [ -n "$reason" ]; then
        echo "PENDING $key: $text (listed: $reason)"
        listed=$((listed + 1))
      elif [ -n "$row" ]; then
        echo "FAIL $key: $text (listed without a figure and reason)"
        failed=$((failed + 1))
      else
        echo "FAIL $key: $text"
        failed=$((failed + 1))
      fi
      ;;
  esac
done < "$results"
echo "gate $level $stage: $passed passed, $listed pending, $failed failed"
[ $failed -eq 0 ]
