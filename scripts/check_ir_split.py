#!/usr/bin/env python3
"""Static IR drop of the partition and the top against their shares of 3% per rail."""

import argparse
import json
import math
import sys
import tomllib

TOTAL_PCT = 3.0

failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL':4} {name:14} {detail}")
    if not ok:
        failures += 1


def share(limits_path):
    try:
        with open(limits_path, "rb") as limits:
            value = float(tomllib.load(limits)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
        return None, f"no [limits] ir_drop_pct in {limits_path} ({error})"
    return value, None


# The worst drop over the level's supply nets, as the ir check wrote it
def measured(report_path):
    try:
        with open(report_path) as report:
            figures = json.load(report)["figures"]
    except (OSError, KeyError, TypeError, json.JSONDecodeError) as error:
        return None, f"cannot read {report_path} ({type(error).__name__}: {error})"
    if not isinstance(figures, dict) or "ir_drop_pct" not in figures:
        return None, f"{report_path} has no figure ir_drop_pct"
    value = figures["ir_drop_pct"]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        return None, f"ir_drop_pct in {report_path} is not a number: {value!r}"
    return float(value), None


parser = argparse.ArgumentParser()
parser.add_argument("--partition-report", default="build/signoff/wcb_slice/report.json")
parser.add_argument("--top-report", default="build/signoff/wcb_top/report.json")
parser.add_argument("--partition-limits", default="signoff/wcb_slice.limits.toml")
parser.add_argument("--top-limits", default="signoff/wcb_top.limits.toml")
arguments = parser.parse_args()

# Shares of the limits files
partition_share, partition_error = share(arguments.partition_limits)
top_share, top_error = share(arguments.top_limits)
if partition_error or top_error:
    verdict("ir_budget", False, partition_error or top_error)
else:
    verdict("ir_budget", partition_share + top_share <= TOTAL_PCT,
            f"shares {partition_share:.2f}% + {top_share:.2f}% = {partition_share + top_share:.2f}%,"
            f" limit {TOTAL_PCT:.0f}%")

# Each level against its share
levels = []
for name, path, limit, limit_error in (
        ("ir_partition", arguments.partition_report, partition_share, partition_error),
        ("ir_top", arguments.top_report, top_share, top_error)):
    drop, error = measured(path)
    levels.append(drop)
    if error or limit_error:
        verdict(name, False, error or limit_error)
    else:
        verdict(name, drop <= limit, f"{drop:.3f}% ({path}), limit {limit:.2f}%")

# Drops of the two levels add
if None in levels:
    verdict("ir_total", False, "a level's drop is missing, so the sum cannot be formed")
else:
    total = sum(levels)
    verdict("ir_total", total <= TOTAL_PCT,
            f"{levels[0]:.3f}% + {levels[1]:.3f}% = {total:.3f}%, limit {TOTAL_PCT:.0f}%")

print(f"IR SPLIT CHECK FAIL ({failures})" if failures else "IR SPLIT CHECK PASS")
sys.exit(1 if failures else 0)
