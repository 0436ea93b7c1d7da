#!/bin/sh
# usage: flow/checks/gate.sh slice|top BUILD_DIR PENDING_FILE WORK_DIR
#        flow/checks/gate.sh --rows slice|top PENDING_FILE: reads the level's own rows and judges no layout
# LAYOUT holds the layout command line, and the environment the level's libraries and views
#
# An own row of the pending list (a key without a colon) starts with the bound of its figure in brackets,
# written as the gate writes that figure, and then gives its reason:
#   KEY  [BOUND]  reason
# BOUND, by the key's last word:
#   setup, hold     MODE SLACK ps, MODE SLACK ps    a floor in each mode named, below 0; a mode not named must meet
#   drc             N violations                    at most N
#   overflow        T tracks over E gcell edges     at most T tracks and at most E edges
#   unconstrained   N endpoints: NAME; NAME         at most the N names given, in every mode
#   unmatched       N constraints: COMMAND; ...     likewise
#   macros          N problems: TEXT; ...           likewise
#   supply          N faults: TEXT; ...             likewise
#   unrouted        N nets: NAME; ...               likewise; or "not routed" for a level not routed yet
# A figure within its row's bound is PENDING, with both figures; beyond it FAIL, and so is a figure under a row
# whose bound the gate can't read, a pass under a row, and an own row of the level that can't be read.
set -u

tab=$(printf '\t')

