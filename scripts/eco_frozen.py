#!/usr/bin/env python3
import argparse
import sys

REASON = ("The ECO removes the old input logic of the rewired registers (the register file's read data and "
          "error, and the ring registers behind the readable-address compare), which nothing reads any more, "
          "and hangs the new flops of the BIST failure record on leaves of the clk tree as new sinks.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True, help="cells that the ECO stage removed, one a line")
    parser.add_argument("--added", nargs="+", required=True, help="patterns of the new flops")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.removed) as handle:
        removed = sorted(line.strip() for line in handle if line.strip())
    if not removed:
        sys.exit(f"eco_frozen: {args.removed} lists no cell")
    for name in removed:
        if '"' in name or "\\" in name:
            sys.exit(f"eco_frozen: cannot quote {name}")
    with open(args.output, "w") as handle:
        handle.write("# Written by scripts/eco_frozen.py from the cells that the ECO stage removed (make eco-frozen).\n")
        handle.write("[frozen]\n")
        handle.write(f'reason = "{REASON}"\n')
        handle.write("except = [\n")
        for name in args.added + removed:
            handle.write(f'  "{name}",\n')
        handle.write("]\n")
    print(f"eco_frozen: {len(removed)} removed cells and {len(args.added)} patterns of new flops")


if __name__ == "__main__":
    main()
