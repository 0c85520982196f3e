#!/usr/bin/env python3
"""Run a test suite and compare its failures with the listed known misses.

usage: run_suite.py SUITE -- COMMAND...

The command must print one line per failure starting with "FAIL" and end with
a line "N passed, M failed". tests/known_misses.tsv lists, per suite, the
failure lines that are known misses, each with its reason. A row covers a
failure line that equals it or goes on from it with punctuation, at once or
after a space, so "FAIL straddle lag" covers "FAIL straddle lag, an item
waited ..." but neither "FAIL straddle lag2" nor "FAIL straddle lag output".
The suite passes only when its failures are exactly the listed ones: a new
failure fails it, and so does a listed miss that no longer fails, so the list
stays true. A listed miss whose test did not run (no PASS or FAIL line starts
with its first two words, as when make sim runs a few cases) is not required.
A command that crashes, times out or prints no closing line fails, and so
does one whose closing line counts failures that no FAIL line shows.
"""

import csv
import re
import subprocess
import sys

MISSES = "tests/known_misses.tsv"
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed")


def covers(row, failure):
    listed = row["failure"]
    if not failure.startswith(listed):
        return False
    rest = failure[len(listed):]
    if rest.startswith(" "):
        rest = rest[1:]
    return not rest or not (rest[0].isalnum() or rest[0] in "_ ")


def ran(row, lines):
    words = row["failure"].split()
    name = " ".join(words[1:2]) + " "
    return any(line.strip().startswith(("PASS " + name, "FAIL " + name)) for line in lines)


def main():
    argv = sys.argv[1:]
    if len(argv) < 3 or argv[1] != "--":
        sys.exit(__doc__)
    suite, command = argv[0], argv[2:]
    with open(MISSES) as handle:
        listed = [row for row in csv.DictReader(handle, delimiter="\t") if row["suite"] == suite]

    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        print("run_suite: %s timed out" % suite)
        print("0 passed, 1 failed")
        return 1
    sys.stdout.write(result.stdout)
    lines = result.stdout.splitlines()
    closing = [CLOSING.match(line.strip()) for line in lines if CLOSING.match(line.strip())]
    failures = [line.strip() for line in lines if line.strip().startswith("FAIL")]

    problems = []
    if not closing:
        problems.append("no closing 'N passed, M failed' line")
    if result.returncode != 0 and not failures:
        problems.append("exit status %d with no failure line" % result.returncode)
    if closing and int(closing[-1].group(2)) > 0 and not failures:
        problems.append("%s failed in the closing line with no failure line" % closing[-1].group(2))
    known = []
    for failure in failures:
        match = [row for row in listed if covers(row, failure)]
        if match:
            known.append(failure)
        else:
            problems.append("new failure: " + failure)
    for row in listed:
        if not ran(row, lines):
            continue
        if not any(covers(row, f) for f in failures):
            problems.append("listed miss no longer fails, update %s: %s" % (MISSES, row["failure"]))

    for failure in known:
        print("run_suite: known miss in %s: %s" % (suite, failure))
    for problem in problems:
        print("run_suite: %s: %s" % (suite, problem))
    passed = int(closing[-1].group(1)) if closing else 0
    print("%s: %d passed, %d known misses, %d problems" % (suite, passed, len(known), len(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
