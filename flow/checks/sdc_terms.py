#!/usr/bin/env python3
"""The top's constraints against the specification's limits, and a reason beside each exception.

It stands in for the parts of the sign-off command's sdc and exceptions checks that this machine cannot finish at the
top (their port audit runs for six to ten hours a mode there; signoff/pending). It reads the constraints as the timer
holds them: the effective SDC that the sign-off command's timing session writes for each mode (write_sdc), and judges

  clocks      each clock's period no longer than its limit's period_ns, and its setup and hold uncertainty no
              smaller than the limit's uncertainty_ns (the first [[timing.clock]] whose name matches, in the
              limit's modes); a generated clock's period from its master's and its edges
  derates     an early derate of at most 0.95 and a late one of at least 1.05 on cells and nets
  ports       each port of a [[timing.port]] in the mode has a -min and a -max delay, the -max no smaller than the
              budget's top (input_ns or output_ns, or a share of the clock's period by input_pct or output_pct) and
              the -min no larger than its bottom
  reasons     in the SDC sources, each exception (path exceptions, case analysis, disabled arcs, clock groups,
              generated clocks) has a comment line above it in its paragraph, or on the line after it

usage: sdc_terms.py --limits LIMITS.toml --source SDC [--source SDC ...] MODE=EFFECTIVE.sdc [MODE=EFFECTIVE.sdc ...]
"""
import argparse
import fnmatch
import re
import sys

try:
    import tomllib
except ImportError:  # Python before 3.11
    print("FAIL sdc_terms inputs: this Python has no tomllib (3.11 or later is needed)")
    sys.exit(1)

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups",
              "set_case_analysis", "set_disable_timing", "create_generated_clock", "set_clock_sense", "set_sense")

passed = failed = 0


def result(item, ok, text):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} sdc_terms {item}: {text}")


def stop(text):
    print(f"FAIL sdc_terms inputs: {text}")
    print(f"sdc_terms: {passed} passed, {failed + 1} failed, stopped at the inputs")
    sys.exit(1)


def statements(text):
    """write_sdc's commands, each on one line, with their continuation lines joined."""
    return [line.strip() for line in re.sub(r"\\\n\s*", " ", text).splitlines() if line.strip() and not line.startswith("#")]


def value_of(words, option):
    return words[words.index(option) + 1] if option in words else None


def read_effective(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"{path}: {error.strerror}")
    clocks, uncertainty, derates, delays = {}, {}, {}, {}
    for line in statements(text):
        command = line.split()[0]
        if command == "create_clock":
            name = re.search(r"-name (\S+)", line)
            period = re.search(r"-period (\S+)", line)
            if not name or not period:
                stop(f"{path}: a create_clock without -name or -period: {line}")
            clocks[name.group(1)] = float(period.group(1))
        elif command == "create_generated_clock":
            name = re.search(r"-name (\S+)", line)
            master = re.search(r"-master_clock \[get_clocks \{(\S+)\}\]", line)
            edges = re.search(r"-edges \{([\d ]+)\}", line)
            if not name or not master or not edges:
                stop(f"{path}: a generated clock that this check cannot time: {line}")
            first, _, last = [int(edge) for edge in edges.group(1).split()]
            clocks[name.group(1)] = ("generated", master.group(1), (last - first) / 2)
        elif command == "set_clock_uncertainty":
            words = line.split()
            side = "setup" if "-setup" in words else "hold" if "-hold" in words else None
            if side is None:
                stop(f"{path}: an uncertainty for neither setup nor hold: {line}")
            uncertainty.setdefault(words[-1], {})[side] = float(words[2])
        elif command == "set_timing_derate":
            words = line.split()
            kinds = [kind for kind in ("-cell_delay", "-net_delay") if kind in words] or ["-cell_delay", "-net_delay"]
            side = "early" if "-early" in words else "late" if "-late" in words else None
            objects = [word for word in words[1:] if not word.startswith("-") and not re.fullmatch(r"[\d.]+", word)]
            if side is None or objects:
                continue  # a derate on named instances or cells: not the design-wide one
            for kind in kinds:
                derates[(side, kind)] = float(words[-1])
        elif command in ("set_input_delay", "set_output_delay"):
            port = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line)
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
            if not port:
                stop(f"{path}: a port delay on something other than one port: {line}")
            words = line.split()
            sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
            entry = delays.setdefault(port.group(1), {"way": "input" if command == "set_input_delay" else "output"})
            for side in sides:
                entry[side] = float(words[1])
            entry["clock"] = clock.group(1) if clock else None
    if not clocks:
        stop(f"{path} holds no clock")
    return clocks, uncertainty, derates, delays


