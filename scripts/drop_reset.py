#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("register")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()

    # RESET BRANCH
    # The copy loses exactly one assignment, the register's own in an 'if (reset)' branch.
    assignment = re.compile(rf"^\s*{re.escape(args.register)}\s*<=\s*[^;]+;\s*$")
    dropped = []
    in_reset = False
    for number, line in enumerate(lines):
        if re.match(r"^\s*if \(reset\) begin\s*$", line):
            in_reset = True
        elif in_reset and re.match(r"^\s*end\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            dropped.append(number)

    if len(dropped) != 1:
        sys.exit(f"drop_reset: {len(dropped)} reset assignments of {args.register} in {args.source}")
    print(f"drop_reset: {args.source} line {dropped[0] + 1}: {lines[dropped[0]].strip()}")
    del lines[dropped[0]]
    with open(args.output, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
