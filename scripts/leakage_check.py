#!/usr/bin/env python3
import argparse
import re
import sys

SWAPPABLE = ("logic", "hold")
ROW = re.compile(r"^  (\w+)\s+(\S+)\s+(\d+) cells\s+([-0-9.]+) uW$")
TOTAL = re.compile(r"^  total\s+([-0-9.]+) uW$")
HEAD = re.compile(r"^leakage at (\w+) of ")


def read(path):
    corner = None
    tables = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            head = HEAD.match(line)
            if head:
                corner = head.group(1)
                continue
            if not line.startswith("  "):
                tables.append({"title": line, "rows": {}, "total": None})
                continue
            row = ROW.match(line)
            total = TOTAL.match(line)
            if row and tables:
                tables[-1]["rows"][(row.group(1), row.group(2))] = (int(row.group(3)), float(row.group(4)))
            elif total and tables:
                tables[-1]["total"] = float(total.group(1))
            else:
                sys.exit(f"leakage_check: {path}: cannot read '{line}'")
    if corner is None or len(tables) != 2 or any(table["total"] is None for table in tables):
        sys.exit(f"leakage_check: {path} is not a complete leakage report")
    return corner, tables


def swappable(table):
    return sum(watts for (cls, _), (_, watts) in table["rows"].items() if cls in SWAPPABLE)


def main():
    parser = argparse.ArgumentParser(description="Leakage of the swappable cells after the swap against before")
    parser.add_argument("--before", nargs="+", required=True)
    parser.add_argument("--after", nargs="+", required=True)
    parser.add_argument("--ratio", type=float, default=0.5)
    args = parser.parse_args()
    if len(args.before) != len(args.after):
        sys.exit("leakage_check: give one report before and one after for each corner")
    failed = []
    print(f"{'corner':8} {'swappable before':>17} {'after':>9} {'ratio':>6} {'all before':>11} {'all after':>10} {'all-RVT bound':>14}")
    for before_path, after_path in zip(args.before, args.after):
        corner, before = read(before_path)
        after_corner, after = read(after_path)
        if corner != after_corner:
            sys.exit(f"leakage_check: {before_path} is at {corner}, {after_path} at {after_corner}")
        first = swappable(before[0])
        second = swappable(after[0])
        if first <= 0:
            sys.exit(f"leakage_check: {before_path} holds no swappable leakage")
        ratio = second / first
        verdict = "ok" if ratio <= args.ratio else "FAIL"
        if verdict == "FAIL":
            failed.append(corner)
        print(f"{corner:8} {first:14.2f} uW {second:9.2f} {ratio:6.3f} {before[0]['total']:11.2f} {after[0]['total']:10.2f} "
              f"{after[1]['total']:14.2f}  {verdict}")
    if failed:
        print(f"LEAKAGE FAIL ({', '.join(failed)}): swappable cells above {args.ratio:g} of release 1.1")
        return 1
    print(f"LEAKAGE PASS: swappable cells at most {args.ratio:g} of release 1.1 at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