# judge LEVEL STAGE PENDING RESULTS: the results (KEY TAB FIGURE, FIGURE empty for a pass, !MESSAGE for a
# check that could not run) against the level's own rows of PENDING; STAGE empty reads the rows alone
judge() {
  awk -F "$tab" -v level="$1" -v stage="$2" -v pending="$3" '
function add(list, text) { return list == "" ? text : list "; " text }
function plural(noun, count) { return count == 1 ? noun : noun "s" }
function fail(text) { print "FAIL " text; failed++ }

# the item that a key names, or "" for a key that the gate never judges
function item_of(key,   i, suffix, middle) {
  if (key == level "_groute_overflow") return "overflow"
  for (i = 1; i <= item_count; i++) {
    suffix = "_" items[i]
    if (items[i] == "overflow" || length(key) <= length(level) + 1 + length(suffix)) continue
    if (substr(key, length(key) - length(suffix) + 1) != suffix) continue
    middle = substr(key, length(level) + 2, length(key) - length(level) - 1 - length(suffix))
    return index(stages, " " middle " ") ? items[i] : ""
  }
  return ""
}

# the position of the bracket that closes the one opening TEXT, or 0
function closing(text,   i, c, depth) {
  depth = 0
  for (i = 1; i <= length(text); i++) {
    c = substr(text, i, 1)
    if (c == "[") depth++
    else if (c == "]" && --depth == 0) return i
  }
  return 0
}

# reads the bound of KEY into the bound arrays; returns what is wrong with it, or ""
function parse_bound(key, item, text,   parts, words, n, i, mode, noun, count, names) {
  if (item == "setup" || item == "hold") {
    n = split(text, parts, ", ")
    for (i = 1; i <= n; i++) {
      if (parts[i] !~ /^(func|capture|shift) -[0-9]+(\.[0-9]+)? ps$/) return parts[i] " is not MODE -SLACK ps"
      split(parts[i], words, " ")
      mode = words[1]
      if ((key, mode) in floor) return mode " is named twice"
      floor[key, mode] = words[2] + 0
      floor_text[key, mode] = words[2]
    }
    return ""
  }
  if (item == "drc") {
    if (text !~ /^[1-9][0-9]* violations?$/) return "no count of violations"
    bound_count[key] = text + 0
    return ""
  }
  if (item == "overflow") {
    if (text !~ /^[1-9][0-9]* tracks? over [1-9][0-9]* gcell edges?$/) return "no count of tracks and gcell edges"
    split(text, words, " ")
    bound_tracks[key] = words[1] + 0
    bound_edges[key] = words[4] + 0
    return ""
  }
  if (item == "unrouted" && text == "not routed") {
    not_routed[key] = 1
    return ""
  }
  noun = nouns[item]
  if (!match(text, "^[1-9][0-9]* " noun "s?: ")) return "no count of " noun "s and their names"
  count = substr(text, 1, index(text, " ") - 1) + 0
  names = substr(text, RLENGTH + 1)
  n = split(names, parts, "; ")
  for (i = 1; i <= n; i++) {
    if (parts[i] ~ /^[ \t]*$/ || parts[i] ~ /^[ \t]|[ \t]$/) return "an empty name, or one with spaces around it"
    if ((key, parts[i]) in bound_name) return parts[i] " is named twice"
    bound_name[key, parts[i]] = 1
  }
  if (n != count) return "it counts " count " " plural(noun, count) " and names " n
  bound_count[key] = count
  return ""
}

# reads a row; problem[KEY] holds what is wrong with it, or ""
function read_row(line,   key, rest, item, end, wrong) {
  if (line ~ /^[ \t]*(#|$)/) return
  key = line
  sub(/[ \t].*/, "", key)
  if (index(key, ":") || index(key, level "_") != 1) return
  rest = substr(line, length(key) + 1)
  sub(/^[ \t]+/, "", rest)
  sub(/[ \t]+$/, "", rest)
  if (key in row) {
    twice[key] = 1
    return
  }
  row[key] = rest
  order[++row_count] = key
  problem[key] = ""
  item = item_of(key)
  if (item == "") {
    problem[key] = "the gate judges no item under this key (" level "_STAGE_ITEM for a stage of " substr(stages, 2, length(stages) - 2) " and an item of setup, hold, drc, unconstrained, unmatched, macros, supply or unrouted, or " level "_groute_overflow)"
    return
  }
  if (rest == "") {
    problem[key] = "no figure and reason"
    return
  }
  if (substr(rest, 1, 1) != "[") {
    problem[key] = "no bound; the row must start with " forms[item]
    return
  }
  end = closing(rest)
  if (!end) {
    problem[key] = "the bound has no closing bracket"
    return
  }
  bound_text[key] = substr(rest, 2, end - 2)
  reason[key] = substr(rest, end + 1)
  sub(/^[ \t]+/, "", reason[key])
  wrong = parse_bound(key, item, bound_text[key])
  if (wrong != "") problem[key] = "the bound [" bound_text[key] "] is not " forms[item] ": " wrong
  else if (reason[key] == "") problem[key] = "a bound and no reason"
}

# a figure as printed: each mode with its first five names
function shown(item, figure,   text, rest, n, parts, i, more, head) {
  if (!(item in nouns) || figure ~ /^not routed/) return figure
  text = ""
  rest = figure
  while (rest != "") {
    if (!next_part(rest)) return figure
    n = split(part_names, parts, "; ")
    head = ""
    for (i = 1; i <= n && i <= 5; i++) head = head (i > 1 ? "; " : "") parts[i]
    more = part_count - (n < 5 ? n : 5)
    if (more > 0) head = head " and " more " more"
    text = text (text == "" ? "" : ", ") part_mode " " part_count " (" head ")"
    rest = part_rest
  }
  return text
}

# a bound as printed: its first five names
function bound_shown(key,   text, parts, n, i) {
  text = bound_text[key]
  if (!(key in bound_count) || !(item_of(key) in nouns) || !match(text, /^[0-9]+ [a-z]+: /)) return "[" text "]"
  n = split(substr(text, RLENGTH + 1), parts, "; ")
  if (n <= 5) return "[" text "]"
  text = substr(text, 1, RLENGTH)
  for (i = 1; i <= 5; i++) text = text (i > 1 ? "; " : "") parts[i]
  return "[" text " and " (n - 5) " more]"
}

# splits the first "MODE COUNT (NAMES)" off a list figure into part_mode, part_count, part_names and part_rest
function next_part(text,   words) {
  if (!match(text, /^(func|capture|shift|all) [0-9]+ \(/)) return 0
  split(substr(text, 1, RLENGTH - 2), words, " ")
  part_mode = words[1]
  part_count = words[2] + 0
  text = substr(text, RLENGTH + 1)
  if (match(text, /\), (func|capture|shift|all) [0-9]+ \(/)) {
    part_names = substr(text, 1, RSTART - 1)
    part_rest = substr(text, RSTART + 3)
  } else if (substr(text, length(text)) == ")") {
    part_names = substr(text, 1, length(text) - 1)
    part_rest = ""
  } else return 0
  return 1
}

# what of FIGURE lies beyond the bound of KEY, or ""
function beyond(key, item, figure,   out, parts, words, n, i, mode, text, noun, unnamed, unnamed_count) {
  out = ""
  if (item == "setup" || item == "hold") {
    n = split(figure, parts, ", ")
    for (i = 1; i <= n; i++) {
      if (parts[i] !~ /^(func|capture|shift) -?[0-9]+(\.[0-9]+)? ps$/) return "the gate cannot read its figure " figure
      split(parts[i], words, " ")
      mode = words[1]
      if (!((key, mode) in floor)) out = add(out, mode " " words[2] " ps, where the row lists no " mode " miss")
      else if (words[2] + 0 < floor[key, mode]) out = add(out, mode " " words[2] " ps, below the floor of " floor_text[key, mode] " ps")
    }
    return out
  }
  if (item == "drc") {
    if (figure !~ /^[0-9]+ violations?$/) return "the gate cannot read its figure " figure
    if (figure + 0 > bound_count[key]) out = (figure + 0) " violations against at most " bound_count[key]
    return out
  }
  if (item == "overflow") {
    if (figure !~ /^[0-9]+ tracks? over [0-9]+ gcell edges?$/) return "the gate cannot read its figure " figure
    split(figure, words, " ")
    if (words[1] + 0 > bound_tracks[key]) out = add(out, words[1] " tracks against at most " bound_tracks[key])
    if (words[4] + 0 > bound_edges[key]) out = add(out, words[4] " gcell edges against at most " bound_edges[key])
    return out
  }
  if (key in not_routed) return figure ~ /^not routed/ ? "" : "the level is routed, and the row bounds only a level not routed yet"
  if (figure ~ /^not routed/) return "the level is not routed yet, and the row bounds routed nets"
  noun = nouns[item]
  unnamed = ""
  unnamed_count = 0
  text = figure
  while (text != "") {
    if (!next_part(text)) return "the gate cannot read its figure " figure
    if (part_count > bound_count[key]) out = add(out, part_mode " " part_count " " plural(noun, part_count) " against at most " bound_count[key])
    n = split(part_names, parts, "; ")
    for (i = 1; i <= n; i++) {
      if (parts[i] == "" || ((key, parts[i]) in bound_name) || ((key, parts[i]) in unnamed_seen)) continue
      unnamed_seen[key, parts[i]] = 1
      if (++unnamed_count <= 5) unnamed = unnamed (unnamed_count > 1 ? ", " : "") parts[i]
    }
    text = part_rest
  }
  if (unnamed_count > 5) unnamed = unnamed " and " (unnamed_count - 5) " more"
  if (unnamed_count) out = add(out, "not named in the row: " unnamed)
  return out
}

function judge(key, figure,   item, listed_row, text, wrong) {
  item = item_of(key)
  judged[key] = 1
  listed_row = key in row
  if (figure == "") {
    if (listed_row) fail(key ": passes, but signoff/pending still lists it")
    else {
      print "PASS " key
      passed++
    }
    return
  }
  if (substr(figure, 1, 1) == "!") {
    fail(key ": " substr(figure, 2))
    return
  }
  text = shown(item, figure)
  if (!listed_row) fail(key ": " text)
  else if (row[key] == "") fail(key ": " text " (listed without a figure and reason)")
  else if (problem[key] != "") fail(key ": " text " (listed, but the row bounds nothing that the gate reads: " problem[key] ")")
  else if ((wrong = beyond(key, item, figure)) != "") fail(key ": " text ", beyond the listed " bound_shown(key) ": " wrong)
  else {
    print "PENDING " key ": " text ", within the listed " bound_shown(key) " (listed: " reason[key] ")"
    listed++
  }
}

BEGIN {
  item_count = split("setup hold drc overflow unconstrained unmatched macros supply unrouted", items, " ")
  stages = " place cts groute route eco scan_eco "
  nouns["unconstrained"] = "endpoint"
  nouns["unmatched"] = "constraint"
  nouns["macros"] = "problem"
  nouns["supply"] = "fault"
  nouns["unrouted"] = "net"
  forms["setup"] = "[MODE -SLACK ps, ...]"
  forms["hold"] = forms["setup"]
  forms["drc"] = "[N violations]"
  forms["overflow"] = "[T tracks over E gcell edges]"
  for (item in nouns) forms[item] = "[N " nouns[item] "s: NAME; ...]"
  forms["unrouted"] = forms["unrouted"] " or [not routed]"
  passed = listed = failed = row_count = 0
  if (pending != "") {
    while ((status = getline line < pending) > 0) read_row(line)
    if (status < 0) fail(level " pending list: " pending " cannot be read")
  }
}

{ judge($1, substr($0, length($1) + 2)) }

END {
  for (i = 1; i <= row_count; i++) {
    key = order[i]
    if (key in twice) fail(key ": listed more than once in " pending)
    if (!(key in judged) && problem[key] != "") fail(key ": the row in " pending " can not be read: " problem[key])
  }
  if (stage == "") print "gate " level " rows: " row_count " read, " failed " failed"
  else print "gate " level " " stage ": " passed " passed, " listed " pending, " failed " failed"
  exit (failed > 0 ? 1 : 0)
}
' "$4"
}

if [ "${1:-}" = --rows ]; then
  [ $# -eq 3 ] || { echo "usage: $0 --rows slice|top PENDING_FILE"; exit 2; }
  [ -f "$3" ] || { echo "gate $2 rows: FAIL, $3 is missing"; exit 1; }
  judge "$2" "" "$3" /dev/null
  exit
fi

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
      if [ "$kind" = setup ]; then setup_figure="$setup_figure, $mode $value ps"; else hold_figure="$hold_figure, $mode $value ps"; fi
    fi
  done
done
grep -q "^${level}_${stage}_setup$tab" "$results" || result "${level}_${stage}_setup" "${setup_figure#, }"
grep -q "^${level}_${stage}_hold$tab" "$results" || result "${level}_${stage}_hold" "${hold_figure#, }"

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
# each mode with its count and every name that the session gave: MODE COUNT (NAME; NAME), ...
for item in unmatched unconstrained macros supply unrouted; do
  key=${level}_${stage}_$item
  grep -q "^$key$tab" "$results" && continue
  if [ "$item" = unrouted ] && [ "$stage" != route ] && [ "$stage" != eco ] && [ "$stage" != scan_eco ]; then
    result "$key" "not routed (stage $stage)"
    continue
  fi
  lines=$(for mode in $modes; do cat "$work/$mode.figures"; done 2>/dev/null | awk -v item="$item" '$1 == item')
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
if [ -f "$pending" ]; then
  judge "$level" "$stage" "$pending" "$results"
else
  echo "note: $pending is missing, so no figure is listed"
  judge "$level" "$stage" "" "$results"
fi
