#!/usr/bin/env python3
# Workload power by group, before and after
#
# Usage: power_compare.py BEFORE_LOG AFTER_LOG [BEFORE_NAME AFTER_NAME]
# Each log is the power.log of scripts/power_workloads.sh. The table is
# printed as Markdown, in mW, with the SRAMs (group Macro) left out.

import re
import sys

WORKLOADS = ["full", "fill", "idle"]
GROUPS = [("Clock", "clock network"), ("Sequential", "registers"),
          ("Combinational", "combinational")]
NUMBER = r"([0-9.]+e[-+][0-9]+)"
ROW = re.compile(r"^(\w+)\s+" + r"\s+".join([NUMBER] * 4) + r"\s+[0-9.]+%$")


def fail(message):
    print(f"power_compare: {message}")
    print("power_compare: FAIL")
    sys.exit(1)


def read_log(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    # Collect each workload's group table
    tables = {}
    workload = "full"
    for line in lines:
        if line.startswith("WORKLOAD "):
            workload = line.split()[1]
            continue
        match = ROW.match(line.strip())
        if match:
            values = [float(value) * 1e3 for value in match.groups()[1:]]
            tables.setdefault(workload, {})[match.group(1)] = values

    # Require every group of every workload
    for name in WORKLOADS:
        for group, _ in GROUPS + [("Total", "")]:
            if group not in tables.get(name, {}):
                fail(f"{path} has no {group} row for the {name} workload")
    return tables


def cells(table):
    return sum(table[group][3] for group, _ in GROUPS)


def leakage(table):
    return sum(table[group][2] for group, _ in GROUPS)


def main():
    if len(sys.argv) not in (3, 5):
        fail("usage: power_compare.py BEFORE_LOG AFTER_LOG [BEFORE_NAME AFTER_NAME]")
    names = sys.argv[3:5] if len(sys.argv) == 5 else ["before", "after"]
    before = read_log(sys.argv[1])
    after = read_log(sys.argv[2])

    # Print one row per workload and group
    print(f"| Workload | Group | {names[0]} (mW) | {names[1]} (mW) | Change |")
    print("|---|---|---|---|---|")
    for name in WORKLOADS:
        rows = [(label, before[name][group][3], after[name][group][3])
                for group, label in GROUPS]
        rows.append(("of which leakage", leakage(before[name]), leakage(after[name])))
        rows.append(("cells in all", cells(before[name]), cells(after[name])))
        for label, old, new in rows:
            change = f"{(new - old) / old * 100:+.1f}%" if old else "n/a"
            print(f"| {name} | {label} | {old:.3f} | {new:.3f} | {change} |")

    # Print the ratios to full load
    for name in WORKLOADS[1:]:
        old = cells(before[name]) / cells(before["full"]) * 100
        new = cells(after[name]) / cells(after["full"]) * 100
        print(f"| {name} | against full | {old:.1f}% | {new:.1f}% | |")


main()
