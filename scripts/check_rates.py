#!/usr/bin/env python3
import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--least", action="append", default=[], metavar="FIGURE=VALUE",
                        help="a figure that must reach the value")
    parser.add_argument("logs", nargs="+", help="bench logs, each named for its run")
    parser.add_argument("--listed", action="append", default=[], metavar="FIGURE",
                        help="a figure whose miss is a listed miss: printed, and not counted")
    args = parser.parse_args()

    limits = {}
    for item in args.least:
        name, _, value = item.partition("=")
        limits[name] = float(value)

    misses = 0
    for path in args.logs:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            print(f"MISS {path}: {error.strerror}")
            misses += 1
            continue
        if "BENCH PASS" not in lines:
            print(f"MISS {path}: no BENCH PASS")
            misses += 1
        figures = {}
        for line in lines:
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = match.group(2)
        checked = [name for name in limits if name in figures]
        if not checked:
            print(f"MISS {path}: none of {', '.join(sorted(limits))}")
            misses += 1
        for name in checked:
            try:
                value = float(figures[name])
            except ValueError:
                print(f"MISS {path}: {name} {figures[name]} is not a number")
                misses += 1
                continue
            verdict = "ok" if value >= limits[name] else "LISTED" if name in args.listed else "MISS"
            misses += verdict == "MISS"
            print(f"{verdict} {path}: {name} {figures[name]}, at least {limits[name]:g}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
