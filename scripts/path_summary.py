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


def read_table(path):
    ends = {}
    with open(path) as table:
        if table.readline().rstrip("\n").split("\t")[:4] != ["slack", "arrival", "start", "end"]:
            sys.exit(f"path summary: {path} has no endpoint table header")
        for line in table:
            slack, _, start, end = line.rstrip("\n").split("\t")
            ends[end] = (float(slack), start)
    return ends


def clock_loss(propagated_path, ideal_path):
    """Slack lost to the built tree on register-to-register ends, macros and clock gates left out."""
    propagated = read_table(propagated_path)
    ideal = read_table(ideal_path)
    losses = []
    for end, (slack, start) in ideal.items():
        if end not in propagated or propagated[end][1] != start:
            continue
        if "/" not in start or "/" not in end or start.endswith("/read"):
            continue
        if any(register_group(pin).endswith(("macro", "macro read")) or "u_gate" in pin for pin in (start, end)):
            continue
        losses.append(slack - propagated[end][0])
    if not losses:
        sys.exit("path summary: no register-to-register end in both tables")
    losses.sort()
    count = len(losses)
    print(f"clock loss: {count} ends, mean {sum(losses) / count:.1f} ps, 90th percentile "
          f"{losses[int(0.9 * count)]:.1f} ps, most {losses[-1]:.1f} ps, least {losses[0]:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="endpoint table of scripts/path_groups.tcl")
    parser.add_argument("--slack", type=float, default=0.0, help="count endpoints below this slack in ps")
    parser.add_argument("--top", type=int, default=25, help="groups to print")
    parser.add_argument("--ideal", help="the same layout's table with ideal clocks: prints the clock loss of the "
                        "register-to-register endpoints that both tables list with the same startpoint")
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

    if arguments.ideal:
        clock_loss(arguments.paths, arguments.ideal)

    print(f"path summary: {rows} endpoints, {len(groups)} groups, counted below {arguments.slack:.1f} ps")
    print(f"{'worst':>8} {'below':>6} {'total':>9} {'listed':>6}  group")
    ranked = sorted(groups.items(), key=lambda item: item[1][2])
    for key, (count, total, worst, listed) in ranked[: arguments.top]:
        print(f"{worst:8.1f} {count:6d} {total:9.1f} {listed:6d}  {key}")


if __name__ == "__main__":
    main()
