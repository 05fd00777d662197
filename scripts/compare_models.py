#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(')
VALUES = re.compile(r'values\("([-0-9.e,]+)')


def arcs(path):
    found = {}
    pin = related = kind = None
    timing = ""
    with open(path) as handle:
        for line in handle:
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                related, timing = None, ""
                continue
            match = RELATED.match(line)
            if match:
                related = match.group(1)
                continue
            match = TYPE.match(line)
            if match:
                timing = match.group(1)
                continue
            match = TABLE.match(line)
            if match:
                kind = match.group(1)
                continue
            match = VALUES.search(line)
            if match and kind and pin and related:
                found[(pin, related, timing, kind)] = float(match.group(1).split(",")[0])
                kind = None
    if not found:
        sys.exit(f"compare_models: no timing arcs read from {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Port arcs of two timing models, at the smallest slew and load")
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    old = arcs(args.old)
    new = arcs(args.new)
    if set(old) != set(new):
        print(f"arcs only in {args.old}: {len(set(old) - set(new))}, only in {args.new}: {len(set(new) - set(old))}")
    common = sorted(set(old) & set(new))
    changes = sorted(((new[key] - old[key], key) for key in common), key=lambda item: -abs(item[0]))
    grown = sum(1 for change, _ in changes if change > 0.05)
    print(f"{len(common)} arcs, {grown} grew by more than 0.05 ps; largest changes:")
    for change, key in changes[:5]:
        print(f"  {change:+.2f} ps  {key[0]} from {key[1]} ({key[2] or 'combinational'}, {key[3]}): {old[key]:.2f} -> {new[key]:.2f}")


if __name__ == "__main__":
    main()
