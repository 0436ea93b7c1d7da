#!/usr/bin/env python3
"""Static drop of the top at the slice pins plus the slices' own drop below their pins."""

import argparse
import csv
import re
import sys
from pathlib import Path

TOP_LIMIT_PCT = 1.6
SLICE_LIMIT_PCT = 0.8
SUM_LIMIT_PCT = 2.4
RAILS = ("VDD", "VSS")


class InputError(Exception):
    pass


def read_log(folder, rail):
    path = Path(folder) / f"{rail}.log"
    if not path.is_file():
        raise InputError(f"{path} is missing")
    text = path.read_text()
    if "SCRIPT FINISHED" not in text:
        raise InputError(f"{path} does not end as a finished run")
    figures = {}
    for key, pattern in (("supply", r"Supply voltage\s*:\s*(\S+)\s*V"), ("worst", r"Worstcase IR drop\s*:\s*(\S+)\s*V")):
        match = re.search(pattern, text)
        if not match:
            raise InputError(f"{path} has no line for {key}")
        try:
            figures[key] = float(match.group(1))
        except ValueError:
            raise InputError(f"{path} gives {key} as {match.group(1)!r}") from None
    return figures


def read_pin_voltages(folder, rail, instances):
    path = Path(folder) / f"{rail}.voltage.csv"
    if not path.is_file():
        raise InputError(f"{path} is missing")
    found = {}
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if not reader.fieldnames or not {"Instance", "Terminal", "Voltage"} <= set(reader.fieldnames):
            raise InputError(f"{path} has no Instance, Terminal and Voltage columns")
        for row in reader:
            instance = row["Instance"].replace("\\", "")
            if instance not in instances or row["Terminal"] != rail:
                continue
            try:
                voltage = float(row["Voltage"])
            except ValueError:
                raise InputError(f"{path} gives {instance} the voltage {row['Voltage']!r}") from None
            found.setdefault(instance, []).append(voltage)
    missing = [instance for instance in instances if instance not in found]
    if missing:
        raise InputError(f"{path} has no {rail} pin of {', '.join(missing)}")
    return found


def drop(voltage, supply):
    return abs(supply - voltage)


def within(value, limit):
    return round(value, 6) <= limit


def check(name, top_folder, slice_folder, instances, volts):
    lines = []
    failed = 0
    for rail in RAILS:
        top = read_log(top_folder, rail)
        own = read_log(slice_folder, rail)
        pins = read_pin_voltages(top_folder, rail, instances)
        top_pct = 100.0 * top["worst"] / volts
        own_pct = 100.0 * own["worst"] / volts
        at_pins = {instance: max(drop(v, top["supply"]) for v in values) for instance, values in pins.items()}
        worst_instance = max(at_pins, key=at_pins.get)
        pin_pct = 100.0 * at_pins[worst_instance] / volts
        sums = {instance: 100.0 * value / volts + own_pct for instance, value in at_pins.items()}
        bound = top_pct + own_pct
        results = (
            ("top", within(top_pct, TOP_LIMIT_PCT),
             f"{top_pct:.3f}% ({1000 * top['worst']:.2f} mV) at any top node, at most {TOP_LIMIT_PCT}%"),
            ("slice", within(own_pct, SLICE_LIMIT_PCT),
             f"{own_pct:.3f}% ({1000 * own['worst']:.2f} mV) below the slice pins, at most {SLICE_LIMIT_PCT}%"),
            ("sum", within(max(sums.values()), SUM_LIMIT_PCT),
             f"{max(sums.values()):.3f}% at {max(sums, key=sums.get)} (top {pin_pct:.3f}% at the pins of {worst_instance}, "
             f"slice {own_pct:.3f}%), at most {SUM_LIMIT_PCT}%; top worst plus slice worst {bound:.3f}%"),
        )
        for item, ok, text in results:
            lines.append(f"{'PASS' if ok else 'FAIL'} ir_sum {name} {rail} {item}: {text}")
            failed += not ok
        for instance in instances:
            lines.append(f"  {name} {rail} {instance}: top {100.0 * at_pins[instance] / volts:.3f}%, "
                         f"sum {sums[instance]:.3f}%")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--configuration", nargs=3, action="append", required=True,
                        metavar=("NAME", "TOP_IR", "SLICE_IR"), help="a power configuration and both levels' ir folders")
    parser.add_argument("--slices", default="u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()
    instances = args.slices.split()
    if args.volts <= 0:
        parser.error("--volts must be above 0")
    passed = failed = 0
    for name, top_folder, slice_folder in args.configuration:
        try:
            lines, misses = check(name, top_folder, slice_folder, instances, args.volts)
        except InputError as error:
            print(f"FAIL ir_sum {name} inputs: {error}")
            failed += 1
            continue
        print("\n".join(lines))
        checked = sum(line.startswith(("PASS", "FAIL")) for line in lines)
        passed += checked - misses
        failed += misses
    print(f"ir_sum: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
