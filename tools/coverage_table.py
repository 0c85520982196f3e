#!/usr/bin/env python3
"""Per-file line coverage of the RTL from a verilator_coverage lcov file."""

import argparse
import glob
import os
import sys


class CoverageError(Exception):
    pass


def read_info(path):
    """Line hit counts per source file, from the SF, DA and end_of_record lines."""
    if not os.path.isfile(path):
        raise CoverageError(f"{path}: no such file")
    files = {}
    current = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            key, _, value = line.partition(":")
            if line == "end_of_record":
                if current is None:
                    raise CoverageError(f"{path}:{number}: end_of_record outside a record")
                current = None
            elif key == "SF":
                if current is not None:
                    raise CoverageError(f"{path}:{number}: SF inside a record")
                current = files.setdefault(os.path.realpath(value), {})
            elif key == "DA":
                if current is None:
                    raise CoverageError(f"{path}:{number}: DA outside a record")
                fields = value.split(",")
                try:
                    line_number, count = int(fields[0]), int(fields[1])
                except (IndexError, ValueError):
                    raise CoverageError(f"{path}:{number}: unparsed line: {line}") from None
                if line_number < 1 or count < 0:
                    raise CoverageError(f"{path}:{number}: unparsed line: {line}")
                # Several points can share a line; the line counts as reached
                # when any of them was.
                current[line_number] = max(current.get(line_number, 0), count)
            elif key in ("TN", "FN", "FNDA", "FNF", "FNH", "BRDA", "BRF", "BRH", "LF", "LH"):
                continue
            else:
                raise CoverageError(f"{path}:{number}: unparsed line: {line}")
    if current is not None:
        raise CoverageError(f"{path}: last record has no end_of_record")
    if not files:
        raise CoverageError(f"{path}: no source file records")
    return files


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info", help="lcov file from verilator_coverage --write-info")
    parser.add_argument("--root", default=".", help="repository root")
    parser.add_argument("--min", type=float, default=90.0, help="least total percent")
    parser.add_argument("--outside", nargs="*", default=["concentrator_top.v", "clock_gen.v"],
                        help="RTL files that the testbench does not build")
    parser.add_argument("--uncovered", action="store_true", help="list the unreached lines of every file")
    args = parser.parse_args(argv)

    try:
        files = read_info(args.info)
    except (CoverageError, OSError) as error:
        print(f"coverage: {error}", file=sys.stderr)
        return 1

    rtl = sorted(glob.glob(os.path.join(args.root, "rtl", "*.v")))
    if not rtl:
        print(f"coverage: no RTL under {args.root}/rtl", file=sys.stderr)
        return 1

    rows = []
    missing = []
    for path in rtl:
        name = os.path.basename(path)
        lines = files.get(os.path.realpath(path))
        if lines is None:
            if name not in args.outside:
                missing.append(name)
            continue
        reached = sum(1 for count in lines.values() if count > 0)
        unreached = sorted(number for number, count in lines.items() if count == 0)
        rows.append((name, reached, len(lines), unreached))

    print(f"| {'file':<24} | {'lines covered':>13} | {'lines total':>11} | {'percent':>7} |")
    print(f"|{'-' * 26}|{'-' * 14}:|{'-' * 12}:|{'-' * 8}:|")
    for name, reached, total, _ in rows:
        percent = 100.0 * reached / total if total else 100.0
        print(f"| {name:<24} | {reached:>13} | {total:>11} | {percent:>7.2f} |")
    reached = sum(row[1] for row in rows)
    total = sum(row[2] for row in rows)
    percent = 100.0 * reached / total if total else 0.0
    print(f"| {'total':<24} | {reached:>13} | {total:>11} | {percent:>7.2f} |")
    for name in args.outside:
        print(f"not in the testbench build: {name}")

    if args.uncovered:
        for name, _, _, unreached in sorted(rows, key=lambda row: row[1] / max(row[2], 1)):
            if unreached:
                print(f"{name}: {' '.join(str(number) for number in unreached)}")

    status = 0
    for name in missing:
        print(f"coverage: rtl/{name} has no coverage record", file=sys.stderr)
        status = 1
    if total == 0:
        print("coverage: no RTL line was instrumented", file=sys.stderr)
        status = 1
    elif percent < args.min:
        print(f"coverage: total {percent:.2f}% is below {args.min:.2f}%", file=sys.stderr)
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
