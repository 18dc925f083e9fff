#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ci_report.py : summary of the continuous-integration steps
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# A step's log names each failed item on a line of its own and ends with a
# count of the failed items, as the project's checks print them.
FAILED_ITEM = re.compile(r"^\s*\S+: FAIL (?!,)")
FAILED_COUNT = re.compile(r": FAIL, \d+ checks passed, (\d+) failed")


def read_misses(path):
    misses = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            sys.exit(f"ci_report: {path}:{number}: expected step, failure pattern and reason, tab-separated")
        step, pattern, reason = (field.strip() for field in fields)
        misses.setdefault(step, []).append((re.compile(pattern), reason))
    return misses


def judge_listed(lines, listed):
    """Return the reasons when every failed item of the log is listed, else None."""
    counts = [int(match.group(1)) for match in map(FAILED_COUNT.search, lines) if match]
    items = [line.strip() for line in lines if FAILED_ITEM.search(line)]
    if len(counts) != 1 or counts[0] != len(items) or len(items) != len(listed):
        return None
    reasons = []
    for pattern, reason in listed:
        matched = [item for item in items if pattern.search(item)]
        if len(matched) != 1:
            return None
        reasons.append(reason)
    return reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("steps", nargs="+")
    parser.add_argument("--misses", help="listed misses: step, failure pattern, reason")
    args = parser.parse_args()

    misses = read_misses(args.misses) if args.misses else {}
    passed = 0
    failed = 0
    missed = 0
    for step in args.steps:
        status_path = os.path.join(args.folder, step + ".status")
        log_path = os.path.join(args.folder, step + ".log")
        status = "missing"
        if os.path.exists(status_path):
            status = open(status_path).read().strip()
        lines = open(log_path, errors="replace").read().splitlines() if os.path.exists(log_path) else []

        # A listed step must fail with exactly its listed items. Passing, or
        # failing on anything else, fails CI, so that the list is kept true.
        if step in misses:
            reasons = judge_listed(lines, misses[step]) if status == "fail" else None
            if reasons is not None:
                missed += 1
                print(f"{step:28s} listed miss")
                for reason in reasons:
                    print(f"    {reason}")
                continue
            status = f"{status}, not as listed"
        if status == "pass":
            passed += 1
        else:
            failed += 1
            print(f"--- {step}: {status}; last lines of {log_path}")
            for line in lines[-15:]:
                print(f"    {line}")
        print(f"{step:28s} {status}")
    print(f"{passed} passed, {missed} listed misses, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
