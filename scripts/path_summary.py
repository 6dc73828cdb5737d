#!/usr/bin/env python3
"""Path groups: worst setup slack, failing endpoints and total negative slack by start and end register group."""

import argparse
import re
import sys
from collections import defaultdict


def register_group(pin):
    """Unit and stage of a pin: the instance path without indices, and the register's stage prefix."""
    if "/" not in pin:
        return "port " + re.sub(r"\[\d+\]", "", pin)
    instance, pin_name = pin.rsplit("/", 1)
    instance = re.sub(r"\$.*$", "", instance)
    instance = re.sub(r"\[\d+\]", "", instance)
    parts = instance.split(".")
    register = parts[-1]
    unit = ".".join(part for part in parts[:-1] if not part.startswith("g_")) or "top"
    stage = re.match(r"(s\d+)_", register)
    if stage:
        return f"{unit} {stage.group(1)}"
    if pin_name == "read":
        return f"{unit} macro read"
    if "u_ram" in instance:
        return f"{unit} macro"
    return f"{unit} {register}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="endpoint table of scripts/path_groups.tcl")
    parser.add_argument("--slack", type=float, default=0.0, help="count endpoints below this slack in ps")
    parser.add_argument("--top", type=int, default=25, help="groups to print")
    arguments = parser.parse_args()

    groups = defaultdict(lambda: [0, 0.0, None, 0])
    rows = 0
    with open(arguments.paths) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:4] != ["slack", "arrival", "start", "end"]:
            sys.exit(f"path summary: {arguments.paths} has no endpoint table header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"path summary: unparsed line: {line.strip()}")
            slack = float(fields[0])
            rows += 1
            key = f"{register_group(fields[2])} -> {register_group(fields[3])}"
            entry = groups[key]
            entry[3] += 1
            if entry[2] is None or slack < entry[2]:
                entry[2] = slack
            if slack < arguments.slack:
                entry[0] += 1
                entry[1] += slack - arguments.slack

    print(f"path summary: {rows} endpoints, {len(groups)} groups, counted below {arguments.slack:.1f} ps")
    print(f"{'worst':>8} {'below':>6} {'total':>9} {'listed':>6}  group")
    ranked = sorted(groups.items(), key=lambda item: item[1][2])
    for key, (count, total, worst, listed) in ranked[: arguments.top]:
        print(f"{worst:8.1f} {count:6d} {total:9.1f} {listed:6d}  {key}")


if __name__ == "__main__":
    main()
