#!/usr/bin/env python3
"""Write a hardened block's power from its own sign-off report, as the top's power.macro_mw entry."""

import argparse
import hashlib
import json
import math
import os
import sys
from pathlib import Path

ACCEPTED_STATUS = ("pass", "open")


class InputError(Exception):
    pass


def read_report(path):
    if not path.is_file():
        raise InputError(f"{path} is missing; run the block's configuration first")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"{path} cannot be read ({error})") from None
    if not isinstance(report, dict):
        raise InputError(f"{path} holds no report")
    return report


def read_power(report, path, macro, name):
    if report.get("top") != macro:
        raise InputError(f"{path} is a run of {report.get('top')!r}, not of {macro}")
    if name and report.get("name") != name:
        raise InputError(f"{path} is a run of the configuration {report.get('name')!r}, not of {name}")
    check = (report.get("checks") or {}).get("power")
    if not isinstance(check, dict):
        raise InputError(f"{path} has no power check")
    if check.get("status") not in ACCEPTED_STATUS:
        raise InputError(f"{path} has the power check at {check.get('status')!r}")
    value = (report.get("figures") or {}).get("power_mw")
    if value is None:
        raise InputError(f"{path} has no power_mw figure")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        raise InputError(f"{path} gives power_mw as {value!r}")
    return float(value)


def check_layout(report, path, layout):
    key = os.path.normpath(layout)
    recorded = (report.get("inputs") or {}).get(key)
    if recorded is None:
        raise InputError(f"{path} does not list {key} among its inputs")
    if not Path(key).is_file():
        raise InputError(f"{key} is missing")
    with open(key, "rb") as handle:
        digest = hashlib.file_digest(handle, "sha256").hexdigest()
    if digest != recorded:
        raise InputError(f"{path} was run on another {key} (sha256 {recorded[:12]}, now {digest[:12]})")
    return digest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="report.json of the block's run")
    parser.add_argument("out", type=Path, help="TOML file for the top's configuration to include")
    parser.add_argument("--macro", required=True, help="the block's name, as the top's [[macro]] gives it")
    parser.add_argument("--name", help="the configuration that the run must be of")
    parser.add_argument("--layout", action="append", default=[],
                        help="a file that the run must have read as it is now (repeatable)")
    args = parser.parse_args()

    try:
        report = read_report(args.report)
        milliwatts = read_power(report, args.report, args.macro, args.name)
        digests = [(layout, check_layout(report, args.report, layout)) for layout in args.layout]
    except InputError as error:
        print(f"FAIL slice_power {args.macro}: {error}")
        return 1

    # write beside the target and rename, so that a stopped run leaves the previous file whole
    text = (f"# written by make slice-power (flow/checks/slice_power.py) from {args.report}, not by hand\n"
            f"[power]\nmacro_mw.{args.macro} = {milliwatts:.6g}\n")
    partial = args.out.with_name(args.out.name + ".new")
    partial.write_text(text)
    os.replace(partial, args.out)
    for layout, digest in digests:
        print(f"slice_power {args.macro}: {args.report} was run on {layout} (sha256 {digest[:12]})")
    print(f"PASS slice_power {args.macro}: {milliwatts:.6g} mW from {args.report} to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
