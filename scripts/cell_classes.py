#!/usr/bin/env python3
import argparse
import re
import sys

# CLASSES
# Masters decide the class, except for buffers, which the clock tree and hold repair name.
CLASSES = ["logic", "flops", "clock gates", "clock buffers", "hold cells", "taps"]
NOT_INSTANCES = ["SRAMs", "fill and decap"]


def classify(name, master):
    if master.startswith("fakeram"):
        return "SRAMs"
    if master.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flops"
    if master.startswith("ICG"):
        return "clock gates"
    if name.startswith("clkbuf"):
        return "clock buffers"
    if name.startswith("hold"):
        return "hold cells"
    return "logic"


def def_cells(path):
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return cells
            elif inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    cells.append((fields[1], fields[2]))
    sys.exit(f"cell_classes: {path} has no complete COMPONENTS section")


def verilog_cells(path):
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    cells = []
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                cells.append((match.group(2).lstrip("\\"), match.group(1)))
    if not cells:
        sys.exit(f"cell_classes: no instances in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a DEF with COMPONENTS, or a Verilog netlist")
    args = parser.parse_args()

    cells = def_cells(args.design) if args.design.endswith(".def") else verilog_cells(args.design)
    counts = {name: 0 for name in CLASSES + NOT_INSTANCES}
    for name, master in cells:
        counts[classify(name, master)] += 1

    instances = sum(counts[name] for name in CLASSES)
    for name in CLASSES:
        print(f"{name:16s} {counts[name]:7d}")
    print(f"{'instances':16s} {instances:7d}")
    for name in NOT_INSTANCES:
        print(f"{name:16s} {counts[name]:7d}")


if __name__ == "__main__":
    main()
