#!/usr/bin/env python3
"""Per-file line coverage of the RTL from a Verilator coverage file."""

import argparse
import glob
import os
import sys


class CoverageError(Exception):
    pass


def parse_lines(text):
    """Line numbers of a point's S field, such as 312-319,322."""
    lines = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def read_points(path):
    """Per source file, each instrumented line with whether every point on it was reached.

    Verilator's line coverage puts one point on each block, branch (t line or
    branch) and case item, once per
    instance and per parameter set. The same statement in another instance or
    build (fields h and page) is the same point here, reached when any copy
    was. A point stands for every line of its S field.
    """
    if not os.path.isfile(path):
        raise CoverageError(f"{path}: no such file")
    points = {}
    with open(path, encoding="utf-8", errors="replace") as handle:
        header = handle.readline().strip()
        if header != "# SystemC::Coverage-3":
            raise CoverageError(f"{path}:1: not a Verilator coverage file: {header[:60]}")
        for number, raw in enumerate(handle, 2):
            line = raw.rstrip("\n")
            if not line.strip():
                continue
            try:
                if not line.startswith("C '"):
                    raise ValueError
                keys, _, count = line[3:].rpartition("' ")
                fields = dict(item.split("\x02", 1) for item in keys.split("\x01")[1:])
                count = int(count)
                kind = fields["t"]
                identity = (os.path.realpath(fields["f"]), int(fields["l"]), fields.get("n", ""), fields["o"])
                lines = parse_lines(fields.get("S", fields["l"]))
            except (KeyError, ValueError):
                raise CoverageError(f"{path}:{number}: unparsed line: {line[:80]}") from None
            if kind not in ("line", "branch"):
                raise CoverageError(f"{path}:{number}: {kind} point, expected line coverage only")
            reached, covered_lines = points.get(identity, (False, set()))
            points[identity] = (reached or count > 0, covered_lines | lines)
    if not points:
        raise CoverageError(f"{path}: no coverage points")

    files = {}
    for (source, _, _, _), (reached, lines) in points.items():
        table = files.setdefault(source, {})
        for line in lines:
            table[line] = table.get(line, True) and reached
    return files


def read_sources(path):
    """Source files that Verilator read, from its S records in *__verFiles.dat."""
    if not os.path.isfile(path):
        raise CoverageError(f"{path}: no such file")
    sources = set()
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if line.startswith("S "):
                name = line.rstrip().rsplit('"', 2)
                if len(name) < 3:
                    raise CoverageError(f"{path}: unparsed line: {line.strip()}")
                sources.add(os.path.realpath(name[1]))
    if not sources:
        raise CoverageError(f"{path}: no source records")
    return sources


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", help="coverage file, merged by verilator_coverage --write")
    parser.add_argument("--root", default=".", help="repository root")
    parser.add_argument("--min", type=float, default=90.0, help="least total percent")
    parser.add_argument("--sources", nargs="+", required=True,
                        help="Verilator *__verFiles.dat of every build that made the coverage")
    parser.add_argument("--uncovered", action="store_true", help="list the unreached lines of every file")
    args = parser.parse_args(argv)

    try:
        files = read_points(args.data)
        sources = set()
        for path in args.sources:
            sources |= read_sources(path)
    except (CoverageError, OSError) as error:
        print(f"coverage: {error}", file=sys.stderr)
        return 1

    rtl = sorted(glob.glob(os.path.join(args.root, "rtl", "*.v")))
    if not rtl:
        print(f"coverage: no RTL under {args.root}/rtl", file=sys.stderr)
        return 1

    # A file that was built but has no record holds no statement that the
    # instrumentation marks (only instances and continuous assignments).
    rows = []
    outside = []
    for path in rtl:
        name = os.path.basename(path)
        if os.path.realpath(path) not in sources:
            outside.append(name)
            continue
        lines = files.get(os.path.realpath(path), {})
        unreached = sorted(number for number, reached in lines.items() if not reached)
        rows.append((name, len(lines) - len(unreached), len(lines), unreached))

    print(f"| {'file':<24} | {'lines covered':>13} | {'lines total':>11} | {'percent':>7} |")
    print(f"|{'-' * 26}|{'-' * 14}:|{'-' * 12}:|{'-' * 8}:|")
    for name, reached, total, _ in rows:
        percent = f"{100.0 * reached / total:.2f}" if total else "-"
        print(f"| {name:<24} | {reached:>13} | {total:>11} | {percent:>7} |")
    reached = sum(row[1] for row in rows)
    total = sum(row[2] for row in rows)
    percent = 100.0 * reached / total if total else 0.0
    print(f"| {'total':<24} | {reached:>13} | {total:>11} | {percent:>7.2f} |")
    for name in outside:
        print(f"not in the testbench build: rtl/{name}")

    if args.uncovered:
        for name, _, _, unreached in sorted(rows, key=lambda row: row[1] / max(row[2], 1)):
            if unreached:
                print(f"{name}: {' '.join(str(number) for number in unreached)}")

    status = 0
    if total == 0:
        print("coverage: no RTL line was instrumented", file=sys.stderr)
        status = 1
    elif percent < args.min:
        print(f"coverage: total {percent:.2f}% is below {args.min:.2f}%", file=sys.stderr)
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
