#!/usr/bin/env python3
"""Copies of a level's RTL whose statistics counters wrap or saturate early, for the saturation bench."""

import argparse
import shutil
import sys
from pathlib import Path

STATS = "fte_stats.sv"
HANDLER = "fte_handler.sv"

COLUMN_FIELDS = {
    "data": ("data_sum", "DATA_COUNT_WIDTH"),
    "errored": ("errored_sum", "ERROR_COUNT_WIDTH"),
    "bit_errors": ("bit_error_sum", "BIT_ERROR_COUNT_WIDTH"),
}

SUM_SATURATED = "32'((s7_total > field_limit) ? field_limit : s7_total)"


def column_saturated(total, width):
    return f"{total}[{width}] ? '1 : {total}[{width}-1:0]"


def variants():
    found = {}

    # column counter keeps the low bits of its sum
    for field, (total, width) in COLUMN_FIELDS.items():
        found[f"column_wrap_{field}"] = (STATS, column_saturated(total, width), f"{total}[{width}-1:0]")

    # column counter jumps to its largest value one count early
    for field, (total, width) in COLUMN_FIELDS.items():
        early = f"({total} >= ({width}+1)'((1 << {width}) - 2)) ? '1 : {total}[{width}-1:0]"
        found[f"column_early_{field}"] = (STATS, column_saturated(total, width), early)

    # read sum keeps the field's low bits, or saturates one count early
    found["sum_wrap"] = (HANDLER, SUM_SATURATED, "32'(s7_total & field_limit)")
    found["sum_early"] = (HANDLER, SUM_SATURATED, "32'((s7_total >= field_limit - 1) ? field_limit : s7_total)")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-dir", required=True, help="folder of the level's RTL")
    parser.add_argument("--out", required=True, help="one folder a variant is written below this one")
    parser.add_argument("names", nargs="*", help="variants to write (default: all)")
    args = parser.parse_args()

    source = Path(args.rtl_dir)
    table = variants()
    names = args.names or list(table)
    unknown = [name for name in names if name not in table]
    if unknown:
        sys.exit(f"saturation variants: FAIL, unknown variant {', '.join(unknown)}; known: {', '.join(table)}")

    for name in names:
        file_name, original, changed = table[name]
        if not (source / file_name).is_file():
            sys.exit(f"saturation variants: FAIL, {name}: no {file_name} in {source}")
        text = (source / file_name).read_text()

        # Insist on exactly one match, so that a changed source is not copied unchanged.
        if text.count(original) != 1:
            sys.exit(f"saturation variants: FAIL, {name}: '{original}' occurs {text.count(original)} times "
                     f"in {source / file_name}, expected once")

        # copy the level, then change one line
        target = Path(args.out) / name
        if target.exists():
            shutil.rmtree(target)
        shutil.copytree(source, target)
        (target / file_name).write_text(text.replace(original, changed))
        print(f"saturation variants: {name}: {file_name} now reads '{changed}'", flush=True)


if __name__ == "__main__":
    main()
