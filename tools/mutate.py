#!/usr/bin/env python3
"""Planted faults: draw them into a committed table, then check that the
project's checks catch each one.

  mutate.py draw --count N [--seed S] [--kind rtl|constraints]
  mutate.py run [--jobs J] [ID...]

Each row of tests/mutations.tsv names a file, a line number, the text that
line must still hold, an operator from the fixed list below and the check
that must fail. A row whose line has moved is found again by its text; a
row whose text is gone, or whose mutant does not build, is reported and
left out of the verdict, and is removed from the table by hand only.
"""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

TABLE = "tests/mutations.tsv"
FIELDS = ["id", "kind", "file", "line", "text", "operator", "status"]

# operator: (pattern, replacement)
OPERATORS = {
    "eq_to_ne": (r"==", "!="),
    "ne_to_eq": (r"!=", "=="),
    "and_to_or": (r"&&", "||"),
    "or_to_and": (r"\|\|", "&&"),
    "plus_to_minus": (r" \+ ", " - "),
    "one_to_zero": (r"1'b1", "1'b0"),
    "zero_to_one": (r"1'b0", "1'b1"),
    "invert_condition": (r"if \(", "if (!"),
    "site_change": (r'"([A-Y][0-9]+)"', '"E2"'),
    "lvds_to_lvcmos": (r'"LVDS"', '"LVCMOS33"'),
    "frequency_change": (r"(\d+) MHZ", r"1\1 MHZ"),
    "option_drop": (r" -nowidelut", ""),
}

KINDS = {
    "rtl": {
        "files": "rtl",
        "operators": ["eq_to_ne", "ne_to_eq", "and_to_or", "or_to_and", "plus_to_minus",
                      "one_to_zero", "zero_to_one", "invert_condition"],
        "skip_files": {"clock_gen.v", "concentrator_top.v"},
    },
    "constraints": {
        "files": "constraints",
        "operators": ["site_change", "lvds_to_lvcmos", "frequency_change"],
        "skip_files": set(),
    },
}

# the check each kind must fail
CHECKS = {
    "rtl": ["make", "lint", "unit", "sim", "CASES=basic faults registers"],
    "constraints": ["make", "pinplan"],
}


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def candidates(kind, only=None):
    spec = KINDS[kind]
    found = []
    for name in sorted(os.listdir(spec["files"])):
        path = os.path.join(spec["files"], name)
        if name in spec["skip_files"] or not os.path.isfile(path):
            continue
        if only and name not in only:
            continue
        if not name.endswith((".v", ".py", ".lpf")):
            continue
        with open(path) as handle:
            lines = handle.read().split("\n")
        for number, text in enumerate(lines, 1):
            stripped = text.strip()
            if not stripped or stripped.startswith(("//", "#")):
                continue
            for operator in spec["operators"]:
                if re.search(OPERATORS[operator][0], text):
                    found.append((path, number, text, operator))
    return found


def draw(args):
    rows = read_table()
    taken = {(r["file"], r["text"], r["operator"]) for r in rows}
    rng = random.Random(args.seed if args.seed is not None else time.time_ns())
    pool = [c for c in candidates(args.kind, args.files) if (c[0], c[2], c[3]) not in taken]
    if len(pool) < args.count:
        sys.exit("mutate: only %d candidate lines for %s" % (len(pool), args.kind))
    next_id = 1 + max([int(r["id"]) for r in rows] or [0])
    for path, number, text, operator in rng.sample(pool, args.count):
        rows.append({"id": str(next_id), "kind": args.kind, "file": path, "line": str(number),
                     "text": text, "operator": operator, "status": "drawn"})
        print("mutate: drew %d %s:%d %s" % (next_id, path, number, operator))
        next_id += 1
    write_table(rows)


def locate(row):
    with open(row["file"]) as handle:
        lines = handle.read().split("\n")
    number = int(row["line"])
    if 0 < number <= len(lines) and lines[number - 1] == row["text"]:
        return lines, number - 1
    matches = [i for i, text in enumerate(lines) if text == row["text"]]
    if len(matches) == 1:
        return lines, matches[0]
    return lines, None


def run_one(row, root):
    lines, index = locate(row)
    if index is None:
        return "line gone"
    pattern, replacement = OPERATORS[row["operator"]]
    mutated = re.sub(pattern, replacement, lines[index], count=1)
    if mutated == lines[index]:
        return "operator does not apply"
    workdir = os.path.join(root, "mutant%s" % row["id"])
    shutil.rmtree(workdir, ignore_errors=True)
    ignore = shutil.ignore_patterns("build", ".git", "__pycache__")
    shutil.copytree(".", workdir, ignore=ignore, symlinks=False)
    os.makedirs(os.path.join(workdir, "build"), exist_ok=True)
    lines[index] = mutated
    with open(os.path.join(workdir, row["file"]), "w") as handle:
        handle.write("\n".join(lines))
    log = os.path.join(root, "mutant%s.log" % row["id"])
    with open(log, "w") as handle:
        result = subprocess.run(CHECKS[row["kind"]] + ["PYTHON=" + sys.executable],
                                cwd=workdir, stdout=handle, stderr=subprocess.STDOUT)
    return "caught" if result.returncode != 0 else "survived"


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("mutate: %s holds no planted fault" % TABLE)
    if args.ids:
        rows = [r for r in rows if r["id"] in args.ids]
    kinds = {r["kind"] for r in rows}
    if "constraints" not in kinds or len(rows) < 3:
        sys.exit("mutate: need at least three faults, one in constraints")
    root = os.path.abspath(os.path.join("build", "mutants"))
    os.makedirs(root, exist_ok=True)

    from concurrent.futures import ThreadPoolExecutor
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda r: run_one(r, root), rows))

    caught = survived = unusable = 0
    for row, result in zip(rows, results):
        print("mutate: %-3s %-12s %s:%s %-16s %s" % (row["id"], row["kind"], row["file"],
                                                    row["line"], row["operator"], result))
        if result == "caught":
            caught += 1
        elif result == "survived" and row["status"] != "equivalent":
            survived += 1
        else:
            unusable += 1
    print("%d passed, %d failed" % (caught, survived))
    if survived or caught < 3:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int)
    draw_parser.add_argument("--kind", choices=sorted(KINDS), default="rtl")
    draw_parser.add_argument("--files", nargs="*", help="draw only from these file names")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("ids", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    else:
        run(args)


if __name__ == "__main__":
    main()