def period_of(clocks, name):
    value = clocks[name]
    if isinstance(value, tuple):
        _, master, half_periods = value
        return period_of(clocks, master) * half_periods
    return value


def judge_mode(limits, mode, path):
    clocks, uncertainty, derates, delays = read_effective(path)
    timing = limits.get("timing", {})
    for name in clocks:
        rule = next((rule for rule in timing.get("clock", [])
                     if fnmatch.fnmatchcase(name, rule["name"]) and mode in rule.get("modes", [mode])), None)
        if rule is None:
            result(f"{mode} clock {name}", False, "no [[timing.clock]] of the limits covers it")
            continue
        period = period_of(clocks, name)
        result(f"{mode} clock {name} period", period <= rule["period_ns"] + 1e-9,
               f"{period:.6g} ns against at most {rule['period_ns']} ns ({rule['name']})")
        hold_limit, setup_limit = rule["uncertainty_ns"]
        given = uncertainty.get(name, {})
        ok = given.get("setup", -1) >= setup_limit - 1e-12 and given.get("hold", -1) >= hold_limit - 1e-12
        result(f"{mode} clock {name} uncertainty", ok,
               f"setup {given.get('setup', 'none')} hold {given.get('hold', 'none')} ns against {setup_limit} and {hold_limit}")
    for kind in ("-cell_delay", "-net_delay"):
        early, late = derates.get(("early", kind)), derates.get(("late", kind))
        ok = early is not None and late is not None and early <= 0.95 + 1e-9 and late >= 1.05 - 1e-9
        result(f"{mode} derate {kind[1:]}", ok, f"early {early}, late {late}, against at most 0.95 and at least 1.05")
    for rule in timing.get("port", []):
        if mode not in rule.get("modes", [mode]):
            continue
        ports = [port for port in delays if fnmatch.fnmatchcase(port, rule["name"])]
        if not ports:
            result(f"{mode} ports {rule['name']}", False, "no port of this name has a delay")
            continue
        misses = []
        for port in ports:
            entry = delays[port]
            way = entry["way"]
            if f"{way}_ns" in rule:
                low, high = rule[f"{way}_ns"]
            elif f"{way}_pct" in rule:
                if entry["clock"] not in clocks:
                    misses.append(f"{port}: its clock {entry['clock']} is not defined")
                    continue
                share = [value / 100 * period_of(clocks, entry["clock"]) for value in rule[f"{way}_pct"]]
                low, high = share
            else:
                misses.append(f"{port}: the limits give no {way} budget")
                continue
            if "min" not in entry or "max" not in entry:
                misses.append(f"{port}: no -{'min' if 'min' not in entry else 'max'} delay")
            elif entry["max"] < high - 1e-9 or entry["min"] > low + 1e-9:
                misses.append(f"{port}: -min {entry['min']} -max {entry['max']} against {low:.6g} to {high:.6g}")
        result(f"{mode} ports {rule['name']}", not misses,
               f"{len(ports) - len(misses)} of {len(ports)} ports within their budget" + (f"; first miss {misses[0]}" if misses else ""))


def judge_reasons(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"{path}: {error.strerror}")
    bare, found = [], 0
    for number, line in enumerate(lines):
        words = line.split()
        if not words or words[0] not in EXCEPTIONS:
            continue
        found += 1
        above = False
        for earlier in reversed(lines[:number]):
            if not earlier.strip():
                break
            if earlier.strip().startswith("#"):
                above = True
                break
        after = number + 1 < len(lines) and lines[number + 1].strip().startswith("#")
        if not (above or after):
            bare.append(f"{path}:{number + 1}")
    result(f"reasons {path}", found > 0 and not bare,
           f"{found - len(bare)} of {found} exceptions with a comment" + (f"; without: {', '.join(bare)}" if bare else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("--source", action="append", required=True)
    parser.add_argument("modes", nargs="+", help="MODE=EFFECTIVE.sdc")
    args = parser.parse_args()
    try:
        with open(args.limits, "rb") as stream:
            limits = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop(f"{args.limits}: {error}")
    for pair in args.modes:
        if "=" not in pair:
            stop(f"{pair} is not MODE=EFFECTIVE.sdc")
        mode, path = pair.split("=", 1)
        judge_mode(limits, mode, path)
    for path in args.source:
        judge_reasons(path)
    print(f"sdc_terms: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
