#!/usr/bin/env python3
import argparse
import collections
import csv
import pathlib
import sys

COLUMNS = ["change", "group", "instance", "master", "function", "x", "y"]
CHANGES = ["gap_rule", "fit_status"]


def main():
    parser = argparse.ArgumentParser(description="gate count of each respin change from the ECO's spare-use record")
    parser.add_argument("record", type=pathlib.Path, help="spare_use.tsv written by the respin ECO")
    parser.add_argument("--limit", type=int, default=30, help="each change must use fewer gates than this")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
    arguments = parser.parse_args()

    problems = check(arguments.record, arguments.limit)
    for problem in problems:
        print(f"FAIL {problem}")
    if arguments.expect_fail:
        if problems:
            print("respin-gates: failed as expected")
            return 0
        print("respin-gates: passed where it must fail")
        return 1
    if not problems:
        print("respin-gates: PASS")
    return 1 if problems else 0


def check(record, limit):
    if not record.is_file():
        return [f"no spare-use record {record}"]
    with record.open(newline="") as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0] != COLUMNS:
        return [f"{record}: the header is not {' '.join(COLUMNS)}"]

    problems = []
    counts = collections.Counter()
    instances = set()
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            problems.append(f"{record}:{number}: {len(row)} fields, not {len(COLUMNS)}")
            continue
        entry = dict(zip(COLUMNS, row))
        if entry["change"] not in CHANGES:
            problems.append(f"{record}:{number}: unknown change {entry['change']}")
        if not entry["instance"].startswith(entry["group"] + "_"):
            problems.append(f"{record}:{number}: {entry['instance']} is not a cell of {entry['group']}")
        if entry["instance"] in instances:
            problems.append(f"{record}:{number}: {entry['instance']} is used twice")
        instances.add(entry["instance"])
        try:
            float(entry["x"]), float(entry["y"])
        except ValueError:
            problems.append(f"{record}:{number}: no place for {entry['instance']}")
        counts[entry["change"]] += 1

    for change in CHANGES:
        count = counts[change]
        print(f"{change}: {count} gates (limit under {limit})")
        if count == 0:
            problems.append(f"{change} uses no gate")
        elif count >= limit:
            problems.append(f"{change} uses {count} gates, not under {limit}")
    return problems


if __name__ == "__main__":
    sys.exit(main())
