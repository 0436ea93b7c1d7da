#!/bin/sh
# usage: tools/eq_run.sh WORK TOP FILE_LIST NETLIST STAGES "LIBS" "CLOCKS" "PARAMETERS" "BLACK_BOXES" SCAN BUDGET_S
set -u

if [ $# -ne 11 ]; then
  echo "eq: usage: $0 WORK TOP FILE_LIST NETLIST STAGES LIBS CLOCKS PARAMETERS BLACK_BOXES SCAN BUDGET_S" >&2
  exit 2
fi
work=$1 top=$2 file_list=$3 netlist=$4 stages=$5 libs=$6 clocks=$7 parameters=$8 boxes=$9
shift 9
scan=$1 budget=$2
root=$(pwd)
absolute() { case $1 in /*) echo "$1" ;; *) echo "$root/$1" ;; esac; }

for input in "$file_list" "$netlist"; do
  if [ ! -f "$input" ]; then
    echo "eq: FAIL $top: $input is missing; build it first" >&2
    exit 1
  fi
done
if [ ! -d "$stages/." ] || [ ! -f "$stages/ladder.txt" ]; then
  echo "eq: FAIL $top: no synthesis stages in $stages" >&2
  exit 1
fi

# eqcheck refuses a path through a symbolic link and inputs in its working folder
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eq.log"
mkdir -p "$work/in"

# reference
set --
for lib in $libs; do set -- "$@" --lib "$(absolute "$lib")"; done
for box in $boxes; do set -- "$@" --blackbox "$box"; done
for parameter in $parameters; do set -- "$@" -G "$parameter"; done
if [ "$scan" = yes ]; then set -- "$@" --remove-port scan_out; fi
sources=$(sed -e '/^[[:space:]]*$/d' -e '/^#/d' -e "s|^|$root/|" "$file_list")
if ! ${GATESYN:-gatesyn} ref --top "$top" "$@" --findings "$work/in/findings.txt" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1; then
  tail -20 "$work/ref.log"
  echo "eq: FAIL $top: the reference could not be written ($work/ref.log)"
  exit 1
fi

# netlist copy, with the scan outputs turned into wires
if [ "$scan" = yes ]; then
  perl -0pe '
    s{^(module\s+\S+\s*\()(.*?)(\);)}{
      my ($head, $ports, $tail) = ($1, $2, $3);
      my @kept = grep { $_ !~ /^\s*scan_out\s*$/ } split(/,/, $ports);
      $head . join(",", @kept) . $tail
    }mse;
    s{^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)}{$1wire$2}m;
  ' "$netlist" > "$work/in/net.v"
  if grep -q -E '^[[:space:]]*output.*[[:space:]]scan_out[[:space:]]*;' "$work/in/net.v"; then
    echo "eq: FAIL $top: scan_out is still an output of the netlist copy"
    exit 1
  fi
else
  cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"

# job
# taps and fillers carry no logic, so they are dropped from the netlist's side
ignored=$(grep -o -E '^[[:space:]]*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$work/in/net.v" | tr -d ' \t' | sort -u | paste -s -d, - | sed 's/,/, /g')
lib_list=$(for lib in $libs; do printf "'%s', " "$(absolute "$lib")"; done | sed 's/, $//')
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done | sed 's/, $//')
clock_count=$(echo $clocks | wc -w)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$lib_list]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$clock_list]"
  # glitches and crossings go unchecked with several clocks, which the timing sign-off covers
  if [ "$clock_count" -gt 1 ]; then echo "control_rule: off"; fi
  if [ "$scan" = yes ]; then echo "constants: {scan_en: 0}"; fi
  echo "ignored_cells: [$ignored]"
  echo "hints: ['in/stages']"
  echo "report_json: report.json"
  echo "log_file: eq.log"
  echo "threads: 4"
  echo "budget_wall_s: $budget"
} > "$work/job.yaml"

start=$(date +%s)
(cd "$work" && ${EQCHECK:-eqcheck} --config job.yaml > run.log 2>&1)
code=$?
seconds=$(( $(date +%s) - start ))
tail -5 "$work/run.log"
case $code in
  0) echo "eq: PASS $top $(basename "$netlist") equal to the RTL (${seconds} s)" ;;
  1) echo "eq: FAIL $top $(basename "$netlist") differs from the RTL (${seconds} s, $work/run.log)" ;;
  2) echo "eq: FAIL $top $(basename "$netlist") undecided (${seconds} s, $work/run.log)" ;;
  *) echo "eq: FAIL $top $(basename "$netlist") refused or not run, exit $code (${seconds} s, $work/run.log)" ;;
esac
[ $code -eq 0 ]
